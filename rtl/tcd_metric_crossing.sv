// Metric crossing between the engines

module tcd_metric_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  half_index,
  input  logic        half_end,

  // engine 0 forward end, engine 1 backward start
  input  logic        alpha_end_valid,
  input  logic [63:0] alpha_end,
  input  logic        beta_start_valid,
  input  logic [63:0] beta_start,

  // start words for the running half-iteration
  output logic [63:0] alpha_init,
  output logic [63:0] beta_init
);

  logic             constituent;
  logic             uniform;
  logic [63:0]      backward_stage;
  logic [1:0][63:0] forward_word;
  logic [1:0][63:0] backward_word;

  assign constituent = half_index[0];
  assign uniform = half_index[3:1] == 3'd0;

  // Write F[c] as it arrives, because engine 1 loaded its start word long before.
  // B[c] arrives while engine 0 still has to read the old value for its
  // last window, so it waits in a staging register until the half-iteration
  // ends.
  always_ff @(posedge clk) begin
    if (alpha_end_valid) begin
      forward_word[constituent] <= alpha_end;
    end
    if (beta_start_valid) begin
      backward_stage <= beta_start;
    end
    if (half_end) begin
      backward_word[constituent] <= backward_stage;
    end
  end

  // read uniform metrics in half-iterations 0 and 1
  assign alpha_init = uniform ? '0 : forward_word[constituent];
  assign beta_init = uniform ? '0 : backward_word[constituent];

  // check that B[c] never arrives in the cycle that commits it
  always @(posedge clk) begin
    if (rst_n && half_end) begin
      assert (!beta_start_valid);
    end
  end

endmodule
