// Bank read allocator: D3a search and D3b accept, line state, predictor, replay queue and drain control.
module ba_allocator
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_pin,                 // checks only: the raw reset, high from power-up
  input  logic               flush,
  input  logic               scan_en,

  // CONFIGURATION
  input  logic [3:0]         cfg_min_slack,
  input  logic [5:0]         cfg_max_lead,

  // DISPATCH STATUS
  output logic               advanced,                  // active line moved at the end of the last cycle
  output logic               replay_busy,
  output logic               lead_stall,

  // PREDICTOR AND PC HASH
  input  logic [PCH_W-2:0]   pred_pair [GROUP],
  output logic [1:0]         pred_pair_bypass [GROUP],
  input  logic [GROUP-1:0]   pc_write_valid,
  input  logic [ROB_W-1:0]   pc_write_rob [GROUP],
  input  logic [PCH_W-1:0]   pc_write_hash [GROUP],
  input  logic               pred_valid,
  input  logic [ROB_W-1:0]   pred_rob,
  input  logic               pred_source,
  input  logic               pred_bypass,

  // GROUPS AHEAD OF D2, ONE ADVANCE BEHIND
  output logic [GROUP-1:0]   search_match_valid,
  output logic [AREG_W-1:0]  search_dst_arch [GROUP],
  output logic [LINE_W-1:0]  search_base [GROUP],
  output logic [5:0]         search_offset [GROUP],
  output logic [GROUP-1:0]   placed_valid,
  output logic [AREG_W-1:0]  placed_dst_arch [GROUP],
  output logic [LINE_W-1:0]  placed_use [GROUP],

  // USE-LINE TABLE WRITE AND CHECK
  output logic [GROUP-1:0]   table_write_valid,
  output logic [AREG_W-1:0]  table_write_arch [GROUP],
  output logic [LINE_W-1:0]  table_write_lead [GROUP],
  output logic [AREG_W-1:0]  table_check_arch [2*GROUP],
  input  logic [LINE_W-1:0]  table_check_lead [2*GROUP],

  // D2 GROUP, ONE ADVANCE BEHIND
  input  logic               group_valid,
  output logic               group_take,
  input  logic [GROUP-1:0]   group_uop_valid,
  input  logic [ROB_W-1:0]   group_rob [GROUP],
  input  logic [LANE_W-1:0]  group_lane [GROUP],
  input  logic [TAG_W-1:0]   group_src_tag [2*GROUP],
  input  logic [2*GROUP-1:0] group_src_used,
  input  logic [AREG_W-1:0]  group_src_arch [2*GROUP],
  input  logic [2*GROUP-1:0] group_src_bypass,
  input  logic [LINE_W-1:0]  group_src_use [2*GROUP],
  input  logic [GROUP-1:0]   group_src_producer [2*GROUP],
  input  logic [AREG_W-1:0]  group_dst_arch [GROUP],
  input  logic [GROUP-1:0]   group_dst_used,
  input  logic [LAT_W-1:0]   group_latency [GROUP],
  input  logic [LINE_W-1:0]  group_bound [GROUP],
  input  logic [GROUP-1:0]   group_ancestors [GROUP],
  input  logic [5:0]         group_reach [GROUP],

  // ISSUE WINDOW
  output logic [LINE_W-1:0]  active_line,
  input  logic               drain_accept,
  output logic [5:0]         replay_free,
  input  logic               evict_valid,
  input  slot_t              evict_slot,

  // REGISTER READ
  input  logic [LANES-1:0]   replay_valid,
  input  slot_t              replay_slot [LANES],

  // SLOT ROWS
  output logic [GROUP-1:0]   row_write_valid,           // per column, registered in the slot rows
  output logic [5:0]         row_write_index [GROUP],
  output logic [GROUP-1:0]   row_write_half,
  output slot_t              row_write_slot [GROUP],
  output logic [SLOTS-1:0]   next_mask,
  output logic [SLOTS-1:0]   next_late
);

  // Line numbers inside the placement pipeline are leads over the active line. A register holds them
  // relative to the active line of the cycle that wrote it, so a reader takes off `advanced`.
  typedef struct packed {
    logic [ROB_W-1:0]  rob;
    logic [LANE_W-1:0] lane;
    logic [TAG_W-1:0]  tag_a;
    logic [TAG_W-1:0]  tag_b;
    logic [1:0]        used;
    logic [AREG_W-1:0] src_arch_a;
    logic [AREG_W-1:0] src_arch_b;
    logic [AREG_W-1:0] dst_arch;
    logic              dst_used;
    logic [LAT_W-1:0]  latency;
    logic [1:0]        bypass;
    logic [LINE_W-1:0] bound;
    logic [LINE_W-1:0] use_a;
    logic [LINE_W-1:0] use_b;
    logic [GROUP-1:0]  producer_a;
    logic [GROUP-1:0]  producer_b;
    logic [GROUP-1:0]  ancestors;
    logic [5:0]        reach;
    logic              sticky;                          // bound raised after the dependants took it
    logic [1:0]        track;                           // check against the use-line table at D3b
    logic              replay;
    logic [1:0]        column;
  } place_uop_t;

  typedef struct packed {
    logic              found;
    logic              lead_stall;
    logic [5:0]        index;                           // line of the bound, modulo 64
    logic [7:0]        option_fit;
    logic [2:0]        first_read;
    logic [1:0][4:0]   hint_at;
    logic [1:0][4:0]   claim_at;
    logic [4:0]        preread_at;
    logic [3:0]        low_taken;                       // the micro-op's column, as the search saw it
    logic [3:0]        high_taken;
    logic [4:0]        group_lane;                      // claims of the group placed in the search cycle
    logic [4:0]        group_port_a;
    logic [4:0]        group_port_b;
    logic [3:0]        group_low;
    logic [3:0]        group_high;
  } search_result_t;

  // A placement reaches the line state one cycle after D3b, from this register.
  typedef struct packed {
    logic [5:0]        line;
    logic              late;
    logic              preread;
    logic              half;
    logic [LANE_W-1:0] lane;
    logic [1:0]        claim;
    logic [TAG_W-1:0]  tag_a;
    logic [TAG_W-1:0]  tag_b;
  } placed_claim_t;

  localparam int PAIRS = GROUP * (GROUP - 1) / 2;

  function automatic int pair_of(int j, int k);
    return j * (2 * GROUP - j - 1) / 2 + k - j - 1;
  endfunction

  logic clear;

  assign clear = reset | flush;

  // ACTIVE LINE
  logic advance;

  assign advance = drain_accept & ~clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_line <= '0;
      advanced <= 1'b0;
    end else begin
      active_line <= active_line + LINE_W'(advance);
      advanced <= advance;
    end
  end

  // PREDICTOR
  ba_predictor u_predictor (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .pred_pair        (pred_pair),
    .pred_pair_bypass (pred_pair_bypass),
    .pred_valid       (pred_valid),
    .pred_rob         (pred_rob),
    .pred_source      (pred_source),
    .pred_bypass      (pred_bypass),
    .pc_write_valid   (pc_write_valid),
    .pc_write_rob     (pc_write_rob),
    .pc_write_hash    (pc_write_hash)
  );

  // REPLAY QUEUE
  logic [GROUP-1:0] head_valid;
  slot_t            head_slot [GROUP];
  logic [2:0]       pop_count;

  ba_replay_queue u_replay (
    .clk          (clk),
    .reset        (reset),
    .reset_pin    (reset_pin),
    .flush        (flush),
    .scan_en      (scan_en),
    .replay_valid (replay_valid),
    .replay_slot  (replay_slot),
    .evict_valid  (evict_valid),
    .evict_slot   (evict_slot),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .pop_count    (pop_count),
    .replay_free  (replay_free),
    .busy         (replay_busy)
  );

  // D3 REGISTER
  logic [GROUP-1:0] d3_valid;
  logic             d3_retry;                           // a held remainder, searched again this cycle
  place_uop_t       d3_uop [GROUP];
  search_result_t   d3_result [GROUP];
  logic [8:0]       d3_pair_near [PAIRS];
  logic [PAIRS-1:0] d3_pair_lane;
  logic [1:0][1:0]  d3_pair_port [PAIRS];

  // D4 REGISTER, ONE ENTRY PER COLUMN
  logic [GROUP-1:0] d4_valid;
  placed_claim_t    d4_claim [GROUP];

  // D3A INPUT SELECT
  // A held remainder goes first, then replays, then the next new group.
  logic       use_retry;
  logic       use_replay;
  logic       use_new;
  logic [1:0] rotation;

  assign use_retry = d3_retry & (d3_valid != '0);
  assign use_replay = ~use_retry & head_valid[0];
  assign use_new = ~use_retry & ~use_replay & group_valid;

  logic [GROUP-1:0] in_valid;
  place_uop_t       in_uop [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      in_uop[k] = '0;
      if (use_retry) begin
        in_valid[k] = d3_valid[k];
        in_uop[k] = d3_uop[k];
        in_uop[k].bound = d3_uop[k].bound - LINE_W'(advanced);
        in_uop[k].use_a = (d3_uop[k].use_a != '0) ? d3_uop[k].use_a - LINE_W'(advanced) : '0;
        in_uop[k].use_b = (d3_uop[k].use_b != '0) ? d3_uop[k].use_b - LINE_W'(advanced) : '0;
      end else if (use_replay) begin
        in_valid[k] = head_valid[k];
        in_uop[k].rob = head_slot[k].rob;
        in_uop[k].lane = head_slot[k].lane;
        in_uop[k].tag_a = head_slot[k].tag_a;
        in_uop[k].tag_b = head_slot[k].tag_b;
        in_uop[k].used = {head_slot[k].used_b, head_slot[k].used_a};
        in_uop[k].bound = LINE_W'(cfg_min_slack) + LINE_W'(1);
        in_uop[k].replay = 1'b1;
        in_uop[k].column = 2'(k) + rotation;
      end else begin
        in_valid[k] = use_new ? group_uop_valid[k] : 1'b0;
        in_uop[k].rob = group_rob[k];
        in_uop[k].lane = group_lane[k];
        in_uop[k].tag_a = group_src_tag[2*k];
        in_uop[k].tag_b = group_src_tag[2*k+1];
        in_uop[k].used = group_src_used[2*k +: 2];
        in_uop[k].src_arch_a = group_src_arch[2*k];
        in_uop[k].src_arch_b = group_src_arch[2*k+1];
        in_uop[k].dst_arch = group_dst_arch[k];
        in_uop[k].dst_used = group_dst_used[k];
        in_uop[k].latency = group_latency[k];
        in_uop[k].bypass = group_src_bypass[2*k +: 2];
        in_uop[k].bound = group_bound[k] - LINE_W'(advanced);
        in_uop[k].use_a = (group_src_use[2*k] != '0) ? group_src_use[2*k] - LINE_W'(advanced) : '0;
        in_uop[k].use_b = (group_src_use[2*k+1] != '0) ? group_src_use[2*k+1] - LINE_W'(advanced) : '0;
        in_uop[k].producer_a = group_src_producer[2*k];
        in_uop[k].producer_b = group_src_producer[2*k+1];
        in_uop[k].ancestors = group_ancestors[k];
        in_uop[k].reach = group_reach[k];
        in_uop[k].track[0] = group_src_used[2*k] & (group_src_producer[2*k] == '0);
        in_uop[k].track[1] = group_src_used[2*k+1] & (group_src_producer[2*k+1] == '0);
        in_uop[k].column = 2'(k) + rotation;
      end
    end
  end

  // LINE STATE
  // A micro-op on line L reading in R claims its lane in R (and in L for a pre-read), source B's port in
  // R, and source A's port in R, or in L for a pre-read.
  logic [SLOTS-1:0]  occupied [LINES];
  logic [LANES-1:0]  lane_claimed [LINES];
  logic [LANES-1:0]  port_claimed [LINES];
  logic [5:0]        place_line_d4 [GROUP];
  logic [GROUP-1:0]  place_half_d4;
  logic [GROUP-1:0]  place_late_d4;
  logic [11:0]       place_claim_line [GROUP];
  logic [11:0]       place_claim_next [GROUP];

  always_comb begin
    for (int c = 0; c < GROUP; c++) begin
      logic [LANES-1:0] lane_bit;
      logic [LANES-1:0] bank_a_bit;
      logic [LANES-1:0] bank_b_bit;
      logic             read_late;
      logic             read_early;
      read_late = d4_claim[c].late;
      read_early = ~read_late | d4_claim[c].preread;
      lane_bit = LANES'(1) << d4_claim[c].lane;
      bank_a_bit = d4_claim[c].claim[0] ? LANES'(1) << d4_claim[c].tag_a[TAG_W-1:6] : '0;
      bank_b_bit = d4_claim[c].claim[1] ? LANES'(1) << d4_claim[c].tag_b[TAG_W-1:6] : '0;
      place_line_d4[c] = d4_claim[c].line;
      place_half_d4[c] = d4_claim[c].half;
      place_late_d4[c] = read_late;
      place_claim_line[c][5:0] = read_early ? lane_bit : '0;
      place_claim_line[c][11:6] = (read_early ? bank_a_bit : '0) | (~read_late ? bank_b_bit : '0);
      place_claim_next[c][5:0] = read_late ? lane_bit : '0;
      place_claim_next[c][11:6] = ((read_late & ~d4_claim[c].preread) ? bank_a_bit : '0)
                                | (read_late ? bank_b_bit : '0);
    end
  end

  ba_line_state u_state (
    .clk              (clk),
    .reset            (reset),
    .flush            (flush),
    .scan_en          (scan_en),
    .place_valid      (d4_valid),
    .place_line       (place_line_d4),
    .place_half       (place_half_d4),
    .place_late       (place_late_d4),
    .place_claim_line (place_claim_line),
    .place_claim_next (place_claim_next),
    .drain_clear      (advance),
    .drain_index      (active_line[5:0]),
    .next_index       (active_line[5:0] + 6'd1),
    .next_mask        (next_mask),
    .next_late        (next_late),
    .occupied         (occupied),
    .lane_claimed     (lane_claimed),
    .port_claimed     (port_claimed)
  );

  // D3B ACCEPT
  logic [GROUP-1:0]  pass_valid;
  logic [1:0]        mismatch [GROUP];
  logic [GROUP-1:0]  producer [2*GROUP];
  logic [7:0]        accept_fit [GROUP];
  logic [1:0][4:0]   accept_claim_at [GROUP];
  logic [4:0]        accept_preread_at [GROUP];
  logic [3:0]        accept_low [GROUP];
  logic [3:0]        accept_high [GROUP];
  logic [4:0]        accept_group_lane [GROUP];
  logic [4:0]        accept_group_port [GROUP][2];
  logic [3:0]        accept_group_low [GROUP];
  logic [3:0]        accept_group_high [GROUP];
  logic [GROUP-1:0]  accept_lead;
  logic [GROUP-1:0]  accept_sticky;
  logic [7:0]        option [GROUP];
  logic [GROUP-1:0]  accept_raw;
  logic              all_accept;

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      pass_valid[k] = d3_valid[k] & ~d3_retry;
      table_check_arch[2*k] = d3_uop[k].src_arch_a;
      table_check_arch[2*k+1] = d3_uop[k].src_arch_b;
      mismatch[k][0] = d3_uop[k].track[0] & d3_uop[k].used[0] & (table_check_lead[2*k] != d3_uop[k].use_a);
      mismatch[k][1] = d3_uop[k].track[1] & d3_uop[k].used[1] & (table_check_lead[2*k+1] != d3_uop[k].use_b);
      producer[2*k] = d3_uop[k].producer_a;
      producer[2*k+1] = d3_uop[k].producer_b;
      accept_fit[k] = d3_result[k].option_fit;
      accept_claim_at[k] = d3_result[k].claim_at;
      accept_preread_at[k] = d3_result[k].preread_at;
      accept_low[k] = d3_result[k].low_taken;
      accept_high[k] = d3_result[k].high_taken;
      accept_group_lane[k] = d3_result[k].group_lane;
      accept_group_port[k][0] = d3_result[k].group_port_a;
      accept_group_port[k][1] = d3_result[k].group_port_b;
      accept_group_low[k] = d3_result[k].group_low;
      accept_group_high[k] = d3_result[k].group_high;
      accept_lead[k] = d3_result[k].lead_stall;
      accept_sticky[k] = d3_uop[k].sticky;
    end
  end

  ba_accept u_accept (
    .valid       (pass_valid),
    .option_fit  (accept_fit),
    .claim_at    (accept_claim_at),
    .preread_at  (accept_preread_at),
    .low_taken   (accept_low),
    .high_taken  (accept_high),
    .group_lane  (accept_group_lane),
    .group_port  (accept_group_port),
    .group_low   (accept_group_low),
    .group_high  (accept_group_high),
    .pair_near   (d3_pair_near),
    .pair_lane   (d3_pair_lane),
    .pair_port   (d3_pair_port),
    .lead_stall  (accept_lead),
    .sticky      (accept_sticky),
    .producer    (producer),
    .mismatch    (mismatch),
    .option      (option),
    .accept      (accept_raw),
    .all_accept  (all_accept)
  );

  logic [GROUP-1:0] accept;
  logic             hold;

  assign accept = clear ? '0 : accept_raw;
  assign hold = (pass_valid != '0) & ~all_accept & ~clear;

  // CHOSEN OPTION
  // Option o sits on line o/2 and reads o%2 lines later.
  logic [3:0]        line_select [GROUP];
  logic [4:0]        read_select [GROUP];
  logic [1:0]        chosen_offset [GROUP];
  logic [GROUP-1:0]  chosen_late;
  logic [GROUP-1:0]  chosen_preread;
  logic [GROUP-1:0]  chosen_half;
  logic [1:0]        chosen_hint [GROUP];
  logic [1:0]        chosen_claim [GROUP];
  logic [2:0]        read_offset [GROUP];
  logic [5:0]        place_line [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      chosen_offset[k] = '0;
      chosen_late[k] = 1'b0;
      chosen_preread[k] = 1'b0;
      read_offset[k] = '0;
      for (int l = 0; l < 4; l++) begin
        line_select[k][l] = option[k][2*l] | option[k][2*l+1];
        chosen_offset[k] = chosen_offset[k] | (line_select[k][l] ? 2'(l) : 2'd0);
        chosen_late[k] = chosen_late[k] | option[k][2*l+1];
        chosen_preread[k] = chosen_preread[k] | (option[k][2*l+1] & d3_result[k].preread_at[l+1]);
      end
      for (int r = 0; r < 5; r++) begin
        read_select[k][r] = (r < 4 && option[k][2*r]) || (r > 0 && option[k][2*r-1]);
        read_offset[k] = read_offset[k] | (read_select[k][r] ? 3'(r) : 3'd0);
      end
      chosen_half[k] = |(line_select[k] & (d3_result[k].low_taken | d3_result[k].group_low));
      for (int s = 0; s < 2; s++) begin
        chosen_hint[k][s] = |(read_select[k] & d3_result[k].hint_at[s]);
        chosen_claim[k][s] = |(read_select[k] & d3_result[k].claim_at[s]);
      end
      place_line[k] = '0;
      for (int l = 0; l < 4; l++) begin
        place_line[k] = place_line[k] | (line_select[k][l] ? d3_result[k].index + 6'(l) : 6'd0);
      end
    end
  end

  // D3A SEARCH
  // The line state shows every group placed two cycles back or earlier. The group in the D4 register is
  // added here with its tags, so a source can share its claims. The group in D3b settles late in the cycle,
  // so its claims are registered with the search and taken off its options in the next D3b.
  logic [5:0]        ahead_index [GROUP];
  logic [1:0]        ahead_line_offset [GROUP];
  logic [GROUP-1:0]  ahead_late;
  logic [GROUP-1:0]  ahead_preread;
  logic [GROUP-1:0]  ahead_half;
  logic [1:0]        ahead_column [GROUP];
  logic [LANE_W-1:0] ahead_lane [GROUP];
  logic [1:0]        ahead_claim [GROUP];
  logic [LANE_W-1:0] ahead_bank [GROUP][2];
  logic [TAG_W-1:0]  ahead_tag [GROUP][2];
  logic [1:0]        d3b_column [GROUP];
  logic [LANE_W-1:0] d3b_lane [GROUP];
  logic [LANE_W-1:0] d3b_bank [GROUP][2];
  logic [TAG_W-1:0]  d3b_tag [GROUP][2];
  logic [5:0]        d3b_index [GROUP];

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      ahead_index[j] = d4_claim[j].line;
      ahead_line_offset[j] = '0;
      ahead_late[j] = d4_claim[j].late;
      ahead_preread[j] = d4_claim[j].preread;
      ahead_half[j] = d4_claim[j].half;
      ahead_column[j] = 2'(j);
      ahead_lane[j] = d4_claim[j].lane;
      ahead_claim[j] = d4_claim[j].claim;
      ahead_bank[j][0] = d4_claim[j].tag_a[TAG_W-1:6];
      ahead_bank[j][1] = d4_claim[j].tag_b[TAG_W-1:6];
      ahead_tag[j][0] = d4_claim[j].tag_a;
      ahead_tag[j][1] = d4_claim[j].tag_b;
      d3b_index[j] = d3_result[j].index;
      d3b_column[j] = d3_uop[j].column;
      d3b_lane[j] = d3_uop[j].lane;
      d3b_bank[j][0] = d3_uop[j].tag_a[TAG_W-1:6];
      d3b_bank[j][1] = d3_uop[j].tag_b[TAG_W-1:6];
      d3b_tag[j][0] = d3_uop[j].tag_a;
      d3b_tag[j][1] = d3_uop[j].tag_b;
    end
  end

  search_result_t   search [GROUP];

  for (genvar k = 0; k < GROUP; k++) begin : g_search
    logic [5:0]        index;
    logic [LANE_W-1:0] bank [2];
    logic [TAG_W-1:0]  tag [2];
    logic signed [3:0] distance [2];
    logic              pair_conflict;
    logic              same_tag;
    logic [3:0]        state_low;
    logic [3:0]        state_high;
    logic [4:0]        state_lane;
    logic [4:0]        state_port_a;
    logic [4:0]        state_port_b;
    logic [3:0]        ahead_low;
    logic [3:0]        ahead_high;
    logic [4:0]        ahead_lane_taken;
    logic [4:0]        ahead_port [2];
    logic [4:0]        group_port [2];

    assign index = active_line[5:0] + in_uop[k].bound[5:0];
    assign bank[0] = in_uop[k].tag_a[TAG_W-1:6];
    assign bank[1] = in_uop[k].tag_b[TAG_W-1:6];
    assign tag[0] = in_uop[k].tag_a;
    assign tag[1] = in_uop[k].tag_b;
    assign pair_conflict = (in_uop[k].used == 2'b11) & (bank[0] == bank[1]) & (in_uop[k].tag_a != in_uop[k].tag_b);
    assign same_tag = (in_uop[k].used == 2'b11) & (in_uop[k].tag_a == in_uop[k].tag_b);

    // Distance from each source's producer use line to the bound. An in-group producer still being
    // placed is taken at its own bound.
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        logic [GROUP-1:0]  producer_bits;
        logic [LINE_W-1:0] use_line;
        logic signed [9:0] difference;
        producer_bits = (s == 0) ? in_uop[k].producer_a : in_uop[k].producer_b;
        use_line = (s == 0) ? in_uop[k].use_a : in_uop[k].use_b;
        difference = 10'(in_uop[k].bound) - 10'(use_line);
        for (int j = 0; j < GROUP; j++) begin
          if (producer_bits[j] && in_valid[j]) begin
            difference = 10'(in_uop[k].bound) - 10'(in_uop[j].bound) - 10'(in_uop[j].latency) - 10'sd2;
          end
        end
        if (difference > 10'sd7) begin
          distance[s] = 4'sd7;
        end else if (difference < -10'sd8) begin
          distance[s] = -4'sd8;
        end else begin
          distance[s] = difference[3:0];
        end
      end
    end

    ba_state_window u_window (
      .occupied     (occupied),
      .lane_claimed (lane_claimed),
      .port_claimed (port_claimed),
      .index        (index),
      .column       (in_uop[k].column),
      .lane         (in_uop[k].lane),
      .bank_a       (bank[0]),
      .bank_b       (bank[1]),
      .low_taken    (state_low),
      .high_taken   (state_high),
      .lane_taken   (state_lane),
      .port_a_taken (state_port_a),
      .port_b_taken (state_port_b)
    );

    ba_ahead_claims u_ahead (
      .ahead_valid       (d4_valid),
      .ahead_index       (ahead_index),
      .ahead_line_offset (ahead_line_offset),
      .ahead_late        (ahead_late),
      .ahead_preread     (ahead_preread),
      .ahead_half        (ahead_half),
      .ahead_column      (ahead_column),
      .ahead_lane        (ahead_lane),
      .ahead_claim       (ahead_claim),
      .ahead_bank        (ahead_bank),
      .ahead_tag         (ahead_tag),
      .index             (index),
      .column            (in_uop[k].column),
      .lane              (in_uop[k].lane),
      .bank              (bank),
      .tag               (tag),
      .low_taken         (ahead_low),
      .high_taken        (ahead_high),
      .lane_taken        (ahead_lane_taken),
      .port_taken        (ahead_port)
    );

    ba_search #(.BYPASS_DEPTH(BYPASS_DEPTH)) u_search (
      .valid         (in_valid[k]),
      .bound         (in_uop[k].bound),
      .max_lead      (cfg_max_lead),
      .used          (in_uop[k].used),
      .bypass        (in_uop[k].bypass),
      .distance      (distance),
      .pair_conflict (pair_conflict),
      .same_tag      (same_tag),
      .low_taken     (state_low | ahead_low),
      .high_taken    (state_high | ahead_high),
      .lane_taken    (state_lane | ahead_lane_taken),
      .port_a_taken  (state_port_a | ahead_port[0]),
      .port_b_taken  (state_port_b | ahead_port[1]),
      .found         (search[k].found),
      .lead_stall    (search[k].lead_stall),
      .option_fit    (search[k].option_fit),
      .first_read    (search[k].first_read),
      .hint_at       (search[k].hint_at),
      .claim_at      (search[k].claim_at),
      .preread_at    (search[k].preread_at)
    );

    ba_ahead_claims u_group (
      .ahead_valid       (accept),
      .ahead_index       (d3b_index),
      .ahead_line_offset (chosen_offset),
      .ahead_late        (chosen_late),
      .ahead_preread     (chosen_preread),
      .ahead_half        (chosen_half),
      .ahead_column      (d3b_column),
      .ahead_lane        (d3b_lane),
      .ahead_claim       (chosen_claim),
      .ahead_bank        (d3b_bank),
      .ahead_tag         (d3b_tag),
      .index             (index),
      .column            (in_uop[k].column),
      .lane              (in_uop[k].lane),
      .bank              (bank),
      .tag               (tag),
      .low_taken         (search[k].group_low),
      .high_taken        (search[k].group_high),
      .lane_taken        (search[k].group_lane),
      .port_taken        (group_port)
    );

    assign search[k].index = index;
    assign search[k].low_taken = state_low | ahead_low;
    assign search[k].high_taken = state_high | ahead_high;
    assign search[k].group_port_a = group_port[0];
    assign search[k].group_port_b = group_port[1];
  end

  // PAIRS IN THE GROUP
  // Line distance, lane and banks of every older and younger pair, for the option conflicts of D3b.
  logic [8:0]       pair_near [PAIRS];
  logic [PAIRS-1:0] pair_lane;
  logic [1:0][1:0]  pair_port [PAIRS];

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      for (int k = j + 1; k < GROUP; k++) begin
        logic [5:0]       between;
        logic [TAG_W-1:0] tag_j [2];
        logic [TAG_W-1:0] tag_k [2];
        between = in_uop[j].bound[5:0] - in_uop[k].bound[5:0];
        for (int d = -4; d <= 4; d++) begin
          pair_near[pair_of(j, k)][d+4] = between == 6'(d);
        end
        pair_lane[pair_of(j, k)] = in_uop[j].lane == in_uop[k].lane;
        tag_j[0] = in_uop[j].tag_a;
        tag_j[1] = in_uop[j].tag_b;
        tag_k[0] = in_uop[k].tag_a;
        tag_k[1] = in_uop[k].tag_b;
        for (int source_j = 0; source_j < 2; source_j++) begin
          for (int source_k = 0; source_k < 2; source_k++) begin
            pair_port[pair_of(j, k)][source_j][source_k] = tag_j[source_j][TAG_W-1:6] == tag_k[source_k][TAG_W-1:6]
                                                       && tag_j[source_j] != tag_k[source_k];
          end
        end
      end
    end
  end

  // PLACED LINES
  // Leads over the active line of this cycle.
  logic [LINE_W-1:0] bound_now [GROUP];
  logic [LINE_W-1:0] base_use [GROUP];                  // use line when reading on the bound
  logic [LINE_W-1:0] use_now [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      bound_now[k] = d3_uop[k].bound - LINE_W'(advanced);
      use_now[k] = '0;
      for (int r = 0; r < 5; r++) begin
        logic [LINE_W:0]   sum;
        logic [LINE_W-1:0] use_line;
        sum = (LINE_W+1)'(bound_now[k]) + (LINE_W+1)'(r) + (LINE_W+1)'(d3_uop[k].latency) + (LINE_W+1)'(2);
        use_line = sum[LINE_W] ? '1 : sum[LINE_W-1:0];
        if (r == 0) begin
          base_use[k] = use_line;
        end
        use_now[k] = use_now[k] | (read_select[k][r] ? use_line : '0);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      table_write_valid[k] = accept[k] & d3_uop[k].dst_used & ~d3_uop[k].replay;
      table_write_arch[k] = d3_uop[k].dst_arch;
      table_write_lead[k] = use_now[k];
    end
  end

  // SLOT WRITES AND CLAIMS
  // The micro-ops of a group use four different columns, so each column has one writer at most.
  placed_claim_t placed_claim [GROUP];

  always_comb begin
    for (int c = 0; c < GROUP; c++) begin
      row_write_valid[c] = 1'b0;
      row_write_index[c] = '0;
      row_write_half[c] = 1'b0;
      row_write_slot[c] = '0;
      placed_claim[c] = '0;
      for (int k = 0; k < GROUP; k++) begin
        if (accept[k] && d3_uop[k].column == 2'(c)) begin
          row_write_valid[c] = 1'b1;
          row_write_index[c] = place_line[k];
          row_write_half[c] = chosen_half[k];
          row_write_slot[c].rob = d3_uop[k].rob;
          row_write_slot[c].tag_a = d3_uop[k].tag_a;
          row_write_slot[c].tag_b = d3_uop[k].tag_b;
          row_write_slot[c].lane = d3_uop[k].lane;
          row_write_slot[c].hint_a = chosen_hint[k][0];
          row_write_slot[c].hint_b = chosen_hint[k][1];
          row_write_slot[c].used_a = d3_uop[k].used[0];
          row_write_slot[c].used_b = d3_uop[k].used[1];
          placed_claim[c].line = place_line[k];
          placed_claim[c].late = chosen_late[k];
          placed_claim[c].preread = chosen_preread[k];
          placed_claim[c].half = chosen_half[k];
          placed_claim[c].lane = d3_uop[k].lane;
          placed_claim[c].claim = chosen_claim[k];
          placed_claim[c].tag_a = d3_uop[k].tag_a;
          placed_claim[c].tag_b = d3_uop[k].tag_b;
        end
      end
    end
  end

  // D4 REGISTER UPDATE
  logic d4_clock;

  clock_gate u_d4_gate (
    .clk         (clk),
    .enable      (pass_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (d4_clock)
  );

  always_ff @(posedge d4_clock) begin
    d4_claim <= placed_claim;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      d4_valid <= '0;
    end else begin
      d4_valid <= row_write_valid;
    end
  end

  // PLACED GROUP FOR D2
  logic placed_clock;

  clock_gate u_placed_gate (
    .clk         (clk),
    .enable      (table_write_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (placed_clock)
  );

  always_ff @(posedge placed_clock) begin
    placed_dst_arch <= table_write_arch;
    placed_use <= table_write_lead;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      placed_valid <= '0;
    end else begin
      placed_valid <= table_write_valid;
    end
  end

  // REMAINDER
  // A held micro-op is searched again from a bound that takes in what this cycle has shown: four lines
  // further on after an empty search (with its in-group dependants), the use line of an in-group producer,
  // the final use line of a producer that differs from the assumed one, and the floor of the next cycle.
  logic [GROUP-1:0] held;
  logic [GROUP-1:0] empty_search;
  place_uop_t       rest_uop [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      held[k] = pass_valid[k] & ~accept_raw[k];
      empty_search[k] = pass_valid[k] & ~d3_result[k].found & ~d3_result[k].lead_stall;
    end
  end

  for (genvar k = 0; k < GROUP; k++) begin : g_rest
    logic [1:0]        convert;
    logic [1:0]        in_group;
    logic [LINE_W-1:0] table_use [2];
    logic [LINE_W-1:0] converted_use [2];
    logic [LINE_W-1:0] source_term [2];
    logic [LINE_W-1:0] shifted_bound;
    logic [LINE_W-1:0] term_value [4];
    logic [LINE_W-1:0] reach_value [4];
    logic [3:0]        term_valid;
    logic              shift;
    logic              ancestor_held;
    logic              unused_valid;
    logic              unused_reach_valid;
    logic [LINE_W-1:0] bound_plain;
    logic [LINE_W-1:0] bound_reach;
    logic [LINE_W-1:0] bound_rest;

    // An empty search never accepts, so the dependants of one shift without waiting for the accept.
    assign shift = empty_search[k] | ((d3_uop[k].ancestors & empty_search) != '0);
    assign ancestor_held = (d3_uop[k].ancestors & held) != '0;

    // The producer's use line on its bound is a floor whether it was accepted or not, so the bound needs no
    // accept and no chosen option. The exact use line of an accepted producer goes to the source instead.
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        logic [GROUP-1:0]  producer_bits;
        logic [LINE_W-1:0] checked;
        logic [LINE_W-1:0] term_use;
        logic [LINE_W:0]   margin_sum;
        producer_bits = (s == 0) ? d3_uop[k].producer_a : d3_uop[k].producer_b;
        checked = table_check_lead[2*k+s];
        table_use[s] = (checked != '0) ? checked - LINE_W'(advanced) : '0;
        convert[s] = mismatch[k][s];
        in_group[s] = 1'b0;
        converted_use[s] = table_use[s];
        term_use = table_use[s];
        for (int j = 0; j < GROUP; j++) begin
          if (producer_bits[j] && pass_valid[j]) begin
            in_group[s] = 1'b1;
            term_use = base_use[j];
          end
          if (producer_bits[j] && accept_raw[j]) begin
            convert[s] = 1'b1;
            converted_use[s] = use_now[j];
          end
        end
        margin_sum = (LINE_W+1)'(term_use) + (d3_uop[k].bypass[s] ? (LINE_W+1)'(0) : (LINE_W+1)'(3));
        source_term[s] = margin_sum[LINE_W] ? '1 : margin_sum[LINE_W-1:0];
      end
    end

    assign shifted_bound = bound_now[k] + (shift ? LINE_W'(4) : LINE_W'(0));

    // The chain to the floor counts only while an ancestor is still waiting; without this a chain longer
    // than the maximum lead would keep the micro-op beyond it for ever. Both floors are compared at once,
    // because the waiting ancestors are known only after the accept.
    always_comb begin
      term_value[0] = shifted_bound;
      term_value[1] = source_term[0];
      term_value[2] = source_term[1];
      term_value[3] = LINE_W'(cfg_min_slack) + LINE_W'(2);
      reach_value = term_value;
      reach_value[3] = term_value[3] + LINE_W'(d3_uop[k].reach);
    end

    assign term_valid = {1'b1, mismatch[k] | in_group, 1'b1};

    lc_max #(.COUNT(4), .WIDTH(LINE_W)) u_bound (
      .valid     (term_valid),
      .value     (term_value),
      .max_valid (unused_valid),
      .max_value (bound_plain)
    );

    lc_max #(.COUNT(4), .WIDTH(LINE_W)) u_bound_reach (
      .valid     (term_valid),
      .value     (reach_value),
      .max_valid (unused_reach_valid),
      .max_value (bound_reach)
    );

    assign bound_rest = ancestor_held ? bound_reach : bound_plain;

    always_comb begin
      rest_uop[k] = d3_uop[k];
      rest_uop[k].bound = bound_rest;
      rest_uop[k].use_a = convert[0] ? converted_use[0]
                        : (d3_uop[k].use_a != '0) ? d3_uop[k].use_a - LINE_W'(advanced) : '0;
      rest_uop[k].use_b = convert[1] ? converted_use[1]
                        : (d3_uop[k].use_b != '0) ? d3_uop[k].use_b - LINE_W'(advanced) : '0;
      rest_uop[k].producer_a = convert[0] ? '0 : d3_uop[k].producer_a;
      rest_uop[k].producer_b = convert[1] ? '0 : d3_uop[k].producer_b;
      rest_uop[k].track = d3_uop[k].track | (convert & d3_uop[k].used);
      rest_uop[k].sticky = d3_uop[k].sticky | (convert != '0);
    end
  end

  // D3 REGISTER UPDATE
  // The search results of a held group are searched again before the next D3b, so they load with every
  // new search and need no hold.
  logic d3_clock;
  logic result_clock;

  clock_gate u_d3_gate (
    .clk         (clk),
    .enable      ((pass_valid != '0) | (in_valid != '0)),
    .test_enable (scan_en),
    .gated_clk   (d3_clock)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (in_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge d3_clock) begin
    for (int k = 0; k < GROUP; k++) begin
      d3_uop[k] <= hold ? rest_uop[k] : in_uop[k];
    end
  end

  always_ff @(posedge result_clock) begin
    d3_result <= search;
    d3_pair_near <= pair_near;
    d3_pair_lane <= pair_lane;
    d3_pair_port <= pair_port;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      d3_valid <= '0;
      d3_retry <= 1'b0;
    end else if (hold) begin
      d3_valid <= held;
      d3_retry <= 1'b1;
    end else begin
      d3_valid <= in_valid;
      d3_retry <= 1'b0;
    end
  end

  // SOURCE HAND-OFF
  logic [2:0] fresh_count;

  always_comb begin
    fresh_count = '0;
    for (int k = 0; k < GROUP; k++) begin
      fresh_count = fresh_count + 3'(in_valid[k]);
    end
  end

  assign group_take = use_new & ~hold & ~clear;
  assign pop_count = (use_replay & ~hold & ~clear) ? fresh_count : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= '0;
    end else if ((use_new | use_replay) & ~hold & ~clear) begin
      rotation <= rotation + fresh_count[1:0];
    end
  end

  // DISPATCH STALL
  // Set when the first micro-op held at D3b has its bound beyond the maximum lead.
  logic first_held_lead;

  always_comb begin
    first_held_lead = 1'b0;
    for (int k = GROUP - 1; k >= 0; k--) begin
      if (held[k]) begin
        first_held_lead = d3_result[k].lead_stall;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lead_stall <= 1'b0;
    end else if (pass_valid != '0) begin
      lead_stall <= hold & first_held_lead;
    end
  end

  // GROUP IN D3 FOR D2
  // The first fitting option is the estimate; a later choice shows at D3b of the consumer as a mismatch.
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      search_match_valid[k] = d3_valid[k] & d3_uop[k].dst_used & ~d3_uop[k].replay;
      search_dst_arch[k] = d3_uop[k].dst_arch;
      search_base[k] = d3_uop[k].bound;
      if (d3_retry) begin
        search_offset[k] = 6'(d3_uop[k].latency) + 6'd2;
      end else if (d3_result[k].found) begin
        search_offset[k] = 6'(d3_uop[k].latency) + 6'd2 + 6'(d3_result[k].first_read);
      end else begin
        search_offset[k] = 6'(d3_uop[k].latency) + 6'd6;
      end
    end
  end

  // ASSERTIONS
  // The registered reset is random before the first edge, so the checks also wait for the pin.
  function automatic logic claims_meet(logic [5:0] line_j, logic late_j, logic preread_j, logic [LANE_W-1:0] lane_j,
                                       logic [1:0] claim_j, logic [TAG_W-1:0] tag_a_j, logic [TAG_W-1:0] tag_b_j,
                                       logic [5:0] line_k, logic late_k, logic preread_k, logic [LANE_W-1:0] lane_k,
                                       logic [1:0] claim_k, logic [TAG_W-1:0] tag_a_k, logic [TAG_W-1:0] tag_b_k);
    logic [5:0]       read_j;
    logic [5:0]       read_k;
    logic [5:0]       port_j [2];
    logic [5:0]       port_k [2];
    logic [TAG_W-1:0] tag_j [2];
    logic [TAG_W-1:0] tag_k [2];
    logic             meet;
    read_j = line_j + 6'(late_j);
    read_k = line_k + 6'(late_k);
    port_j[0] = preread_j ? line_j : read_j;
    port_j[1] = read_j;
    port_k[0] = preread_k ? line_k : read_k;
    port_k[1] = read_k;
    tag_j[0] = tag_a_j;
    tag_j[1] = tag_b_j;
    tag_k[0] = tag_a_k;
    tag_k[1] = tag_b_k;
    meet = lane_j == lane_k && (read_j == read_k || (preread_j && line_j == read_k)
                                || (preread_k && line_k == read_j) || (preread_j && preread_k && line_j == line_k));
    for (int source_j = 0; source_j < 2; source_j++) begin
      for (int source_k = 0; source_k < 2; source_k++) begin
        meet = meet || (claim_j[source_j] && claim_k[source_k] && port_j[source_j] == port_k[source_k]
                        && tag_j[source_j][TAG_W-1:6] == tag_k[source_k][TAG_W-1:6]
                        && tag_j[source_j] != tag_k[source_k]);
      end
    end
    return meet;
  endfunction

  always_ff @(posedge clk) begin
    if (!clear && !reset_pin) begin
      for (int k = 0; k < GROUP; k++) begin
        if (accept[k]) begin
          // The drain reads the line after the active one, and a slot write lands one cycle after D3b.
          slot_write_ahead_of_drain: assert (bound_now[k] + LINE_W'(chosen_offset[k]) >= LINE_W'(3));
          slot_write_free: assert (!occupied[place_line[k]][{d3_uop[k].column, chosen_half[k]}]
                                   && !(d4_valid[d3_uop[k].column] && d4_claim[d3_uop[k].column].line == place_line[k]
                                        && d4_claim[d3_uop[k].column].half == chosen_half[k]));
          for (int j = 0; j < GROUP; j++) begin
            if ((d3_uop[k].producer_a[j] || d3_uop[k].producer_b[j]) && accept[j]) begin
              consumer_after_group_producer: assert (9'(bound_now[k]) + 9'(read_offset[k]) >= 9'(use_now[j]));
            end
          end
          for (int s = 0; s < 2; s++) begin
            if (d3_uop[k].used[s] && d3_uop[k].track[s] && table_check_lead[2*k+s] != '0) begin
              consumer_after_producer: assert (LINE_W'(bound_now[k]) + LINE_W'(read_offset[k])
                                               >= table_check_lead[2*k+s] - LINE_W'(advanced));
            end
          end
          // Claims of one read cycle: never two micro-ops on one lane, never two words of one bank, among
          // the micro-ops accepted together and against the group accepted one cycle before.
          for (int j = 0; j < k; j++) begin
            if (accept[j]) begin
              claims_unique_in_group: assert (!claims_meet(place_line[j], chosen_late[j], chosen_preread[j],
                                                           d3_uop[j].lane, chosen_claim[j], d3_uop[j].tag_a,
                                                           d3_uop[j].tag_b, place_line[k], chosen_late[k],
                                                           chosen_preread[k], d3_uop[k].lane, chosen_claim[k],
                                                           d3_uop[k].tag_a, d3_uop[k].tag_b));
            end
          end
          for (int c = 0; c < GROUP; c++) begin
            if (d4_valid[c]) begin
              claims_unique_after_group: assert (!claims_meet(d4_claim[c].line, d4_claim[c].late, d4_claim[c].preread,
                                                              d4_claim[c].lane, d4_claim[c].claim, d4_claim[c].tag_a,
                                                              d4_claim[c].tag_b, place_line[k], chosen_late[k],
                                                              chosen_preread[k], d3_uop[k].lane, chosen_claim[k],
                                                              d3_uop[k].tag_a, d3_uop[k].tag_b));
            end
          end
        end
      end
    end
  end

endmodule
