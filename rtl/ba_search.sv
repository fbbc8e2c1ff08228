// D3a search of one micro-op: which of eight line and read-cycle choices on four lines fit the line state.
module ba_search
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 2
) (
  input  logic              valid,
  input  logic [LINE_W-1:0] bound,             // lower bound, lines ahead of the active line
  input  logic [5:0]        max_lead,
  input  logic [1:0]        used,              // bit 0 source A, bit 1 source B
  input  logic [1:0]        bypass,            // predicted bypass
  input  logic signed [3:0] distance [2],      // bound minus producer use line, saturated to -8..7
  input  logic              pair_conflict,     // both used, one bank, different tags
  input  logic              same_tag,          // both used with one tag
  input  logic [3:0]        low_taken,
  input  logic [3:0]        high_taken,
  input  logic [4:0]        lane_taken,
  input  logic [4:0]        port_a_taken,
  input  logic [4:0]        port_b_taken,
  output logic              found,
  output logic              lead_stall,
  output logic [7:0]        option_fit,        // option 2l + 1 reads one line after line l
  output logic [2:0]        first_read,        // read offset of the first fitting option
  output logic [1:0][4:0]   hint_at,           // bypass hint per source and read offset
  output logic [1:0][4:0]   claim_at,          // port claim per source and read offset
  output logic [4:0]        preread_at         // a pre-read pair when reading at this offset
);

  // SOURCES PER READ CYCLE
  // At read cycle bound + r a source is served by the bypass stages while its distance to the producer's
  // use line is below the bypass depth, and by its bank from three lines on. In between it cannot be read.
  logic [4:0] from_bypass [2];
  logic [4:0] from_bank [2];
  logic [4:0] ready [2];

  logic signed [4:0] gap [2][5];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 5; r++) begin
        gap[s][r] = 5'(distance[s]) + 5'(r);
        from_bypass[s][r] = used[s] & bypass[s] & (gap[s][r] >= 5'sd0) & (gap[s][r] < 5'(BYPASS_DEPTH));
        from_bank[s][r] = used[s] & ~from_bypass[s][r];
        ready[s][r] = ~used[s] | from_bypass[s][r] | (gap[s][r] >= 5'sd3);
      end
    end
  end

  // READ CYCLE FIT
  logic [4:0] needs_preread;
  logic [4:0] normal_fit;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      needs_preread[r] = pair_conflict & from_bank[0][r] & from_bank[1][r];
      normal_fit[r] = ready[0][r] & ready[1][r] & ~lane_taken[r]
                    & ~(from_bank[0][r] & port_a_taken[r]) & ~(from_bank[1][r] & port_b_taken[r]);
    end
  end

  // OPTIONS
  // A pre-read reads source A from the bank on line l and source B on line l + 1.
  logic [3:0] line_fit;
  logic [3:0] preread_fit;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      line_fit[l] = ~(low_taken[l] & high_taken[l]) & (9'(bound) + 9'(l) <= 9'(max_lead));
      preread_fit[l] = needs_preread[l+1] & (gap[0][l] >= 5'sd3) & (gap[1][l] >= 5'sd3)
                     & ~lane_taken[l] & ~lane_taken[l+1] & ~port_a_taken[l] & ~port_b_taken[l+1];
      option_fit[2*l] = valid & line_fit[l] & ~needs_preread[l] & normal_fit[l];
      option_fit[2*l+1] = valid & line_fit[l] & (needs_preread[l+1] ? preread_fit[l] : normal_fit[l+1]);
    end
  end

  // FIRST FIT
  always_comb begin
    first_read = '0;
    for (int option = 7; option >= 0; option--) begin
      if (option_fit[option]) begin
        first_read = 3'(option / 2 + option % 2);
      end
    end
  end

  // RESULT
  assign found = option_fit != '0;
  assign lead_stall = valid & (9'(bound) > 9'(max_lead));
  assign preread_at = needs_preread;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hint_at[s] = from_bypass[s];
      claim_at[s] = from_bank[s];
    end
    if (same_tag) begin
      claim_at[1] = '0;
    end
  end

endmodule
