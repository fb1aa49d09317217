// Extrinsic writes against an engine 1 mutant

// Engine 0 is shared. Each crossbar takes engine 0's write with one of the two
// engine 1 writes, and both see the same a priori requests and output reads.
module offset_pair #(
  parameter bit LEMMAS = 1'b1,
  parameter bit SAME_OFFSET = 1'b0
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        half_start,
  input logic [3:0]  half_index,
  input logic [31:0] symbol_data,
  input logic [27:0] apriori_data,
  input logic [63:0] alpha_init,
  input logic [63:0] beta_init,
  input logic        output_read,
  input logic [9:0]  output_position,
  input logic [1:0][29:0] ram_read_data,
  input logic [1:0][29:0] extrinsic_words
);

  logic       sync_rst_n;
  logic       async_rst_n;
  logic [2:0] apriori_read;
  logic [8:0] apriori_offset [3];
  logic [2:0] symbol_read;
  logic [8:0] symbol_address [3];
  logic [2:0] half_done;
  logic [2:0] extrinsic_write;
  logic [8:0] extrinsic_offset [3];

  tcd_reset_sync u_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (sync_rst_n),
    .async_rst_n (async_rst_n)
  );

  tcd_engine #(.ENGINE(0)) u_engine0 (
    .clk(core_clk), .rst_n(async_rst_n), .scan_en(1'b0), .half_start(half_start), .half_index(half_index),
    .half_done(half_done[0]), .symbol_read(symbol_read[0]), .symbol_address(symbol_address[0]),
    .symbol_data(symbol_data), .apriori_read(apriori_read[0]), .apriori_offset(apriori_offset[0]),
    .apriori_data(apriori_data), .extrinsic_write(extrinsic_write[0]), .extrinsic_offset(extrinsic_offset[0]),
    .extrinsic_data(), .alpha_end_valid(), .alpha_end(), .beta_start_valid(), .beta_start(),
    .alpha_init(alpha_init), .beta_init(beta_init)
  );

  tcd_engine #(.ENGINE(1)) u_engine1 (
    .clk(core_clk), .rst_n(async_rst_n), .scan_en(1'b0), .half_start(half_start), .half_index(half_index),
    .half_done(half_done[1]), .symbol_read(symbol_read[1]), .symbol_address(symbol_address[1]),
    .symbol_data(symbol_data), .apriori_read(apriori_read[1]), .apriori_offset(apriori_offset[1]),
    .apriori_data(apriori_data), .extrinsic_write(extrinsic_write[1]), .extrinsic_offset(extrinsic_offset[1]),
    .extrinsic_data(), .alpha_end_valid(), .alpha_end(), .beta_start_valid(), .beta_start(),
    .alpha_init(alpha_init), .beta_init(beta_init)
  );

  tcd_engine_mutant #(.ENGINE(1)) u_engine1_mutant (
    .clk(core_clk), .rst_n(async_rst_n), .scan_en(1'b0), .half_start(half_start), .half_index(half_index),
    .half_done(half_done[2]), .symbol_read(symbol_read[2]), .symbol_address(symbol_address[2]),
    .symbol_data(symbol_data), .apriori_read(apriori_read[2]), .apriori_offset(apriori_offset[2]),
    .apriori_data(apriori_data), .extrinsic_write(extrinsic_write[2]), .extrinsic_offset(extrinsic_offset[2]),
    .extrinsic_data(), .alpha_end_valid(), .alpha_end(), .beta_start_valid(), .beta_start(),
    .alpha_init(alpha_init), .beta_init(beta_init)
  );

  // crossbar, original and with the mutant's offsets. The engines' extrinsic words are free inputs, the same for
  // both copies, since the mutant's offsets reach no engine output but extrinsic_offset (offset_cone.ys).
  logic [1:0]       ram_read [2];
  logic [8:0]       ram_read_address [2];
  logic [1:0]       ram_write [2];
  logic [8:0]       ram_write_address [2];
  logic [1:0][29:0] ram_write_data [2];
  logic [1:0][27:0] routed [2];
  logic [1:0]       decision [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_crossbar
    tcd_crossbar u_crossbar (
      .clk               (core_clk),
      .rst_n             (async_rst_n),
      .constituent       (half_index[0]),
      .apriori_read      ({apriori_read[1 + copy], apriori_read[0]}),
      .apriori_offset    ({apriori_offset[1 + copy], apriori_offset[0]}),
      .apriori_data      (routed[copy]),
      .extrinsic_write   ({extrinsic_write[1 + copy], extrinsic_write[0]}),
      .extrinsic_offset  ({extrinsic_offset[1 + copy], extrinsic_offset[0]}),
      .extrinsic_data    (extrinsic_words),
      .output_read       (output_read),
      .output_position   (output_position),
      .output_decision   (decision[copy]),
      .ram_read          (ram_read[copy]),
      .ram_read_address  (ram_read_address[copy]),
      .ram_read_data     (ram_read_data),
      .ram_write         (ram_write[copy]),
      .ram_write_address (ram_write_address[copy]),
      .ram_write_data    (ram_write_data[copy])
    );
  end

  // the RAM pins agree at every edge, the write address whenever a write is enabled
  always_comb begin
    assert (ram_read[0] == ram_read[1]);
    assert (ram_read_address[0] == ram_read_address[1]);
    assert (routed[0] == routed[1]);
    assert (decision[0] == decision[1]);
    assert (ram_write[0] == ram_write[1]);
    if (ram_write[0] != 2'b00) assert (ram_write_address[0] == ram_write_address[1]);
    if (ram_write[0][0]) assert (ram_write_data[0][0] == ram_write_data[1][0]);
    if (ram_write[0][1]) assert (ram_write_data[0][1] == ram_write_data[1][1]);
  end

  // the mutant engine's other outputs agree too
  always_comb begin
    assert (half_done[2] == half_done[1]);
    assert (symbol_read[2] == symbol_read[1]);
    assert (symbol_address[2] == symbol_address[1]);
    assert (apriori_read[2] == apriori_read[1]);
    assert (apriori_offset[2] == apriori_offset[1]);
    assert (extrinsic_write[2] == extrinsic_write[1]);
  end

  // bad claim: the mutant's offsets agree with the original's
  if (SAME_OFFSET) begin : g_same_offset
    always_comb assert (extrinsic_offset[2] == extrinsic_offset[1]);
  end

  // lemmas for induction: the engines run in step, and the mutant differs only in its offsets
  if (LEMMAS) begin : g_lemmas
  always_comb begin
    assert (u_engine0.u_sequencer.busy == u_engine1.u_sequencer.busy);
    assert (u_engine0.u_sequencer.symbol_read == u_engine1.u_sequencer.symbol_read);
    assert (u_engine0.u_sequencer.read_offset == u_engine1.u_sequencer.read_offset);
    assert (u_engine0.u_sequencer.fetch_valid == u_engine1.u_sequencer.fetch_valid);
    assert (u_engine0.u_sequencer.fetch_owned == u_engine1.u_sequencer.fetch_owned);
    assert (u_engine0.u_sequencer.metric_valid == u_engine1.u_sequencer.metric_valid);
    assert (u_engine0.u_sequencer.parity_owned == u_engine1.u_sequencer.parity_owned);
    assert (u_engine0.u_sequencer.gamma_valid == u_engine1.u_sequencer.gamma_valid);
    assert (u_engine0.u_sequencer.forward_valid == u_engine1.u_sequencer.forward_valid);
    assert (u_engine0.u_sequencer.write_valid == u_engine1.u_sequencer.write_valid);
    assert (u_engine0.u_sequencer.write_index == u_engine1.u_sequencer.write_index);
    assert (u_engine0.u_sequencer.write_descending == u_engine1.u_sequencer.write_descending);
    assert (u_engine0.u_sequencer.ahead_run == u_engine1.u_sequencer.ahead_run);
    assert (u_engine0.u_sequencer.ahead_slot == u_engine1.u_sequencer.ahead_slot);
    assert (u_engine0.u_sequencer.ahead_position == u_engine1.u_sequencer.ahead_position);
    assert (u_engine0.u_sequencer.last_slot == u_engine1.u_sequencer.last_slot);
    assert (u_engine0.u_sequencer.ahead_offset == u_engine1.u_sequencer.ahead_offset);
    assert (u_engine0.u_sequencer.ahead_row == u_engine1.u_sequencer.ahead_row);
    assert (u_engine0.u_sequencer.ahead_odd == u_engine1.u_sequencer.ahead_odd);
    assert (u_engine0.u_sequencer.next_top == u_engine1.u_sequencer.next_top);
    assert (u_engine0.u_sequencer.step_valid == u_engine1.u_sequencer.step_valid);
    assert (u_engine0.u_sequencer.step_bottom == u_engine1.u_sequencer.step_bottom);
    assert (u_engine0.u_sequencer.step_last == u_engine1.u_sequencer.step_last);
    assert (u_engine0.u_sequencer.step_offset == u_engine1.u_sequencer.step_offset);
    assert (u_engine0.u_sequencer.step_window == u_engine1.u_sequencer.step_window);
    assert (u_engine0.u_sequencer.alpha_read_row == u_engine1.u_sequencer.alpha_read_row);
    assert (u_engine0.u_sequencer.output_valid == u_engine1.u_sequencer.output_valid);
    assert (u_engine0.u_sequencer.output_last == u_engine1.u_sequencer.output_last);
    assert (u_engine0.u_sequencer.output_offset == u_engine1.u_sequencer.output_offset);
    assert (u_engine0.u_sequencer.apriori_read == u_engine1.u_sequencer.apriori_read);
    assert (u_engine0.u_soft_output.valid_2 == u_engine1.u_soft_output.valid_2);
    assert (u_engine0.u_soft_output.last_2 == u_engine1.u_soft_output.last_2);
    assert (u_engine0.u_soft_output.valid_3 == u_engine1.u_soft_output.valid_3);
    assert (u_engine0.u_soft_output.last_3 == u_engine1.u_soft_output.last_3);
    assert (u_engine0.u_soft_output.extrinsic_write == u_engine1.u_soft_output.extrinsic_write);
    assert (u_engine0.u_soft_output.done == u_engine1.u_soft_output.done);
    assert (u_engine0.u_soft_output.offset_2 == u_engine1.u_soft_output.offset_2);
    assert (u_engine0.u_soft_output.offset_3 == u_engine1.u_soft_output.offset_3);
    assert (u_engine0.u_soft_output.offset_4 == u_engine1.u_soft_output.offset_4);
    assert (u_engine0.u_clock_gate.u_cell.enable_latch == u_engine1.u_clock_gate.u_cell.enable_latch);
    assert (u_engine1.u_sequencer.busy == u_engine1_mutant.u_sequencer.busy);
    assert (u_engine1.u_sequencer.symbol_read == u_engine1_mutant.u_sequencer.symbol_read);
    assert (u_engine1.u_sequencer.read_offset == u_engine1_mutant.u_sequencer.read_offset);
    assert (u_engine1.u_sequencer.fetch_valid == u_engine1_mutant.u_sequencer.fetch_valid);
    assert (u_engine1.u_sequencer.fetch_owned == u_engine1_mutant.u_sequencer.fetch_owned);
    assert (u_engine1.u_sequencer.metric_valid == u_engine1_mutant.u_sequencer.metric_valid);
    assert (u_engine1.u_sequencer.parity_owned == u_engine1_mutant.u_sequencer.parity_owned);
    assert (u_engine1.u_sequencer.gamma_valid == u_engine1_mutant.u_sequencer.gamma_valid);
    assert (u_engine1.u_sequencer.forward_valid == u_engine1_mutant.u_sequencer.forward_valid);
    assert (u_engine1.u_sequencer.write_valid == u_engine1_mutant.u_sequencer.write_valid);
    assert (u_engine1.u_sequencer.write_index == u_engine1_mutant.u_sequencer.write_index);
    assert (u_engine1.u_sequencer.write_descending == u_engine1_mutant.u_sequencer.write_descending);
    assert (u_engine1.u_sequencer.ahead_run == u_engine1_mutant.u_sequencer.ahead_run);
    assert (u_engine1.u_sequencer.ahead_slot == u_engine1_mutant.u_sequencer.ahead_slot);
    assert (u_engine1.u_sequencer.ahead_position == u_engine1_mutant.u_sequencer.ahead_position);
    assert (u_engine1.u_sequencer.last_slot == u_engine1_mutant.u_sequencer.last_slot);
    assert (u_engine1.u_sequencer.ahead_row == u_engine1_mutant.u_sequencer.ahead_row);
    assert (u_engine1.u_sequencer.ahead_odd == u_engine1_mutant.u_sequencer.ahead_odd);
    assert (u_engine1.u_sequencer.step_valid == u_engine1_mutant.u_sequencer.step_valid);
    assert (u_engine1.u_sequencer.step_bottom == u_engine1_mutant.u_sequencer.step_bottom);
    assert (u_engine1.u_sequencer.step_last == u_engine1_mutant.u_sequencer.step_last);
    assert (u_engine1.u_sequencer.step_window == u_engine1_mutant.u_sequencer.step_window);
    assert (u_engine1.u_sequencer.alpha_read_row == u_engine1_mutant.u_sequencer.alpha_read_row);
    assert (u_engine1.u_sequencer.output_valid == u_engine1_mutant.u_sequencer.output_valid);
    assert (u_engine1.u_sequencer.output_last == u_engine1_mutant.u_sequencer.output_last);
    assert (u_engine1.u_sequencer.alpha_pending == u_engine1_mutant.u_sequencer.alpha_pending);
    assert (u_engine1.u_sequencer.normalize_input == u_engine1_mutant.u_sequencer.normalize_input);
    assert (u_engine1.u_sequencer.normalize_input_alpha == u_engine1_mutant.u_sequencer.normalize_input_alpha);
    assert (u_engine1.u_sequencer.end_window == u_engine1_mutant.u_sequencer.end_window);
    assert (u_engine1.u_sequencer.normalize_valid == u_engine1_mutant.u_sequencer.normalize_valid);
    assert (u_engine1.u_sequencer.normalize_alpha == u_engine1_mutant.u_sequencer.normalize_alpha);
    assert (u_engine1.u_sequencer.normalize_window == u_engine1_mutant.u_sequencer.normalize_window);
    assert (u_engine1.u_sequencer.nii_read == u_engine1_mutant.u_sequencer.nii_read);
    assert (u_engine1.u_sequencer.nii_write == u_engine1_mutant.u_sequencer.nii_write);
    assert (u_engine1.u_sequencer.nii_address == u_engine1_mutant.u_sequencer.nii_address);
    assert (u_engine1.u_sequencer.alpha_end_valid == u_engine1_mutant.u_sequencer.alpha_end_valid);
    assert (u_engine1.u_sequencer.beta_start_valid == u_engine1_mutant.u_sequencer.beta_start_valid);
    assert (u_engine1.u_soft_output.valid_2 == u_engine1_mutant.u_soft_output.valid_2);
    assert (u_engine1.u_soft_output.last_2 == u_engine1_mutant.u_soft_output.last_2);
    assert (u_engine1.u_soft_output.valid_3 == u_engine1_mutant.u_soft_output.valid_3);
    assert (u_engine1.u_soft_output.last_3 == u_engine1_mutant.u_soft_output.last_3);
    assert (u_engine1.u_soft_output.extrinsic_write == u_engine1_mutant.u_soft_output.extrinsic_write);
    assert (u_engine1.u_soft_output.done == u_engine1_mutant.u_soft_output.done);
    assert (u_engine1.u_clock_gate.u_cell.enable_latch == u_engine1_mutant.u_clock_gate.u_cell.enable_latch);
    assert (u_engine1.u_sequencer.apriori_read == u_engine1_mutant.u_sequencer.apriori_read);
    assert (g_crossbar[0].u_crossbar.read_swap_delay == g_crossbar[1].u_crossbar.read_swap_delay);
  end
  end

endmodule
