// D3b acceptance: each micro-op takes its first option left free by the group ahead and by its older group members.
module ba_accept
  import tonsberg_pkg::*;
#(
  localparam int PAIRS = GROUP * (GROUP - 1) / 2
) (
  input  logic [GROUP-1:0]  valid,
  input  logic [7:0]        option_fit [GROUP],         // free of every group placed before the last one
  input  logic [1:0][4:0]   claim_at [GROUP],
  input  logic [4:0]        preread_at [GROUP],
  input  logic [3:0]        low_taken [GROUP],
  input  logic [3:0]        high_taken [GROUP],

  // CLAIMS OF THE GROUP PLACED IN THE CYCLE BEFORE, IN EACH MICRO-OP'S WINDOW
  input  logic [4:0]        group_lane [GROUP],
  input  logic [4:0]        group_port [GROUP][2],
  input  logic [3:0]        group_low [GROUP],
  input  logic [3:0]        group_high [GROUP],

  // PAIRS j < k, in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  input  logic [8:0]        pair_near [PAIRS],          // bit d + 4: line of j minus line of k is d
  input  logic [PAIRS-1:0]  pair_lane,                  // one lane
  input  logic [1:0][1:0]   pair_port [PAIRS],          // [source of j][source of k]: one bank, different tags

  input  logic [GROUP-1:0]  lead_stall,
  input  logic [GROUP-1:0]  sticky,
  input  logic [GROUP-1:0]  producer [2*GROUP],         // in-group producer of source 2k + s
  input  logic [1:0]        mismatch [GROUP],           // producer use line differs from the assumed one
  output logic [7:0]        option [GROUP],             // the chosen option, one-hot
  output logic [GROUP-1:0]  accept,
  output logic              all_accept
);

  function automatic int pair_of(int j, int k);
    return j * (2 * GROUP - j - 1) / 2 + k - j - 1;
  endfunction

  function automatic logic [7:0] first_of(logic [7:0] options);
    logic [7:0] first;
    first = '0;
    for (int o = 7; o >= 0; o--) begin
      if (options[o]) begin
        first = 8'(1) << o;
      end
    end
    return first;
  endfunction

  // OPTIONS LEFT BY THE GROUP AHEAD
  // Option o sits on line o/2 and reads o%2 lines later. A pre-read also claims the lane and source A's
  // port on its line.
  logic [7:0] open [GROUP];

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      for (int o = 0; o < 8; o++) begin
        logic [1:0] line;
        logic [2:0] read;
        logic       preread;
        logic       taken;
        line = 2'(o / 2);
        read = 3'(o / 2 + o % 2);
        preread = (o % 2 == 1) & preread_at[k][read];
        taken = group_lane[k][read] | (preread & group_lane[k][{1'b0, line}])
              | (claim_at[k][0][read] & (preread ? group_port[k][0][{1'b0, line}] : group_port[k][0][read]))
              | (claim_at[k][1][read] & group_port[k][1][read])
              | ((low_taken[k][line] | group_low[k][line]) & (high_taken[k][line] | group_high[k][line]));
        open[k][o] = valid[k] & option_fit[k][o] & ~taken;
      end
    end
  end

  // CONFLICTS BETWEEN OPTIONS OF TWO GROUP MEMBERS
  // conflict[pair][older][younger]: the two options claim one lane, or one bank port for two different
  // tags, in one read cycle. Sources with one tag in one read cycle share the claim.
  logic [7:0] conflict [PAIRS][8];

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      for (int k = j + 1; k < GROUP; k++) begin
        for (int older = 0; older < 8; older++) begin
          for (int younger = 0; younger < 8; younger++) begin
            int   read_j;
            int   read_k;
            logic preread_j;
            logic preread_k;
            logic hit;
            read_j = older / 2 + older % 2;
            read_k = younger / 2 + younger % 2;
            preread_j = (older % 2 == 1) & preread_at[j][read_j];
            preread_k = (younger % 2 == 1) & preread_at[k][read_k];
            // Lane claims in the read cycles, and on the line of a pre-read.
            hit = pair_near[pair_of(j, k)][read_k - read_j + 4];
            if (older % 2 == 1 && read_k - read_j < 4) begin
              hit = hit | (preread_j & pair_near[pair_of(j, k)][read_k - read_j + 5]);
            end
            if (younger % 2 == 1 && read_k - read_j > -4) begin
              hit = hit | (preread_k & pair_near[pair_of(j, k)][read_k - read_j + 3]);
            end
            hit = hit & pair_lane[pair_of(j, k)];
            // Port claims. Source A of a pre-read reads on the line, everything else in the read cycle.
            for (int source_j = 0; source_j < 2; source_j++) begin
              for (int source_k = 0; source_k < 2; source_k++) begin
                logic early_j;
                logic early_k;
                logic meet;
                early_j = (source_j == 0) & preread_j;
                early_k = (source_k == 0) & preread_k;
                meet = (early_j == early_k) & pair_near[pair_of(j, k)][read_k - read_j + 4];
                if (older % 2 == 1 && read_k - read_j < 4) begin
                  meet = meet | (early_j & ~early_k & pair_near[pair_of(j, k)][read_k - read_j + 5]);
                end
                if (younger % 2 == 1 && read_k - read_j > -4) begin
                  meet = meet | (~early_j & early_k & pair_near[pair_of(j, k)][read_k - read_j + 3]);
                end
                hit = hit | (pair_port[pair_of(j, k)][source_j][source_k] & claim_at[j][source_j][read_j]
                             & claim_at[k][source_k][read_k] & meet);
              end
            end
            conflict[pair_of(j, k)][older][younger] = hit;
          end
        end
      end
    end
  end

  // CHOICE IN GROUP ORDER
  // Each micro-op takes the first open option that the options of its older members leave free. The
  // choice of the member just ahead is the latest to settle, so the first free option is found for each
  // of its eight options beforehand and then selected.
  for (genvar k = 0; k < GROUP; k++) begin : g_choice
    logic [GROUP-1:0][7:0] masks;
    logic [7:0]            blocked;
    logic [7:0]            chosen;

    for (genvar j = 0; j < GROUP; j++) begin : g_older
      if (j + 1 < k) begin : g_mask
        always_comb begin
          masks[j] = '0;
          for (int older = 0; older < 8; older++) begin
            if (g_choice[j].chosen[older]) begin
              masks[j] = masks[j] | conflict[pair_of(j, k)][older];
            end
          end
        end
      end else begin : g_none
        assign masks[j] = '0;
      end
    end

    always_comb begin
      blocked = '0;
      for (int j = 0; j < GROUP; j++) begin
        blocked = blocked | masks[j];
      end
    end

    if (k == 0) begin : g_first
      assign chosen = first_of(open[k]);
    end else begin : g_younger
      logic [7:0] speculative;

      always_comb begin
        speculative = '0;
        for (int previous = 0; previous < 8; previous++) begin
          if (g_choice[k-1].chosen[previous]) begin
            speculative = speculative | first_of(open[k] & ~blocked & ~conflict[pair_of(k - 1, k)][previous]);
          end
        end
      end

      assign chosen = valid[k-1] ? speculative : first_of(open[k] & ~blocked);
    end

    assign option[k] = chosen;
  end

  // PRODUCERS MOVED
  // Dependants in the group were searched with their producer reading on its bound.
  logic [GROUP-1:0] moved;
  logic [GROUP-1:0] producer_moved;

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      moved[k] = sticky[k] | ~option[k][0];
    end
    for (int k = 0; k < GROUP; k++) begin
      producer_moved[k] = |((producer[2*k] | producer[2*k+1]) & moved & valid);
    end
  end

  // IN-ORDER ACCEPT
  logic [GROUP-1:0] ok;

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      ok[k] = (option[k] != '0) & ~lead_stall[k] & (mismatch[k] == '0) & ~producer_moved[k];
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
