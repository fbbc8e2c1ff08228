// Writeback stages of one lane, whose first stage writes the lane's bank.
module rr_writeback
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 2
) (
  input  logic                                    clk,
  input  logic                                    scan_en,

  input  logic                                    writeback_valid,   // reset_pin already applied
  input  logic [5:0]                              writeback_index,
  input  logic [XLEN-1:0]                         writeback_data,

  output logic [BYPASS_DEPTH-1:0]                 stage_valid,
  output logic [BYPASS_DEPTH-1:0][5:0]            stage_index,
  output logic [BYPASS_DEPTH-1:0][XLEN-1:0]       stage_data
);

  // STAGES
  // The valids have no reset of their own. Stage 1 drops every writeback in core reset and
  // must take one in the first cycle after it, and the later stages are empty one cycle per
  // stage after that, before any selection made after the reset reaches RD.
  for (genvar s = 0; s < BYPASS_DEPTH; s++) begin : g_stage
    logic valid_next;
    logic [5:0] index_next;
    logic [XLEN-1:0] data_next;
    logic valid;
    logic [5:0] index;
    logic [XLEN-1:0] data;
    logic stage_clk;

    if (s == 0) begin : g_pins
      assign valid_next = writeback_valid;
      assign index_next = writeback_index;
      assign data_next = writeback_data;
    end else begin : g_shift
      assign valid_next = stage_valid[s-1];
      assign index_next = stage_index[s-1];
      assign data_next = stage_data[s-1];
    end

    always_ff @(posedge clk) begin
      valid <= valid_next;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_next),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      index <= index_next;
      data <= data_next;
    end

    assign stage_valid[s] = valid;
    assign stage_index[s] = index;
    assign stage_data[s] = data;
  end

endmodule
