// PC hash of every micro-op in flight, by reorder index, for the predictor update.
module ba_pc_hash_table
  import tonsberg_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic [GROUP-1:0] write_valid,
  input  logic [ROB_W-1:0] write_rob [GROUP],
  input  logic [PCH_W-1:0] write_hash [GROUP],
  input  logic [ROB_W-1:0] read_rob,
  output logic [PCH_W-1:0] read_hash
);

  // The table has four banks by the low two bits of the reorder index, one write port each. Rename hands
  // out consecutive indices, so a group never writes one bank twice; if it did, the youngest would win and
  // an older micro-op would only update the wrong counter.
  localparam int BANKS = 4;
  localparam int ROWS = (1 << ROB_W) / BANKS;

  // BANK PORTS
  logic [BANKS-1:0] bank_write;
  logic [4:0]       bank_row [BANKS];
  logic [PCH_W-1:0] bank_hash [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_row[b] = '0;
      bank_hash[b] = '0;
      for (int k = 0; k < GROUP; k++) begin
        if (write_valid[k] && write_rob[k][1:0] == 2'(b)) begin
          bank_write[b] = 1'b1;
          bank_row[b] = write_rob[k][ROB_W-1:2];
          bank_hash[b] = write_hash[k];
        end
      end
    end
  end

  // ENTRIES
  logic [PCH_W-1:0] hash [BANKS][ROWS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic             entry_clock;
      logic [PCH_W-1:0] entry_hash;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[b] && bank_row[b] == 5'(row)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_hash <= bank_hash[b];
      end

      assign hash[b][row] = entry_hash;
    end
  end

  assign read_hash = hash[read_rob[1:0]][read_rob[ROB_W-1:2]];

endmodule
