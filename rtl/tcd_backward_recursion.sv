// Backward state-metric recursion

module tcd_backward_recursion (
  input  logic            clk,
  input  logic [7:0][6:0] gamma_next,
  input  logic            load_init,
  input  logic [63:0]     init_word,
  input  logic            load_end,
  input  logic            load_alpha,
  input  logic [7:1][8:0] alpha,
  output logic [7:0][6:0] gamma,
  output logic [7:1][8:0] staging,
  output logic [7:0][8:0] window_end
);

  // successor of state s under value d
  function automatic int successor(int s, int d);
    return ((s & 1) << 2) | ((((s >> 2) & 1) ^ ((d >> 1) & 1)) << 1) | (((s >> 1) & 1) ^ (d & 1));
  endfunction

  logic [7:0][8:0] init_metric;
  logic [7:0][8:0] current;
  logic [7:0][8:0] update;

  // register the branch metrics of the step
  always_ff @(posedge clk) begin
    gamma <= gamma_next;
  end

  // expand a normalized word into a window start vector
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      init_metric[s] = 9'd0 - {1'b0, init_word[8 * s +: 8]};
    end
  end

  // Update each state with its own add-compare-select and register. The edge
  // that ends a window loads the next window's start vector.
  for (genvar s = 0; s < 8; s++) begin : g_state
    logic [3:0][8:0] acs_metric;
    logic [3:0][6:0] acs_gamma;
    logic [8:0] state_metric;

    for (genvar d = 0; d < 4; d++) begin : g_branch
      assign acs_metric[d] = current[successor(s, d)];
      assign acs_gamma[d] = gamma[2 * d + (s & 1)];
    end

    tcd_acs u_acs (
      .metric(acs_metric),
      .gamma(acs_gamma),
      .result(update[s])
    );

    always_ff @(posedge clk) begin
      if (load_init) begin
        state_metric <= init_metric[s];
      end else begin
        state_metric <= update[s];
      end
    end

    assign current[s] = state_metric;
  end

  // The last update of a window goes to its own register, which holds it for
  // the normalizer and also passes the forward end vector on.
  always_ff @(posedge clk) begin
    if (load_alpha) begin
      window_end[0] <= '0;
      for (int s = 1; s < 8; s++) begin
        window_end[s] <= alpha[s];
      end
    end else if (load_end) begin
      window_end <= update;
    end
  end

  // stage the differences from state 0 for the soft output
  always_ff @(posedge clk) begin
    for (int s = 1; s < 8; s++) begin
      staging[s] <= current[s] - current[0];
    end
  end

endmodule
