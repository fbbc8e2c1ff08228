// Per-line slot occupancy and late marks, and per-read-cycle lane and bank-port claims.
module ba_line_state
  import tonsberg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              flush,
  input  logic              scan_en,

  // PLACEMENTS FROM D3B, ONE PER COLUMN
  // The claims of a micro-op on line L are given for read cycles L and L + 1: lanes in bits 5:0, bank
  // ports in bits 11:6.
  input  logic [GROUP-1:0]  place_valid,
  input  logic [5:0]        place_line [GROUP],
  input  logic [GROUP-1:0]  place_half,
  input  logic [GROUP-1:0]  place_late,
  input  logic [11:0]       place_claim_line [GROUP],
  input  logic [11:0]       place_claim_next [GROUP],

  // DRAIN
  input  logic              drain_clear,           // the active line is accepted by the window
  input  logic [5:0]        drain_index,
  input  logic [5:0]        next_index,            // the line after the active one
  output logic [SLOTS-1:0]  next_mask,
  output logic [SLOTS-1:0]  next_late,

  // STATE
  output logic [SLOTS-1:0]  occupied [LINES],
  output logic [LANES-1:0]  lane_claimed [LINES],
  output logic [LANES-1:0]  port_claimed [LINES]
);

  // LINE DECODE
  logic [LINES-1:0] on_line [GROUP];

  always_comb begin
    for (int c = 0; c < GROUP; c++) begin
      on_line[c] = place_valid[c] ? (LINES'(1) << place_line[c]) : '0;
    end
  end

  // SET VECTORS
  // Column c has one writer, so its two slots on a line need no merge of several micro-ops.
  logic [SLOTS-1:0] occupy_set [LINES];
  logic [SLOTS-1:0] late_set [LINES];
  logic [11:0]      claim_set [LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      claim_set[line] = '0;
      for (int c = 0; c < GROUP; c++) begin
        occupy_set[line][2*c] = on_line[c][line] & ~place_half[c];
        occupy_set[line][2*c+1] = on_line[c][line] & place_half[c];
        late_set[line][2*c] = place_late[c];
        late_set[line][2*c+1] = place_late[c];
        claim_set[line] = claim_set[line] | ({12{on_line[c][line]}} & place_claim_line[c])
                        | ({12{on_line[c][(line + LINES - 1) % LINES]}} & place_claim_next[c]);
      end
    end
  end

  // LINE REGISTERS
  logic [SLOTS-1:0] late_mark [LINES];

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic             drained;
    logic             touched;
    logic             line_clock;
    logic [SLOTS-1:0] line_occupied;
    logic [11:0]      line_claims;
    logic [SLOTS-1:0] line_late;

    assign drained = drain_clear & (drain_index == 6'(line));
    assign touched = reset | flush | drained | (occupy_set[line] != '0) | (claim_set[line] != '0);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (touched),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      if (reset || flush || drained) begin
        line_occupied <= '0;
        line_claims <= '0;
      end else begin
        line_occupied <= line_occupied | occupy_set[line];
        line_claims <= line_claims | claim_set[line];
      end
    end

    // A late mark matters only for an occupied slot, so it has no reset.
    always_ff @(posedge line_clock) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (occupy_set[line][slot]) begin
          line_late[slot] <= late_set[line][slot];
        end
      end
    end

    assign occupied[line] = line_occupied;
    assign lane_claimed[line] = line_claims[5:0];
    assign port_claimed[line] = line_claims[11:6];
    assign late_mark[line] = line_late;
  end

  // NEXT LINE FOR THE DRAIN
  assign next_mask = occupied[next_index];
  assign next_late = late_mark[next_index];

endmodule
