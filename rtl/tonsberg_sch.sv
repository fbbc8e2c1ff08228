// Integer scheduler and register read of one core.
module tonsberg_sch
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // RENAME DISPATCH
  input  logic [3:0]   disp_valid,
  output logic         disp_ready,
  input  logic [27:0]  disp_rob,
  input  logic [19:0]  disp_src_a_arch,
  input  logic [35:0]  disp_src_a_tag,
  input  logic [3:0]   disp_src_a_used,
  input  logic [19:0]  disp_src_b_arch,
  input  logic [35:0]  disp_src_b_tag,
  input  logic [3:0]   disp_src_b_used,
  input  logic [19:0]  disp_dst_arch,
  input  logic [35:0]  disp_dst_tag,
  input  logic [3:0]   disp_dst_used,
  input  logic [11:0]  disp_lane,
  input  logic [15:0]  disp_latency,
  input  logic [35:0]  disp_pc_hash,

  // LANES
  output logic [5:0]   iss_valid,
  output logic [41:0]  iss_rob,
  output logic [383:0] opd_a,
  output logic [383:0] opd_b,
  input  logic [5:0]   wb_valid,
  input  logic [35:0]  wb_index,
  input  logic [383:0] wb_data,

  // RETIREMENT
  input  logic         flush_valid,

  // CONTROL RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESET AND FLUSH
  // The pins are registered once and fanned out for a whole cycle. Only
  // disp_ready, the writeback stage-1 valids and the OUT valids see them raw.
  logic reset;
  logic reset_pin;
  logic flush;
  logic flush_pin;

  assign reset_pin = ~rst_n;
  assign flush_pin = flush_valid;

  always_ff @(posedge clk) begin
    reset <= reset_pin;
    flush <= flush_pin;
  end

  // UNIT BOUNDARIES
  logic [3:0]        sb_clear_valid;
  logic [TAG_W-1:0]  sb_clear_tag [GROUP];
  logic [LINE_W-1:0] active_line;
  logic              drain_valid;
  logic [LINE_W-1:0] drain_line;
  logic [SLOTS-1:0]  drain_mask;
  logic [SLOTS-1:0]  drain_late;
  slot_t             drain_slot [SLOTS];
  logic              drain_accept;
  logic [5:0]        replay_free;
  logic              evict_valid;
  slot_t             evict_slot;
  logic [LANES-1:0]  replay_valid;
  slot_t             replay_slot [LANES];
  logic              pred_valid;
  logic [ROB_W-1:0]  pred_rob;
  logic              pred_source;
  logic              pred_bypass;
  logic [LANES-1:0]  select_valid;
  logic [LANES-1:0]  select_preread;
  logic [LANES-1:0]  select_hold_a;
  logic [LANES-1:0]  select_hold_b;
  slot_t             select_slot [LANES];
  logic [LINE_W-1:0] select_age [LANES];
  logic [LANES-1:0]  port_lost;
  logic [LANES-1:0]  wb1_valid;
  logic [5:0]        wb1_index [LANES];
  logic              cfg_pred_enable;
  logic [3:0]        cfg_min_slack;
  logic [5:0]        cfg_max_lead;
  logic [3:0]        event_accepted;
  logic              event_stall;
  logic [LANES-1:0]  event_issued;
  logic [LANES-1:0]  event_replay;
  logic [LANES-1:0]  event_conflict;
  logic              event_evict;

  // DISPATCH SIDE
  logic               advanced;
  logic               replay_busy;
  logic               lead_stall;
  logic [PCH_W-2:0]   pred_pair [GROUP];
  logic [1:0]         pred_pair_bypass [GROUP];
  logic [GROUP-1:0]   pc_write_valid;
  logic [ROB_W-1:0]   pc_write_rob [GROUP];
  logic [PCH_W-1:0]   pc_write_hash [GROUP];
  logic [GROUP-1:0]   search_match_valid;
  logic [AREG_W-1:0]  search_dst_arch [GROUP];
  logic [LINE_W-1:0]  search_base [GROUP];
  logic [5:0]         search_offset [GROUP];
  logic [GROUP-1:0]   placed_valid;
  logic [AREG_W-1:0]  placed_dst_arch [GROUP];
  logic [LINE_W-1:0]  placed_use [GROUP];
  logic [GROUP-1:0]   table_write_valid;
  logic [AREG_W-1:0]  table_write_arch [GROUP];
  logic [LINE_W-1:0]  table_write_lead [GROUP];
  logic [AREG_W-1:0]  table_check_arch [2*GROUP];
  logic [LINE_W-1:0]  table_check_lead [2*GROUP];
  logic               group_valid;
  logic               group_take;
  logic [GROUP-1:0]   group_uop_valid;
  logic [ROB_W-1:0]   group_rob [GROUP];
  logic [LANE_W-1:0]  group_lane [GROUP];
  logic [TAG_W-1:0]   group_src_tag [2*GROUP];
  logic [2*GROUP-1:0] group_src_used;
  logic [AREG_W-1:0]  group_src_arch [2*GROUP];
  logic [2*GROUP-1:0] group_src_bypass;
  logic [LINE_W-1:0]  group_src_use [2*GROUP];
  logic [GROUP-1:0]   group_src_producer [2*GROUP];
  logic [AREG_W-1:0]  group_dst_arch [GROUP];
  logic [GROUP-1:0]   group_dst_used;
  logic [LAT_W-1:0]   group_latency [GROUP];
  logic [LINE_W-1:0]  group_bound [GROUP];
  logic [GROUP-1:0]   group_ancestors [GROUP];
  logic [5:0]         group_reach [GROUP];
  logic [GROUP-1:0]   row_write_valid;
  logic [5:0]         row_write_index [GROUP];
  logic [GROUP-1:0]   row_write_half;
  slot_t              row_write_slot [GROUP];
  logic [SLOTS-1:0]   next_mask;
  logic [SLOTS-1:0]   next_late;

  lc_dispatch u_lc (.*);

  ba_allocator #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_ba (.*);

  sr_rows u_sr (.*);

  // ISSUE WINDOW
  iw_window u_iw (.*);

  // REGISTER READ
  rr_read #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_rr (.*);

  // CONTROL RING
  cr_ring u_cr (.*);

  // SCAN
  // The chains are stitched in the layout, so the outputs are tied here.
  assign scan_out = '0;

endmodule
