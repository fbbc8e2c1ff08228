// Bypass predictor: 512 two-bit counters, read for eight sources at D1, updated once a cycle.
module ba_predictor
  import tonsberg_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // D1 READ
  input  logic [PCH_W-2:0] pred_pair [GROUP],
  output logic [1:0]       pred_pair_bypass [GROUP],

  // UPDATE FROM REGISTER READ
  input  logic             pred_valid,
  input  logic [ROB_W-1:0] pred_rob,
  input  logic             pred_source,
  input  logic             pred_bypass,

  // PC HASH WRITE AT DISPATCH
  input  logic [GROUP-1:0] pc_write_valid,
  input  logic [ROB_W-1:0] pc_write_rob [GROUP],
  input  logic [PCH_W-1:0] pc_write_hash [GROUP]
);

  // Counters sit in rows of four, one clock gate a row. A counter of 2 or 3 says bypass; every counter
  // starts at 2, so a producer's first consumers try the bypass network.
  localparam int ROWS = (1 << PCH_W) / 4;
  localparam logic [7:0] ROW_RESET = 8'b10_10_10_10;

  logic [7:0] counter_row [ROWS];

  // READ
  // Only the upper bit of each counter is read.
  logic [3:0] row_upper [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_upper[row] = {counter_row[row][7], counter_row[row][5], counter_row[row][3], counter_row[row][1]};
    end
    for (int k = 0; k < GROUP; k++) begin
      pred_pair_bypass[k] = row_upper[pred_pair[k][PCH_W-2:1]][2*pred_pair[k][0] +: 2];
    end
  end

  // UPDATE REQUEST
  // The request is registered first, so the table lookup and the counter write get a cycle of their own.
  logic             update_valid;
  logic [ROB_W-1:0] update_rob;
  logic             update_source;
  logic             update_bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= pred_valid;
    end
    update_rob <= pred_rob;
    update_source <= pred_source;
    update_bypass <= pred_bypass;
  end

  logic [PCH_W-1:0] update_hash;

  ba_pc_hash_table u_pc_hash (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (pc_write_valid),
    .write_rob   (pc_write_rob),
    .write_hash  (pc_write_hash),
    .read_rob    (update_rob),
    .read_hash   (update_hash)
  );

  // COUNTER UPDATE
  logic [PCH_W-1:0] update_index;
  logic [7:0]       update_row_old;
  logic [7:0]       update_row_new;
  logic [1:0]       counter_old;
  logic [1:0]       counter_new;

  assign update_index = update_hash ^ PCH_W'(update_source);
  assign update_row_old = counter_row[update_index[PCH_W-1:2]];
  assign counter_old = update_row_old[2*update_index[1:0] +: 2];

  always_comb begin
    counter_new = counter_old;
    if (update_bypass && counter_old != 2'd3) begin
      counter_new = counter_old + 2'd1;
    end else if (!update_bypass && counter_old != 2'd0) begin
      counter_new = counter_old - 2'd1;
    end
    // Each counter is written at a constant position, because a part-select written at a variable
    // position simulates wrongly once the RTL is converted for the mutant runs.
    for (int slot = 0; slot < 4; slot++) begin
      update_row_new[2*slot +: 2] = (update_index[1:0] == 2'(slot)) ? counter_new : update_row_old[2*slot +: 2];
    end
  end

  // COUNTER ROWS
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic       row_clock;
    logic [7:0] row_counters;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (update_valid && update_index[PCH_W-1:2] == 7'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (reset) begin
        row_counters <= ROW_RESET;
      end else begin
        row_counters <= update_row_new;
      end
    end

    assign counter_row[row] = row_counters;
  end

endmodule
