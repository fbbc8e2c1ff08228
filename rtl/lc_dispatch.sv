// Line calculator: dispatch registers and skid buffer, use-line lookup, group links and the D2 line bound.
module lc_dispatch
  import tonsberg_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_pin,
  input  logic               flush,
  input  logic               flush_pin,
  input  logic               scan_en,

  // RENAME DISPATCH
  input  logic [3:0]         disp_valid,
  output logic               disp_ready,
  input  logic [27:0]        disp_rob,
  input  logic [19:0]        disp_src_a_arch,
  input  logic [35:0]        disp_src_a_tag,
  input  logic [3:0]         disp_src_a_used,
  input  logic [19:0]        disp_src_b_arch,
  input  logic [35:0]        disp_src_b_tag,
  input  logic [3:0]         disp_src_b_used,
  input  logic [19:0]        disp_dst_arch,
  input  logic [35:0]        disp_dst_tag,
  input  logic [3:0]         disp_dst_used,
  input  logic [11:0]        disp_lane,
  input  logic [15:0]        disp_latency,
  input  logic [35:0]        disp_pc_hash,

  // CONFIGURATION
  input  logic               cfg_pred_enable,
  input  logic [3:0]         cfg_min_slack,

  // SCOREBOARD CLEAR
  output logic [GROUP-1:0]   sb_clear_valid,
  output logic [TAG_W-1:0]   sb_clear_tag [GROUP],

  // EVENTS
  output logic [GROUP-1:0]   event_accepted,
  output logic               event_stall,

  // ALLOCATOR STATUS
  input  logic               advanced,                  // active line moved at the end of the last cycle
  input  logic               replay_busy,
  input  logic               lead_stall,

  // PREDICTOR AND PC HASH
  output logic [PCH_W-2:0]   pred_pair [GROUP],
  input  logic [1:0]         pred_pair_bypass [GROUP],  // bit i: counter {pair, i} says bypass
  output logic [GROUP-1:0]   pc_write_valid,
  output logic [ROB_W-1:0]   pc_write_rob [GROUP],
  output logic [PCH_W-1:0]   pc_write_hash [GROUP],

  // GROUPS AHEAD, ONE ADVANCE BEHIND
  input  logic [GROUP-1:0]   search_match_valid,
  input  logic [AREG_W-1:0]  search_dst_arch [GROUP],
  input  logic [LINE_W-1:0]  search_base [GROUP],
  input  logic [5:0]         search_offset [GROUP],
  input  logic [GROUP-1:0]   placed_valid,
  input  logic [AREG_W-1:0]  placed_dst_arch [GROUP],
  input  logic [LINE_W-1:0]  placed_use [GROUP],

  // USE-LINE TABLE WRITE AND CHECK
  input  logic [GROUP-1:0]   table_write_valid,
  input  logic [AREG_W-1:0]  table_write_arch [GROUP],
  input  logic [LINE_W-1:0]  table_write_lead [GROUP],
  input  logic [AREG_W-1:0]  table_check_arch [2*GROUP],
  output logic [LINE_W-1:0]  table_check_lead [2*GROUP],

  // D2 GROUP, ONE ADVANCE BEHIND
  output logic               group_valid,
  input  logic               group_take,
  output logic [GROUP-1:0]   group_uop_valid,
  output logic [ROB_W-1:0]   group_rob [GROUP],
  output logic [LANE_W-1:0]  group_lane [GROUP],
  output logic [TAG_W-1:0]   group_src_tag [2*GROUP],
  output logic [2*GROUP-1:0] group_src_used,
  output logic [AREG_W-1:0]  group_src_arch [2*GROUP],
  output logic [2*GROUP-1:0] group_src_bypass,
  output logic [LINE_W-1:0]  group_src_use [2*GROUP],
  output logic [GROUP-1:0]   group_src_producer [2*GROUP],
  output logic [AREG_W-1:0]  group_dst_arch [GROUP],
  output logic [GROUP-1:0]   group_dst_used,
  output logic [LAT_W-1:0]   group_latency [GROUP],
  output logic [LINE_W-1:0]  group_bound [GROUP],
  output logic [GROUP-1:0]   group_ancestors [GROUP],
  output logic [5:0]         group_reach [GROUP]
);

  typedef struct packed {
    logic [ROB_W-1:0]  rob;
    logic [AREG_W-1:0] src_a_arch;
    logic [TAG_W-1:0]  src_a_tag;
    logic              src_a_used;
    logic [AREG_W-1:0] src_b_arch;
    logic [TAG_W-1:0]  src_b_tag;
    logic              src_b_used;
    logic [AREG_W-1:0] dst_arch;
    logic [TAG_W-1:0]  dst_tag;
    logic              dst_used;
    logic [LANE_W-1:0] lane;
    logic [LAT_W-1:0]  latency;
    logic [PCH_W-1:0]  pc_hash;
  } pin_uop_t;

  logic clear;

  assign clear = reset | flush;

  // PIN UNPACK
  pin_uop_t pin_uop [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      pin_uop[k].rob = disp_rob[ROB_W*k +: ROB_W];
      pin_uop[k].src_a_arch = disp_src_a_arch[AREG_W*k +: AREG_W];
      pin_uop[k].src_a_tag = disp_src_a_tag[TAG_W*k +: TAG_W];
      pin_uop[k].src_a_used = disp_src_a_used[k];
      pin_uop[k].src_b_arch = disp_src_b_arch[AREG_W*k +: AREG_W];
      pin_uop[k].src_b_tag = disp_src_b_tag[TAG_W*k +: TAG_W];
      pin_uop[k].src_b_used = disp_src_b_used[k];
      pin_uop[k].dst_arch = disp_dst_arch[AREG_W*k +: AREG_W];
      pin_uop[k].dst_tag = disp_dst_tag[TAG_W*k +: TAG_W];
      pin_uop[k].dst_used = disp_dst_used[k];
      pin_uop[k].lane = disp_lane[LANE_W*k +: LANE_W];
      pin_uop[k].latency = disp_latency[LAT_W*k +: LAT_W];
      pin_uop[k].pc_hash = disp_pc_hash[PCH_W*k +: PCH_W];
    end
  end

  // PIPELINE FLOW
  logic [GROUP-1:0] d0_valid;
  logic [GROUP-1:0] skid_valid;
  logic [GROUP-1:0] d1_valid;
  logic [GROUP-1:0] d2_valid;
  logic             transfer;
  logic             d2_free;
  logic             d1_move;
  logic             d1_free;
  logic             d0_move;
  logic             d0_free;
  logic             d0_load;
  logic             skid_load;
  logic             skid_to_d0;

  assign transfer = disp_ready & (disp_valid != '0);
  assign d2_free = (d2_valid == '0) | group_take;
  assign d1_move = (d1_valid != '0) & d2_free;
  assign d1_free = (d1_valid == '0) | d1_move;
  assign d0_move = (d0_valid != '0) & d1_free;
  assign d0_free = (d0_valid == '0) | d0_move;
  assign skid_to_d0 = (skid_valid != '0) & d0_free;
  assign d0_load = skid_to_d0 | ((skid_valid == '0) & transfer & d0_free);
  assign skid_load = (skid_valid == '0) & transfer & ~d0_free;

  // D0 AND SKID BUFFER
  logic [GROUP-1:0] d0_valid_next;
  logic [GROUP-1:0] skid_valid_next;
  logic             d0_new;

  always_comb begin
    d0_valid_next = d0_valid;
    if (d0_load) begin
      d0_valid_next = skid_to_d0 ? skid_valid : disp_valid;
    end else if (d0_move) begin
      d0_valid_next = '0;
    end
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = disp_valid;
    end else if (skid_to_d0) begin
      skid_valid_next = '0;
    end
    if (clear) begin
      d0_valid_next = '0;
      skid_valid_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    d0_valid <= d0_valid_next;
    skid_valid <= skid_valid_next;
    d0_new <= d0_load & ~clear;
  end

  pin_uop_t d0_uop [GROUP];
  pin_uop_t skid_uop [GROUP];
  logic     d0_clock;
  logic     skid_clock;

  clock_gate u_d0_gate (
    .clk         (clk),
    .enable      (d0_load),
    .test_enable (scan_en),
    .gated_clk   (d0_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge d0_clock) begin
    d0_uop <= skid_to_d0 ? skid_uop : pin_uop;
  end

  always_ff @(posedge skid_clock) begin
    skid_uop <= pin_uop;
  end

  // READY
  // Ready comes from a register, so a group that arrives while D0 is held goes to the skid buffer. The
  // allocator's status is still being cleared while the registered reset or flush is high, so it is
  // ignored then: ready must rise in the second cycle after either.
  logic ready_next;

  assign ready_next = ~reset_pin & ~flush_pin & (skid_valid_next == '0) & (clear | ~(replay_busy | lead_stall));

  always_ff @(posedge clk) begin
    disp_ready <= ready_next;
  end

  // EVENTS
  assign event_accepted = (disp_ready & ~reset_pin) ? disp_valid : '0;
  assign event_stall = ~disp_ready & ~reset_pin;

  // SCOREBOARD CLEAR AND PC HASH WRITE
  // Both act once, in the first cycle of a group in D0.
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      sb_clear_valid[k] = d0_valid[k] & d0_new & d0_uop[k].dst_used & ~clear;
      sb_clear_tag[k] = d0_uop[k].dst_tag;
      pc_write_valid[k] = d0_valid[k] & d0_new & ~clear;
      pc_write_rob[k] = d0_uop[k].rob;
      pc_write_hash[k] = d0_uop[k].pc_hash;
      pred_pair[k] = d0_uop[k].pc_hash[PCH_W-1:1];
    end
  end

  // D1 LOOKUP
  logic [AREG_W-1:0]  d0_src_arch [2*GROUP];
  logic [2*GROUP-1:0] d0_src_used;
  logic [2*GROUP-1:0] d0_src_bypass;
  logic [AREG_W-1:0]  d0_dst_arch [GROUP];
  logic [GROUP-1:0]   d0_dst_used;
  logic [LAT_W-1:0]   d0_latency [GROUP];
  logic [LINE_W-1:0]  d0_table_use [2*GROUP];

  // The counter of source A sits at index pc_hash and that of B at pc_hash ^ 1.
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      d0_src_arch[2*k] = d0_uop[k].src_a_arch;
      d0_src_arch[2*k+1] = d0_uop[k].src_b_arch;
      d0_src_used[2*k] = d0_uop[k].src_a_used;
      d0_src_used[2*k+1] = d0_uop[k].src_b_used;
      d0_src_bypass[2*k] = cfg_pred_enable & pred_pair_bypass[k][d0_uop[k].pc_hash[0]];
      d0_src_bypass[2*k+1] = cfg_pred_enable & pred_pair_bypass[k][~d0_uop[k].pc_hash[0]];
      d0_dst_arch[k] = d0_uop[k].dst_arch;
      d0_dst_used[k] = d0_uop[k].dst_used;
      d0_latency[k] = d0_uop[k].latency;
    end
  end

  lc_use_table u_table (
    .clk         (clk),
    .reset       (reset),
    .flush       (flush),
    .advanced    (advanced),
    .read_arch   (d0_src_arch),
    .read_lead   (d0_table_use),
    .check_arch  (table_check_arch),
    .check_lead  (table_check_lead),
    .write_valid (table_write_valid),
    .write_arch  (table_write_arch),
    .write_lead  (table_write_lead)
  );

  logic [GROUP-1:0] d0_producer [2*GROUP];
  logic [GROUP-1:0] d0_path_valid [GROUP];
  logic [5:0]       d0_path_weight [GROUP][GROUP];
  logic [5:0]       d0_reach [GROUP];

  lc_group_links u_links (
    .valid       (d0_valid),
    .src_arch    (d0_src_arch),
    .src_used    (d0_src_used),
    .src_bypass  (d0_src_bypass),
    .dst_arch    (d0_dst_arch),
    .dst_used    (d0_dst_used),
    .latency     (d0_latency),
    .producer    (d0_producer),
    .path_valid  (d0_path_valid),
    .path_weight (d0_path_weight),
    .reach       (d0_reach)
  );

  // D1 REGISTER
  typedef struct packed {
    logic [ROB_W-1:0]  rob;
    logic [LANE_W-1:0] lane;
    logic [TAG_W-1:0]  src_a_tag;
    logic [TAG_W-1:0]  src_b_tag;
    logic [AREG_W-1:0] dst_arch;
    logic              dst_used;
    logic [LAT_W-1:0]  latency;
  } link_uop_t;

  link_uop_t         d1_uop [GROUP];
  logic [AREG_W-1:0] d1_src_arch [2*GROUP];
  logic [2*GROUP-1:0] d1_src_used;
  logic [2*GROUP-1:0] d1_src_bypass;
  logic [GROUP-1:0]  d1_producer [2*GROUP];
  logic [GROUP-1:0]  d1_path_valid [GROUP];
  logic [5:0]        d1_path_weight [GROUP][GROUP];
  logic [5:0]        d1_reach [GROUP];
  logic [LINE_W-1:0] d1_stored_use [2*GROUP];
  logic              d1_clock;

  clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (d0_move),
    .test_enable (scan_en),
    .gated_clk   (d1_clock)
  );

  always_ff @(posedge d1_clock) begin
    for (int k = 0; k < GROUP; k++) begin
      d1_uop[k].rob <= d0_uop[k].rob;
      d1_uop[k].lane <= d0_uop[k].lane;
      d1_uop[k].src_a_tag <= d0_uop[k].src_a_tag;
      d1_uop[k].src_b_tag <= d0_uop[k].src_b_tag;
      d1_uop[k].dst_arch <= d0_uop[k].dst_arch;
      d1_uop[k].dst_used <= d0_uop[k].dst_used;
      d1_uop[k].latency <= d0_uop[k].latency;
    end
    d1_src_arch <= d0_src_arch;
    d1_src_used <= d0_src_used;
    d1_src_bypass <= d0_src_bypass;
    d1_producer <= d0_producer;
    d1_path_valid <= d0_path_valid;
    d1_path_weight <= d0_path_weight;
    d1_reach <= d0_reach;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      d1_valid <= '0;
    end else if (d0_move) begin
      d1_valid <= d0_valid;
    end else if (d1_move) begin
      d1_valid <= '0;
    end
  end

  // While a group waits in D1, it takes the final use lines of the groups that pass D4, which the table
  // read has missed, and follows the active line.
  logic [LINE_W-1:0] d1_stored_next [2*GROUP];

  always_comb begin
    for (int s = 0; s < 2*GROUP; s++) begin
      if (advanced && d1_stored_use[s] != '0) begin
        d1_stored_next[s] = d1_stored_use[s] - 1'b1;
      end else begin
        d1_stored_next[s] = d1_stored_use[s];
      end
      for (int j = 0; j < GROUP; j++) begin
        if (placed_valid[j] && placed_dst_arch[j] == d1_src_arch[s]) begin
          d1_stored_next[s] = placed_use[j] - LINE_W'(advanced);
        end
      end
      if (d0_move) begin
        d1_stored_next[s] = d0_table_use[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    d1_stored_use <= d1_stored_next;
  end

  // D2 LINE BOUND
  // Producers in flight, youngest first: the D2 register, the group in placement, the group placed last.
  localparam int AHEAD = 3*GROUP;

  logic [AHEAD-1:0]  ahead_valid;
  logic [AREG_W-1:0] ahead_arch [AHEAD];
  logic [LINE_W-1:0] ahead_base [AHEAD];
  logic [5:0]        ahead_offset [AHEAD];
  logic [LINE_W-1:0] d1_bound [GROUP];
  logic [LINE_W-1:0] d1_source_use [2*GROUP];

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      ahead_valid[GROUP-1-j] = d2_valid[j] & group_dst_used[j];
      ahead_arch[GROUP-1-j] = group_dst_arch[j];
      ahead_base[GROUP-1-j] = group_bound[j];
      ahead_offset[GROUP-1-j] = 6'(group_latency[j]) + 6'd2;
      ahead_valid[2*GROUP-1-j] = search_match_valid[j];
      ahead_arch[2*GROUP-1-j] = search_dst_arch[j];
      ahead_base[2*GROUP-1-j] = search_base[j];
      ahead_offset[2*GROUP-1-j] = search_offset[j];
      ahead_valid[3*GROUP-1-j] = placed_valid[j];
      ahead_arch[3*GROUP-1-j] = placed_dst_arch[j];
      ahead_base[3*GROUP-1-j] = placed_use[j];
      ahead_offset[3*GROUP-1-j] = '0;
    end
  end

  lc_line_bound #(.AHEAD(AHEAD)) u_bound (
    .advanced     (advanced),
    .min_slack    (cfg_min_slack),
    .valid        (d1_valid),
    .src_arch     (d1_src_arch),
    .src_used     (d1_src_used),
    .src_bypass   (d1_src_bypass),
    .producer     (d1_producer),
    .stored_use   (d1_stored_use),
    .path_valid   (d1_path_valid),
    .path_weight  (d1_path_weight),
    .reach        (d1_reach),
    .ahead_valid  (ahead_valid),
    .ahead_arch   (ahead_arch),
    .ahead_base   (ahead_base),
    .ahead_offset (ahead_offset),
    .bound        (d1_bound),
    .source_use   (d1_source_use)
  );

  // D2 REGISTER
  link_uop_t d2_uop [GROUP];
  logic      d2_clock;

  clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_move),
    .test_enable (scan_en),
    .gated_clk   (d2_clock)
  );

  always_ff @(posedge d2_clock) begin
    d2_uop <= d1_uop;
    group_src_arch <= d1_src_arch;
    group_src_used <= d1_src_used;
    group_src_bypass <= d1_src_bypass;
    group_src_producer <= d1_producer;
    group_ancestors <= d1_path_valid;
    group_reach <= d1_reach;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      d2_valid <= '0;
    end else if (d1_move) begin
      d2_valid <= d1_valid;
    end else if (group_take) begin
      d2_valid <= '0;
    end
  end

  // A group held in D2 keeps its bound at or above the floor of the next cycle, so placement never starts
  // on a line that the drain may already have read.
  logic [LINE_W-1:0] d2_bound_next [GROUP];
  logic [LINE_W-1:0] d2_use_next [2*GROUP];
  logic [LINE_W-1:0] d2_floor [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      d2_floor[k] = LINE_W'(cfg_min_slack) + LINE_W'(group_reach[k]) + LINE_W'(2);
      d2_bound_next[k] = group_bound[k] - LINE_W'(advanced);
      if (d2_floor[k] > d2_bound_next[k]) begin
        d2_bound_next[k] = d2_floor[k];
      end
      if (d1_move) begin
        d2_bound_next[k] = d1_bound[k];
      end
    end
    for (int s = 0; s < 2*GROUP; s++) begin
      if (advanced && group_src_use[s] != '0) begin
        d2_use_next[s] = group_src_use[s] - 1'b1;
      end else begin
        d2_use_next[s] = group_src_use[s];
      end
      if (d1_move) begin
        d2_use_next[s] = d1_source_use[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_bound <= d2_bound_next;
    group_src_use <= d2_use_next;
  end

  // D2 OUTPUTS
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      group_rob[k] = d2_uop[k].rob;
      group_lane[k] = d2_uop[k].lane;
      group_src_tag[2*k] = d2_uop[k].src_a_tag;
      group_src_tag[2*k+1] = d2_uop[k].src_b_tag;
      group_dst_arch[k] = d2_uop[k].dst_arch;
      group_dst_used[k] = d2_uop[k].dst_used;
      group_latency[k] = d2_uop[k].latency;
    end
  end

  assign group_valid = d2_valid != '0;
  assign group_uop_valid = d2_valid;

endmodule
