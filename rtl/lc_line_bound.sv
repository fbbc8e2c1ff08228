// D2 line bound: each source's producer use line, and the chained lower bound of each micro-op.
module lc_line_bound
  import tonsberg_pkg::*;
#(
  parameter int AHEAD = 3*GROUP                        // producers in flight, youngest first
) (
  input  logic               advanced,
  input  logic [3:0]         min_slack,
  input  logic [GROUP-1:0]   valid,
  input  logic [AREG_W-1:0]  src_arch [2*GROUP],
  input  logic [2*GROUP-1:0] src_used,
  input  logic [2*GROUP-1:0] src_bypass,
  input  logic [GROUP-1:0]   producer [2*GROUP],
  input  logic [LINE_W-1:0]  stored_use [2*GROUP],      // from the table, one advance behind
  input  logic [GROUP-1:0]   path_valid [GROUP],
  input  logic [5:0]         path_weight [GROUP][GROUP],
  input  logic [5:0]         reach [GROUP],
  input  logic [AHEAD-1:0]   ahead_valid,
  input  logic [AREG_W-1:0]  ahead_arch [AHEAD],
  input  logic [LINE_W-1:0]  ahead_base [AHEAD],        // one advance behind
  input  logic [5:0]         ahead_offset [AHEAD],      // added to the base for the use line
  output logic [LINE_W-1:0]  bound [GROUP],
  output logic [LINE_W-1:0]  source_use [2*GROUP]
);

  localparam int SUM_W = LINE_W + 1;

  function automatic logic [LINE_W-1:0] clamp(input logic [SUM_W-1:0] sum);
    if (sum[LINE_W]) begin
      return '1;
    end
    return sum[LINE_W-1:0];
  endfunction

  // PRODUCER SELECT
  // The first match in the in-flight list is the youngest writer; without one the table value stands.
  // The advance of the last cycle is taken off the offset, which is known early.
  logic [2*GROUP-1:0] known;
  logic [2*GROUP-1:0] external;
  logic [LINE_W-1:0]  select_base [2*GROUP];
  logic [LINE_W-1:0]  select_offset [2*GROUP];          // two's complement

  always_comb begin
    for (int s = 0; s < 2*GROUP; s++) begin
      logic found;
      found = 1'b0;
      select_base[s] = stored_use[s];
      select_offset[s] = advanced ? '1 : '0;
      for (int c = 0; c < AHEAD; c++) begin
        if (!found && ahead_valid[c] && ahead_arch[c] == src_arch[s]) begin
          found = 1'b1;
          select_base[s] = ahead_base[c];
          select_offset[s] = LINE_W'(ahead_offset[c]) - LINE_W'(advanced);
        end
      end
      known[s] = found | (stored_use[s] != '0);
      external[s] = valid[s / 2] & src_used[s] & (producer[s] == '0);
    end
  end

  // SOURCE USE LINES
  always_comb begin
    for (int s = 0; s < 2*GROUP; s++) begin
      if (known[s]) begin
        source_use[s] = clamp(SUM_W'(select_base[s]) + {select_offset[s][LINE_W-1], select_offset[s]});
      end else begin
        source_use[s] = '0;
      end
    end
  end

  // BOUND TERMS
  // Micro-op k takes the floor, lengthened by its longest in-group chain, and every external source of
  // itself and of its in-group ancestors, each lengthened by the chain from that ancestor.
  localparam int TERMS = 1 + 2*GROUP;

  logic [TERMS-1:0]  term_valid [GROUP];
  logic [LINE_W-1:0] term_value [GROUP][TERMS];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      term_valid[k] = '0;
      term_valid[k][0] = 1'b1;
      term_value[k][0] = clamp(SUM_W'(min_slack) + SUM_W'(reach[k]) + SUM_W'(2));
      for (int s = 0; s < 2*GROUP; s++) begin
        logic [5:0]       chain;
        logic             linked;
        logic [SUM_W-1:0] sum;
        if (s / 2 == k) begin
          chain = '0;
          linked = 1'b1;
        end else if (s / 2 < k) begin
          chain = path_weight[k][s / 2];
          linked = path_valid[k][s / 2];
        end else begin
          chain = '0;
          linked = 1'b0;
        end
        sum = SUM_W'(select_base[s]) + {select_offset[s][LINE_W-1], select_offset[s]} + SUM_W'(chain)
            + (src_bypass[s] ? SUM_W'(0) : SUM_W'(3));
        term_valid[k][1 + s] = known[s] & external[s] & linked;
        term_value[k][1 + s] = clamp(sum);
      end
    end
  end

  // BOUND
  for (genvar k = 0; k < GROUP; k++) begin : g_bound
    logic unused_valid;

    lc_max #(.COUNT(TERMS), .WIDTH(LINE_W)) u_max (
      .valid     (term_valid[k]),
      .value     (term_value[k]),
      .max_valid (unused_valid),
      .max_value (bound[k])
    );
  end

endmodule
