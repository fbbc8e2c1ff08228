// Register read: writeback stages, register banks, port arbiter, operand crossbar and lane outputs.
module rr_read
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_pin,
  input  logic                   flush,
  input  logic                   flush_pin,
  input  logic                   scan_en,
  input  logic [LINE_W-1:0]      active_line,

  // WINDOW
  input  logic [LANES-1:0]       select_valid,
  input  logic [LANES-1:0]       select_preread,
  input  logic [LANES-1:0]       select_hold_a,
  input  logic [LANES-1:0]       select_hold_b,
  input  slot_t                  select_slot [LANES],
  input  logic [LINE_W-1:0]      select_age [LANES],
  output logic [LANES-1:0]       port_lost,
  output logic [LANES-1:0]       wb1_valid,
  output logic [5:0]             wb1_index [LANES],

  // ALLOCATOR
  output logic [LANES-1:0]       replay_valid,
  output slot_t                  replay_slot [LANES],
  output logic                   pred_valid,
  output logic [ROB_W-1:0]       pred_rob,
  output logic                   pred_source,
  output logic                   pred_bypass,

  // EVENTS
  output logic [LANES-1:0]       event_issued,
  output logic [LANES-1:0]       event_replay,
  output logic [LANES-1:0]       event_conflict,

  // LANES
  output logic [LANES-1:0]       iss_valid,
  output logic [LANES*ROB_W-1:0] iss_rob,
  output logic [LANES*XLEN-1:0]  opd_a,
  output logic [LANES*XLEN-1:0]  opd_b,
  input  logic [LANES-1:0]       wb_valid,
  input  logic [LANES*6-1:0]     wb_index,
  input  logic [LANES*XLEN-1:0]  wb_data
);

  // WRITEBACK STAGES AND BANKS
  // Writebacks in core reset are dropped at stage 1, which also writes bank k.
  logic [LANES-1:0] writeback_valid;
  logic [LANES-1:0][5:0] writeback_index;
  logic [LANES-1:0][BYPASS_DEPTH-1:0] stage_valid;
  logic [LANES-1:0][BYPASS_DEPTH-1:0][5:0] stage_index;
  logic [LANES-1:0][BYPASS_DEPTH-1:0][XLEN-1:0] stage_data;
  logic [LANES-1:0] read_enable;
  logic [LANES-1:0][5:0] read_address;
  logic [LANES-1:0][XLEN-1:0] bank_data;

  assign writeback_valid = wb_valid & {LANES{~reset_pin}};
  assign writeback_index = wb_index;

  for (genvar k = 0; k < LANES; k++) begin : u_bank
    logic [XLEN-1:0] read_data;
    logic read_taken;
    logic [XLEN-1:0] output_data;
    logic bank_clk;

    rr_writeback #(
      .BYPASS_DEPTH (BYPASS_DEPTH)
    ) u_writeback (
      .clk             (clk),
      .scan_en         (scan_en),
      .writeback_valid (writeback_valid[k]),
      .writeback_index (writeback_index[k]),
      .writeback_data  (wb_data[XLEN*k +: XLEN]),
      .stage_valid     (stage_valid[k]),
      .stage_index     (stage_index[k]),
      .stage_data      (stage_data[k])
    );

    ram_64x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable[k]),
      .read_address  (read_address[k]),
      .read_data     (read_data),
      .write_enable  (stage_valid[k][0]),
      .write_address (stage_index[k][0]),
      .write_data    (stage_data[k][0]),
      .write_mask    ({XLEN{1'b1}})
    );

    // RD bank output register, which keeps the macro's output off the crossbar's wires.
    always_ff @(posedge clk) begin
      read_taken <= read_enable[k];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_taken),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      output_data <= read_data;
    end

    assign bank_data[k] = output_data;

    assign wb1_valid[k] = stage_valid[k][0];
    assign wb1_index[k] = stage_index[k][0];
  end

  // PRT
  logic [LANES-1:0] select_live;
  logic [LANES-1:0] collide_a;
  logic [LANES-1:0] collide_b;
  logic [LANES-1:0][5:0] wb1_index_packed;

  assign select_live = select_valid & {LANES{~flush}};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      wb1_index_packed[k] = wb1_index[k];
    end
  end

  rr_arbiter #(
    .BYPASS_DEPTH (BYPASS_DEPTH)
  ) u_arbiter (
    .active_line    (active_line),
    .select_live    (select_live),
    .select_preread (select_preread),
    .select_hold_a  (select_hold_a),
    .select_hold_b  (select_hold_b),
    .select_slot    (select_slot),
    .select_age     (select_age),
    .wb1_valid      (wb1_valid),
    .wb1_index      (wb1_index_packed),
    .port_lost      (port_lost),
    .collide_a      (collide_a),
    .collide_b      (collide_b),
    .read_enable    (read_enable),
    .read_address   (read_address)
  );

  // RD, XBR AND OUT PER LANE
  logic [2*LANES-1:0] outcome_valid;
  logic [2*LANES-1:0] outcome_bypass;
  logic [LANES-1:0][ROB_W-1:0] outcome_rob;

  for (genvar j = 0; j < LANES; j++) begin : u_lane
    rr_lane #(
      .BYPASS_DEPTH (BYPASS_DEPTH)
    ) u_path (
      .clk             (clk),
      .reset           (reset),
      .reset_pin       (reset_pin),
      .flush           (flush),
      .flush_pin       (flush_pin),
      .scan_en         (scan_en),
      .select_live     (select_live[j]),
      .select_lost     (port_lost[j]),
      .select_preread  (select_preread[j]),
      .select_hold_a   (select_hold_a[j]),
      .select_hold_b   (select_hold_b[j]),
      .select_slot     (select_slot[j]),
      .collide_a       (collide_a[j]),
      .collide_b       (collide_b[j]),
      .writeback_valid (writeback_valid),
      .writeback_index (writeback_index),
      .stage_valid     (stage_valid),
      .stage_index     (stage_index),
      .bank_data       (bank_data),
      .stage_data      (stage_data),
      .replay_valid    (replay_valid[j]),
      .replay_slot     (replay_slot[j]),
      .outcome_valid   (outcome_valid[2*j +: 2]),
      .outcome_bypass  (outcome_bypass[2*j +: 2]),
      .outcome_rob     (outcome_rob[j]),
      .iss_valid       (iss_valid[j]),
      .iss_rob         (iss_rob[ROB_W*j +: ROB_W]),
      .opd_a           (opd_a[XLEN*j +: XLEN]),
      .opd_b           (opd_b[XLEN*j +: XLEN])
    );
  end

  // PREDICTOR UPDATE
  rr_update u_update (
    .clk            (clk),
    .reset          (reset),
    .outcome_valid  (outcome_valid),
    .outcome_bypass (outcome_bypass),
    .outcome_rob    (outcome_rob),
    .pred_valid     (pred_valid),
    .pred_rob       (pred_rob),
    .pred_source    (pred_source),
    .pred_bypass    (pred_bypass)
  );

  // EVENTS
  assign event_issued = iss_valid;
  assign event_replay = replay_valid;
  assign event_conflict = port_lost;

  // ASSERTIONS
  // Two words of one bank come as a pre-read pass and an issue pass, never as one selection.
  logic [LANES-1:0] read_a;
  logic [LANES-1:0] read_b;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      read_a[j] = select_slot[j].used_a & ~select_slot[j].hint_a & ~select_hold_a[j];
      read_b[j] = select_slot[j].used_b & ~select_slot[j].hint_b & ~select_hold_b[j];
    end
  end

  // The registered reset is random before the first edge, so the checks also wait for the pin.
  always_ff @(posedge clk) begin
    if (!reset && !reset_pin) begin
      for (int j = 0; j < LANES; j++) begin
        if (select_valid[j]) begin
          assert (select_preread[j] || !(read_a[j] && read_b[j] && select_slot[j].tag_a[8:6] == select_slot[j].tag_b[8:6] && select_slot[j].tag_a != select_slot[j].tag_b))
          else $error("rr_read: lane %0d selection reads two words of one bank", j);
          assert (!(select_preread[j] && (select_hold_a[j] || select_hold_b[j] || select_slot[j].hint_a || select_slot[j].hint_b)))
          else $error("rr_read: lane %0d pre-read pass with a bypass hint or the hold register", j);
          assert (!(select_hold_a[j] && select_hold_b[j]))
          else $error("rr_read: lane %0d takes both operands from the hold register", j);
        end
      end
    end
  end

endmodule
