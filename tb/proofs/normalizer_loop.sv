// Recursions and normalizer against the normalizer mutant

// Two copies of an engine's metric loop: the forward and backward
// recursions, the window-end register and the normalizer. The copies share
// the branch metrics and every control input, and differ only in the
// normalizer, which is the mutant in the second copy when MUTANT is set. A
// normalized word leaves the loop into a store that stands for any word of
// the NII RAM or of the crossing registers, since it may capture any word
// that the loop writes and keep it for any time. Each window start and
// forward start loads the stored word or a word that both copies share.
module normalizer_loop #(
  parameter bit MUTANT = 1'b1,
  parameter int MAXIMUM_OFFSET = 1,
  parameter bit STORE = 1'b1,
  parameter bit NO_WRAP = 1'b1
) (
  input logic            clk,
  input logic [7:0][6:0] forward_gamma,
  input logic [7:0][6:0] backward_gamma,
  input logic            load_start,
  input logic            stage_enable,
  input logic            load_init,
  input logic            load_end,
  input logic            load_alpha,
  input logic            store,
  input logic            forward_stored,
  input logic            backward_stored,
  input logic [63:0]     shared_word,
  input logic [2:0]      end_top
);

  logic [1:0][63:0]     stored;
  logic [1:0][63:0]     start_word;
  logic [1:0][63:0]     init_word;
  logic [1:0][7:1][8:0] alpha;
  logic [1:0][7:1][8:0] beta;
  logic [1:0][7:0][8:0] window_end;
  logic [1:0][63:0]     word;
  logic [1:0][7:0][6:0] stage_gamma;

  // choose the start words
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign start_word[copy] = forward_stored ? stored[copy] : shared_word;
    assign init_word[copy] = backward_stored ? stored[copy] : shared_word;

    tcd_forward_recursion #(
      .ENGINE (1)
    ) u_forward (
      .clk          (clk),
      .gamma        (forward_gamma),
      .load_start   (load_start),
      .start_word   (start_word[copy]),
      .stage_enable (stage_enable),
      .staging      (alpha[copy])
    );

    tcd_backward_recursion u_backward (
      .clk        (clk),
      .gamma_next (backward_gamma),
      .load_init  (load_init),
      .init_word  (init_word[copy]),
      .load_end   (load_end),
      .load_alpha (load_alpha),
      .alpha      (alpha[copy]),
      .gamma      (stage_gamma[copy]),
      .staging    (beta[copy]),
      .window_end (window_end[copy])
    );
  end

  tcd_metric_normalizer u_original (
    .clk    (clk),
    .vector (window_end[0]),
    .word   (word[0])
  );

  if (MUTANT) begin : g_mutant
    tcd_metric_normalizer_mutant u_mutant (
      .clk    (clk),
      .vector (window_end[1]),
      .word   (word[1])
    );
  end else begin : g_plain
    tcd_metric_normalizer u_mutant (
      .clk    (clk),
      .vector (window_end[1]),
      .word   (word[1])
    );
  end

  // Normalize the second copy's vector with the original normalizer too,
  // which splits the word claim into the two lemmas above.
  logic [63:0] reference_word;

  tcd_metric_normalizer u_reference (
    .clk    (clk),
    .vector (window_end[1]),
    .word   (reference_word)
  );

  // Store a word only when the window-end register has held for both
  // normalizer stages, as the sequencer schedules it.
  logic window_loaded;
  logic window_loaded_before;

  always_ff @(posedge clk) begin
    window_loaded <= load_end | load_alpha;
    window_loaded_before <= window_loaded;
    if (store) begin
      stored[0] <= word[0];
      stored[1] <= word[1];
    end
  end

  // Without STORE the stored word never changes, so the proof covers any
  // stored word that meets the claim on it, and not the normalizer. The bad
  // input clears NO_WRAP, which lets a stored lane wrap.
  always_comb begin
    assume (!(store && window_loaded_before));
    if (!STORE) begin
      assume (!store);
    end
  end

  // The first normalizer stage follows a window-end register that held
  // over the last edge.
  always_comb begin
    if (!window_loaded) begin
      assert (u_original.half_max == u_original.half_max_next);
    end
  end

  always_comb begin
    if (!window_loaded) begin
      assert (u_reference.half_max == u_reference.half_max_next);
    end
  end

  if (MUTANT) begin : g_mutant_stage
    always_comb begin
      if (!window_loaded) begin
        assert (g_mutant.u_mutant.half_max == g_mutant.u_mutant.half_max_next);
      end
    end
  end else begin : g_plain_stage
    always_comb begin
      if (!window_loaded) begin
        assert (g_plain.u_mutant.half_max == g_plain.u_mutant.half_max_next);
      end
    end
  end

  // Assume on the original copy the premises of the lemmas above, which the
  // state-metric bound of the design keeps: the four candidates of every
  // add-compare-select within 255 of one of them, and a window-end vector
  // that held over the last edge within 158 of its largest metric.
  function automatic logic close_to(logic [3:0][8:0] metric, logic [3:0][6:0] gamma, int top);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 4; i++) begin
      result &= (9'(metric[top] - 9'(gamma[top]) - metric[i] + 9'(gamma[i])) <= 9'd255);
    end
    return result;
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_bound
    always_comb begin
      assume (close_to(g_copy[0].u_forward.g_state[s].acs_metric, g_copy[0].u_forward.g_state[s].acs_gamma, 0)
              || close_to(g_copy[0].u_forward.g_state[s].acs_metric, g_copy[0].u_forward.g_state[s].acs_gamma, 1)
              || close_to(g_copy[0].u_forward.g_state[s].acs_metric, g_copy[0].u_forward.g_state[s].acs_gamma, 2)
              || close_to(g_copy[0].u_forward.g_state[s].acs_metric, g_copy[0].u_forward.g_state[s].acs_gamma, 3));
      assume (close_to(g_copy[0].u_backward.g_state[s].acs_metric, g_copy[0].u_backward.g_state[s].acs_gamma, 0)
              || close_to(g_copy[0].u_backward.g_state[s].acs_metric, g_copy[0].u_backward.g_state[s].acs_gamma, 1)
              || close_to(g_copy[0].u_backward.g_state[s].acs_metric, g_copy[0].u_backward.g_state[s].acs_gamma, 2)
              || close_to(g_copy[0].u_backward.g_state[s].acs_metric, g_copy[0].u_backward.g_state[s].acs_gamma, 3));
      if (!window_loaded) begin
        assume (9'(window_end[0][end_top] - window_end[0][s]) <= 9'd158);
      end
    end
  end

  // Follow the offset of each vector of the second copy from the first. A
  // load of the stored word moves a vector by minus the word's offset.
  logic [7:0] stored_offset;
  logic [8:0] load_shift;
  logic [8:0] forward_shift;
  logic [8:0] backward_shift;
  logic [8:0] end_shift;

  assign stored_offset = stored[1][7:0] - stored[0][7:0];
  assign load_shift = 9'd0 - 9'(stored_offset);

  always_ff @(posedge clk) begin
    if (load_start) begin
      forward_shift <= forward_stored ? load_shift : 9'd0;
    end
    if (load_init) begin
      backward_shift <= backward_stored ? load_shift : 9'd0;
    end
    if (load_alpha) begin
      end_shift <= 9'd0;
    end else if (load_end) begin
      end_shift <= backward_shift;
    end
  end

  // Take the add-compare-select of the second copy as cut. Its result is
  // the first copy's plus the shift of its four metrics whenever the first
  // copy's candidates lie within 255 of one of them, the lemma of
  // normalizer.sby acs.
  for (genvar s = 0; s < 8; s++) begin : g_cut
    always_comb begin
      for (int top = 0; top < 4; top++) begin
        if (g_copy[1].u_forward.g_state[s].acs_metric[0] == g_copy[0].u_forward.g_state[s].acs_metric[0] + forward_shift
            && g_copy[1].u_forward.g_state[s].acs_metric[1] == g_copy[0].u_forward.g_state[s].acs_metric[1] + forward_shift
            && g_copy[1].u_forward.g_state[s].acs_metric[2] == g_copy[0].u_forward.g_state[s].acs_metric[2] + forward_shift
            && g_copy[1].u_forward.g_state[s].acs_metric[3] == g_copy[0].u_forward.g_state[s].acs_metric[3] + forward_shift
            && close_to(g_copy[0].u_forward.g_state[s].acs_metric, g_copy[0].u_forward.g_state[s].acs_gamma, top)) begin
          assume (g_copy[1].u_forward.g_state[s].update == g_copy[0].u_forward.g_state[s].update + forward_shift);
        end
        if (g_copy[1].u_backward.g_state[s].acs_metric[0] == g_copy[0].u_backward.g_state[s].acs_metric[0] + backward_shift
            && g_copy[1].u_backward.g_state[s].acs_metric[1] == g_copy[0].u_backward.g_state[s].acs_metric[1] + backward_shift
            && g_copy[1].u_backward.g_state[s].acs_metric[2] == g_copy[0].u_backward.g_state[s].acs_metric[2] + backward_shift
            && g_copy[1].u_backward.g_state[s].acs_metric[3] == g_copy[0].u_backward.g_state[s].acs_metric[3] + backward_shift
            && g_copy[0].u_backward.g_state[s].acs_gamma == g_copy[1].u_backward.g_state[s].acs_gamma
            && close_to(g_copy[0].u_backward.g_state[s].acs_metric, g_copy[0].u_backward.g_state[s].acs_gamma, top)) begin
          assume (g_copy[1].u_backward.update[s] == g_copy[0].u_backward.update[s] + backward_shift);
        end
      end
    end
  end

  logic [7:0] word_offset;
  logic [7:0] reference_offset;

  assign word_offset = word[1][7:0] - word[0][7:0];
  assign reference_offset = word[1][7:0] - reference_word[7:0];

  // Check the normalized word whenever both stages saw a held vector: the
  // shift lemma on the reference, the mutant lemma against it, and the
  // word of the second copy against the first.
  always_comb begin
    if (STORE && !window_loaded_before) begin
      assert (reference_word == word[0]);
      for (int s = 0; s < 8; s++) begin
        assert (word[1][8 * s +: 8] - reference_word[8 * s +: 8] == reference_offset);
        assert (word[1][8 * s +: 8] >= reference_word[8 * s +: 8]);
      end
      assert (reference_offset <= 8'(MAXIMUM_OFFSET));
      for (int s = 0; s < 8; s++) begin
        assert (word[1][8 * s +: 8] - word[0][8 * s +: 8] == word_offset);
        assert (word[1][8 * s +: 8] >= word[0][8 * s +: 8]);
      end
      assert (word_offset <= 8'(MAXIMUM_OFFSET));
    end
  end

  // Check the invariant: each vector moved by its offset, and a stored word
  // that is the original's plus 0 to MAXIMUM_OFFSET with no lane wrapped.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      assert (g_copy[1].u_forward.current[s] == g_copy[0].u_forward.current[s] + forward_shift);
      assert (g_copy[1].u_backward.current[s] == g_copy[0].u_backward.current[s] + backward_shift);
      assert (window_end[1][s] == window_end[0][s] + end_shift);
      if (NO_WRAP) begin
        assert (stored[1][8 * s +: 8] - stored[0][8 * s +: 8] == stored_offset);
        assert (stored[1][8 * s +: 8] >= stored[0][8 * s +: 8]);
      end else begin
        assume (stored[1][8 * s +: 8] - stored[0][8 * s +: 8] == stored_offset);
      end
    end
    if (NO_WRAP) begin
      assert (stored_offset <= 8'(MAXIMUM_OFFSET));
    end else begin
      assume (stored_offset <= 8'(MAXIMUM_OFFSET));
    end
  end

  // the backward recursion registers its branch metrics
  always_comb begin
    assert (stage_gamma[0] == stage_gamma[1]);
  end

  // check the outputs: the differences to the window buffers and the soft output
  always_comb begin
    assert (alpha[0] == alpha[1]);
    assert (beta[0] == beta[1]);
  end

endmodule
