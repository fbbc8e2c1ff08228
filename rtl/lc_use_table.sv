// Use-line table: for each architectural register, the lead of its first usable line over the active line.
module lc_use_table
  import tonsberg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              flush,
  input  logic              advanced,                 // active line moved at the end of the last cycle

  // D1 LOOKUP
  input  logic [AREG_W-1:0] read_arch [2*GROUP],
  output logic [LINE_W-1:0] read_lead [2*GROUP],      // relative to the current active line

  // D3B CHECK
  input  logic [AREG_W-1:0] check_arch [2*GROUP],
  output logic [LINE_W-1:0] check_lead [2*GROUP],     // as stored, relative to the last cycle's active line

  // D3B WRITE
  input  logic [GROUP-1:0]  write_valid,
  input  logic [AREG_W-1:0] write_arch [GROUP],
  input  logic [LINE_W-1:0] write_lead [GROUP]
);

  localparam int ENTRIES = 1 << AREG_W;

  // Each entry holds its lead over the active line of the last cycle. An entry that reaches zero has fallen
  // to or behind the active line, which is the expired state: it then reads as the active line.
  logic [LINE_W-1:0] lead [ENTRIES];

  // ENTRY UPDATE
  logic [LINE_W-1:0] lead_next [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (advanced && lead[entry] != '0) begin
        lead_next[entry] = lead[entry] - 1'b1;
      end else begin
        lead_next[entry] = lead[entry];
      end
      for (int k = 0; k < GROUP; k++) begin
        if (write_valid[k] && write_arch[k] == AREG_W'(entry)) begin
          lead_next[entry] = write_lead[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset || flush) begin
        lead[entry] <= '0;
      end else begin
        lead[entry] <= lead_next[entry];
      end
    end
  end

  // READ PORTS
  logic [LINE_W-1:0] stored [2*GROUP];

  always_comb begin
    for (int s = 0; s < 2*GROUP; s++) begin
      stored[s] = lead[read_arch[s]];
      if (advanced && stored[s] != '0) begin
        read_lead[s] = stored[s] - 1'b1;
      end else begin
        read_lead[s] = stored[s];
      end
      check_lead[s] = lead[check_arch[s]];
    end
  end

endmodule
