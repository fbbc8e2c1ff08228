// Round-robin choice of the one bypass predictor update of a cycle.
module rr_update
  import tonsberg_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic [2*LANES-1:0]            outcome_valid,    // candidate 2 * lane + source
  input  logic [2*LANES-1:0]            outcome_bypass,
  input  logic [LANES-1:0][ROB_W-1:0]   outcome_rob,

  output logic                          pred_valid,
  output logic [ROB_W-1:0]              pred_rob,
  output logic                          pred_source,
  output logic                          pred_bypass
);

  localparam int CANDIDATES = 2 * LANES;

  // SEARCH
  // The search starts at the pointer and wraps, as two parallel first-one searches.
  logic [3:0] pointer;
  logic [CANDIDATES-1:0] upper;
  logic [CANDIDATES-1:0] pick;
  logic upper_found;
  logic lower_found;
  logic [CANDIDATES-1:0] upper_pick;
  logic [CANDIDATES-1:0] lower_pick;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      upper[i] = outcome_valid[i] & (4'(i) >= pointer);
    end
    upper_found = 1'b0;
    lower_found = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      upper_pick[i] = upper[i] & ~upper_found;
      upper_found = upper_found | upper[i];
      lower_pick[i] = outcome_valid[i] & ~lower_found;
      lower_found = lower_found | outcome_valid[i];
    end
    if (upper_found) begin
      pick = upper_pick;
    end else begin
      pick = lower_pick;
    end
  end

  // UPDATE
  logic [3:0] next_pointer;

  always_comb begin
    pred_valid = |outcome_valid;
    pred_rob = '0;
    pred_source = 1'b0;
    pred_bypass = |(pick & outcome_bypass);
    next_pointer = pointer;
    for (int j = 0; j < LANES; j++) begin
      if (pick[2*j] || pick[2*j+1]) begin
        pred_rob = pred_rob | outcome_rob[j];
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      if (pick[i]) begin
        pred_source = pred_source | i[0];
        next_pointer = (i == CANDIDATES - 1) ? 4'd0 : 4'(i + 1);
      end
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 4'd0;
    end else begin
      pointer <= next_pointer;
    end
  end

endmodule
