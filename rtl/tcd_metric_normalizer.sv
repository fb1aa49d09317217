// Metric normalizer

module tcd_metric_normalizer (
  input  logic            clk,
  input  logic [7:0][8:0] vector,
  output logic [63:0]     word
);

  // larger of two metrics modulo 512
  function automatic logic [8:0] larger(logic [8:0] a, logic [8:0] b);
    logic [8:0] difference;
    difference = a - b;
    return difference[8] ? b : a;
  endfunction

  logic [8:0] half_max_next [2];
  logic [8:0] half_max [2];
  logic [8:0] maximum;

  // find the largest metric of each half
  always_comb begin
    half_max_next[0] = larger(larger(vector[0], vector[1]), larger(vector[2], vector[3]));
    half_max_next[1] = larger(larger(vector[4], vector[5]), larger(vector[6], vector[7]));
  end

  always_ff @(posedge clk) begin
    half_max <= half_max_next;
  end

  // subtract each metric from the largest, giving 0 to 158; the vector holds
  // for both stages
  assign maximum = larger(half_max[0], half_max[1]);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      word[8 * s +: 8] <= 8'(maximum - vector[s]);
    end
  end

endmodule
