`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHECKED_BITS = 160;      // bits compared on the longest chain
  localparam int MAX_CYCLES = 8192;
  localparam realtime QUARTER = 2.5ns;    // shift mode: both clocks at 10 ns
  localparam int REPORTED_ERRORS = 20;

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

  // CHAIN LIST
  localparam int CHAINS = $bits(scan_in);
  int    length [CHAINS];
  int    inversions [CHAINS];
  string clock_name [CHAINS];
  bit    listed [CHAINS];
  int    longest;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    string chain_clock;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list: give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    while ($fscanf(file, "%d %d %d %s\n", chain, chain_length, chain_inversions, chain_clock) == 4) begin
      if (chain < 0 || chain >= CHAINS || listed[chain] || chain_length < 1) begin
        $fatal(1, "chain list %s: bad row for chain %0d", path, chain);
      end
      listed[chain] = 1;
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      clock_name[chain] = chain_clock;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $fatal(1, "chain list %s has no row for chain %0d", path, k);
      end
      if (clock_name[k] != "clk" && clock_name[k] != "ring_clk") begin
        $fatal(1, "chain %0d is on %s, which the bench does not drive", k, clock_name[k]);
      end
      longest = length[k] > longest ? length[k] : longest;
    end
    if (longest + CHECKED_BITS > MAX_CYCLES) begin
      $fatal(1, "a chain of %0d flops is longer than the bench allows", longest);
    end
  endtask

  // PATTERN
  // A xorshift sequence per chain, so that a chain one flop too long or too short shows on
  // about half of the compared bits.
  bit pattern [CHAINS][MAX_CYCLES];

  task automatic make_pattern();
    bit [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e37_79b9 ^ (k * 32'h0101_0101 + 1);
      for (int n = 0; n < MAX_CYCLES; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = state[0];
      end
    end
  endtask

  // SHIFT
  int errors;
  int compared [CHAINS];
  int first_known [CHAINS];
  int chain_errors [CHAINS];

  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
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
    scan_en = 1;
    scan_in = '0;

    read_chains();
    make_pattern();
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
    end

    // Outputs are read and inputs driven while both clocks are low. After n rising edges,
    // scan_out[k] holds the bit driven in cycle n - length[k]. ring_clk rises a quarter period
    // after clk, so a chain that passes from a clk flop to a ring_clk flop comes out short.
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = cycle;
        end
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][cycle - length[k]] ^ inversions[k][0])) begin
            chain_errors[k]++;
            errors++;
            if (errors <= REPORTED_ERRORS) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       pattern[k][cycle - length[k]] ^ inversions[k][0]);
            end
          end
        end
        scan_in[k] = pattern[k][cycle];
      end
      #(QUARTER) clk = 1;
      #(QUARTER) ring_clk = 1;
      #(QUARTER) clk = 0;
      #(QUARTER) ring_clk = 0;
    end

    // SUMMARY
    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %2d %s %4d flops %4d inversions: %4d bits compared, %4d wrong, output known from cycle %0d",
               k, clock_name[k], length[k], inversions[k], compared[k], chain_errors[k], first_known[k]);
    end
    if (errors != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d wrong bits", errors);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
