// Forward state-metric recursion

module tcd_forward_recursion #(
  parameter int ENGINE = 0
) (
  input  logic            clk,
  input  logic [7:0][6:0] gamma,
  input  logic            load_start,
  input  logic [63:0]     start_word,
  input  logic            stage_enable,
  output logic [7:1][8:0] staging
);

  // predecessor of state s under value d
  function automatic int predecessor(int s, int d);
    return ((((s >> 1) & 1) ^ ((d >> 1) & 1)) << 2) | (((s & 1) ^ (d & 1)) << 1) | ((s >> 2) & 1);
  endfunction

  logic [7:0][8:0] start_metric;
  logic [7:0][8:0] current;

  // start from state 0 on engine 0 and from the crossing word on engine 1
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (ENGINE == 0) begin
        start_metric[s] = (s == 0) ? 9'd0 : 9'd448;
      end else begin
        start_metric[s] = 9'd0 - {1'b0, start_word[8 * s +: 8]};
      end
    end
  end

  // update each state with its own add-compare-select and register
  for (genvar s = 0; s < 8; s++) begin : g_state
    logic [3:0][8:0] acs_metric;
    logic [3:0][6:0] acs_gamma;
    logic [8:0] update;
    logic [8:0] state_metric;

    for (genvar d = 0; d < 4; d++) begin : g_branch
      assign acs_metric[d] = current[predecessor(s, d)];
      assign acs_gamma[d] = gamma[2 * d + ((s >> 2) & 1)];
    end

    tcd_acs u_acs (
      .metric(acs_metric),
      .gamma(acs_gamma),
      .result(update)
    );

    always_ff @(posedge clk) begin
      if (load_start) begin
        state_metric <= start_metric[s];
      end else begin
        state_metric <= update;
      end
    end

    assign current[s] = state_metric;
  end

  // stage the differences from state 0 for the window buffer and the normalizer
  always_ff @(posedge clk) begin
    if (stage_enable) begin
      for (int s = 1; s < 8; s++) begin
        staging[s] <= current[s] - current[0];
      end
    end
  end

endmodule
