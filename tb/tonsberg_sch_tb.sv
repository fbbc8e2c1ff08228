`timescale 1ns/1ps

module tonsberg_sch_tb;

  // SIZES
  localparam int LANES = 6;
  localparam int SLOTS = 4;
  localparam int ROBS = 128;
  localparam int BANK = 64;
  localparam int TAGS = 384;
  localparam int AREGS = 32;
  localparam int RING_BITS = 112;
  localparam int HISTORY = 4096;
  localparam int PROGRAM_WORDS = 8192;
  localparam int LANE_QUEUE = 64;
  localparam int RETIRE_WIDTH = 8;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int CYCLE_LIMIT = 60000;
  localparam int MAX_REPORTS = 20;

  // ENTRY STATES
  localparam int FREE = 0;
  localparam int OFFERED = 1;
  localparam int ACCEPTED = 2;
  localparam int ISSUED = 3;
  localparam int DONE = 4;
  localparam int DISCARDED = 5;

  // TRAFFIC MIXES
  localparam int MIX_RANDOM = 0;
  localparam int MIX_WORKLOAD = 1;
  localparam int MIX_CHAIN = 2;
  localparam int MIX_FILE = 3;
  localparam int MIX_PROBE = 4;
  localparam int MIX_COLLISION = 5;
  localparam int MIX_SPREAD = 6;
  localparam int MIX_SCRIPT = 7;

  // PROGRAM RECORDS
  // Positions and kinds are shared with model/tonsberg_model.py.
  localparam int KIND_END = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_UOP = 2;
  localparam int KIND_IDLE = 3;
  localparam int KIND_DRAIN = 4;
  localparam int KIND_CHECK = 5;
  localparam int KIND_MARK = 6;
  localparam int KIND_CONFIG = 7;
  localparam int KIND_RESET = 8;
  localparam int CHECK_NO_REPLAY = 1;
  localparam int CHECK_COUNTS = 2;
  localparam int MARK_WINDOW_START = 1;
  localparam int MARK_WINDOW_END = 2;

  localparam logic [15:0] CONFIG_RESET = 16'h0607;   // pred_enable 1, min_slack 3, max_lead 48

  // ISSUE TIMING
  // Kinds shared with model/tonsberg_model.py. The rules are those of the Schedule section of
  // the interface specification, at BYPASS_DEPTH 1.
  localparam int TIMING_NONE = 0;
  localparam int TIMING_TRANSFER = 1;
  localparam int TIMING_AFTER = 2;
  localparam int TIMING_BYPASS = 3;
  localparam int TIMING_BANK = 4;
  localparam int TIMING_WRITEBACK = 5;
  localparam int PIPELINE_DEPTH = 4;        // select to iss_valid
  localparam int SELECT_AFTER_TRANSFER = 5; // transfer to select on the first line, less min_slack
  localparam int USE_OFFSET = 2;            // use line = read cycle + latency + 2
  localparam int BANK_OFFSET = 3;           // a bank source is readable from its use line + 3
  localparam int MIN_SLACK_FLOOR = 3;
  localparam int SEQ_HISTORY = 1024;

  // DUT PORTS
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

  tonsberg_sch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_rob        (disp_rob),
    .disp_src_a_arch (disp_src_a_arch),
    .disp_src_a_tag  (disp_src_a_tag),
    .disp_src_a_used (disp_src_a_used),
    .disp_src_b_arch (disp_src_b_arch),
    .disp_src_b_tag  (disp_src_b_tag),
    .disp_src_b_used (disp_src_b_used),
    .disp_dst_arch   (disp_dst_arch),
    .disp_dst_tag    (disp_dst_tag),
    .disp_dst_used   (disp_dst_used),
    .disp_lane       (disp_lane),
    .disp_latency    (disp_latency),
    .disp_pc_hash    (disp_pc_hash),
    .iss_valid       (iss_valid),
    .iss_rob         (iss_rob),
    .opd_a           (opd_a),
    .opd_b           (opd_b),
    .wb_valid        (wb_valid),
    .wb_index        (wb_index),
    .wb_data         (wb_data),
    .flush_valid     (flush_valid),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RESULT FUNCTION
  // Same arithmetic as lane_result() in model/tonsberg_model.py.
  function automatic logic [63:0] lane_result(input int unsigned seq, input logic [63:0] a, input logic [63:0] b);
    logic [63:0] x;
    x = a + (64'(seq) + 64'd1) * 64'h9E3779B97F4A7C15;
    x = {x[40:0], x[63:41]};
    x = x ^ (b * 64'hBF58476D1CE4E5B9);
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic int bank_of(input int tag);
    return tag / BANK;
  endfunction

  function automatic logic [15:0] config_word(input bit pred, input int slack, input int lead, input int reserved);
    logic [15:0] word;
    word = '0;
    word[0] = pred;
    word[4:1] = slack[3:0];
    word[10:5] = lead[5:0];
    word[15:11] = reserved[4:0];
    return word;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // RUN CONTROL
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  int errors;
  int reports;
  bit run_finished;
  bit trace;

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("BENCH FAIL %s", message);
      $error("%s", message);
    end
  endtask

  function automatic int unsigned name_hash(input string name);
    int unsigned hash;
    hash = 32'h811C9DC5;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ name[i]) * 32'h01000193;
    end
    return hash;
  endfunction

  // CLOCKS
  initial begin : core_clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock runs a little off 20 ns, so its phase against clk sweeps during the run.
  initial begin : ring_clock
    string name;
    int unsigned ring_seed;
    ring_clk = 1'b0;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    ring_seed = name_hash(name) ^ 32'h5A5A0001;
    void'($urandom(ring_seed));
    ring_period_ns = 20.0 + real'($urandom_range(40, 1)) / 1000.0;
    ring_phase_ns = real'($urandom_range(19000, 100)) / 1000.0 + 0.0003;
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // BENCH STATE
  // Cycle k is the one that ends at the (k+1)-th rising edge of clk.
  int cycle;

  // reorder entries, indexed by reorder index
  int          entry_state [ROBS];
  int unsigned entry_seq [ROBS];
  int          entry_lane [ROBS];
  int          entry_latency [ROBS];
  int          entry_delay [ROBS];
  int          entry_src_a_tag [ROBS];
  int          entry_src_b_tag [ROBS];
  bit          entry_src_a_used [ROBS];
  bit          entry_src_b_used [ROBS];
  int          entry_dst_tag [ROBS];
  int          entry_dst_arch [ROBS];
  bit          entry_dst_used [ROBS];
  int          entry_prev_tag [ROBS];
  bit          entry_has_expect [ROBS];
  logic [63:0] entry_expect_a [ROBS];
  logic [63:0] entry_expect_b [ROBS];
  int          entry_accept_cycle [ROBS];
  int          entry_issue_cycle [ROBS];
  int          entry_discard_cycle [ROBS];
  int          entry_wb_cycle [ROBS];
  bit          entry_chain [ROBS];
  int          entry_timing [ROBS];
  int unsigned entry_timing_seq [ROBS];
  int          entry_timing_offset [ROBS];

  // micro-op history by sequence number, for timing references
  int          seq_issue [SEQ_HISTORY];
  int          seq_latency [SEQ_HISTORY];
  int          seq_writeback [SEQ_HISTORY];

  // physical registers
  logic [63:0] reg_value [TAGS];
  bit          reg_written [TAGS];     // written back since given to its current producer
  int          reg_wb_cycle [TAGS];
  bit          reg_free [TAGS];

  // free lists, one FIFO per bank
  int free_list [LANES][BANK];
  int free_head [LANES];
  int free_count [LANES];

  // rename maps
  int spec_map [AREGS];
  int retired_map [AREGS];
  int unsigned seq_next;
  int unsigned seq_retire;
  int waiting_issue;

  // group on the dispatch pins
  bit          group_pending;
  bit          group_stale;
  int          group_stale_cycle;
  int          group_count;
  int unsigned group_seq;
  logic [3:0]  group_valid;
  logic [27:0] group_rob;
  logic [19:0] group_src_a_arch;
  logic [35:0] group_src_a_tag;
  logic [3:0]  group_src_a_used;
  logic [19:0] group_src_b_arch;
  logic [35:0] group_src_b_tag;
  logic [3:0]  group_src_b_used;
  logic [19:0] group_dst_arch;
  logic [35:0] group_dst_tag;
  logic [3:0]  group_dst_used;
  logic [11:0] group_lane;
  logic [15:0] group_latency;
  logic [35:0] group_pc_hash;

  // lanes: pending results and register loads
  bit          result_valid [LANES][LANE_QUEUE];
  int          result_ready [LANES][LANE_QUEUE];
  int          result_rob [LANES][LANE_QUEUE];
  int unsigned result_seq [LANES][LANE_QUEUE];
  int          result_tag [LANES][LANE_QUEUE];
  logic [63:0] result_data [LANES][LANE_QUEUE];
  int          load_tag [LANES][BANK];
  logic [63:0] load_data [LANES][BANK];
  int          load_head [LANES];
  int          load_count [LANES];
  int          loads_outstanding;

  // writeback kinds
  localparam int WB_NONE = 0;
  localparam int WB_RESULT = 1;
  localparam int WB_LOAD = 2;
  localparam int WB_OTHER = 3;

  // inputs driven in the current cycle
  bit          drive_rst_n;
  bit          drive_flush;
  logic [5:0]  drive_wb_valid;
  logic [35:0] drive_wb_index;
  logic [383:0] drive_wb_data;
  int          drive_wb_kind [LANES];

  // resets and flushes seen at the pins
  bit armed;
  bit previous_in_reset;
  bit previous_flush;
  int reset_end_cycle;
  int ready_rise_cycle;
  int reset_hold;
  int reset_request;
  bit reset_garbage;
  bit reload_after_reset;
  int resets;
  int dispatch_at_first_ready;
  int reloads_after_reset;

  // counts since the last core reset, as the ring counters should hold them
  int count_accepted_kept;
  int count_accepted_all;
  int count_issued;
  int count_stall;
  int history_accepted_kept [HISTORY];
  int history_accepted_all [HISTORY];
  int history_issued [HISTORY];
  int history_stall [HISTORY];

  // totals for the report
  int total_accepted;
  int total_issued_ops;
  int total_retired;
  int total_discarded_issues;
  int total_delayed_results;
  int total_spurious_loads;
  int last_issue_cycle;

  // traffic control, set by the sequencer
  bit gen_enable;
  int mix;
  int idle_percent;
  int late_percent;
  int late_max;
  int spurious_percent;
  int next_hot;
  int loop_position;
  int idle_until;

  // flush policy
  bit flush_mode;
  int flush_per_mille;
  int flush_hold;
  int flush_gap;
  int flush_wait_head;
  int flushes;
  int flush_with_transfer;
  int flush_with_writeback;
  int flush_on_head_writeback;
  int flush_multi_cycle;
  int flush_close_pair;

  // timing checks
  int timing_checks;
  int timing_failures;
  int timed_accepted;
  int next_timing;
  int unsigned next_timing_seq;
  int next_timing_offset;
  int operand_errors;

  // consumers of a late writeback, reported while wake_report is set
  localparam int WAKE_SPAN = 4;
  bit wake_report;
  int wake_part;
  int wake_timed;
  int wake_missed;
  int wake_near;

  // latency and burst measurements
  int latency_from;
  int latency_min;
  int latency_samples;
  int latency_max;
  int probe_left;
  int chain_left;
  int chain_first_offer;
  int chain_last_accept;
  int unsigned chain_previous_seq;
  bit chain_previous_valid;
  int chain_links;

  // program from a file
  logic [255:0] program_words [PROGRAM_WORDS];
  int  program_counter;
  bit  file_done;
  int  check_request;
  bit  check_done;
  logic [255:0] request_word;
  int  file_replays;
  int  file_conflicts;
  int  window_start_cycle;
  int  window_start_accepted;
  int  window_end_cycle;
  int  window_end_accepted;
  int  file_tag_waits;

  // directed scripts, offered in order one group at a time
  localparam int SCRIPT_OPS = 512;
  localparam int NONE = -1;
  typedef struct packed {
    int a;           // architectural sources and destination, or NONE
    int b;
    int dst;
    int lane;
    int latency;
    int delay;       // cycles the lane adds to the result
    int pc;
    int start;       // earliest offer, in cycles after the script starts
    int timing;
    int reference;   // script index of the micro-op that the timing refers to
    int offset;
    bit last;        // last micro-op of its group
  } script_op_t;
  script_op_t  script [SCRIPT_OPS];
  int unsigned script_seq [SCRIPT_OPS];
  int script_count;
  int script_first;
  int script_next;
  int script_start;

  // in-group collision mix
  localparam int COLLISION_BANKS [3][4] = '{'{0, 0, 1, 2}, '{3, 3, 4, 5}, '{1, 2, 4, 5}};
  int collision_kind;

  // expected ring contents
  logic [15:0] expected_config;
  bit          config_known;

  // FREE LISTS
  task automatic free_tag(input int tag);
    if (tag < 0) begin
      return;
    end
    if (reg_free[tag]) begin
      fail($sformatf("bench: tag %0d freed twice", tag));
      return;
    end
    reg_free[tag] = 1'b1;
    if (mix != MIX_FILE) begin
      int bank;
      bank = bank_of(tag);
      free_list[bank][(free_head[bank] + free_count[bank]) % BANK] = tag;
      free_count[bank]++;
    end
  endtask

  function automatic int take_tag(input int bank);
    int tag;
    if (free_count[bank] == 0) begin
      return -1;
    end
    tag = free_list[bank][free_head[bank]];
    free_head[bank] = (free_head[bank] + 1) % BANK;
    free_count[bank]--;
    reg_free[tag] = 1'b0;
    reg_written[tag] = 1'b0;
    return tag;
  endfunction

  function automatic int in_flight();
    return int'(seq_next - seq_retire);
  endfunction

  task automatic queue_load(input int tag, input logic [63:0] data);
    int lane;
    lane = bank_of(tag);
    load_tag[lane][(load_head[lane] + load_count[lane]) % BANK] = tag;
    load_data[lane][(load_head[lane] + load_count[lane]) % BANK] = data;
    load_count[lane]++;
    loads_outstanding++;
  endtask

  // Architectural registers r0..r31 start in tags bank*64 + arch/6, so r0..r5 sit one in each bank.
  task automatic init_registers();
    for (int tag = 0; tag < TAGS; tag++) begin
      reg_free[tag] = 1'b1;
      reg_written[tag] = 1'b0;
    end
    for (int bank = 0; bank < LANES; bank++) begin
      free_head[bank] = 0;
      free_count[bank] = 0;
    end
    for (int arch = 0; arch < AREGS; arch++) begin
      int tag;
      tag = (arch % LANES) * BANK + arch / LANES;
      reg_free[tag] = 1'b0;
      spec_map[arch] = tag;
      retired_map[arch] = tag;
      queue_load(tag, random64());
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      if (reg_free[tag]) begin
        reg_free[tag] = 1'b0;
        free_tag(tag);
      end
    end
  endtask

  // ROLLBACK
  // Flush and core reset discard every micro-op not yet retired, and rename returns to the
  // retired map.
  task automatic rollback(input int n);
    for (int unsigned s = seq_retire; s != seq_next; s++) begin
      int r;
      r = int'(s % ROBS);
      entry_state[r] = DISCARDED;
      entry_discard_cycle[r] = n;
      if (entry_dst_used[r]) begin
        free_tag(entry_dst_tag[r]);
      end
    end
    seq_retire = seq_next;
    waiting_issue = 0;
    for (int arch = 0; arch < AREGS; arch++) begin
      spec_map[arch] = retired_map[arch];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < LANE_QUEUE; j++) begin
        result_valid[lane][j] = 1'b0;
      end
    end
    if (group_pending) begin
      group_stale = 1'b1;
      group_stale_cycle = n;
    end
  endtask

  // ISSUE
  task automatic check_operand(input int k, input int lane, input int r, input string name, input bit used,
                               input int tag, input logic [63:0] seen, input logic [63:0] model_value,
                               output logic [63:0] value);
    value = '0;
    if (!used) begin
      return;
    end
    value = reg_value[tag];
    if (!reg_written[tag]) begin
      operand_errors++;
      fail($sformatf("cycle %0d lane %0d rob %0d seq %0d: issued before source %s (tag %0d) was written back",
                     k, lane, r, entry_seq[r], name, tag));
    end else if (seen !== reg_value[tag]) begin
      operand_errors++;
      fail($sformatf("cycle %0d lane %0d rob %0d seq %0d: operand %s (tag %0d) expected %h seen %h",
                     k, lane, r, entry_seq[r], name, tag, reg_value[tag], seen));
    end
    if (entry_has_expect[r] && model_value !== reg_value[tag]) begin
      operand_errors++;
      fail($sformatf("cycle %0d rob %0d seq %0d: model gives %h for operand %s, bench register holds %h",
                     k, r, entry_seq[r], model_value, name, reg_value[tag]));
    end
  endtask

  // The effective minimum slack of the configuration the bench last wrote.
  function automatic int slack_now();
    int slack;
    slack = int'(expected_config[4:1]);
    return slack < MIN_SLACK_FLOOR ? MIN_SLACK_FLOOR : slack;
  endfunction

  // Issue timing: the earliest issue that any micro-op may have, and the exact cycle that a
  // directed micro-op must have.
  task automatic check_timing(input int k, input int lane, input int r);
    int transfer;
    int expected;
    int reference;
    string rule;
    transfer = entry_accept_cycle[r];
    if (k < transfer + MIN_SLACK_FLOOR + SELECT_AFTER_TRANSFER + PIPELINE_DEPTH) begin
      fail($sformatf("cycle %0d lane %0d rob %0d seq %0d: issued %0d cycles after its transfer, below the minimum of %0d",
                     k, lane, r, entry_seq[r], k - transfer, MIN_SLACK_FLOOR + SELECT_AFTER_TRANSFER + PIPELINE_DEPTH));
    end
    if (entry_src_a_used[r] && reg_written[entry_src_a_tag[r]] && k < reg_wb_cycle[entry_src_a_tag[r]] + 2) begin
      fail($sformatf("cycle %0d rob %0d seq %0d: issued %0d cycles after source A (tag %0d) was written back",
                     k, r, entry_seq[r], k - reg_wb_cycle[entry_src_a_tag[r]], entry_src_a_tag[r]));
    end
    if (entry_src_b_used[r] && reg_written[entry_src_b_tag[r]] && k < reg_wb_cycle[entry_src_b_tag[r]] + 2) begin
      fail($sformatf("cycle %0d rob %0d seq %0d: issued %0d cycles after source B (tag %0d) was written back",
                     k, r, entry_seq[r], k - reg_wb_cycle[entry_src_b_tag[r]], entry_src_b_tag[r]));
    end
    if (entry_timing[r] == TIMING_NONE) begin
      return;
    end
    reference = int'(entry_timing_seq[r] % SEQ_HISTORY);
    if (entry_timing[r] != TIMING_TRANSFER && seq_issue[reference] < 0) begin
      timing_checks++;
      timing_failures++;
      fail($sformatf("cycle %0d lane %0d rob %0d seq %0d: issued before seq %0d, the micro-op its timing refers to",
                     k, lane, r, entry_seq[r], entry_timing_seq[r]));
      return;
    end
    case (entry_timing[r])
      TIMING_TRANSFER: begin
        expected = transfer + entry_timing_offset[r];
        rule = "transfer";
      end
      TIMING_AFTER: begin
        expected = seq_issue[reference] + entry_timing_offset[r];
        rule = "after";
      end
      TIMING_BYPASS, TIMING_BANK: begin
        int floor;
        int use_line;
        floor = transfer + slack_now() + SELECT_AFTER_TRANSFER + PIPELINE_DEPTH;
        use_line = seq_issue[reference] + seq_latency[reference] + USE_OFFSET;
        if (entry_timing[r] == TIMING_BYPASS && floor <= use_line) begin
          expected = use_line + entry_timing_offset[r];
          rule = "bypass";
        end else begin
          expected = (floor > use_line + BANK_OFFSET ? floor : use_line + BANK_OFFSET) + entry_timing_offset[r];
          rule = "bank";
        end
      end
      TIMING_WRITEBACK: begin
        if (seq_writeback[reference] < 0) begin
          timing_checks++;
          timing_failures++;
          fail($sformatf("cycle %0d rob %0d seq %0d: issued before seq %0d wrote back", k, r, entry_seq[r], entry_timing_seq[r]));
          return;
        end
        expected = seq_writeback[reference] + entry_timing_offset[r];
        rule = "writeback";
      end
      default: begin
        timing_checks++;
        timing_failures++;
        fail($sformatf("rob %0d: unknown timing kind %0d", r, entry_timing[r]));
        return;
      end
    endcase
    timing_checks++;
    if (k != expected) begin
      timing_failures++;
      fail($sformatf("cycle %0d lane %0d rob %0d seq %0d: issued in cycle %0d, the %s rule gives %0d (transfer %0d, reference seq %0d issued %0d)",
                     k, lane, r, entry_seq[r], k, rule, expected, transfer, entry_timing_seq[r], seq_issue[reference]));
    end
    if (wake_report && entry_timing[r] == TIMING_WRITEBACK) begin
      report_wake(k, r, seq_writeback[reference], expected);
    end
  endtask

  // The bench cannot see evictions by the cycle, so it counts the cycles around W in which
  // dispatch stalled. With the predictor off and no group on the pins, dispatch stalls only
  // while the replay queue holds evicted entries, from the cycle after the first eviction.
  task automatic report_wake(input int k, input int r, input int writeback, input int expected);
    int held;
    string part;
    string outcome;
    held = history_stall[(writeback + WAKE_SPAN) % HISTORY] - history_stall[(writeback - WAKE_SPAN - 1) % HISTORY];
    wake_timed++;
    outcome = "on time";
    if (k != expected) begin
      wake_missed++;
      outcome = $sformatf("late by %0d", k - expected);
    end
    if (held > 0) begin
      wake_near++;
    end
    part = "youngest waiting entry";
    if (wake_part == 0) begin
      part = "oldest entry";
    end
    $display("evict_wake %s: seq %0d, W %0d, issued %0d, W + 5 %0d, %s, dispatch stalled in %0d of cycles W - %0d to W + %0d",
             part, entry_seq[r], writeback, k, expected, outcome, held, WAKE_SPAN, WAKE_SPAN);
  endtask

  task automatic take_issue(input int k, input int lane, input int r, input logic [63:0] seen_a,
                            input logic [63:0] seen_b);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] result;
    int slot;
    if (entry_state[r] == DISCARDED && entry_discard_cycle[r] == k) begin
      total_discarded_issues++;
      return;
    end
    if (entry_state[r] != ACCEPTED) begin
      fail($sformatf("cycle %0d lane %0d: issue of rob %0d seq %0d in state %0d (not accepted, flushed or issued before)",
                     k, lane, r, entry_seq[r], entry_state[r]));
      return;
    end
    if (entry_lane[r] != lane) begin
      fail($sformatf("cycle %0d: rob %0d seq %0d issued on lane %0d, dispatched for lane %0d",
                     k, r, entry_seq[r], lane, entry_lane[r]));
    end
    entry_state[r] = ISSUED;
    entry_issue_cycle[r] = k;
    seq_issue[entry_seq[r] % SEQ_HISTORY] = k;
    check_timing(k, lane, r);
    if (trace) begin
      $display("trace %0d: issue lane %0d rob %0d seq %0d (accepted in %0d)", k, lane, r, entry_seq[r], entry_accept_cycle[r]);
    end
    waiting_issue--;
    total_issued_ops++;
    last_issue_cycle = k;
    check_operand(k, lane, r, "A", entry_src_a_used[r], entry_src_a_tag[r], seen_a, entry_expect_a[r], a);
    check_operand(k, lane, r, "B", entry_src_b_used[r], entry_src_b_tag[r], seen_b, entry_expect_b[r], b);
    if (entry_accept_cycle[r] >= latency_from) begin
      latency_samples++;
      if (k - entry_accept_cycle[r] < latency_min) begin
        latency_min = k - entry_accept_cycle[r];
      end
      if (k - entry_accept_cycle[r] > latency_max) begin
        latency_max = k - entry_accept_cycle[r];
      end
    end
    if (!entry_dst_used[r]) begin
      entry_state[r] = DONE;
      return;
    end
    result = lane_result(entry_seq[r], a, b);
    slot = -1;
    for (int j = 0; j < LANE_QUEUE; j++) begin
      if (!result_valid[entry_lane[r]][j] && slot < 0) begin
        slot = j;
      end
    end
    if (slot < 0) begin
      fail($sformatf("bench: result queue of lane %0d full", entry_lane[r]));
      return;
    end
    result_valid[entry_lane[r]][slot] = 1'b1;
    result_ready[entry_lane[r]][slot] = k + entry_latency[r] + entry_delay[r];
    result_rob[entry_lane[r]][slot] = r;
    result_seq[entry_lane[r]][slot] = entry_seq[r];
    result_tag[entry_lane[r]][slot] = entry_dst_tag[r];
    result_data[entry_lane[r]][slot] = result;
  endtask

  // GROUP BUILDING
  task automatic clear_group();
    group_valid = '0;
    group_rob = '0;
    group_src_a_arch = '0;
    group_src_a_tag = '0;
    group_src_a_used = '0;
    group_src_b_arch = '0;
    group_src_b_tag = '0;
    group_src_b_used = '0;
    group_dst_arch = '0;
    group_dst_tag = '0;
    group_dst_used = '0;
    group_lane = '0;
    group_latency = '0;
    group_pc_hash = '0;
    group_count = 0;
    group_seq = seq_next;
  endtask

  // Places one renamed micro-op in the next slot; the destination tag is already taken.
  task automatic add_op(input int a_arch, input bit a_used, input int b_arch, input bit b_used,
                        input int dst_arch, input int dst_tag, input bit dst_used, input int lane,
                        input int latency, input int delay, input int pc_hash);
    int slot;
    int r;
    slot = group_count;
    r = int'(seq_next % ROBS);
    entry_state[r] = OFFERED;
    entry_seq[r] = seq_next;
    entry_lane[r] = lane;
    entry_latency[r] = latency;
    entry_delay[r] = delay;
    entry_src_a_used[r] = a_used;
    entry_src_a_tag[r] = a_used ? spec_map[a_arch] : 0;
    entry_src_b_used[r] = b_used;
    entry_src_b_tag[r] = b_used ? spec_map[b_arch] : 0;
    entry_dst_used[r] = dst_used;
    entry_dst_arch[r] = dst_arch;
    entry_dst_tag[r] = dst_used ? dst_tag : 0;
    entry_prev_tag[r] = dst_used ? spec_map[dst_arch] : -1;
    entry_has_expect[r] = 1'b0;
    entry_accept_cycle[r] = 0;
    entry_chain[r] = (mix == MIX_CHAIN);
    entry_timing[r] = next_timing;
    entry_timing_seq[r] = next_timing_seq;
    entry_timing_offset[r] = next_timing_offset;
    next_timing = TIMING_NONE;
    next_timing_offset = 0;
    seq_issue[seq_next % SEQ_HISTORY] = -1;
    seq_latency[seq_next % SEQ_HISTORY] = latency;
    seq_writeback[seq_next % SEQ_HISTORY] = -1;
    group_valid[slot] = 1'b1;
    group_rob[7*slot +: 7] = 7'(r);
    group_src_a_arch[5*slot +: 5] = 5'(a_used ? a_arch : 0);
    group_src_a_tag[9*slot +: 9] = 9'(entry_src_a_tag[r]);
    group_src_a_used[slot] = a_used;
    group_src_b_arch[5*slot +: 5] = 5'(b_used ? b_arch : 0);
    group_src_b_tag[9*slot +: 9] = 9'(entry_src_b_tag[r]);
    group_src_b_used[slot] = b_used;
    group_dst_arch[5*slot +: 5] = 5'(dst_arch);
    group_dst_tag[9*slot +: 9] = 9'(entry_dst_tag[r]);
    group_dst_used[slot] = dst_used;
    group_lane[3*slot +: 3] = 3'(lane);
    group_latency[4*slot +: 4] = 4'(latency);
    group_pc_hash[9*slot +: 9] = 9'(pc_hash);
    if (dst_used) begin
      spec_map[dst_arch] = dst_tag;
    end
    seq_next++;
    group_count++;
  endtask

  function automatic int random_latency(input int short_percent);
    int roll;
    roll = $urandom_range(99, 0);
    if (roll < short_percent) begin
      return 1;
    end else if (roll < short_percent + 25) begin
      return $urandom_range(4, 2);
    end
    return $urandom_range(15, 5);
  endfunction

  function automatic int random_delay();
    if (late_percent > 0 && $urandom_range(99, 0) < late_percent) begin
      return $urandom_range(late_max, 1);
    end
    return 0;
  endfunction

  // An architectural register other than a, mapped into the same bank as a's tag, or -1.
  function automatic int same_bank_partner(input int a_arch);
    int start;
    start = $urandom_range(AREGS - 1, 0);
    for (int i = 0; i < AREGS; i++) begin
      int arch;
      arch = (start + i) % AREGS;
      if (arch != a_arch && spec_map[arch] != spec_map[a_arch] &&
          bank_of(spec_map[arch]) == bank_of(spec_map[a_arch])) begin
        return arch;
      end
    end
    return -1;
  endfunction

  // Random dependent mix: sources anywhere in the map, so in-group, in-flight and old
  // producers all appear; lanes may repeat inside a group.
  task automatic build_random_group();
    int count;
    int roll;
    roll = $urandom_range(99, 0);
    count = roll < 50 ? 4 : roll < 70 ? 3 : roll < 85 ? 2 : 1;
    if (in_flight() + count > ROBS) begin
      return;
    end
    clear_group();
    for (int slot = 0; slot < count; slot++) begin
      int a_arch;
      int b_arch;
      bit a_used;
      bit b_used;
      bit dst_used;
      int dst_arch;
      int dst_tag;
      int lane;
      a_used = $urandom_range(99, 0) < 90;
      b_used = $urandom_range(99, 0) < 70;
      a_arch = $urandom_range(AREGS - 1, 0);
      b_arch = $urandom_range(AREGS - 1, 0);
      roll = $urandom_range(99, 0);
      if (roll < 5) begin
        b_arch = a_arch;
      end else if (roll < 30) begin
        int partner;
        partner = same_bank_partner(a_arch);
        if (partner >= 0) begin
          b_arch = partner;
          a_used = 1'b1;
          b_used = 1'b1;
        end
      end
      dst_used = $urandom_range(99, 0) < 85;
      dst_arch = $urandom_range(AREGS - 1, 0);
      dst_tag = -1;
      lane = $urandom_range(LANES - 1, 0);
      if (dst_used) begin
        for (int i = 0; i < LANES && dst_tag < 0; i++) begin
          dst_tag = take_tag((lane + i) % LANES);
        end
        if (dst_tag < 0) begin
          dst_used = 1'b0;
        end else begin
          lane = bank_of(dst_tag);
        end
      end
      add_op(a_arch, a_used, b_arch, b_used, dst_arch, dst_tag, dst_used, lane,
             random_latency(45), random_delay(), (loop_position * 4 + slot) % 512);
    end
    loop_position = (loop_position + 1) % 48;
  endtask

  // Throughput mix: four micro-ops on four lanes, sources written back at least eight cycles
  // before the group is sent, at most one distinct read per bank. r0..r5 are never written
  // here, so every bank always has an old register to read.
  task automatic build_workload_group(input int n);
    int candidate [LANES];
    int candidates;
    int lanes [LANES];
    if (in_flight() + 4 > ROBS) begin
      return;
    end
    candidates = 0;
    for (int bank = 0; bank < LANES; bank++) begin
      int start;
      int chosen;
      start = $urandom_range(AREGS - 1, 0);
      chosen = -1;
      for (int i = 0; i < AREGS && chosen < 0; i++) begin
        int arch;
        int tag;
        arch = (start + i) % AREGS;
        tag = spec_map[arch];
        if (bank_of(tag) == bank && reg_written[tag] && reg_wb_cycle[tag] + 8 <= n) begin
          chosen = arch;
        end
      end
      if (chosen >= 0) begin
        candidate[candidates] = chosen;
        candidates++;
      end
    end
    if (candidates == 0) begin
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      lanes[i] = i;
    end
    for (int i = LANES - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = lanes[i];
      lanes[i] = lanes[j];
      lanes[j] = swap;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (free_count[lanes[slot]] == 0) begin
        return;
      end
    end
    clear_group();
    for (int slot = 0; slot < 4; slot++) begin
      int a_arch;
      int b_arch;
      bit b_used;
      bit dst_used;
      int dst_arch;
      int dst_tag;
      int roll;
      int latency;
      bit clash;
      a_arch = candidate[$urandom_range(candidates - 1, 0)];
      b_arch = candidate[$urandom_range(candidates - 1, 0)];
      b_used = $urandom_range(99, 0) < 80;
      dst_used = $urandom_range(99, 0) < 90;
      dst_tag = -1;
      // next hot register that no source of this group reads
      do begin
        dst_arch = 6 + next_hot;
        next_hot = (next_hot + 1) % (AREGS - 6);
        clash = 1'b0;
        for (int i = 0; i < candidates; i++) begin
          if (candidate[i] == dst_arch) begin
            clash = 1'b1;
          end
        end
      end while (clash);
      if (dst_used) begin
        dst_tag = take_tag(lanes[slot]);
      end
      roll = $urandom_range(99, 0);
      latency = roll < 55 ? 1 : roll < 90 ? $urandom_range(4, 2) : $urandom_range(8, 5);
      // Every claim of this mix is free on the first line, so each micro-op issues at the earliest.
      next_timing = TIMING_TRANSFER;
      next_timing_offset = slack_now() + SELECT_AFTER_TRANSFER + PIPELINE_DEPTH;
      add_op(a_arch, 1'b1, b_arch, b_used, dst_arch, dst_tag, dst_used, lanes[slot], latency, 0,
             (loop_position * 4 + slot) % 512);
    end
    loop_position = (loop_position + 1) % 64;
  endtask

  // One link of a long-latency chain through r31 plus three independent micro-ops.
  task automatic build_chain_group(input int n);
    int chain_lane;
    int chain_tag;
    if (chain_left == 0 || in_flight() + 4 > ROBS) begin
      return;
    end
    chain_lane = $urandom_range(LANES - 1, 0);
    for (int i = 0; i < 4; i++) begin
      if (free_count[(chain_lane + i) % LANES] == 0) begin
        return;
      end
    end
    clear_group();
    chain_tag = take_tag(chain_lane);
    if (chain_previous_valid) begin
      next_timing = TIMING_BYPASS;
      next_timing_seq = chain_previous_seq;
    end
    chain_previous_seq = seq_next;
    chain_previous_valid = 1'b1;
    // Each link has a predictor entry of its own, fresh since the last core reset.
    add_op(31, 1'b1, 0, 1'b0, 31, chain_tag, 1'b1, chain_lane, 15, 0, 256 + chain_links);
    chain_links++;
    for (int slot = 1; slot < 4; slot++) begin
      int lane;
      int dst_arch;
      lane = (chain_lane + slot) % LANES;
      dst_arch = 6 + next_hot;
      next_hot = (next_hot + 1) % (AREGS - 7);
      add_op($urandom_range(5, 0), 1'b1, $urandom_range(5, 0), 1'b1, dst_arch, take_tag(lane), 1'b1, lane,
             1, 0, 500 + slot);
    end
    if (chain_first_offer < 0) begin
      chain_first_offer = n;
    end
    chain_left--;
  endtask

  // One independent micro-op on old registers into an idle block, twelve cycles apart, so its
  // dispatch-to-issue time depends on the configuration alone.
  task automatic build_probe_group(input int n);
    int lane;
    int a_arch;
    int b_arch;
    if (probe_left == 0) begin
      return;
    end
    lane = $urandom_range(LANES - 1, 0);
    if (free_count[lane] == 0) begin
      return;
    end
    // Two old sources of one bank with different tags would need a pre-read, a line later.
    a_arch = $urandom_range(5, 0);
    b_arch = $urandom_range(5, 0);
    if (b_arch != a_arch && bank_of(spec_map[b_arch]) == bank_of(spec_map[a_arch])) begin
      b_arch = a_arch;
    end
    clear_group();
    next_timing = TIMING_TRANSFER;
    next_timing_offset = slack_now() + SELECT_AFTER_TRANSFER + PIPELINE_DEPTH;
    add_op(a_arch, 1'b1, b_arch, 1'b1, 6 + next_hot, take_tag(lane), 1'b1, lane, 1, 0, 508);
    next_hot = (next_hot + 1) % (AREGS - 7);
    idle_until = n + 12;
    probe_left--;
  endtask

  // Four different lanes, chosen at random, or none if a lane has no free destination tag.
  function automatic bit pick_lanes(output int lanes [SLOTS]);
    int order [LANES];
    for (int i = 0; i < LANES; i++) begin
      order[i] = i;
    end
    for (int i = LANES - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      lanes[slot] = order[slot];
      if (free_count[order[slot]] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Full groups on four lanes with source A only, from r0..r11, which sit two in each bank and
  // are not written here. The banks of the four sources rotate over COLLISION_BANKS, so in two
  // groups of three micro-ops 0 and 1 read different registers of one bank. Every bank gets
  // two reads in three cycles.
  task automatic build_collision_group(input int n);
    int lanes [SLOTS];
    if (in_flight() + SLOTS > ROBS || !pick_lanes(lanes)) begin
      return;
    end
    clear_group();
    for (int slot = 0; slot < SLOTS; slot++) begin
      int bank;
      int a_arch;
      bank = COLLISION_BANKS[collision_kind][slot];
      if (collision_kind < 2 && slot < 2) begin
        a_arch = bank + LANES * slot;
      end else begin
        a_arch = bank + LANES * $urandom_range(1, 0);
      end
      add_op(a_arch, 1'b1, 0, 1'b0, 12 + next_hot, take_tag(lanes[slot]), 1'b1, lanes[slot],
             $urandom_range(4, 1), 0, (loop_position * 4 + slot) % 512);
      next_hot = (next_hot + 1) % (AREGS - 12);
    end
    collision_kind = (collision_kind + 1) % 3;
    loop_position = (loop_position + 1) % 64;
  endtask

  // The throughput mix with random banks: full groups on four lanes whose eight sources read
  // six different registers of r0..r17, each from a bank drawn at random. r0..r17 are not
  // written here.
  task automatic build_spread_group(input int n);
    int lanes [SLOTS];
    int chosen [LANES];
    int sources [2 * SLOTS];
    if (in_flight() + SLOTS > ROBS || !pick_lanes(lanes)) begin
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      chosen[i] = -1;
      while (chosen[i] < 0) begin
        int bank;
        int start;
        bank = $urandom_range(LANES - 1, 0);
        start = $urandom_range(17, 0);
        for (int j = 0; j < 18 && chosen[i] < 0; j++) begin
          int arch;
          bit taken;
          arch = (start + j) % 18;
          taken = 1'b0;
          for (int k = 0; k < i; k++) begin
            taken |= (chosen[k] == arch);
          end
          if (!taken && bank_of(spec_map[arch]) == bank) begin
            chosen[i] = arch;
          end
        end
      end
      sources[i] = chosen[i];
    end
    sources[6] = chosen[$urandom_range(LANES - 1, 0)];
    sources[7] = chosen[$urandom_range(LANES - 1, 0)];
    for (int i = 2 * SLOTS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = sources[i];
      sources[i] = sources[j];
      sources[j] = swap;
    end
    clear_group();
    for (int slot = 0; slot < SLOTS; slot++) begin
      add_op(sources[2 * slot], 1'b1, sources[2 * slot + 1], 1'b1, 18 + next_hot, take_tag(lanes[slot]), 1'b1,
             lanes[slot], $urandom_range(4, 1), 0, (loop_position * 4 + slot) % 512);
      next_hot = (next_hot + 1) % (AREGS - 18);
    end
    loop_position = (loop_position + 1) % 64;
  endtask

  // DIRECTED SCRIPTS
  task automatic script_clear();
    script_count = 0;
    script_first = 0;
    script_next = 0;
  endtask

  task automatic script_group();
    script_first = script_count;
  endtask

  // Appends a micro-op to the current group and returns its index.
  function automatic int script_op(input int a, input int b, input int dst, input int lane, input int latency,
                                   input int delay, input int pc, input int start);
    int index;
    index = script_count;
    if (index == SCRIPT_OPS) begin
      $fatal(1, "BENCH FAIL bench: script longer than %0d micro-ops", SCRIPT_OPS);
    end
    if (index > script_first) begin
      script[index - 1].last = 1'b0;
    end
    script[index] = '{a: a, b: b, dst: dst, lane: lane, latency: latency, delay: delay, pc: pc, start: start,
                      timing: TIMING_NONE, reference: 0, offset: 0, last: 1'b1};
    script_count++;
    return index;
  endfunction

  function automatic void script_timing(input int index, input int kind, input int reference, input int offset);
    script[index].timing = kind;
    script[index].reference = reference;
    script[index].offset = offset;
  endfunction

  task automatic build_script_group(input int n);
    int count;
    int needed [LANES];
    if (script_next >= script_count || n < script_start + script[script_next].start) begin
      return;
    end
    count = 0;
    while (script_next + count < script_count) begin
      count++;
      if (script[script_next + count - 1].last) begin
        break;
      end
    end
    if (in_flight() + count > ROBS) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      needed[lane] = 0;
    end
    for (int i = script_next; i < script_next + count; i++) begin
      if (script[i].dst != NONE) begin
        needed[script[i].lane]++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (free_count[lane] < needed[lane]) begin
        return;
      end
    end
    clear_group();
    for (int i = script_next; i < script_next + count; i++) begin
      script_op_t op;
      int dst_tag;
      op = script[i];
      if (op.timing != TIMING_NONE) begin
        next_timing = op.timing;
        next_timing_seq = script_seq[op.reference];
        next_timing_offset = op.offset;
      end
      dst_tag = op.dst != NONE ? take_tag(op.lane) : -1;
      script_seq[i] = seq_next;
      add_op(op.a != NONE ? op.a : 0, op.a != NONE, op.b != NONE ? op.b : 0, op.b != NONE,
             op.dst != NONE ? op.dst : 0, dst_tag, op.dst != NONE, op.lane, op.latency, op.delay, op.pc);
    end
    script_next += count;
  endtask

  // PROGRAM FROM A FILE
  function automatic bit drained();
    return !group_pending && seq_retire == seq_next && loads_outstanding == 0;
  endfunction

  task automatic offer_file_group(input int n, output bit offered);
    int count;
    int tags [SLOTS];
    logic [255:0] word;
    offered = 1'b0;
    count = 0;
    for (int j = 0; j < SLOTS; j++) begin
      word = program_words[program_counter + j];
      if (word[255:252] != 4'(KIND_UOP)) begin
        fail($sformatf("program record %0d: group without a last micro-op", program_counter + j));
        file_done = 1'b1;
        return;
      end
      count++;
      if (word[251]) begin
        break;
      end
    end
    if (in_flight() + count > ROBS || loads_outstanding != 0) begin
      return;
    end
    for (int j = 0; j < count; j++) begin
      word = program_words[program_counter + j];
      tags[j] = word[205] ? int'(word[214:206]) : -1;
      if (tags[j] >= 0 && !reg_free[tags[j]]) begin
        file_tag_waits++;
        return;
      end
    end
    clear_group();
    for (int j = 0; j < count; j++) begin
      int r;
      int a_arch;
      int b_arch;
      word = program_words[program_counter + j];
      r = int'(seq_next % ROBS);
      a_arch = int'(word[249:245]);
      b_arch = int'(word[234:230]);
      if (word[235] && spec_map[a_arch] != int'(word[244:236])) begin
        fail($sformatf("program record %0d: source A tag %0d is not the mapping %0d of r%0d",
                       program_counter + j, word[244:236], spec_map[a_arch], a_arch));
      end
      if (word[220] && spec_map[b_arch] != int'(word[229:221])) begin
        fail($sformatf("program record %0d: source B tag %0d is not the mapping %0d of r%0d",
                       program_counter + j, word[229:221], spec_map[b_arch], b_arch));
      end
      if (tags[j] >= 0) begin
        reg_free[tags[j]] = 1'b0;
        reg_written[tags[j]] = 1'b0;
      end
      next_timing = int'(word[180:178]);
      next_timing_seq = seq_next - int'(word[177:170]);
      next_timing_offset = int'(word[169:162]);
      add_op(a_arch, word[235], b_arch, word[220], int'(word[219:215]), tags[j], word[205],
             int'(word[204:202]), int'(word[201:198]), int'(word[188:181]), int'(word[197:189]));
      entry_has_expect[r] = 1'b1;
      entry_expect_a[r] = word[127:64];
      entry_expect_b[r] = word[63:0];
    end
    program_counter += count;
    offered = 1'b1;
  endtask

  task automatic file_step(input int n);
    logic [255:0] word;
    int kind;
    int argument;
    bit offered;
    for (int guard = 0; guard < 64; guard++) begin
      if (file_done || program_counter >= PROGRAM_WORDS) begin
        file_done = 1'b1;
        return;
      end
      word = program_words[program_counter];
      if ($isunknown(word[255:252])) begin
        file_done = 1'b1;
        return;
      end
      kind = int'(word[255:252]);
      argument = int'(word[15:0]);
      case (kind)
        KIND_LOAD: begin
          int tag;
          int arch;
          tag = int'(word[214:206]);
          arch = int'(word[219:215]);
          reg_free[tag] = 1'b0;
          spec_map[arch] = tag;
          retired_map[arch] = tag;
          queue_load(tag, word[63:0]);
          program_counter++;
        end
        KIND_UOP: begin
          if (idle_until <= n) begin
            offer_file_group(n, offered);
          end
          return;
        end
        KIND_IDLE: begin
          idle_until = n + argument;
          program_counter++;
          return;
        end
        KIND_DRAIN: begin
          if (!drained()) begin
            return;
          end
          program_counter++;
        end
        KIND_CHECK, KIND_CONFIG, KIND_RESET: begin
          // The sequencer carries these out with the block drained.
          if (check_done) begin
            check_done = 1'b0;
            program_counter++;
          end else begin
            check_request = kind;
            request_word = word;
            return;
          end
        end
        KIND_MARK: begin
          if (argument == MARK_WINDOW_START) begin
            window_start_cycle = n;
            window_start_accepted = total_accepted;
          end else begin
            window_end_cycle = n;
            window_end_accepted = total_accepted;
          end
          program_counter++;
        end
        default: begin
          file_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // LANE WRITEBACKS FOR CYCLE n
  task automatic drive_writebacks(input int n, input bit in_reset, input bit first_after_reset);
    drive_wb_valid = '0;
    drive_wb_index = '0;
    drive_wb_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int best;
      int tag;
      logic [63:0] data;
      drive_wb_kind[lane] = WB_NONE;
      tag = -1;
      if (in_reset) begin
        // Writebacks in core reset must be ignored, so they carry values no reader expects.
        if (reset_garbage && $urandom_range(1, 0) == 1) begin
          for (int arch = 0; arch < AREGS && tag < 0; arch++) begin
            if (bank_of(retired_map[arch]) == lane) begin
              tag = retired_map[arch];
            end
          end
          data = random64();
          drive_wb_kind[lane] = WB_OTHER;
        end
      end else if (first_after_reset && reload_after_reset) begin
        int start;
        start = $urandom_range(AREGS - 1, 0);
        for (int i = 0; i < AREGS && tag < 0; i++) begin
          if (bank_of(retired_map[(start + i) % AREGS]) == lane) begin
            tag = retired_map[(start + i) % AREGS];
          end
        end
        data = random64();
        drive_wb_kind[lane] = WB_OTHER;
        if (tag >= 0) begin
          reloads_after_reset++;
        end
      end else begin
        best = -1;
        for (int j = 0; j < LANE_QUEUE; j++) begin
          if (result_valid[lane][j] && result_ready[lane][j] <= n) begin
            if (best < 0 || result_ready[lane][j] < result_ready[lane][best] ||
                (result_ready[lane][j] == result_ready[lane][best] && result_seq[lane][j] < result_seq[lane][best])) begin
              best = j;
            end
          end
        end
        if (best >= 0) begin
          int r;
          r = result_rob[lane][best];
          tag = result_tag[lane][best];
          data = result_data[lane][best];
          result_valid[lane][best] = 1'b0;
          drive_wb_kind[lane] = WB_RESULT;
          entry_state[r] = DONE;
          entry_wb_cycle[r] = n;
          seq_writeback[result_seq[lane][best] % SEQ_HISTORY] = n;
          if (result_ready[lane][best] < n) begin
            total_delayed_results++;
          end
        end else if (load_count[lane] > 0) begin
          tag = load_tag[lane][load_head[lane]];
          data = load_data[lane][load_head[lane]];
          load_head[lane] = (load_head[lane] + 1) % BANK;
          load_count[lane]--;
          drive_wb_kind[lane] = WB_LOAD;
        end else if (spurious_percent > 0 && free_count[lane] >= 16 &&
                     $urandom_range(99, 0) < spurious_percent) begin
          // A load into a free register that was freed last, so it is given out last.
          tag = free_list[lane][(free_head[lane] + free_count[lane] - 1) % BANK];
          data = random64();
          drive_wb_kind[lane] = WB_OTHER;
          total_spurious_loads++;
        end
      end
      if (tag >= 0) begin
        drive_wb_valid[lane] = 1'b1;
        drive_wb_index[6*lane +: 6] = 6'(tag % BANK);
        drive_wb_data[64*lane +: 64] = data;
      end
    end
  endtask

  // RETIREMENT
  task automatic retire(input int n, output bit head_on_writeback);
    head_on_writeback = 1'b0;
    for (int count = 0; count < RETIRE_WIDTH && seq_retire != seq_next; count++) begin
      int r;
      r = int'(seq_retire % ROBS);
      if (entry_state[r] != DONE) begin
        break;
      end
      if (entry_dst_used[r]) begin
        free_tag(entry_prev_tag[r]);
        retired_map[entry_dst_arch[r]] = entry_dst_tag[r];
        head_on_writeback = (entry_wb_cycle[r] == n);
      end else begin
        head_on_writeback = 1'b0;
      end
      entry_state[r] = FREE;
      seq_retire++;
      total_retired++;
    end
  endtask

  // Flush kinds: at the writeback of a retiring micro-op, plain, held for two or three
  // cycles, and two flushes a short gap apart.
  task automatic decide_flush(input int n, input bit head_on_writeback, output bit flush);
    flush = 1'b0;
    if (flush_hold > 0) begin
      flush_hold--;
      flush = 1'b1;
      flush_multi_cycle++;
    end else if (flush_gap > 0) begin
      flush_gap--;
      if (flush_gap == 0) begin
        flush = 1'b1;
        flush_close_pair++;
      end
    end else if (flush_wait_head > 0) begin
      flush_wait_head--;
      if (head_on_writeback) begin
        flush = 1'b1;
        flush_on_head_writeback++;
        flush_wait_head = 0;
      end else if (flush_wait_head == 0) begin
        flush = 1'b1;
      end
    end else if (flush_mode && $urandom_range(999, 0) < flush_per_mille) begin
      case ($urandom_range(3, 0))
        0: flush_wait_head = 60;
        1: flush = 1'b1;
        2: begin
          flush = 1'b1;
          flush_hold = $urandom_range(2, 1);
        end
        default: begin
          flush = 1'b1;
          flush_gap = $urandom_range(3, 2);
        end
      endcase
    end
  endtask

  // CORE CLOCK PROCESS
  // At each rising edge: judge the cycle that ended against the outputs seen in it, then
  // choose every input for the next cycle.
  always @(posedge clk) begin : core_process
    int k;
    int n;
    bit in_reset;
    bit ready;
    bit transfer;
    bit next_rst_n;
    bit next_flush;
    bit head_on_writeback;
    bit first_after_reset;
    logic [5:0] seen_valid;

    k = cycle;
    n = cycle + 1;
    in_reset = !drive_rst_n;

    // CHECK DISPATCH READY
    ready = (disp_ready === 1'b1);
    if (armed) begin
      if ($isunknown(disp_ready)) begin
        fail($sformatf("cycle %0d: disp_ready unknown", k));
      end
      if (previous_in_reset && disp_ready === 1'b1) begin
        fail($sformatf("cycle %0d: disp_ready high in the cycle after a cycle in core reset", k));
      end
      if (previous_flush && disp_ready === 1'b1) begin
        fail($sformatf("cycle %0d: disp_ready high in the cycle after a flush", k));
      end
      if (k == ready_rise_cycle && !in_reset && !previous_flush && disp_ready !== 1'b1) begin
        fail($sformatf("cycle %0d: disp_ready did not rise in the second cycle after core reset", k));
      end
    end
    if (in_reset) begin
      count_accepted_kept = 0;
      count_accepted_all = 0;
      count_issued = 0;
      count_stall = 0;
    end else if (!ready) begin
      count_stall++;
    end

    // DISPATCH TRANSFER
    transfer = ready && group_pending && group_valid != 0;
    if (transfer) begin
      bit kept;
      kept = 1'b0;
      for (int slot = 0; slot < group_count; slot++) begin
        int r;
        r = int'((group_seq + slot) % ROBS);
        if (entry_state[r] == OFFERED && entry_seq[r] == group_seq + slot) begin
          entry_state[r] = ACCEPTED;
          entry_accept_cycle[r] = k;
          if (entry_timing[r] != TIMING_NONE) begin
            timed_accepted++;
          end
          waiting_issue++;
          if (trace) begin
            $display("trace %0d: accept slot %0d rob %0d seq %0d lane %0d latency %0d sources %0d/%0d %0d/%0d destination %0d/%0d",
                     k, slot, r, entry_seq[r], entry_lane[r], entry_latency[r], entry_src_a_used[r], entry_src_a_tag[r],
                     entry_src_b_used[r], entry_src_b_tag[r], entry_dst_used[r], entry_dst_tag[r]);
          end
          total_accepted++;
          kept = 1'b1;
          if (entry_chain[r]) begin
            chain_last_accept = k;
          end
        end
      end
      if (drive_flush) begin
        flush_with_transfer++;
      end
      if (k == ready_rise_cycle && resets > 0) begin
        dispatch_at_first_ready++;
      end
      if (!in_reset) begin
        count_accepted_all += group_count;
        if (kept) begin
          count_accepted_kept += group_count;
        end
      end
      group_pending = 1'b0;
      group_stale = 1'b0;
    end

    // CHECK ISSUES
    seen_valid = iss_valid;
    if (armed && $isunknown(seen_valid)) begin
      fail($sformatf("cycle %0d: iss_valid unknown (%b)", k, seen_valid));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (armed && seen_valid[lane] === 1'b1) begin
        if (!in_reset) begin
          count_issued++;
        end
        take_issue(k, lane, int'(iss_rob[7*lane +: 7]), opd_a[64*lane +: 64], opd_b[64*lane +: 64]);
      end
    end

    // APPLY WRITEBACKS
    if (!in_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (drive_wb_valid[lane]) begin
          int tag;
          tag = lane * BANK + int'(drive_wb_index[6*lane +: 6]);
          reg_value[tag] = drive_wb_data[64*lane +: 64];
          reg_written[tag] = 1'b1;
          reg_wb_cycle[tag] = k;
          if (trace && drive_wb_kind[lane] == WB_RESULT) begin
            $display("trace %0d: writeback lane %0d tag %0d", k, lane, tag);
          end
          if (drive_wb_kind[lane] == WB_LOAD) begin
            loads_outstanding--;
          end
        end
      end
      if (drive_flush && drive_wb_valid != 0) begin
        flush_with_writeback++;
      end
    end

    history_accepted_kept[k % HISTORY] = count_accepted_kept;
    history_accepted_all[k % HISTORY] = count_accepted_all;
    history_issued[k % HISTORY] = count_issued;
    history_stall[k % HISTORY] = count_stall;

    // WATCHDOG
    if (in_reset || (waiting_issue == 0 && !group_pending)) begin
      last_issue_cycle = k;
    end else if (k - last_issue_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("cycle %0d: watchdog, no issue for %0d cycles with %0d micro-ops waiting and group pending %0d",
                     k, WATCHDOG_CYCLES, waiting_issue, group_pending));
      last_issue_cycle = k;
    end
    if (k > CYCLE_LIMIT && !run_finished) begin
      fail($sformatf("cycle %0d: cycle limit reached", k));
      run_finished = 1'b1;
    end

    // RESET BOOKKEEPING
    if (in_reset) begin
      armed = 1'b1;
    end
    first_after_reset = 1'b0;
    if (!in_reset && previous_in_reset) begin
      reset_end_cycle = k;
      ready_rise_cycle = k + 1;
    end
    previous_in_reset = in_reset;
    previous_flush = drive_flush && !in_reset;

    // CORE RESET FOR CYCLE n
    if (reset_request > 0) begin
      reset_hold = reset_request;
      reset_request = 0;
    end
    next_rst_n = (reset_hold == 0);
    if (reset_hold > 0) begin
      reset_hold--;
    end
    if (!next_rst_n && drive_rst_n) begin
      rollback(n);
      resets++;
    end
    first_after_reset = next_rst_n && !drive_rst_n;
    if (first_after_reset) begin
      reset_garbage = 1'b0;
    end

    // WRITEBACKS, RETIREMENT AND FLUSH FOR CYCLE n
    drive_writebacks(n, !next_rst_n, first_after_reset);
    if (first_after_reset) begin
      reload_after_reset = 1'b0;
    end
    next_flush = 1'b0;
    if (next_rst_n) begin
      retire(n, head_on_writeback);
      decide_flush(n, head_on_writeback, next_flush);
      if (next_flush) begin
        rollback(n);
        flushes++;
      end
    end

    // RENAME FOR CYCLE n
    // A discarded group stays on the pins through the flush or first reset cycle, and no new
    // group starts there, because a transfer in that cycle is discarded too.
    if (group_pending && group_stale && group_stale_cycle < n) begin
      group_pending = 1'b0;
      group_stale = 1'b0;
    end
    if (!group_pending && !next_flush && !(!next_rst_n && drive_rst_n)) begin
      clear_group();
      if (mix == MIX_FILE) begin
        if (gen_enable) begin
          file_step(n);
        end
      end else if (gen_enable && loads_outstanding == 0 && idle_until <= n) begin
        if (idle_percent > 0 && $urandom_range(99, 0) < idle_percent) begin
          idle_until = n + $urandom_range(3, 1);
        end else begin
          case (mix)
            MIX_WORKLOAD: build_workload_group(n);
            MIX_CHAIN: build_chain_group(n);
            MIX_PROBE: build_probe_group(n);
            MIX_COLLISION: build_collision_group(n);
            MIX_SPREAD: build_spread_group(n);
            MIX_SCRIPT: build_script_group(n);
            default: build_random_group();
          endcase
        end
      end
      group_pending = (group_count > 0);
    end

    // DRIVE THE PINS
    drive_rst_n = next_rst_n;
    drive_flush = next_flush;
    rst_n <= next_rst_n;
    flush_valid <= next_flush;
    wb_valid <= drive_wb_valid;
    wb_index <= drive_wb_index;
    wb_data <= drive_wb_data;
    disp_valid <= group_pending ? group_valid : 4'b0000;
    disp_rob <= group_rob;
    disp_src_a_arch <= group_src_a_arch;
    disp_src_a_tag <= group_src_a_tag;
    disp_src_a_used <= group_src_a_used;
    disp_src_b_arch <= group_src_b_arch;
    disp_src_b_tag <= group_src_b_tag;
    disp_src_b_used <= group_src_b_used;
    disp_dst_arch <= group_dst_arch;
    disp_dst_tag <= group_dst_tag;
    disp_dst_used <= group_dst_used;
    disp_lane <= group_lane;
    disp_latency <= group_latency;
    disp_pc_hash <= group_pc_hash;
    cycle = n;
  end

  // RING DRIVER
  // Controls change and ring_out is read at falling edges of ring_clk. A task that resumes at
  // a rising edge can race the block's flops in the simulator. Tasks start and end at a
  // falling edge, and a control set there is sampled at the next rising edge.
  int  ring_capture_cycle;
  bit  ring_capture_window_open;
  int  ring_capture_age;
  bit  ring_checks_on;
  logic [RING_BITS-1:0] ring_data;
  bit  ring_core_reset_on_sample;
  int  ring_core_reset_cycles;

  task automatic ring_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_sync();
    @(negedge ring_clk);
  endtask

  // A capture or update is followed by six idle cycles before the next operation.
  task automatic ring_pulse_capture();
    ring_capture = 1'b1;
    ring_capture_cycle = cycle;
    if (ring_core_reset_on_sample) begin
      reset_request = ring_core_reset_cycles;
    end
    ring_edges(1);
    ring_capture = 1'b0;
    ring_edges(5);
  endtask

  task automatic ring_pulse_update();
    ring_update = 1'b1;
    if (ring_core_reset_on_sample) begin
      reset_request = ring_core_reset_cycles;
    end
    ring_edges(1);
    ring_update = 1'b0;
    ring_edges(5);
  endtask

  task automatic ring_shift_all(input logic [RING_BITS-1:0] shift_in, output logic [RING_BITS-1:0] shift_out);
    for (int i = 0; i < RING_BITS; i++) begin
      shift_out[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = shift_in[i];
      ring_edges(1);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_reset(input int edges);
    ring_rst_n = 1'b0;
    ring_edges(edges);
    ring_rst_n = 1'b1;
  endtask

  // RING CHECKS
  // ring_out may change only after a shift, a capture load or a ring reset.
  logic ring_last_out;
  bit   ring_last_shift;
  bit   ring_last_reset;
  always @(posedge ring_clk) begin : ring_monitor
    if (ring_checks_on) begin
      if ($isunknown(ring_out)) begin
        fail($sformatf("ring_out unknown at %0t", $time));
      end else if (ring_out !== ring_last_out && !ring_last_shift && !ring_last_reset && !ring_capture_window_open) begin
        fail($sformatf("ring_out changed at %0t without a shift, capture or ring reset", $time));
      end
      if (ring_last_reset && ring_out !== 1'b0) begin
        fail($sformatf("ring_out is %b in ring reset at %0t", ring_out, $time));
      end
    end
    if (ring_capture === 1'b1 && ring_rst_n === 1'b1) begin
      ring_capture_window_open = 1'b1;
      ring_capture_age = 0;
    end else if (ring_capture_window_open) begin
      ring_capture_age++;
      if (ring_capture_age > 6 || ring_rst_n === 1'b0) begin
        ring_capture_window_open = 1'b0;
      end
    end
    ring_last_out = ring_out;
    ring_last_shift = (ring_shift === 1'b1) && (ring_rst_n === 1'b1);
    ring_last_reset = (ring_rst_n === 1'b0);
  end

  // COUNTER CHECKS
  function automatic bit history_match(input int value, input int e, input int which);
    for (int d = -1; d <= 1; d++) begin
      int index;
      int held;
      index = e + d;
      if (index < 0 || index > cycle - 1 || cycle - 1 - index >= HISTORY) begin
        continue;
      end
      case (which)
        0: held = history_accepted_kept[index % HISTORY];
        1: held = history_accepted_all[index % HISTORY];
        2: held = history_issued[index % HISTORY];
        default: held = history_stall[index % HISTORY];
      endcase
      if (value == (held & 16'hFFFF)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The snapshot is one clk edge within five ring cycles of the capture, so the three
  // counters the bench can count must all agree with its own counts at one such edge.
  task automatic check_snapshot(input logic [RING_BITS-1:0] data, input int capture_cycle, input string where,
                                input int earliest);
    int accepted;
    int issued;
    int stall;
    bit found;
    accepted = int'(data[31:16]);
    issued = int'(data[47:32]);
    stall = int'(data[111:96]);
    if (config_known && data[15:0] !== expected_config) begin
      fail($sformatf("%s: configuration captured as %h, expected %h", where, data[15:0], expected_config));
    end
    found = 1'b0;
    for (int e = capture_cycle - 2; e <= capture_cycle + 120 && !found; e++) begin
      if (e < earliest) begin
        continue;
      end
      if ((history_match(accepted, e, 0) || history_match(accepted, e, 1)) &&
          history_match(issued, e, 2) && history_match(stall, e, 3)) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      int e;
      e = capture_cycle + 20;
      fail($sformatf("%s: counters accepted %0d issued %0d stall %0d match no clk edge near cycle %0d (bench near it: %0d/%0d, %0d, %0d)",
                     where, accepted, issued, stall, capture_cycle,
                     history_accepted_kept[e % HISTORY], history_accepted_all[e % HISTORY],
                     history_issued[e % HISTORY], history_stall[e % HISTORY]));
    end
    $display("%s: config %h accepted %0d issued %0d replays %0d conflicts %0d evictions %0d stall %0d (cycle %0d)",
             where, data[15:0], accepted, issued, data[63:48], data[79:64], data[95:80], stall, capture_cycle);
  endtask

  task automatic ring_capture_read(output logic [RING_BITS-1:0] data);
    ring_sync();
    ring_pulse_capture();
    ring_shift_all('0, data);
  endtask

  task automatic ring_capture_check(input string where, input int earliest);
    logic [RING_BITS-1:0] data;
    ring_capture_read(data);
    check_snapshot(data, ring_capture_cycle, where, earliest);
    ring_data = data;
  endtask

  task automatic ring_write(input logic [15:0] value);
    logic [RING_BITS-1:0] ignored;
    ring_sync();
    ring_shift_all({96'd0, value}, ignored);
    ring_pulse_update();
    expected_config = value & 16'h07FF;
  endtask

  // Capture, shift the new configuration in while the snapshot comes out, then update.
  task automatic ring_exchange(input logic [15:0] value, input string where);
    logic [RING_BITS-1:0] data;
    ring_sync();
    ring_pulse_capture();
    ring_shift_all({96'd0, value}, data);
    ring_pulse_update();
    check_snapshot(data, ring_capture_cycle, where, 0);
    ring_data = data;
    expected_config = value & 16'h07FF;
  endtask

  // SEQUENCER HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic quiesce();
    gen_enable = 1'b0;
    while (!(drained() && waiting_issue == 0)) begin
      @(negedge clk);
    end
    wait_cycles(40);
  endtask

  task automatic final_capture();
    logic [RING_BITS-1:0] data;
    quiesce();
    ring_capture_read(data);
    check_snapshot(data, ring_capture_cycle, "final capture", 0);
    if (int'(data[31:16]) != (count_accepted_kept & 16'hFFFF) && int'(data[31:16]) != (count_accepted_all & 16'hFFFF)) begin
      fail($sformatf("final capture: uops_accepted %0d, bench counted %0d", data[31:16], count_accepted_kept));
    end
    if (int'(data[47:32]) != (count_issued & 16'hFFFF)) begin
      fail($sformatf("final capture: uops_issued %0d, bench counted %0d", data[47:32], count_issued));
    end
    ring_data = data;
  endtask

  task automatic probe_latency(input string where, output int least);
    int mix_before;
    quiesce();
    mix_before = mix;
    mix = MIX_PROBE;
    probe_left = 12;
    latency_from = cycle + 1;
    latency_min = 1 << 30;
    latency_max = 0;
    latency_samples = 0;
    gen_enable = 1'b1;
    while (probe_left > 0 || group_pending) begin
      @(negedge clk);
    end
    quiesce();
    least = latency_min;
    $display("%s: %0d probes took %0d to %0d cycles from dispatch to issue", where, latency_samples, latency_min, latency_max);
    mix = mix_before;
  endtask

  task automatic chain_burst(input string where, output int duration);
    int mix_before;
    quiesce();
    mix_before = mix;
    mix = MIX_CHAIN;
    chain_left = 16;
    chain_first_offer = -1;
    chain_last_accept = -1;
    chain_previous_valid = 1'b0;
    gen_enable = 1'b1;
    while (chain_left > 0 || group_pending) begin
      @(negedge clk);
    end
    gen_enable = 1'b0;
    duration = chain_last_accept - chain_first_offer + 1;
    $display("%s: sixteen chain groups accepted in %0d cycles", where, duration);
    quiesce();
    mix = mix_before;
  endtask

  task automatic start_traffic(input int new_mix);
    mix = new_mix;
    gen_enable = 1'b1;
  endtask

  // Every architectural register gets a fresh tag and value, for bench-made traffic after a
  // program from a file.
  task automatic fresh_registers(input int new_mix);
    gen_enable = 1'b0;
    mix = new_mix;
    init_registers();
    while (loads_outstanding != 0) begin
      @(negedge clk);
    end
  endtask

  // Micro-ops accepted per cycle over a window after a warm-up.
  task automatic accept_rate(input int new_mix, input int warm_up, input int window, output real rate);
    int start_accepted;
    start_traffic(new_mix);
    wait_cycles(warm_up);
    start_accepted = total_accepted;
    wait_cycles(window);
    rate = real'(total_accepted - start_accepted) / real'(window);
    quiesce();
  endtask

  task automatic run_script();
    script_next = 0;
    script_start = cycle + 1;
    start_traffic(MIX_SCRIPT);
    while (script_next < script_count || group_pending) begin
      @(negedge clk);
    end
    quiesce();
  endtask

  // Core reset with the block drained: the predictor counters, configuration and ring counters
  // return to their reset values.
  task automatic idle_core_reset();
    quiesce();
    reset_request = 4;
    wait_cycles(8);
    expected_config = CONFIG_RESET;
  endtask

  // TESTS
  task automatic test_workload();
    int start_accepted;
    int window;
    real rate;
    idle_percent = 0;
    start_traffic(MIX_WORKLOAD);
    wait_cycles(400);
    start_accepted = total_accepted;
    window = 2000;
    $display("FIGURE workload_window_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    rate = real'(total_accepted - start_accepted) / (real'(window) * period_ns);
    $display("FIGURE slot_uops_per_ns %0.3f", rate);
    $display("workload: %0d micro-ops accepted in %0d cycles (%0.2f a cycle)",
             total_accepted - start_accepted, window, real'(total_accepted - start_accepted) / real'(window));
    final_capture();

    // Every result of this mix is on time and no read cycle needs more than its six ports.
    if (ring_data[63:48] != 0 || ring_data[79:64] != 0) begin
      fail($sformatf("workload: %0d bypass replays and %0d port conflicts, where the schedule gives none",
                     ring_data[63:48], ring_data[79:64]));
    end
  endtask

  task automatic test_random();
    idle_percent = 10;
    late_percent = 15;
    late_max = 12;
    spurious_percent = 3;
    start_traffic(MIX_RANDOM);
    wait_cycles(5000);
    final_capture();
    if (ring_data[63:48] == 0) begin
      fail("random: no bypass replay happened, so replays went untested");
    end
  endtask

  task automatic test_flush();
    idle_percent = 5;
    late_percent = 10;
    late_max = 10;
    flush_mode = 1'b1;
    flush_per_mille = 25;
    start_traffic(MIX_RANDOM);
    wait_cycles(5000);
    flush_mode = 1'b0;
    wait_cycles(10);
    final_capture();
    $display("flush: %0d flush cycles, %0d with a transfer, %0d with writebacks, %0d at a retiring writeback, %0d held, %0d close pairs, %0d issues discarded",
             flushes, flush_with_transfer, flush_with_writeback, flush_on_head_writeback, flush_multi_cycle,
             flush_close_pair, total_discarded_issues);
    if (flush_with_transfer < 3 || flush_with_writeback < 3 || flush_on_head_writeback < 3 ||
        flush_multi_cycle < 2 || flush_close_pair < 2) begin
      fail("flush: too few flushes of some kind to cover the retirement table");
    end
  endtask

  task automatic test_core_reset();
    logic [15:0] updated;
    program_phase("predictor_reset");
    idle_percent = 5;
    late_percent = 10;
    late_max = 8;
    start_traffic(MIX_RANDOM);
    wait_cycles(600);

    // one-cycle and short resets in traffic
    reset_garbage = 1'b1;
    reload_after_reset = 1'b1;
    reset_request = 1;
    wait_cycles(400);
    reset_garbage = 1'b1;
    reload_after_reset = 1'b1;
    reset_request = 3;
    wait_cycles(400);

    // capture pending across a core reset: the snapshot is taken after the reset ends
    reset_garbage = 1'b1;
    reload_after_reset = 1'b1;
    ring_core_reset_on_sample = 1'b1;
    ring_core_reset_cycles = 20;
    ring_sync();
    ring_pulse_capture();
    ring_core_reset_on_sample = 1'b0;
    begin
      logic [RING_BITS-1:0] data;
      ring_shift_all('0, data);
      expected_config = CONFIG_RESET;
      check_snapshot(data, ring_capture_cycle, "capture across core reset", reset_end_cycle);
    end
    wait_cycles(300);

    // update pending across a core reset: it lands after the reset ends
    updated = config_word(1'b0, 5, 30, 0);
    reset_garbage = 1'b1;
    reload_after_reset = 1'b1;
    ring_core_reset_on_sample = 1'b1;
    ring_core_reset_cycles = 24;
    ring_write(updated);
    ring_core_reset_on_sample = 1'b0;
    wait_cycles(600);
    $display("core_reset: %0d core resets, %0d issues discarded, %0d dispatches at the first disp_ready, %0d writebacks in the first cycle after reset",
             resets, total_discarded_issues, dispatch_at_first_ready, reloads_after_reset);
    if (dispatch_at_first_ready < 3 || reloads_after_reset < 3) begin
      fail("core_reset: too few dispatches at the first disp_ready or writebacks in the first cycle after reset");
    end
    capture_at_reset_end();
    final_capture();
  endtask

  // A capture held by a core reset that ends two to three clk cycles before the third ring edge
  // after the capture. The core can still answer before that edge, so the snapshot must be
  // loaded within the five ring cycles and come out with the shift at the sixth edge.
  task automatic capture_at_reset_end();
    logic [RING_BITS-1:0] data;
    real ring_period;
    real third_edge;
    real request_edge;
    real margin;
    int reset_cycles;
    quiesce();
    ring_sync();
    ring_period = $realtime;
    ring_sync();
    ring_period = $realtime - ring_period;
    ring_capture = 1'b1;
    ring_capture_cycle = cycle;
    third_edge = $realtime + 3.5 * ring_period;

    // The reset request is taken at the next rising edge of clk, and the core answers at the end
    // of the second cycle after the reset.
    @(negedge clk);
    request_edge = $realtime + period_ns / 2.0;
    reset_cycles = int'($floor((third_edge - request_edge) / period_ns)) - 2;
    margin = third_edge - request_edge - real'(reset_cycles + 2) * period_ns;
    reset_request = reset_cycles;
    ring_edges(1);
    ring_capture = 1'b0;
    ring_edges(5);
    ring_shift_all('0, data);
    expected_config = CONFIG_RESET;
    $display("capture at the end of a core reset: %0d reset cycles, the answer due %0.3f ns before the third ring edge",
             reset_cycles, margin);
    if (margin < 0.01 || margin > period_ns - 0.01) begin
      fail($sformatf("capture at the end of a core reset: the third ring edge lies %0.3f ns from a clk edge, too close to place the case",
                     margin));
    end
    if (data[15:0] !== CONFIG_RESET) begin
      fail($sformatf("capture at the end of a core reset: %h read from the ring, the snapshot was not loaded within five ring cycles",
                     data[15:0]));
    end
    check_snapshot(data, ring_capture_cycle, "capture at the end of a core reset", reset_end_cycle);
    ring_data = data;
  endtask

  task automatic test_ring_reset();
    logic [RING_BITS-1:0] data;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    idle_percent = 10;
    late_percent = 10;
    late_max = 8;
    start_traffic(MIX_RANDOM);
    first = config_word(1'b0, 6, 40, 0);
    second = config_word(1'b1, 9, 20, 0);
    third = config_word(1'b1, 4, 33, 0);
    ring_write(first);
    wait_cycles(200);

    // capture abandoned by a ring reset, then a shift in the first cycle after it reads zeros
    ring_sync();
    ring_capture = 1'b1;
    ring_capture_cycle = cycle;
    ring_edges(1);
    ring_capture = 1'b0;
    ring_reset(2);
    ring_shift_all('0, data);
    if (data !== '0) begin
      fail($sformatf("ring reset: shift register reads %h after a ring reset, expected zeros", data));
    end
    ring_capture_check("capture after abandoned capture", 0);

    // update abandoned by a ring reset, then a capture in the first cycle after it
    ring_sync();
    ring_shift_all({96'd0, second}, data);
    ring_update = 1'b1;
    ring_edges(1);
    ring_update = 1'b0;
    ring_reset(3);
    config_known = 1'b0;
    ring_pulse_capture();
    ring_shift_all('0, data);
    check_snapshot(data, ring_capture_cycle, "capture after abandoned update", 0);
    if (data[15:0] !== first && data[15:0] !== second) begin
      fail($sformatf("ring reset: configuration %h is neither the old %h nor the new %h", data[15:0], first, second));
    end
    expected_config = data[15:0];
    config_known = 1'b1;
    wait_cycles(300);

    // ring reset while idle, then an update in the first cycle after it
    ring_sync();
    ring_reset(2);
    ring_shift_all({96'd0, third}, data);
    ring_pulse_update();
    expected_config = third;
    wait_cycles(200);
    final_capture();
  endtask

  task automatic test_ring_config();
    int latency_slack15;
    int latency_slack0;
    int latency_slack3;
    int burst_lead63;
    int burst_lead0;
    int burst_lead8;
    int burst_lead56;
    int latency_traffic;
    logic [RING_BITS-1:0] earlier;
    int replays_before;
    program_phase("predictor");
    idle_percent = 10;
    late_percent = 10;
    late_max = 8;
    probe_latency("slack 3", latency_slack3);

    // predictor off, minimum slack 15 and maximum lead 10, which acts as 20, with the reserved
    // bits set; exchanged while idle on both sides, so the replay count over the traffic
    // between them is exact
    ring_exchange(config_word(1'b0, 15, 10, 31), "exchange to predictor off, slack 15, lead 10");
    replays_before = int'(ring_data[63:48]);
    probe_latency("slack 15", latency_slack15);
    start_traffic(MIX_RANDOM);
    wait_cycles(800);
    quiesce();

    // minimum slack 0 and maximum lead 0, both below their floors
    ring_exchange(config_word(1'b1, 0, 0, 0), "exchange to slack 0, lead 0");
    $display("ring_config: %0d replays with the predictor off", int'(ring_data[63:48]) - replays_before);
    if (int'(ring_data[63:48]) != replays_before) begin
      fail($sformatf("ring_config: %0d replays while pred_enable was 0", int'(ring_data[63:48]) - replays_before));
    end
    probe_latency("slack 0", latency_slack0);
    chain_burst("lead 0", burst_lead0);

    // maximum lead 8, then 63 above the ceiling, then 56, each written during traffic
    start_traffic(MIX_RANDOM);
    ring_exchange(config_word(1'b1, 3, 8, 0), "exchange to lead 8");
    chain_burst("lead 8", burst_lead8);
    start_traffic(MIX_RANDOM);
    ring_exchange(config_word(1'b1, 3, 63, 0), "exchange to lead 63");
    chain_burst("lead 63", burst_lead63);
    start_traffic(MIX_RANDOM);
    ring_exchange(config_word(1'b1, 3, 56, 0), "exchange to lead 56");
    chain_burst("lead 56", burst_lead56);

    $display("ring_config: least dispatch-to-issue cycles: slack 15 %0d, slack 0 %0d, slack 3 %0d",
             latency_slack15, latency_slack0, latency_slack3);
    $display("ring_config: chain burst cycles: lead 0 %0d, lead 8 %0d, lead 63 %0d, lead 56 %0d",
             burst_lead0, burst_lead8, burst_lead63, burst_lead56);
    if (latency_slack15 < latency_slack3 + 8) begin
      fail("ring_config: minimum slack 15 did not delay issue against slack 3");
    end
    if (latency_slack0 != latency_slack3) begin
      fail("ring_config: minimum slack 0 does not act as 3");
    end
    if (burst_lead8 < burst_lead56 + 20) begin
      fail("ring_config: maximum lead 8 did not slow a long chain against lead 56");
    end
    if (burst_lead0 < burst_lead8 - 8 || burst_lead0 > burst_lead8 + 8) begin
      fail("ring_config: maximum lead 0 does not act as 8");
    end
    if (burst_lead63 < burst_lead56 - 8 || burst_lead63 > burst_lead56 + 8) begin
      fail("ring_config: maximum lead 63 does not act as 56");
    end

    // minimum slack 0 and maximum lead 63 written while timed groups flow: slack 0 acts as 3,
    // so every micro-op keeps its first-line issue cycle across the write
    idle_percent = 0;
    start_traffic(MIX_WORKLOAD);
    wait_cycles(100);
    ring_capture_check("timed traffic", 0);
    earlier = ring_data;
    ring_exchange(config_word(1'b1, 0, 63, 0), "exchange to slack 0, lead 63 in timed traffic");
    wait_cycles(200);
    probe_latency("slack 0 written in traffic", latency_traffic);
    ring_capture_check("after slack 0 in timed traffic", 0);
    if (latency_traffic != latency_slack3) begin
      fail($sformatf("ring_config: slack 0 written in traffic gives %0d cycles from dispatch to issue, slack 3 gives %0d",
                     latency_traffic, latency_slack3));
    end
    if (counter_delta(63, earlier) != 0 || counter_delta(79, earlier) != 0) begin
      fail($sformatf("ring_config: %0d bypass replays and %0d port conflicts in timed traffic across the write",
                     counter_delta(63, earlier), counter_delta(79, earlier)));
    end

    // the same in random traffic, and back to the reset values
    idle_percent = 10;
    start_traffic(MIX_RANDOM);
    ring_exchange(config_word(1'b1, 0, 48, 0), "exchange to slack 0 in random traffic");
    wait_cycles(200);
    ring_exchange(CONFIG_RESET, "exchange to the reset values in random traffic");
    start_traffic(MIX_RANDOM);
    wait_cycles(200);
    final_capture();
  endtask

  // Counter differences between the snapshot in ring_data and an earlier one.
  function automatic int counter_delta(input int high, input logic [RING_BITS-1:0] earlier);
    return int'((ring_data[high -: 16] - earlier[high -: 16]) & 16'hFFFF);
  endfunction

  // Micro-ops 0 and 1 of most groups read two registers of one bank. The group must still go
  // in one cycle, so full groups flow at four a cycle with no lost port and no replay. The
  // throughput mix with random banks follows as a figure, before the checks.
  task automatic test_group_collision();
    logic [RING_BITS-1:0] earlier;
    real rate;
    real spread_rate;
    int replays;
    int conflicts;
    fresh_registers(MIX_COLLISION);
    for (int arch = 0; arch < 18; arch++) begin
      if (bank_of(spec_map[arch]) != arch % LANES) begin
        fail($sformatf("group_collision: r%0d is not in bank %0d", arch, arch % LANES));
      end
    end
    idle_percent = 0;
    late_percent = 0;
    spurious_percent = 0;
    ring_capture_check("group_collision start", 0);
    earlier = ring_data;
    collision_kind = 0;
    next_hot = 0;
    accept_rate(MIX_COLLISION, 100, 400, rate);
    ring_capture_check("group_collision", 0);
    replays = counter_delta(63, earlier);
    conflicts = counter_delta(79, earlier);

    earlier = ring_data;
    next_hot = 0;
    accept_rate(MIX_SPREAD, 100, 400, spread_rate);
    final_capture();
    $display("FIGURE group_collision_uops_per_cycle %0.3f", rate);
    $display("FIGURE group_collision_spread_uops_per_cycle %0.3f", spread_rate);
    $display("group_collision: %0.3f micro-ops a cycle, %0d bypass replays, %0d port conflicts",
             rate, replays, conflicts);
    $display("group_collision: random banks %0.3f micro-ops a cycle, %0d bypass replays, %0d port conflicts",
             spread_rate, counter_delta(63, earlier), counter_delta(79, earlier));
    if (rate < 3.9) begin
      fail($sformatf("group_collision: %0.3f micro-ops a cycle, below 3.9", rate));
    end
    if (replays != 0 || conflicts != 0) begin
      fail($sformatf("group_collision: %0d bypass replays and %0d port conflicts, where the schedule gives none",
                     replays, conflicts));
    end
  endtask

  // Q0, Q1 and Q2 form a chain of latency 15 on lanes 1 to 3 with Q2 (r22) late, so every
  // micro-op hinted bypass on Q2 misses. All are in one group, which puts Q2's use line near
  // the maximum lead.
  task automatic script_late_chain(input int late);
    script_group();
    void'(script_op(1, NONE, 20, 1, 15, 0, 200, 0));
    void'(script_op(20, NONE, 21, 2, 15, 0, 201, 0));
    void'(script_op(21, NONE, 22, 3, 15, late, 202, 0));
  endtask

  // REPLAY ROOM KINDS
  localparam int ROOM_ONE_ROOT = 0;
  localparam int ROOM_FOUR_ROOTS = 1;
  localparam int ROOM_FULL_LEAD = 2;
  localparam int ROOM_LOAD_DELAY = 1000;
  localparam int ROOM_LOAD_READERS = 20;
  localparam int ROOM_FILLERS = 11;
  localparam int ROOM_READERS = 60;

  task automatic replay_room_phase(input string name, input int kind);
    logic [RING_BITS-1:0] earlier;
    int pc;
    idle_core_reset();
    fresh_registers(MIX_SCRIPT);
    ring_write(config_word(1'b1, 3, 63, 0));
    ring_capture_check($sformatf("replay_room %s start", name), 0);
    earlier = ring_data;
    script_clear();
    pc = 210;
    if (kind == ROOM_FULL_LEAD) begin
      // The lane-5 readers of a late load (r30) keep the window full, so the active line moves
      // only by evictions, one line in about 17 cycles. Lane-0 groups are placed faster than
      // that, which lets them claim every lane-0 read cycle up to the maximum lead.
      script_group();
      void'(script_op(0, NONE, 30, 5, 1, ROOM_LOAD_DELAY, 299, 0));
      pc = 300;
      for (int i = 0; i < ROOM_LOAD_READERS; i++) begin
        if (i % SLOTS == 0) begin
          script_group();
        end
        void'(script_op(30, NONE, NONE, 5, 1, 0, pc, 0));
        pc++;
      end
    end
    script_late_chain(40);
    if (kind == ROOM_ONE_ROOT) begin
      // P (r23) on lane 0 is replayed. Each round adds a link to a hinted chain from P on
      // every lane (r24..r29), then on lane 0 alone, and two links to four lane-0 chains
      // that read their banks (r6..r9).
      void'(script_op(22, NONE, 23, 0, 1, 0, 203, 0));
      for (int round = 0; round < 18; round++) begin
        for (int lane = 0; lane < (round < 8 ? LANES : 1); lane++) begin
          if (lane % SLOTS == 0) begin
            script_group();
          end
          void'(script_op(round == 0 ? 23 : 24 + lane, NONE, 24 + lane, lane, 1, 0, pc, 0));
          pc++;
        end
        for (int link = 0; link < 2; link++) begin
          int chain;
          chain = (2 * round + link) % 4;
          script_group();
          void'(script_op(round < 2 ? 23 : 6 + chain, NONE, 6 + chain, 0, 1, 0, pc, 0));
          pc++;
        end
      end
    end else if (kind == ROOM_FOUR_ROOTS) begin
      // Four roots on lanes 0 to 3 (r12..r15) are replayed together, and hinted readers of
      // the roots on every lane follow one line apart, as the latencies 1 to 4 of the roots
      // give. Six lane-0 chains (r24..r29) read the lane-0 root and then each other from
      // their banks.
      script_group();
      for (int root = 0; root < 4; root++) begin
        void'(script_op(22, NONE, 12 + root, root, 1 + root, 0, 203 + root, 0));
      end
      for (int root = 0; root < 4; root++) begin
        script_group();
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == SLOTS) begin
            script_group();
          end
          void'(script_op(12 + root, NONE, NONE, lane, 1, 0, pc, 0));
          pc++;
        end
      end
      for (int round = 0; round < 8; round++) begin
        for (int chain = 0; chain < 6; chain++) begin
          script_group();
          void'(script_op(round == 0 ? 12 : 24 + chain, NONE, 24 + chain, 0, 1, 0, pc, 0));
          pc++;
        end
      end
    end else begin
      // P (r23, lane 0, latency 9) is hinted on r22 near the maximum lead and is cancelled.
      // Lane-0 readers of r22 hold the lane-0 read cycles from r22's bank line up to P's first
      // bank reader, and readers of P hold the rest up to the lead, so the replayed P can only
      // go to the far end of the lead, behind more than 40 of its readers.
      script_group();
      void'(script_op(22, NONE, 23, 0, 9, 0, 203, 0));
      for (int i = 0; i < ROOM_FILLERS + ROOM_READERS; i++) begin
        if (i % SLOTS == 0 || i == ROOM_FILLERS) begin
          script_group();
        end
        void'(script_op(i < ROOM_FILLERS ? 22 : 23, NONE, NONE, 0, 1, 0, pc, 0));
        pc++;
      end
    end
    run_script();
    final_capture();
    $display("replay_room %s: %0d micro-ops, %0d bypass replays, %0d port conflicts, %0d evictions",
             name, script_count, counter_delta(63, earlier), counter_delta(79, earlier), counter_delta(95, earlier));
    if (counter_delta(63, earlier) == 0 || counter_delta(95, earlier) == 0) begin
      fail($sformatf("replay_room %s: no bypass replay or no eviction, so the case did not arise", name));
    end
  endtask

  // Replayed lane-0 producers wait in the replay queue while lane-0 read cycles up to the
  // maximum lead (63, which acts as 56) are claimed by micro-ops that depend on them, and the
  // window fills with more. Cancellations and evictions fill the queue, which must never
  // leave its head unplaced for good.
  task automatic test_replay_room();
    replay_room_phase("one root", ROOM_ONE_ROOT);
    replay_room_phase("four roots", ROOM_FOUR_ROOTS);
    replay_room_phase("full lead", ROOM_FULL_LEAD);
  endtask

  // A load writes r20 about 300 cycles after its issue. Three lane-0 readers of r20 enter the
  // window 100 lines apart, the first long after the load's use line, so none is hinted bypass
  // and the 8-bit line numbers wrap while they wait. The writeback wakes all three, and they
  // must issue oldest first, each as soon as lane 0 allows.
  task automatic test_age_wrap();
    int load;
    int lane;
    fresh_registers(MIX_SCRIPT);
    script_clear();
    lane = 0;
    for (int t = 0; t < 380; t++) begin
      if (t == 0) begin
        script_group();
        load = script_op(3, NONE, 20, 3, 4, 284, 300, t);
        script_timing(load, TIMING_TRANSFER, 0, slack_now() + SELECT_AFTER_TRANSFER + PIPELINE_DEPTH);
      end else if (t % 100 == 20 && t < 300) begin
        int reader;
        script_group();
        reader = script_op(20, NONE, NONE, 0, 1, 0, 301 + t / 100, t);
        script_timing(reader, TIMING_WRITEBACK, load, 5 + t / 100);
      end else if (t % 3 == 1) begin
        // Background on every lane but the load's. A lane-0 micro-op that meets the
        // readers' issues near the writeback has no fixed cycle.
        int background;
        script_group();
        background = script_op(lane, NONE, NONE, lane, 1, 0, 310 + lane, t);
        if (lane != 0 || t < 276 || t > 302) begin
          script_timing(background, TIMING_TRANSFER, 0, slack_now() + SELECT_AFTER_TRANSFER + PIPELINE_DEPTH);
        end
        lane = lane == 2 ? 4 : (lane + 1) % LANES;
      end
    end
    run_script();
    final_capture();
  endtask

  // Eight lane-5 readers of a late load (r22) wait in the window while the hinted readers of
  // eight late roots are cancelled. A chain of latency 15 that is held beyond the maximum lead
  // (8) keeps every replay from being placed, so the replay queue comes close to full. The
  // readers read their bank, so the load's writeback must still wake them in the W + 5 order.
  task automatic test_queue_full_wake();
    int load;
    int pc;
    idle_core_reset();
    fresh_registers(MIX_SCRIPT);
    ring_write(config_word(1'b1, 3, 8, 0));
    script_clear();
    script_group();
    load = script_op(4, NONE, 22, 4, 1, 40, 500, 0);
    for (int i = 0; i < 8; i++) begin
      int reader;
      script_group();
      reader = script_op(22, NONE, NONE, 5, 1, 0, 501 + i, 8 + i);
      script_timing(reader, TIMING_WRITEBACK, load, 5 + i);
    end

    // roots r8..r15 on lanes 0 to 3, each with hinted readers on lanes 0 to 2
    for (int root = 0; root < 8; root++) begin
      if (root % SLOTS == 0) begin
        script_group();
      end
      void'(script_op(0, NONE, 8 + root, root % SLOTS, 2 + root, 200, 510 + root, 20));
    end
    pc = 520;
    for (int root = 0; root < 8; root++) begin
      script_group();
      for (int lane = 0; lane < 3; lane++) begin
        void'(script_op(8 + root, NONE, NONE, lane, 1, 0, pc, 20));
        pc++;
      end
    end

    // chain r16..r19, one group
    script_group();
    for (int link = 0; link < SLOTS; link++) begin
      void'(script_op(link == 0 ? 1 : 15 + link, NONE, 16 + link, 1 + link % 3, 15, 0, 550 + link, 20));
    end
    run_script();
    final_capture();
    $display("queue_full_wake: %0d micro-ops, %0d bypass replays, %0d evictions",
             script_count, ring_data[63:48], ring_data[95:80]);
    if (ring_data[63:48] != 24) begin
      fail($sformatf("queue_full_wake: %0d bypass replays, expected 24, one for each hinted reader of a late root",
                     ring_data[63:48]));
    end
  endtask

  // A check record: the ring counters against the program's own counts since the last check.
  task automatic file_check(input string name, input logic [255:0] word);
    logic [RING_BITS-1:0] data;
    int replays;
    int conflicts;
    ring_capture_read(data);
    check_snapshot(data, ring_capture_cycle, $sformatf("%s check at record %0d", name, program_counter), 0);
    replays = int'(data[63:48]) - file_replays;
    conflicts = int'(data[79:64]) - file_conflicts;
    case (int'(word[15:0]))
      CHECK_NO_REPLAY: begin
        if (replays != 0) begin
          fail($sformatf("%s: %0d bypass replays where none may happen", name, replays));
        end
      end
      CHECK_COUNTS: begin
        $display("%s: %0d bypass replays and %0d port conflicts since the last check, %0d and %0d expected",
                 name, replays, conflicts, word[31:16], word[47:32]);
        if (replays != int'(word[31:16]) || conflicts != int'(word[47:32])) begin
          fail($sformatf("%s check at record %0d: %0d bypass replays and %0d port conflicts, expected %0d and %0d",
                         name, program_counter, replays, conflicts, word[31:16], word[47:32]));
        end
      end
      default: fail($sformatf("%s: unknown check kind %0d", name, word[15:0]));
    endcase
    file_replays = int'(data[63:48]);
    file_conflicts = int'(data[79:64]);
    wake_part++;
  endtask

  // Runs one program from tests/cases until the block has drained after its last record.
  task automatic run_program(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_words[i] = '0;
    end
    $readmemh(path, program_words);
    if (program_words[0][255:252] != 4'(KIND_LOAD)) begin
      fail($sformatf("%s: no program read from %s", name, path));
      return;
    end

    // Traffic before a program has drained. The program names its own tags and numbers its
    // micro-ops from 0, as the model does.
    for (int tag = 0; tag < TAGS; tag++) begin
      reg_free[tag] = 1'b1;
    end
    seq_next = 0;
    seq_retire = 0;
    program_counter = 0;
    file_done = 1'b0;
    check_request = 0;
    check_done = 1'b0;
    mix = MIX_FILE;
    gen_enable = 1'b1;
    while (!file_done) begin
      @(negedge clk);
      if (check_request != 0) begin
        quiesce();
        case (check_request)
          KIND_CHECK: file_check(name, request_word);
          KIND_CONFIG: ring_write(request_word[15:0]);
          default: begin
            reset_request = int'(request_word[15:0]);
            wait_cycles(int'(request_word[15:0]) + 4);
            expected_config = CONFIG_RESET;
            file_replays = 0;
            file_conflicts = 0;
          end
        endcase
        check_request = 0;
        check_done = 1'b1;
        gen_enable = 1'b1;
      end
    end
    quiesce();
  endtask

  // X reads a register in a read cycle that older micro-ops on its lane pushed it to, and Y, in
  // a group transferred zero to four cycles later, reads the same register on its first line,
  // which is that read cycle. Every issue cycle of the program is timed by the schedule.
  task automatic test_shared_tag();
    int checks_before;
    int misses_before;
    int errors_before;
    checks_before = timing_checks;
    misses_before = timing_failures;
    errors_before = errors;
    run_program("shared_tag");
    final_capture();
    if (timing_checks == checks_before || errors != errors_before) begin
      $display("shared_tag: FAIL, %0d of %0d issue cycles missed the schedule, %0d errors in all",
               timing_failures - misses_before, timing_checks - checks_before, errors - errors_before);
      fail($sformatf("shared_tag: %0d of %0d issue cycles missed the schedule, %0d errors in all",
                     timing_failures - misses_before, timing_checks - checks_before, errors - errors_before));
    end else begin
      $display("shared_tag: pass, %0d issue cycles on the schedule and every operand correct",
               timing_checks - checks_before);
    end
  endtask

  // A consumer C of a late writeback in W wakes while the window evicts, or just before or
  // after, and must issue in W + 5 as the oldest ready micro-op of its lane. C is the oldest
  // entry in the program's first part and the youngest waiting one, which eviction would
  // take, in the second. Each part ends with a check record.
  task automatic test_evict_wake();
    int checks_before;
    int errors_before;
    int operands_before;
    int evictions;
    logic [RING_BITS-1:0] earlier;
    idle_core_reset();
    file_replays = 0;
    file_conflicts = 0;
    earlier = '0;
    checks_before = timing_checks;
    errors_before = errors;
    operands_before = operand_errors;
    wake_part = 0;
    wake_timed = 0;
    wake_missed = 0;
    wake_near = 0;
    wake_report = 1'b1;
    run_program("evict_wake");
    wake_report = 1'b0;
    final_capture();
    evictions = counter_delta(95, earlier);
    if (wake_missed != 0 || wake_timed == 0 || evictions == 0 || wake_near == 0 || errors != errors_before) begin
      $display("evict_wake: FAIL, %0d of %0d woken consumers missed W + 5, %0d with dispatch stalled near W, %0d evictions, %0d operand errors, %0d errors in all",
               wake_missed, wake_timed, wake_near, evictions, operand_errors - operands_before, errors - errors_before);
      fail($sformatf("evict_wake: %0d of %0d woken consumers missed W + 5, %0d with dispatch stalled near W, %0d evictions, %0d errors in all",
                     wake_missed, wake_timed, wake_near, evictions, errors - errors_before));
      if (evictions == 0 || wake_near == 0) begin
        fail("evict_wake: no eviction near any W, so the case did not arise");
      end
    end else begin
      $display("evict_wake: pass, %0d woken consumers issued in W + 5, %0d with dispatch stalled near W, %0d evictions, %0d issue cycles on the schedule and every operand correct",
               wake_timed, wake_near, evictions, timing_checks - checks_before);
    end
  endtask

  // A program at the start of a run of bench-made traffic, which then starts from fresh registers.
  task automatic program_phase(input string name);
    mix = MIX_FILE;
    run_program(name);
    fresh_registers(MIX_RANDOM);
  endtask

  task automatic test_from_file(input string name);
    run_program(name);
    if (window_end_cycle > window_start_cycle) begin
      real rate;
      rate = real'(window_end_accepted - window_start_accepted) / real'(window_end_cycle - window_start_cycle);
      $display("%s: %0d micro-ops accepted in %0d cycles of the window", name,
               window_end_accepted - window_start_accepted, window_end_cycle - window_start_cycle);
      $display("FIGURE %s_uops_per_cycle %0.3f", name, rate);
      if (rate < 3.0) begin
        fail($sformatf("%s: %0.2f micro-ops a cycle where the throughput mix gives four", name, rate));
      end
    end
    final_capture();
    $display("%s: %0d waits for a destination tag, %0d results delayed on a busy lane",
             name, file_tag_waits, total_delayed_results);
  endtask

  // SEQUENCER
  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed ^ name_hash(test_name)));

    // pins and state at power-up
    rst_n = 1'b0;
    flush_valid = 1'b0;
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
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    errors = 0;
    reports = 0;
    run_finished = 1'b0;
    drive_rst_n = 1'b0;
    drive_flush = 1'b0;
    drive_wb_valid = '0;
    drive_wb_index = '0;
    drive_wb_data = '0;
    armed = 1'b0;
    previous_in_reset = 1'b1;
    previous_flush = 1'b0;
    reset_end_cycle = 0;
    ready_rise_cycle = -1;
    // The power-up core reset ends well after the first ring_clk edge in ring reset, so no
    // request left in the ring flops by a random start reaches a running core.
    reset_hold = 48;
    reset_request = 0;
    reset_garbage = 1'b0;
    reload_after_reset = 1'b0;
    resets = 0;
    dispatch_at_first_ready = 0;
    reloads_after_reset = 0;
    count_accepted_kept = 0;
    count_accepted_all = 0;
    count_issued = 0;
    count_stall = 0;
    total_accepted = 0;
    total_issued_ops = 0;
    total_retired = 0;
    total_discarded_issues = 0;
    total_delayed_results = 0;
    total_spurious_loads = 0;
    last_issue_cycle = 0;
    gen_enable = 1'b0;
    mix = MIX_RANDOM;
    idle_percent = 0;
    late_percent = 0;
    late_max = 1;
    spurious_percent = 0;
    next_hot = 0;
    loop_position = 0;
    idle_until = 0;
    flush_mode = 1'b0;
    flush_per_mille = 0;
    flush_hold = 0;
    flush_gap = 0;
    flush_wait_head = 0;
    flushes = 0;
    flush_with_transfer = 0;
    flush_with_writeback = 0;
    flush_on_head_writeback = 0;
    flush_multi_cycle = 0;
    flush_close_pair = 0;
    latency_from = 1 << 30;
    latency_min = 1 << 30;
    latency_samples = 0;
    latency_max = 0;
    probe_left = 0;
    chain_left = 0;
    chain_first_offer = -1;
    chain_last_accept = -1;
    chain_previous_seq = 0;
    chain_previous_valid = 1'b0;
    chain_links = 0;
    program_counter = 0;
    file_done = 1'b0;
    check_request = 0;
    check_done = 1'b0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_accepted = 0;
    window_end_accepted = 0;
    file_tag_waits = 0;
    file_replays = 0;
    file_conflicts = 0;
    timing_checks = 0;
    timing_failures = 0;
    timed_accepted = 0;
    operand_errors = 0;
    wake_report = 1'b0;
    wake_part = 0;
    next_timing = TIMING_NONE;
    next_timing_seq = 0;
    next_timing_offset = 0;
    for (int i = 0; i < SEQ_HISTORY; i++) begin
      seq_issue[i] = -1;
      seq_latency[i] = 0;
      seq_writeback[i] = -1;
    end
    expected_config = CONFIG_RESET;
    config_known = 1'b1;
    ring_checks_on = 1'b0;
    ring_capture_window_open = 1'b0;
    ring_capture_age = 0;
    ring_capture_cycle = 0;
    ring_core_reset_on_sample = 1'b0;
    ring_core_reset_cycles = 0;
    ring_last_out = 1'b0;
    ring_last_shift = 1'b0;
    ring_last_reset = 1'b1;
    seq_next = 0;
    seq_retire = 0;
    waiting_issue = 0;
    group_pending = 1'b0;
    group_stale = 1'b0;
    group_stale_cycle = 0;
    loads_outstanding = 0;
    for (int r = 0; r < ROBS; r++) begin
      entry_state[r] = FREE;
      entry_seq[r] = 0;
      entry_discard_cycle[r] = -1;
      entry_has_expect[r] = 1'b0;
      entry_chain[r] = 1'b0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      reg_value[tag] = '0;
      reg_written[tag] = 1'b0;
      reg_wb_cycle[tag] = 0;
      reg_free[tag] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      load_head[lane] = 0;
      load_count[lane] = 0;
      drive_wb_kind[lane] = WB_NONE;
      for (int j = 0; j < LANE_QUEUE; j++) begin
        result_valid[lane][j] = 1'b0;
      end
    end
    clear_group();
    case (test_name)
      "workload", "random", "flush", "ring_reset": begin
        mix = MIX_RANDOM;
        init_registers();
      end
      default: begin
        mix = MIX_FILE;
      end
    endcase

    // ring reset at power-up, then traffic once the core reset has ended
    ring_edges(3);
    ring_rst_n = 1'b1;
    ring_edges(1);
    ring_checks_on = 1'b1;
    while (cycle < 52) begin
      @(negedge clk);
    end

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_config": test_ring_config();
      "hold_drain", "preread", "lane_pack": test_from_file(test_name);
      "producer_distance": begin
        test_from_file(test_name);
        test_age_wrap();
        test_queue_full_wake();
      end
      "same_base": begin
        test_group_collision();
        file_replays = int'(ring_data[63:48]);
        file_conflicts = int'(ring_data[79:64]);
        test_from_file(test_name);
        test_shared_tag();
      end
      "deadlock": begin
        test_from_file(test_name);
        test_replay_room();
        test_evict_wake();
      end
      "age_wrap": test_age_wrap();
      "group_collision": test_group_collision();
      "shared_tag": test_shared_tag();
      "replay_room": test_replay_room();
      "evict_wake": test_evict_wake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d micro-ops accepted, %0d issued, %0d retired, %0d flush cycles, %0d core resets, %0d results delayed, %0d lane loads",
             test_name, cycle, total_accepted, total_issued_ops, total_retired, flushes, resets,
             total_delayed_results, total_spurious_loads);
    $display("%s: %0d issue cycles checked against the schedule, %0d missed", test_name, timing_checks, timing_failures);
    if (timing_checks != timed_accepted) begin
      fail($sformatf("%s: %0d micro-ops with an expected issue cycle were accepted, %0d were checked",
                     test_name, timed_accepted, timing_checks));
    end
    $display("FIGURE cycles %0d", cycle);
    run_finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
