// Up to five consecutive bits of a 64-line plane, starting at a line index and wrapping.
module ba_window #(
  parameter int COUNT = 5
) (
  input  logic [63:0]      plane,
  input  logic [5:0]       index,
  output logic [COUNT-1:0] bits
);

  // BLOCK SELECT
  // The five lines span at most two blocks of four, so two 16-way selects replace five 64-way ones.
  logic [3:0] block_low;
  logic [3:0] block_high;
  logic [3:0] next_block;
  logic [7:0] span;

  assign next_block = index[5:2] + 4'd1;
  assign block_low = plane[4*index[5:2] +: 4];
  assign block_high = plane[4*next_block +: 4];
  assign span = {block_high, block_low};

  // SHIFT
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      bits[i] = span[3'(index[1:0]) + 3'(i)];
    end
  end

endmodule
