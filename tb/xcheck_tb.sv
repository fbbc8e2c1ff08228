`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 6;
  localparam int GROUP = 4;
  localparam int BANK = 64;
  localparam int AREGS = 32;
  localparam int ROBS = 128;
  localparam int RING_BITS = 112;
  localparam int IDLE_CYCLES = 300;
  localparam int GROUPS = 16;
  localparam int DRAIN_LIMIT = 2000;
  localparam int REPORTED_ERRORS = 20;
  localparam logic [15:0] CONFIG_WORD = 16'h0609;   // pred_enable 1, min_slack 4, max_lead 48

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [3:0]   disp_valid;
  logic         disp_ready;
  logic [27:0]  disp_rob;
  logic [19:0]  disp_src_a_arch;
  logic [35:0]  disp_src_a_tag;
  logic [3:0]   disp_src_a_used;
  logic [19:0]  disp_src_b_arch;
  logic [35:0]  disp_src_b_tag;
  logic [3:0]   disp_src_b_used;
  logic [19:0]  disp_dst_arch;
  logic [35:0]  disp_dst_tag;
  logic [3:0]   disp_dst_used;
  logic [11:0]  disp_lane;
  logic [15:0]  disp_latency;
  logic [35:0]  disp_pc_hash;
  logic [5:0]   iss_valid;
  logic [41:0]  iss_rob;
  logic [383:0] opd_a;
  logic [383:0] opd_b;
  logic [5:0]   wb_valid;
  logic [35:0]  wb_index;
  logic [383:0] wb_data;
  logic         flush_valid;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_out;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  tonsberg_sch dut (.*);

  // CLOCKS
  // The ring clock starts out of phase with the core clock, as the two are asynchronous.
  initial begin
    clk = 0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.3;
    forever #10 ring_clk = ~ring_clk;
  end

  // LANES
  // Each issued micro-op with a destination writes back on its own lane after its latency.
  typedef struct {
    bit valid;
    int lane;
    bit dst_used;
    int dst_tag;
    int latency;
    bit src_a_used;
    bit src_b_used;
  } uop_t;

  uop_t uops [ROBS];
  int   due [LANES][$];
  int   due_tag [LANES][$];
  int   accepted;
  int   issued;
  int   written_back;
  bit   writeback_active;

  // CHECKS
  // Outputs are read at the falling edge of clk, in the middle of each core cycle. scan_out is
  // left out: in functional mode it shows the last flop of a chain, which need not be reset.
  int errors;
  int cycle;
  bit core_reset_seen;
  bit ring_reset_seen;
  int core_checked;
  int ring_checked;

  function automatic void report(string text);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("XCHECK ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_seen <= 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_reset_seen <= 1;
    end
  end

  always @(negedge clk) begin
    cycle++;

    // Control outputs
    if (core_reset_seen) begin
      core_checked++;
      if ($isunknown(disp_ready)) begin
        report($sformatf("disp_ready is %b", disp_ready));
      end
      if ($isunknown(iss_valid)) begin
        report($sformatf("iss_valid is %b", iss_valid));
      end
      if (rst_n === 1'b0 && (disp_ready !== 1'b0 || iss_valid !== '0)) begin
        report($sformatf("in core reset, disp_ready %b and iss_valid %b", disp_ready, iss_valid));
      end
    end
    if (ring_reset_seen) begin
      ring_checked++;
      if ($isunknown(ring_out)) begin
        report($sformatf("ring_out is %b", ring_out));
      end
    end

    // Issues, with the reorder index and the used operands known
    for (int k = 0; k < LANES; k++) begin
      if (iss_valid[k] === 1'b1) begin
        int rob;
        issued++;
        if ($isunknown(iss_rob[7*k +: 7])) begin
          report($sformatf("lane %0d issues with iss_rob %b", k, iss_rob[7*k +: 7]));
          continue;
        end
        rob = iss_rob[7*k +: 7];
        if (!uops[rob].valid || uops[rob].lane != k) begin
          report($sformatf("lane %0d issues reorder index %0d, which is not waiting on it", k, rob));
          continue;
        end
        if (uops[rob].src_a_used && $isunknown(opd_a[64*k +: 64])) begin
          report($sformatf("lane %0d, reorder index %0d: opd_a is unknown", k, rob));
        end
        if (uops[rob].src_b_used && $isunknown(opd_b[64*k +: 64])) begin
          report($sformatf("lane %0d, reorder index %0d: opd_b is unknown", k, rob));
        end
        if (uops[rob].dst_used) begin
          due[k].push_back(cycle + uops[rob].latency);
          due_tag[k].push_back(uops[rob].dst_tag);
        end
        uops[rob].valid = 0;
      end
    end

    // Writebacks, one a lane and cycle, in issue order
    if (writeback_active) begin
      wb_valid = '0;
      for (int k = 0; k < LANES; k++) begin
        if (due[k].size() > 0 && due[k][0] <= cycle) begin
          wb_valid[k] = 1'b1;
          wb_index[6*k +: 6] = due_tag[k][0] % BANK;
          wb_data[64*k +: 64] = {32'h5a5a_0000, 23'd0, 9'(due_tag[k][0])};
          void'(due[k].pop_front());
          void'(due_tag[k].pop_front());
          written_back++;
        end
      end
    end
  end

  // DISPATCH
  int  rename_map [AREGS];
  int  next_index [LANES];
  int  next_rob;
  int  seed;

  function automatic int draw(int range);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 16) & 32'h7fff) % range;
  endfunction

  task automatic load_registers();
    // Each architectural register starts in a register of its own, which the lanes load.
    for (int a = 0; a < AREGS; a++) begin
      rename_map[a] = BANK * (a % LANES) + a / LANES;
    end
    for (int k = 0; k < LANES; k++) begin
      next_index[k] = (AREGS + LANES - 1) / LANES;
    end
    for (int index = 0; index < next_index[0]; index++) begin
      @(negedge clk);
      for (int k = 0; k < LANES; k++) begin
        wb_valid[k] = 1'b1;
        wb_index[6*k +: 6] = index;
        wb_data[64*k +: 64] = {32'ha5a5_0000, 16'(k), 16'(index)};
      end
    end
    @(negedge clk);
    wb_valid = '0;
  endtask

  task automatic dispatch_group(int size);
    int lane;
    int tag;
    int arch;
    disp_valid = '0;
    for (int slot = 0; slot < size; slot++) begin
      disp_valid[slot] = 1'b1;
      disp_rob[7*slot +: 7] = next_rob;
      arch = draw(AREGS);
      disp_src_a_arch[5*slot +: 5] = arch;
      disp_src_a_tag[9*slot +: 9] = rename_map[arch];
      disp_src_a_used[slot] = 1'b1;
      arch = draw(AREGS);
      disp_src_b_arch[5*slot +: 5] = arch;
      disp_src_b_tag[9*slot +: 9] = rename_map[arch];
      disp_src_b_used[slot] = draw(2);
      disp_latency[4*slot +: 4] = 1 + draw(3);
      disp_pc_hash[9*slot +: 9] = draw(512);
      lane = draw(LANES);
      disp_dst_used[slot] = draw(4) != 0 && next_index[lane] < BANK;
      disp_lane[3*slot +: 3] = lane;
      arch = 1 + draw(AREGS - 1);
      disp_dst_arch[5*slot +: 5] = arch;
      tag = BANK * lane + next_index[lane];
      disp_dst_tag[9*slot +: 9] = tag;
      uops[next_rob] = '{valid: 1, lane: lane, dst_used: disp_dst_used[slot], dst_tag: tag,
                         latency: disp_latency[4*slot +: 4], src_a_used: 1,
                         src_b_used: disp_src_b_used[slot]};
      if (disp_dst_used[slot]) begin
        rename_map[arch] = tag;
        next_index[lane]++;
      end
      next_rob = (next_rob + 1) % ROBS;
    end

    // disp_ready changes only at rising edges, so its value now is the one that the next
    // rising edge sees. The group is held until that value is high.
    forever begin
      if (disp_ready === 1'b1) begin
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    accepted += size;
    disp_valid = '0;
  endtask

  // RING
  task automatic ring_cycle();
    @(negedge ring_clk);
  endtask

  task automatic ring_traffic();
    repeat (4) ring_cycle();
    ring_capture = 1'b1;
    ring_cycle();
    ring_capture = 1'b0;
    repeat (6) ring_cycle();
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      ring_shift = 1'b1;
      ring_in = bit_index < 16 ? CONFIG_WORD[bit_index] : 1'b0;
      ring_cycle();
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    ring_cycle();
    ring_update = 1'b0;
    repeat (6) ring_cycle();
  endtask

  // SEQUENCE
  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    disp_valid = '0;
    disp_rob = '0;
    disp_src_a_arch = '0;
    disp_src_a_tag = '0;
    disp_src_a_used = '0;
    disp_src_b_arch = '0;
    disp_src_b_tag = '0;
    disp_src_b_used = '0;
    disp_dst_arch = '0;
    disp_dst_tag = '0;
    disp_dst_used = '0;
    disp_lane = '0;
    disp_latency = '0;
    disp_pc_hash = '0;
    wb_valid = '0;
    wb_index = '0;
    wb_data = '0;
    flush_valid = 0;
    ring_in = 0;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
    scan_en = 0;
    scan_in = '0;
    seed = 1;

    // POWER-UP
    // rst_n is released four core cycles after the first ring edge that samples
    // ring_rst_n low, the least that the power-up rule allows.
    @(posedge ring_clk);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1;

    // IDLE
    repeat (IDLE_CYCLES) @(negedge clk);

    // TRAFFIC
    fork
      ring_traffic();
      begin
        load_registers();
        writeback_active = 1;
        for (int g = 0; g < GROUPS; g++) begin
          dispatch_group(1 + g % GROUP);
          repeat (draw(4)) @(negedge clk);
        end
        for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT; wait_cycles++) begin
          @(negedge clk);
          if (issued >= accepted && due[0].size() + due[1].size() + due[2].size() + due[3].size()
              + due[4].size() + due[5].size() == 0) begin
            break;
          end
        end
      end
    join
    repeat (20) @(negedge clk);

    // SUMMARY
    $display("XCHECK: %0d core cycles and %0d ring samples checked after reset", core_checked, ring_checked);
    $display("XCHECK: %0d micro-ops accepted, %0d issued, %0d results written back", accepted, issued,
             written_back);
    if (issued != accepted) begin
      report($sformatf("%0d micro-ops accepted but %0d issued", accepted, issued));
    end
    if (errors != 0) begin
      $fatal(1, "XCHECK FAIL: %0d errors", errors);
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #50us;
    $fatal(1, "XCHECK FAIL: watchdog at %0t", $realtime);
  end

endmodule
