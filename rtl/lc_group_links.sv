// In-group producers of each source and the longest latency paths between the micro-ops of a group.
module lc_group_links
  import tonsberg_pkg::*;
(
  input  logic [GROUP-1:0]   valid,
  input  logic [AREG_W-1:0]  src_arch [2*GROUP],      // source 2k is A of micro-op k, 2k+1 is B
  input  logic [2*GROUP-1:0] src_used,
  input  logic [2*GROUP-1:0] src_bypass,              // predicted bypass, so no bank margin
  input  logic [AREG_W-1:0]  dst_arch [GROUP],
  input  logic [GROUP-1:0]   dst_used,
  input  logic [LAT_W-1:0]   latency [GROUP],
  output logic [GROUP-1:0]   producer [2*GROUP],      // one-hot older micro-op writing the source
  output logic [GROUP-1:0]   path_valid [GROUP],      // bit i of row k: a chain leads from i to k
  output logic [5:0]         path_weight [GROUP][GROUP],
  output logic [5:0]         reach [GROUP]            // longest chain ending at k
);

  // PRODUCERS
  // The youngest older writer of the register wins.
  always_comb begin
    for (int s = 0; s < 2*GROUP; s++) begin
      producer[s] = '0;
      for (int j = 0; j < GROUP; j++) begin
        if (j < s / 2 && valid[j] && dst_used[j] && src_used[s] && dst_arch[j] == src_arch[s]) begin
          producer[s] = GROUP'(1) << j;
        end
      end
    end
  end

  // EDGES
  // An edge from j to k weighs j's latency plus the two-line issue offset, plus three lines when the
  // source of k is read from its bank.
  logic [GROUP-1:0] edge_valid [GROUP];
  logic [5:0]       edge_weight [GROUP][GROUP];
  logic [GROUP-1:0] edge_margin [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      for (int j = 0; j < GROUP; j++) begin
        edge_valid[k][j] = producer[2*k][j] | producer[2*k+1][j];
        edge_margin[k][j] = (producer[2*k][j] & ~src_bypass[2*k]) | (producer[2*k+1][j] & ~src_bypass[2*k+1]);
        edge_weight[k][j] = 6'(latency[j]) + (edge_margin[k][j] ? 6'd5 : 6'd2);
      end
    end
  end

  // CHAINS
  logic [5:0] chain_210;
  logic [5:0] chain_310;
  logic [5:0] chain_320;
  logic [5:0] chain_321;
  logic [5:0] chain_3210;

  assign chain_210 = edge_weight[2][1] + edge_weight[1][0];
  assign chain_310 = edge_weight[3][1] + edge_weight[1][0];
  assign chain_320 = edge_weight[3][2] + edge_weight[2][0];
  assign chain_321 = edge_weight[3][2] + edge_weight[2][1];
  assign chain_3210 = edge_weight[3][2] + edge_weight[2][1] + edge_weight[1][0];

  logic chain_210_valid;
  logic chain_310_valid;
  logic chain_320_valid;
  logic chain_321_valid;
  logic chain_3210_valid;

  assign chain_210_valid = edge_valid[2][1] & edge_valid[1][0];
  assign chain_310_valid = edge_valid[3][1] & edge_valid[1][0];
  assign chain_320_valid = edge_valid[3][2] & edge_valid[2][0];
  assign chain_321_valid = edge_valid[3][2] & edge_valid[2][1];
  assign chain_3210_valid = chain_321_valid & edge_valid[1][0];

  // PATHS BETWEEN PAIRS
  logic [5:0] weight_20;
  logic [5:0] weight_31;
  logic [5:0] weight_30;
  logic       unused_valid_20;
  logic       unused_valid_31;
  logic       unused_valid_30;

  lc_max #(.COUNT(2), .WIDTH(6)) u_path_20 (
    .valid     ({chain_210_valid, edge_valid[2][0]}),
    .value     ('{edge_weight[2][0], chain_210}),
    .max_valid (unused_valid_20),
    .max_value (weight_20)
  );

  lc_max #(.COUNT(2), .WIDTH(6)) u_path_31 (
    .valid     ({chain_321_valid, edge_valid[3][1]}),
    .value     ('{edge_weight[3][1], chain_321}),
    .max_valid (unused_valid_31),
    .max_value (weight_31)
  );

  lc_max #(.COUNT(4), .WIDTH(6)) u_path_30 (
    .valid     ({chain_3210_valid, chain_320_valid, chain_310_valid, edge_valid[3][0]}),
    .value     ('{edge_weight[3][0], chain_310, chain_320, chain_3210}),
    .max_valid (unused_valid_30),
    .max_value (weight_30)
  );

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      path_valid[k] = '0;
      for (int i = 0; i < GROUP; i++) begin
        path_weight[k][i] = '0;
      end
    end
    path_valid[1][0] = edge_valid[1][0];
    path_weight[1][0] = edge_weight[1][0];
    path_valid[2][1] = edge_valid[2][1];
    path_weight[2][1] = edge_weight[2][1];
    path_valid[2][0] = edge_valid[2][0] | chain_210_valid;
    path_weight[2][0] = weight_20;
    path_valid[3][2] = edge_valid[3][2];
    path_weight[3][2] = edge_weight[3][2];
    path_valid[3][1] = edge_valid[3][1] | chain_321_valid;
    path_weight[3][1] = weight_31;
    path_valid[3][0] = edge_valid[3][0] | chain_310_valid | chain_320_valid | chain_3210_valid;
    path_weight[3][0] = weight_30;
  end

  // LONGEST CHAIN ENDING AT EACH MICRO-OP
  // Taken over every path at once rather than over the pair results, to keep the stage short.
  logic unused_reach_1;
  logic unused_reach_2;
  logic unused_reach_3;

  assign reach[0] = '0;

  lc_max #(.COUNT(2), .WIDTH(6)) u_reach_1 (
    .valid     ({edge_valid[1][0], 1'b1}),
    .value     ('{6'd0, edge_weight[1][0]}),
    .max_valid (unused_reach_1),
    .max_value (reach[1])
  );

  lc_max #(.COUNT(4), .WIDTH(6)) u_reach_2 (
    .valid     ({chain_210_valid, edge_valid[2][0], edge_valid[2][1], 1'b1}),
    .value     ('{6'd0, edge_weight[2][1], edge_weight[2][0], chain_210}),
    .max_valid (unused_reach_2),
    .max_value (reach[2])
  );

  lc_max #(.COUNT(8), .WIDTH(6)) u_reach_3 (
    .valid     ({chain_3210_valid, chain_321_valid, chain_320_valid, chain_310_valid,
                 edge_valid[3][0], edge_valid[3][1], edge_valid[3][2], 1'b1}),
    .value     ('{6'd0, edge_weight[3][2], edge_weight[3][1], edge_weight[3][0],
                  chain_310, chain_320, chain_321, chain_3210}),
    .max_valid (unused_reach_3),
    .max_value (reach[3])
  );

endmodule
