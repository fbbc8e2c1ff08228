// The line state one micro-op sees: its column on four lines and its lane and banks on five read cycles.
module ba_state_window
  import tonsberg_pkg::*;
(
  input  logic [SLOTS-1:0]  occupied [LINES],
  input  logic [LANES-1:0]  lane_claimed [LINES],
  input  logic [LANES-1:0]  port_claimed [LINES],
  input  logic [5:0]        index,                  // first line of the search
  input  logic [1:0]        column,
  input  logic [LANE_W-1:0] lane,
  input  logic [LANE_W-1:0] bank_a,
  input  logic [LANE_W-1:0] bank_b,
  output logic [3:0]        low_taken,              // slot 2*column on line index + l
  output logic [3:0]        high_taken,             // slot 2*column + 1
  output logic [4:0]        lane_taken,             // read cycle index + r
  output logic [4:0]        port_a_taken,
  output logic [4:0]        port_b_taken
);

  // PLANES
  // Each line is first reduced to the bits of this micro-op, then the window is cut out.
  logic [63:0] low_plane;
  logic [63:0] high_plane;
  logic [63:0] lane_plane;
  logic [63:0] port_a_plane;
  logic [63:0] port_b_plane;

  // Lane and bank numbers run to 5; the claim vectors are padded to eight so that every index is in range.
  logic [7:0] lane_padded [LINES];
  logic [7:0] port_padded [LINES];

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      lane_padded[line] = 8'(lane_claimed[line]);
      port_padded[line] = 8'(port_claimed[line]);
      low_plane[line] = occupied[line][{column, 1'b0}];
      high_plane[line] = occupied[line][{column, 1'b1}];
      lane_plane[line] = lane_padded[line][lane];
      port_a_plane[line] = port_padded[line][bank_a];
      port_b_plane[line] = port_padded[line][bank_b];
    end
  end

  // WINDOWS
  ba_window #(.COUNT(4)) u_low (
    .plane (low_plane),
    .index (index),
    .bits  (low_taken)
  );

  ba_window #(.COUNT(4)) u_high (
    .plane (high_plane),
    .index (index),
    .bits  (high_taken)
  );

  ba_window u_lane (
    .plane (lane_plane),
    .index (index),
    .bits  (lane_taken)
  );

  ba_window u_port_a (
    .plane (port_a_plane),
    .index (index),
    .bits  (port_a_taken)
  );

  ba_window u_port_b (
    .plane (port_b_plane),
    .index (index),
    .bits  (port_b_taken)
  );

endmodule
