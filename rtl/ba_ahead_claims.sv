// Claims of the group in D3b, as seen from the search window of one micro-op in D3a.
module ba_ahead_claims
  import tonsberg_pkg::*;
(
  input  logic [GROUP-1:0]  ahead_valid,
  input  logic [5:0]        ahead_index [GROUP],
  input  logic [1:0]        ahead_line_offset [GROUP],
  input  logic [GROUP-1:0]  ahead_late,
  input  logic [GROUP-1:0]  ahead_preread,
  input  logic [GROUP-1:0]  ahead_half,
  input  logic [1:0]        ahead_column [GROUP],
  input  logic [LANE_W-1:0] ahead_lane [GROUP],
  input  logic [1:0]        ahead_claim [GROUP],
  input  logic [LANE_W-1:0] ahead_bank [GROUP][2],
  input  logic [TAG_W-1:0]  ahead_tag [GROUP][2],
  input  logic [5:0]        index,
  input  logic [1:0]        column,
  input  logic [LANE_W-1:0] lane,
  input  logic [LANE_W-1:0] bank [2],
  input  logic [TAG_W-1:0]  tag [2],
  output logic [3:0]        low_taken,
  output logic [3:0]        high_taken,
  output logic [4:0]        lane_taken,
  output logic [4:0]        port_taken [2]
);

  // OFFSETS INTO THE WINDOW
  // Line and read-cycle numbers wrap at 64, so an offset above four lies outside the window.
  logic [5:0] line_at [GROUP];
  logic [5:0] read_at [GROUP];
  logic [5:0] first_read_at [GROUP];               // source A, the pre-read of a pre-read pair

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      line_at[j] = ahead_index[j] + 6'(ahead_line_offset[j]) - index;
      read_at[j] = line_at[j] + 6'(ahead_late[j]);
      first_read_at[j] = ahead_preread[j] ? line_at[j] : read_at[j];
    end
  end

  // WINDOW BITS
  // A claim of the same tag is shared, so only a different word of the bank takes the port.
  always_comb begin
    low_taken = '0;
    high_taken = '0;
    lane_taken = '0;
    port_taken[0] = '0;
    port_taken[1] = '0;
    for (int j = 0; j < GROUP; j++) begin
      for (int l = 0; l < 4; l++) begin
        if (ahead_valid[j] && ahead_column[j] == column && line_at[j] == 6'(l)) begin
          low_taken[l] = low_taken[l] | ~ahead_half[j];
          high_taken[l] = high_taken[l] | ahead_half[j];
        end
      end
      for (int r = 0; r < 5; r++) begin
        if (ahead_valid[j] && ahead_lane[j] == lane) begin
          if (read_at[j] == 6'(r) || (ahead_preread[j] && line_at[j] == 6'(r))) begin
            lane_taken[r] = 1'b1;
          end
        end
        for (int s = 0; s < 2; s++) begin
          if (ahead_valid[j] && ahead_claim[j][0] && ahead_bank[j][0] == bank[s] && ahead_tag[j][0] != tag[s]
              && first_read_at[j] == 6'(r)) begin
            port_taken[s][r] = 1'b1;
          end
          if (ahead_valid[j] && ahead_claim[j][1] && ahead_bank[j][1] == bank[s] && ahead_tag[j][1] != tag[s]
              && read_at[j] == 6'(r)) begin
            port_taken[s][r] = 1'b1;
          end
        end
      end
    end
  end

endmodule
