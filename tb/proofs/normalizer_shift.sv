// Normalizer under a common shift of its input

// A common shift of every state metric modulo 512 leaves the normalized word
// as it is, so a common offset that enters a recursion is gone again at the
// next window end.
module normalizer_shift (
  input logic            clk,
  input logic [7:0][8:0] vector,
  input logic [8:0]      shift
);

  logic [7:0][8:0] shifted;
  logic [63:0]     word;
  logic [63:0]     shifted_word;
  logic [7:0][8:0] previous_vector;
  logic [8:0]      previous_shift;
  logic [1:0]      held = '0;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      shifted[s] = vector[s] + shift;
    end
  end

  tcd_metric_normalizer u_plain (
    .clk    (clk),
    .vector (vector),
    .word   (word)
  );

  tcd_metric_normalizer u_shifted (
    .clk    (clk),
    .vector (shifted),
    .word   (shifted_word)
  );

  // hold the vector and the shift for both stages, then compare
  always_ff @(posedge clk) begin
    previous_vector <= vector;
    previous_shift <= shift;
    if (held != 2'd0) begin
      assume (vector == previous_vector && shift == previous_shift);
    end
    if (held != 2'd2) begin
      held <= held + 2'd1;
    end
    if (held == 2'd2) begin
      assert (shifted_word == word);
    end
  end

endmodule
