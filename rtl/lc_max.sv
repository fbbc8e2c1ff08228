// Largest of several qualified values, by parallel comparison of every pair.
module lc_max #(
  parameter int COUNT = 4,
  parameter int WIDTH = 8
) (
  input  logic [COUNT-1:0] valid,
  input  logic [WIDTH-1:0] value [COUNT],
  output logic             max_valid,
  output logic [WIDTH-1:0] max_value
);

  // PAIRWISE WINNERS
  // A tie goes to the lower index, so exactly one qualified input wins.
  logic [COUNT-1:0] wins;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      wins[i] = valid[i];
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (~valid[j] | (value[i] > value[j]));
        end else if (j > i) begin
          wins[i] = wins[i] & (~valid[j] | (value[i] >= value[j]));
        end
      end
    end
  end

  // SELECT
  always_comb begin
    max_value = '0;
    for (int i = 0; i < COUNT; i++) begin
      max_value = max_value | ({WIDTH{wins[i]}} & value[i]);
    end
  end

  assign max_valid = |valid;

endmodule
