// Written bit per physical register, with the read ports for window insertion.
module iw_scoreboard
  import tonsberg_pkg::*;
#(
  parameter int READS = 2 * SLOTS
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // CLEAR AND SET
  input  logic [GROUP-1:0]  sb_clear_valid,
  input  logic [TAG_W-1:0]  sb_clear_tag [GROUP],
  input  logic [LANES-1:0]  wb1_valid,
  input  logic [5:0]        wb1_index [LANES],

  // READ PORTS
  input  logic [TAG_W-1:0]  read_tag [READS],
  output logic [READS-1:0]  read_written,

  // STATE FOR CHECKS
  output logic [63:0]       written [LANES]
);

  // SET AND CLEAR DECODE
  logic [63:0]      set_bits [LANES];
  logic [63:0]      clear_bits [LANES];
  logic [LANES-1:0] bank_enable;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      set_bits[k] = '0;
      clear_bits[k] = '0;
      for (int r = 0; r < 64; r++) begin
        set_bits[k][r] = wb1_valid[k] & (wb1_index[k] == 6'(r));
        for (int g = 0; g < GROUP; g++) begin
          if (sb_clear_valid[g] && sb_clear_tag[g] == TAG_W'(64 * k + r)) begin
            clear_bits[k][r] = 1'b1;
          end
        end
      end
      bank_enable[k] = reset | wb1_valid[k] | (|clear_bits[k]);
    end
  end

  // BANKS
  // A clear wins over a set of the same register in one cycle, because the clear
  // belongs to a newer producer of that register.
  for (genvar k = 0; k < LANES; k++) begin : g_bank
    logic        gated_clk;
    logic [63:0] next;
    logic [63:0] bits_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign next = reset ? '1 : ((written[k] | set_bits[k]) & ~clear_bits[k]);

    always_ff @(posedge gated_clk) begin
      bits_q <= next;
    end

    assign written[k] = bits_q;
  end

  // READ
  // A register written back in this cycle reads as written, so an insertion in
  // the cycle of its wakeup is not lost.
  logic [63:0] visible [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      visible[k] = written[k] | set_bits[k];
    end
    for (int p = 0; p < READS; p++) begin
      read_written[p] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (read_tag[p][8:6] == 3'(k)) begin
          read_written[p] = visible[k][read_tag[p][5:0]];
        end
      end
    end
  end

endmodule
