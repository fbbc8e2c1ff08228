// Slot rows: four 64x64 macros of two slots a word, written at D4 and read one line ahead of the drain.
module sr_rows
  import tonsberg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_pin,       // checks only: the raw reset, high from power-up
  input  logic              flush,
  input  logic              scan_en,

  // D4 WRITES, ONE PER COLUMN
  input  logic [GROUP-1:0]  row_write_valid,
  input  logic [5:0]        row_write_index [GROUP],
  input  logic [GROUP-1:0]  row_write_half,
  input  slot_t             row_write_slot [GROUP],

  // DRAIN
  input  logic [LINE_W-1:0] active_line,
  input  logic [SLOTS-1:0]  next_mask,
  input  logic [SLOTS-1:0]  next_late,
  output logic              drain_valid,
  output logic [LINE_W-1:0] drain_line,
  output logic [SLOTS-1:0]  drain_mask,
  output logic [SLOTS-1:0]  drain_late,
  output slot_t             drain_slot [SLOTS],
  input  logic              drain_accept
);

  logic clear;

  assign clear = reset | flush;

  // OFFER
  // The macros hold the active line's words from the read made when the line before it was accepted.
  // A line with no valid slot needs no data, which covers the first line after reset.
  logic advance;

  assign drain_valid = ~clear;
  assign drain_line = active_line;
  assign advance = drain_accept & ~clear;

  logic [SLOTS-1:0] mask;
  logic [SLOTS-1:0] late;

  always_ff @(posedge clk) begin
    if (clear) begin
      mask <= '0;
    end else if (advance) begin
      mask <= next_mask;
    end
    if (advance) begin
      late <= next_late;
    end
  end

  assign drain_mask = mask;
  assign drain_late = late & mask;

  // COLUMNS
  logic [5:0] read_index;

  assign read_index = active_line[5:0] + 6'd1;

  for (genvar c = 0; c < GROUP; c++) begin : u_column
    logic        write_valid;
    logic [5:0]  write_index;
    logic        write_half;
    slot_t       write_slot;
    logic        write_clock;
    logic [63:0] read_data;

    // D4 register
    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_index <= row_write_index[c];
      write_half <= row_write_half[c];
      write_slot <= row_write_slot[c];
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= row_write_valid[c];
      end
    end

    ram_64x64 u_ram (
      .clk           (clk),
      .read_enable   (advance),
      .read_address  (read_index),
      .read_data     (read_data),
      .write_enable  (write_valid & ~clear),
      .write_address (write_index),
      .write_data    ({write_slot, write_slot}),
      .write_mask    (write_half ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff})
    );

    assign drain_slot[2*c] = read_data[31:0];
    assign drain_slot[2*c+1] = read_data[63:32];

    // A write in the cycle of a read of the same word would leave the drain with the old slot.
    // The registered reset is random before the first edge, so the check also waits for the pin.
    always_ff @(posedge clk) begin
      if (!clear && !reset_pin && write_valid && advance) begin
        write_before_read: assert (write_index != read_index);
      end
    end
  end

endmodule
