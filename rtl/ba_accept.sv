// D3b acceptance: micro-ops are taken in order up to the first whose search result no longer holds.
module ba_accept
  import tonsberg_pkg::*;
(
  input  logic [GROUP-1:0]  valid,
  input  logic [GROUP-1:0]  found,
  input  logic [GROUP-1:0]  lead_stall,
  input  logic [GROUP-1:0]  moved,
  input  logic [GROUP-1:0]  producer [2*GROUP],        // in-group producer of source 2k + s
  input  logic [1:0]        mismatch [GROUP],          // producer use line differs from the assumed one
  input  logic [5:0]        index [GROUP],
  input  logic [1:0]        line_offset [GROUP],
  input  logic [GROUP-1:0]  late,
  input  logic [GROUP-1:0]  preread,
  input  logic [LANE_W-1:0] lane [GROUP],
  input  logic [1:0]        claim [GROUP],
  input  logic [LANE_W-1:0] bank [GROUP][2],
  input  logic [TAG_W-1:0]  tag [GROUP][2],
  output logic [GROUP-1:0]  accept,
  output logic              all_accept
);

  // READ CYCLES
  logic [5:0] line_index [GROUP];
  logic [5:0] read_index [GROUP];
  logic [5:0] claim_index [GROUP][2];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      line_index[k] = index[k] + 6'(line_offset[k]);
      read_index[k] = line_index[k] + 6'(late[k]);
      claim_index[k][0] = preread[k] ? line_index[k] : read_index[k];
      claim_index[k][1] = read_index[k];
    end
  end

  // COLLISIONS WITH OLDER MICRO-OPS OF THE GROUP
  // Sources with one tag in one read cycle share a claim.
  logic [GROUP-1:0] collide;

  always_comb begin
    collide = '0;
    for (int k = 1; k < GROUP; k++) begin
      for (int j = 0; j < k; j++) begin
        if (valid[j] && lane[j] == lane[k]) begin
          if (read_index[j] == read_index[k]
              || (preread[j] && line_index[j] == read_index[k])
              || (preread[k] && line_index[k] == read_index[j])
              || (preread[j] && preread[k] && line_index[j] == line_index[k])) begin
            collide[k] = 1'b1;
          end
        end
        for (int sj = 0; sj < 2; sj++) begin
          for (int sk = 0; sk < 2; sk++) begin
            if (valid[j] && claim[j][sj] && claim[k][sk] && bank[j][sj] == bank[k][sk]
                && tag[j][sj] != tag[k][sk] && claim_index[j][sj] == claim_index[k][sk]) begin
              collide[k] = 1'b1;
            end
          end
        end
      end
    end
  end

  // PRODUCERS MOVED
  logic [GROUP-1:0] producer_moved;

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      producer_moved[k] = |((producer[2*k] | producer[2*k+1]) & moved & valid);
    end
  end

  // IN-ORDER ACCEPT
  logic [GROUP-1:0] ok;

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      ok[k] = found[k] & ~lead_stall[k] & (mismatch[k] == '0) & ~producer_moved[k] & ~collide[k];
    end
    for (int k = 0; k < GROUP; k++) begin
      accept[k] = valid[k] & ok[k];
      for (int j = 0; j < k; j++) begin
        accept[k] = accept[k] & (~valid[j] | ok[j]);
      end
    end
    all_accept = &(~valid | ok);
  end

endmodule
