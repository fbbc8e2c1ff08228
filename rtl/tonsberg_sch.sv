// Integer scheduler and register read of one core.
module tonsberg_sch
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 2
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

endmodule
