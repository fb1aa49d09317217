// Engine data side for the engine proofs

// Included into a proof top that defines ORIGINAL_ENGINE and MUTANT_ENGINE
// as the paths of the two engines, both instances of engine 1. The claims compare the data that leaves
// the engine while it is used. The helpers, unless NO_DATA_HELPERS is
// defined, give for every data register the part of the half-iteration in
// which it is equal in both engines, relative to the original's schedule.

  // schedule of the original engine
  logic       schedule_busy;
  logic       schedule_run;
  logic [5:0] schedule_slot;
  logic [4:0] schedule_position;
  logic [9:0] schedule_count;
  logic       schedule_read;
  logic [8:0] schedule_offset;
  logic [4:0] schedule_chain;
  logic       schedule_drain;

  assign schedule_busy = `ORIGINAL_ENGINE.u_sequencer.busy;
  assign schedule_run = `ORIGINAL_ENGINE.u_sequencer.ahead_run;
  assign schedule_slot = `ORIGINAL_ENGINE.u_sequencer.ahead_slot;
  assign schedule_position = `ORIGINAL_ENGINE.u_sequencer.ahead_position;
  assign schedule_count = 10'(16 * schedule_slot) + 10'(schedule_position);
  assign schedule_read = `ORIGINAL_ENGINE.u_sequencer.symbol_read;
  assign schedule_offset = `ORIGINAL_ENGINE.u_sequencer.read_offset;
  assign schedule_chain = {`ORIGINAL_ENGINE.u_sequencer.step_last, `ORIGINAL_ENGINE.u_sequencer.output_last,
                           `ORIGINAL_ENGINE.u_soft_output.last_2, `ORIGINAL_ENGINE.u_soft_output.last_3,
                           `ORIGINAL_ENGINE.u_soft_output.done};
  assign schedule_drain = !schedule_run && schedule_chain != 5'd0;

  // Count the edges that both engines took in this half-iteration, and
  // those since the first backward load. Each register is equal once enough
  // edges have reached both engines.
  logic [9:0] schedule_edges;
  logic [9:0] backward_edges;

  assign schedule_edges = schedule_run ? schedule_count + 10'd5
                        : (schedule_drain ? 10'd1023 : (schedule_read ? 10'(schedule_offset) + 10'd1 : 10'd0));
  assign backward_edges = schedule_run ? schedule_count : (schedule_drain ? 10'd1023 : 10'd0);

  // compare the data that leaves the engine
  always_comb begin
    if (`ORIGINAL_ENGINE.extrinsic_write) begin
      assert (`ORIGINAL_ENGINE.extrinsic_data == `MUTANT_ENGINE.extrinsic_data);
    end
    if (`ORIGINAL_ENGINE.nii_write) begin
      assert (`ORIGINAL_ENGINE.normalized_word == `MUTANT_ENGINE.normalized_word);
    end
    if (`ORIGINAL_ENGINE.alpha_end_valid) begin
      assert (`ORIGINAL_ENGINE.alpha_end == `MUTANT_ENGINE.alpha_end);
    end
    if (`ORIGINAL_ENGINE.beta_start_valid) begin
      assert (`ORIGINAL_ENGINE.beta_start == `MUTANT_ENGINE.beta_start);
    end
  end

  // Claim two wrong things for the bad inputs: the forward metrics equal at
  // every step, and the extrinsic data equal while no write is enabled.
`ifdef FORWARD_EVERY_STEP
  always_comb begin
    assert (`ORIGINAL_ENGINE.u_forward.current == `MUTANT_ENGINE.u_forward.current);
  end
`endif

`ifdef EXTRINSIC_EVERY_STEP
  always_comb begin
    assert (`ORIGINAL_ENGINE.extrinsic_data == `MUTANT_ENGINE.extrinsic_data);
  end
`endif

`ifndef NO_DATA_HELPERS
  // relate the pipeline flags of the original to its slot counters
  always_comb begin
    if (schedule_run) begin
      assert (schedule_read == (schedule_count <= 10'd507));
      assert (schedule_offset == (schedule_read ? 9'(schedule_count + 10'd4) : 9'd0));
      assert (`ORIGINAL_ENGINE.u_sequencer.fetch_valid == (schedule_count <= 10'd508));
      assert (`ORIGINAL_ENGINE.u_sequencer.metric_valid == (schedule_count <= 10'd509));
      assert (`ORIGINAL_ENGINE.u_sequencer.gamma_valid == (schedule_count <= 10'd510));
      assert (`ORIGINAL_ENGINE.u_sequencer.forward_valid == (schedule_count <= 10'd511));
      assert (`ORIGINAL_ENGINE.u_sequencer.write_valid == (schedule_count >= 10'd1 && schedule_count <= 10'd512));
    end else if (schedule_read) begin
      assert (schedule_offset <= 9'd3);
      assert (`ORIGINAL_ENGINE.u_sequencer.fetch_valid == (schedule_offset >= 9'd1));
      assert (`ORIGINAL_ENGINE.u_sequencer.metric_valid == (schedule_offset >= 9'd2));
      assert (`ORIGINAL_ENGINE.u_sequencer.gamma_valid == (schedule_offset >= 9'd3));
      assert (!`ORIGINAL_ENGINE.u_sequencer.forward_valid && !`ORIGINAL_ENGINE.u_sequencer.write_valid);
    end else begin
      assert (!`ORIGINAL_ENGINE.u_sequencer.fetch_valid && !`ORIGINAL_ENGINE.u_sequencer.metric_valid);
      assert (!`ORIGINAL_ENGINE.u_sequencer.gamma_valid && !`ORIGINAL_ENGINE.u_sequencer.forward_valid);
      assert (!`ORIGINAL_ENGINE.u_sequencer.write_valid);
    end
  end

  // follow the last window through the soft output
  always_comb begin
    if (schedule_busy && !schedule_run && !schedule_read) begin
      assert (schedule_chain != 5'd0 && (schedule_chain & (schedule_chain - 5'd1)) == 5'd0);
    end
    if (schedule_run || schedule_read) begin
      assert (schedule_chain == 5'd0);
    end
    if (!schedule_busy) begin
      assert (!schedule_run && !schedule_read && schedule_chain == 5'd0);
    end
    if (!schedule_read) begin
      assert (schedule_offset == 9'd0);
    end
    if (`ORIGINAL_ENGINE.u_sequencer.step_last) begin
      assert (`ORIGINAL_ENGINE.u_sequencer.step_valid);
    end
    if (`ORIGINAL_ENGINE.u_sequencer.output_last) begin
      assert (`ORIGINAL_ENGINE.u_sequencer.output_valid);
    end
    if (`ORIGINAL_ENGINE.u_soft_output.last_2) begin
      assert (`ORIGINAL_ENGINE.u_soft_output.valid_2);
    end
    if (schedule_run) begin
      assert (!`ORIGINAL_ENGINE.u_sequencer.load_start);
      assert (schedule_slot <= 6'd32);
      assert (schedule_position <= 5'd15);
      assert (`ORIGINAL_ENGINE.u_sequencer.last_slot == (schedule_slot == 6'd32));
    end else begin
      assert (schedule_position == 5'd0 && (schedule_slot == 6'd0 || schedule_slot == 6'd33));
    end
  end

  // place the step, normalizer and soft-output flags in the schedule
  always_comb begin
    if (schedule_run) begin
      assert (`ORIGINAL_ENGINE.u_sequencer.step_bottom == (schedule_count >= 10'd32 && schedule_count[3:0] == 4'd0));
      assert (`ORIGINAL_ENGINE.u_sequencer.normalize_input == (schedule_count >= 10'd33 && schedule_count[3:0] == 4'd1));
      assert (`ORIGINAL_ENGINE.u_sequencer.normalize_valid == (schedule_count >= 10'd34 && schedule_count[3:0] == 4'd2));
      assert (`ORIGINAL_ENGINE.u_sequencer.step_valid == (schedule_count >= 10'd17));
      assert (`ORIGINAL_ENGINE.u_sequencer.output_valid == (schedule_count >= 10'd18));
      assert (`ORIGINAL_ENGINE.u_soft_output.valid_2 == (schedule_count >= 10'd19));
      assert (`ORIGINAL_ENGINE.u_soft_output.valid_3 == (schedule_count >= 10'd20));
      assert (`ORIGINAL_ENGINE.u_soft_output.extrinsic_write == (schedule_count >= 10'd21));
    end else begin
      assert (`ORIGINAL_ENGINE.u_sequencer.step_bottom == schedule_chain[4]);
      assert (`ORIGINAL_ENGINE.u_sequencer.normalize_input == schedule_chain[3]);
      assert (`ORIGINAL_ENGINE.u_sequencer.normalize_valid == schedule_chain[2]);
      assert (`ORIGINAL_ENGINE.u_sequencer.step_valid == schedule_chain[4]);
      assert (`ORIGINAL_ENGINE.u_sequencer.output_valid == (schedule_chain[4:3] != 2'd0));
      assert (`ORIGINAL_ENGINE.u_soft_output.valid_2 == (schedule_chain[4:2] != 3'd0));
      assert (`ORIGINAL_ENGINE.u_soft_output.valid_3 == (schedule_chain[4:1] != 4'd0));
      assert (`ORIGINAL_ENGINE.u_soft_output.extrinsic_write == (schedule_chain != 5'd0));
    end
    if (`ORIGINAL_ENGINE.nii_write || `ORIGINAL_ENGINE.beta_start_valid) begin
      assert (schedule_run ? schedule_count >= 10'd35 : schedule_drain);
    end
    // engine 1 never passes the forward end
    assert (!`ORIGINAL_ENGINE.u_sequencer.alpha_pending && !`ORIGINAL_ENGINE.u_sequencer.normalize_input_alpha);
    assert (!`ORIGINAL_ENGINE.u_sequencer.normalize_alpha);
  end

  // settle the offsets, rows and window numbers while the last window drains
  always_comb begin
    if (schedule_drain && schedule_chain[4] == 1'b0) begin
      assert (`ORIGINAL_ENGINE.u_sequencer.step_offset == `ORIGINAL_ENGINE.u_sequencer.ahead_offset);
      assert (`ORIGINAL_ENGINE.u_sequencer.alpha_read_row == `ORIGINAL_ENGINE.u_sequencer.ahead_row);
      assert (`ORIGINAL_ENGINE.u_sequencer.step_window == schedule_slot - 6'd1);
    end
    if (schedule_drain && schedule_chain[4:3] == 2'd0) begin
      assert (`ORIGINAL_ENGINE.u_sequencer.output_offset == `ORIGINAL_ENGINE.u_sequencer.step_offset);
      assert (`ORIGINAL_ENGINE.u_sequencer.end_window == `ORIGINAL_ENGINE.u_sequencer.step_window);
    end
    if (schedule_drain && schedule_chain[4:2] == 3'd0) begin
      assert (`ORIGINAL_ENGINE.u_soft_output.offset_2 == `ORIGINAL_ENGINE.u_sequencer.output_offset);
      assert (`ORIGINAL_ENGINE.u_sequencer.normalize_window == `ORIGINAL_ENGINE.u_sequencer.end_window);
    end
    if (schedule_drain && schedule_chain[0]) begin
      assert (`ORIGINAL_ENGINE.u_soft_output.offset_3 == `ORIGINAL_ENGINE.u_soft_output.offset_2);
      assert (`ORIGINAL_ENGINE.u_sequencer.nii_address
              == 6'(`ORIGINAL_ENGINE.u_sequencer.constituent * 32) + schedule_slot);
    end
    if (schedule_drain || (schedule_run && schedule_count >= 10'd509)) begin
      assert (`ORIGINAL_ENGINE.u_sequencer.fetch_owned
              == (schedule_offset[0] == `ORIGINAL_ENGINE.u_sequencer.constituent));
    end
    if (schedule_drain || (schedule_run && schedule_count >= 10'd510)) begin
      assert (`ORIGINAL_ENGINE.u_sequencer.parity_owned == `ORIGINAL_ENGINE.u_sequencer.fetch_owned);
    end
  end

  // Compare the registers that hold between half-iterations. Each is loaded
  // only while both engines run, from registers that are equal then.
  always_comb begin
    assert (`ORIGINAL_ENGINE.u_forward.staging == `MUTANT_ENGINE.u_forward.staging);
    assert (`ORIGINAL_ENGINE.u_alpha_buffer.stored == `MUTANT_ENGINE.u_alpha_buffer.stored);
    assert (`ORIGINAL_ENGINE.u_gamma_buffer.stored == `MUTANT_ENGINE.u_gamma_buffer.stored);
    assert (`ORIGINAL_ENGINE.u_backward.window_end == `MUTANT_ENGINE.u_backward.window_end);
  end

  // compare the registers that every edge loads, once both engines took enough edges
  always_comb begin
    if (schedule_edges >= 10'd1) begin
      assert (`ORIGINAL_ENGINE.u_backward.gamma == `MUTANT_ENGINE.u_backward.gamma);
      assert (`ORIGINAL_ENGINE.output_alpha == `MUTANT_ENGINE.output_alpha);
      assert (`ORIGINAL_ENGINE.u_normalizer.half_max == `MUTANT_ENGINE.u_normalizer.half_max);
      assert (`ORIGINAL_ENGINE.nii_read_data == `MUTANT_ENGINE.nii_read_data);
    end
    if (schedule_edges >= 10'd2) begin
      assert (`ORIGINAL_ENGINE.output_gamma == `MUTANT_ENGINE.output_gamma);
      assert (`ORIGINAL_ENGINE.normalized_word == `MUTANT_ENGINE.normalized_word);
    end
    if (schedule_edges >= 10'd3) begin
      assert (`ORIGINAL_ENGINE.u_soft_output.gamma_2 == `MUTANT_ENGINE.u_soft_output.gamma_2);
    end
    if (schedule_edges >= 10'd4) begin
      assert (`ORIGINAL_ENGINE.u_branch_metric.selected == `MUTANT_ENGINE.u_branch_metric.selected);
      assert (`ORIGINAL_ENGINE.u_soft_output.gamma_triple == `MUTANT_ENGINE.u_soft_output.gamma_triple);
    end
    if (schedule_edges >= 10'd5) begin
      assert (`ORIGINAL_ENGINE.u_branch_metric.gamma == `MUTANT_ENGINE.u_branch_metric.gamma);
    end
    if (schedule_edges >= 10'd6) begin
      assert (`ORIGINAL_ENGINE.u_branch_metric.gamma_staging == `MUTANT_ENGINE.u_branch_metric.gamma_staging);
    end
  end

  // compare the recursions from their loads on, and the soft-output stages behind them
  always_comb begin
    if (schedule_run || schedule_drain) begin
      assert (`ORIGINAL_ENGINE.u_forward.current == `MUTANT_ENGINE.u_forward.current);
    end
    if (backward_edges >= 10'd17) begin
      assert (`ORIGINAL_ENGINE.u_backward.current == `MUTANT_ENGINE.u_backward.current);
    end
    if (backward_edges >= 10'd18) begin
      assert (`ORIGINAL_ENGINE.u_backward.staging == `MUTANT_ENGINE.u_backward.staging);
    end
    if (backward_edges >= 10'd19) begin
      assert (`ORIGINAL_ENGINE.u_soft_output.pair_max == `MUTANT_ENGINE.u_soft_output.pair_max);
    end
    if (backward_edges >= 10'd20) begin
      assert (`ORIGINAL_ENGINE.u_soft_output.candidate == `MUTANT_ENGINE.u_soft_output.candidate);
    end
    if (backward_edges >= 10'd21) begin
      assert (`ORIGINAL_ENGINE.u_soft_output.posterior == `MUTANT_ENGINE.u_soft_output.posterior);
      assert (`ORIGINAL_ENGINE.u_soft_output.scaled == `MUTANT_ENGINE.u_soft_output.scaled);
    end
  end
`endif
