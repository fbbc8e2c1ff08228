// Claims of a placed group that the line state does not show yet, as seen from one micro-op's search window.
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

  // DISTANCE TO THE WINDOW
  // Base lines more than four apart cannot meet. The offsets, late marks and valids are the late inputs
  // when the group is placed in the same cycle, so they only select among distances found beforehand.
  logic [5:0] distance [GROUP];
  logic [8:0] near [GROUP];                       // bit d + 4: the base line lies d lines after the window's

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      distance[j] = ahead_index[j] - index;
      for (int d = -4; d <= 4; d++) begin
        near[j][d+4] = distance[j] == 6'(d);
      end
    end
  end

  // WHAT EACH MICRO-OP MEETS
  // A claim of the same tag is shared, so only a different word of the bank takes the port.
  logic [GROUP-1:0] same_lane;
  logic [GROUP-1:0] same_column;
  logic [1:0]       port_meets [GROUP][2];        // [j][s]: source of j against this micro-op's source s

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      same_lane[j] = ahead_lane[j] == lane;
      same_column[j] = ahead_column[j] == column;
      for (int s = 0; s < 2; s++) begin
        for (int source = 0; source < 2; source++) begin
          port_meets[j][s][source] = ahead_bank[j][source] == bank[s] && ahead_tag[j][source] != tag[s];
        end
      end
    end
  end

  // CLAIMS FROM THE BASE LINE
  logic [3:0] line_at [GROUP];
  logic [4:0] read_at [GROUP];
  logic [4:0] lane_at [GROUP];
  logic [4:0] port_at [GROUP][2];

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      for (int q = 0; q < 5; q++) begin
        read_at[j][q] = (q < 4 && ahead_line_offset[j] == 2'(q) && !ahead_late[j])
                      || (q > 0 && ahead_line_offset[j] == 2'(q - 1) && ahead_late[j]);
      end
      for (int q = 0; q < 4; q++) begin
        line_at[j][q] = ahead_line_offset[j] == 2'(q);
      end
      lane_at[j] = read_at[j] | (ahead_preread[j] ? 5'(line_at[j]) : 5'd0);
      port_at[j][0] = ahead_claim[j][0] ? (ahead_preread[j] ? 5'(line_at[j]) : read_at[j]) : 5'd0;
      port_at[j][1] = ahead_claim[j][1] ? read_at[j] : 5'd0;
    end
  end

  // WINDOW BITS
  always_comb begin
    low_taken = '0;
    high_taken = '0;
    lane_taken = '0;
    port_taken[0] = '0;
    port_taken[1] = '0;
    for (int j = 0; j < GROUP; j++) begin
      for (int l = 0; l < 4; l++) begin
        for (int q = 0; q < 4; q++) begin
          if (ahead_valid[j] && same_column[j] && line_at[j][q] && near[j][l-q+4]) begin
            low_taken[l] = low_taken[l] | ~ahead_half[j];
            high_taken[l] = high_taken[l] | ahead_half[j];
          end
        end
      end
      for (int r = 0; r < 5; r++) begin
        for (int q = 0; q < 5; q++) begin
          if (ahead_valid[j] && near[j][r-q+4]) begin
            if (same_lane[j] && lane_at[j][q]) begin
              lane_taken[r] = 1'b1;
            end
            for (int s = 0; s < 2; s++) begin
              for (int source = 0; source < 2; source++) begin
                if (port_meets[j][s][source] && port_at[j][source][q]) begin
                  port_taken[s][r] = 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

endmodule
