// Add-compare-select under a common shift

// A common shift of the four metrics modulo 512 shifts the result by the same
// amount. The compare-select is exact only while its four candidates lie
// within 255 of the largest, which the metric bound of the design keeps, so
// the proof takes that as given.
module acs_shift (
  input logic [3:0][8:0] metric,
  input logic [3:0][6:0] gamma,
  input logic [8:0]      shift,
  input logic [1:0]      top
);

  logic [3:0][8:0] shifted;
  logic [8:0]      result;
  logic [8:0]      shifted_result;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shifted[i] = metric[i] + shift;
    end
  end

  tcd_acs u_plain (
    .metric (metric),
    .gamma  (gamma),
    .result (result)
  );

  tcd_acs u_shifted (
    .metric (shifted),
    .gamma  (gamma),
    .result (shifted_result)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assume (9'(metric[top] - 9'(gamma[top]) - metric[i] + 9'(gamma[i])) <= 9'd255);
    end
    assert (shifted_result == result + shift);
  end

endmodule
