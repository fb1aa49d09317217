// Normalizer against its mutant

// With the input vector held for both stages and a spread of at most 158, the
// mutant's word equals the original's plus one common offset of 0 to
// MAXIMUM_OFFSET (1 for half_max, 16 for a forced bit 4) in
// every lane. The recursions load a word as minus its lanes and use metric
// differences only, so a common offset never reaches an output.
module normalizer_offset #(
  parameter int MAXIMUM_OFFSET = 1
) (
  input logic            clk,
  input logic [7:0][8:0] vector,
  input logic [2:0]      top
);

  logic [63:0] word;
  logic [63:0] mutant_word;
  logic [7:0][8:0] previous;
  logic [1:0]  held = '0;
  logic [7:0]  offset;

  tcd_metric_normalizer u_original (
    .clk    (clk),
    .vector (vector),
    .word   (word)
  );

  tcd_metric_normalizer_mutant u_mutant (
    .clk    (clk),
    .vector (vector),
    .word   (mutant_word)
  );

  // keep the vector for both stages, with every metric at most 158 below vector[top]
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      assume (9'(vector[top] - vector[s]) <= 9'd158);
    end
  end

  always_ff @(posedge clk) begin
    previous <= vector;
    if (held != 2'd0) begin
      assume (vector == previous);
    end
    if (held != 2'd2) begin
      held <= held + 2'd1;
    end
  end

  // check one common offset of 0 or 1, with no lane wrapped
  assign offset = mutant_word[7:0] - word[7:0];

  always_ff @(posedge clk) begin
    if (held == 2'd2) begin
      assert (offset <= 8'(MAXIMUM_OFFSET));
      for (int s = 0; s < 8; s++) begin
        assert (mutant_word[8 * s +: 8] == word[8 * s +: 8] + offset);
        assert (mutant_word[8 * s +: 8] >= word[8 * s +: 8]);
      end
    end
  end

endmodule
