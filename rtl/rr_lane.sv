// Operand path of one lane from the RD stage to the lane's output registers.
module rr_lane
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 2
) (
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          reset_pin,
  input  logic                                          flush,
  input  logic                                          flush_pin,
  input  logic                                          scan_en,

  // PRT
  input  logic                                          select_live,
  input  logic                                          select_lost,
  input  logic                                          select_preread,
  input  logic                                          select_hold_a,
  input  logic                                          select_hold_b,
  input  slot_t                                         select_slot,
  input  logic                                          collide_a,
  input  logic                                          collide_b,

  // RD
  input  logic [LANES-1:0]                              writeback_valid,   // pins, reset_pin applied
  input  logic [LANES-1:0][5:0]                         writeback_index,
  input  logic [LANES-1:0][BYPASS_DEPTH-1:0]            stage_valid,
  input  logic [LANES-1:0][BYPASS_DEPTH-1:0][5:0]       stage_index,

  // XBR
  input  logic [LANES-1:0][XLEN-1:0]                    bank_data,
  input  logic [LANES-1:0][BYPASS_DEPTH-1:0][XLEN-1:0]  stage_data,
  output logic                                          replay_valid,
  output slot_t                                         replay_slot,
  output logic [1:0]                                    outcome_valid,     // per source, A in bit 0
  output logic [1:0]                                    outcome_bypass,
  output logic [ROB_W-1:0]                              outcome_rob,

  // OUT
  output logic                                          iss_valid,
  output logic [ROB_W-1:0]                              iss_rob,
  output logic [XLEN-1:0]                               opd_a,
  output logic [XLEN-1:0]                               opd_b
);

  // Crossbar inputs, one select bit each: the six banks, then the stages of every lane
  // (lane k stage s at LANES + k * BYPASS_DEPTH + s), then the lane's hold register.
  localparam int SOURCES = LANES + LANES * BYPASS_DEPTH + 1;
  localparam int HOLD = SOURCES - 1;

  // PRT TO RD
  // Each source's place in the crossbar is decided here: the hold register, a stage (a
  // bypass hint, or a bank word written at the read edge) or its bank.
  logic rd_valid;
  logic rd_preread;
  logic [1:0] rd_from_hold;
  logic [1:0] rd_from_stage;
  slot_t rd_slot;
  logic [1:0] prt_from_hold;
  logic [1:0] prt_from_stage;
  logic rd_clk;

  always_comb begin
    prt_from_hold[0] = select_hold_a;
    prt_from_hold[1] = select_hold_b;
    prt_from_stage[0] = ~select_hold_a & (collide_a | select_slot.hint_a);
    prt_from_stage[1] = ~select_hold_b & (collide_b | select_slot.hint_b);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= select_live & ~select_lost;
    end
  end

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (select_live),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_preread <= select_preread;
    rd_from_hold <= prt_from_hold;
    rd_from_stage <= prt_from_stage;
    rd_slot <= select_slot;
  end

  // RD SOURCES
  logic [1:0][TAG_W-1:0] tag;
  logic [1:0] used;
  logic [1:0] hint;

  always_comb begin
    tag[0] = rd_slot.tag_a;
    tag[1] = rd_slot.tag_b;
    used[0] = rd_slot.used_a;
    used[1] = rd_slot.used_b;
    hint[0] = rd_slot.hint_a;
    hint[1] = rd_slot.hint_b;
  end

  // RD BYPASS MATCH
  // The pins' writeback becomes stage 1 at XBR and stage s-1 becomes stage s, so the
  // youngest match is the last value written.
  logic [1:0][LANES-1:0] in_bank;
  logic [1:0][LANES-1:0][BYPASS_DEPTH-1:0] match;
  logic [1:0][LANES-1:0][BYPASS_DEPTH-1:0] take;
  logic [1:0] hit;
  logic [1:0][SOURCES-1:0] select_next;
  logic younger;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hit[s] = 1'b0;
      select_next[s] = '0;
      for (int k = 0; k < LANES; k++) begin
        in_bank[s][k] = tag[s][8:6] == 3'(k);
        match[s][k][0] = in_bank[s][k] & writeback_valid[k] & writeback_index[k] == tag[s][5:0];
        for (int d = 1; d < BYPASS_DEPTH; d++) begin
          match[s][k][d] = in_bank[s][k] & stage_valid[k][d-1] & stage_index[k][d-1] == tag[s][5:0];
        end
        younger = 1'b0;
        for (int d = 0; d < BYPASS_DEPTH; d++) begin
          take[s][k][d] = match[s][k][d] & ~younger;
          younger = younger | match[s][k][d];
        end
        hit[s] = hit[s] | younger;
        select_next[s][k] = ~rd_from_hold[s] & ~rd_from_stage[s] & in_bank[s][k];
        for (int d = 0; d < BYPASS_DEPTH; d++) begin
          select_next[s][LANES + k * BYPASS_DEPTH + d] = rd_from_stage[s] & take[s][k][d];
        end
      end
      select_next[s][HOLD] = rd_from_hold[s];
    end
  end

  // RD OUTCOMES
  // A source taken from a stage that no stage holds cancels the micro-op. A source read from
  // its bank that a stage held is reported to the predictor as a bypass. A pre-read pass
  // cannot miss, because its source is a bank source.
  logic [1:0] miss_next;
  logic [1:0] outcome_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      miss_next[s] = used[s] & rd_from_stage[s] & ~hit[s];
      outcome_next[s] = ~rd_preread & used[s] & ~rd_from_hold[s] & (hint[s] | hit[s]);
    end
  end

  // RD TO XBR
  logic xbr_valid;
  logic xbr_preread;
  slot_t xbr_slot;
  logic [1:0][SOURCES-1:0] xbr_select;
  logic [1:0] xbr_miss;
  logic [1:0] xbr_outcome;
  logic [1:0] xbr_hit;
  logic xbr_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      xbr_valid <= 1'b0;
    end else begin
      xbr_valid <= rd_valid & ~flush;
    end
  end

  clock_gate u_xbr_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (xbr_clk)
  );

  always_ff @(posedge xbr_clk) begin
    xbr_preread <= rd_preread;
    xbr_slot <= rd_slot;
    xbr_select <= select_next;
    xbr_miss <= miss_next;
    xbr_outcome <= outcome_next;
    xbr_hit <= hit;
  end

  // XBR CROSSBAR
  logic [XLEN-1:0] hold;
  logic [1:0][XLEN-1:0] operand;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      operand[s] = {XLEN{xbr_select[s][HOLD]}} & hold;
      for (int k = 0; k < LANES; k++) begin
        operand[s] = operand[s] | ({XLEN{xbr_select[s][k]}} & bank_data[k]);
        for (int d = 0; d < BYPASS_DEPTH; d++) begin
          operand[s] = operand[s] | ({XLEN{xbr_select[s][LANES + k * BYPASS_DEPTH + d]}} & stage_data[k][d]);
        end
      end
    end
  end

  // XBR CANCEL AND OUTCOMES
  logic xbr_live;
  logic cancel;
  logic issue;

  always_comb begin
    xbr_live = xbr_valid & ~flush;
    cancel = xbr_live & (|xbr_miss);
    issue = xbr_live & ~xbr_preread & ~(|xbr_miss);
    replay_valid = cancel;
    replay_slot = xbr_slot;
    replay_slot.hint_a = xbr_slot.hint_a & ~xbr_miss[0];
    replay_slot.hint_b = xbr_slot.hint_b & ~xbr_miss[1];
    outcome_valid = {2{xbr_live}} & xbr_outcome;
    outcome_bypass = xbr_hit;
    outcome_rob = xbr_slot.rob;
  end

  // HOLD REGISTER
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (xbr_valid & xbr_preread),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= operand[0];
  end

  // OUT
  logic out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= issue & ~flush_pin & ~reset_pin;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    iss_rob <= xbr_slot.rob;
    opd_a <= operand[0];
    opd_b <= operand[1];
  end

  // ASSERTIONS
  // At depth 3 a bank word written at the read edge must still be in stage 3. The
  // registered reset is random before the first edge, so the check also waits for the pin.
  always_ff @(posedge clk) begin
    if (!reset && !reset_pin && rd_valid) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(rd_from_stage[s] && !hint[s] && !hit[s]))
        else $error("rr_lane: source %0d written at its read edge is in no stage", s);
      end
    end
  end

endmodule
