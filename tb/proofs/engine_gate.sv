// Engine control against an engine whose clock gate stays open

// Both engines take the reset, the half-iterations of tcd_control and the
// same data. Control starts a half-iteration only when none runs, so
// half_start never comes while the engines are busy.
module engine_gate #(
  parameter bit LEMMAS = 1'b1,
  parameter int ENGINE = 1,
  parameter bit CHECK_OFFSET = 1'b0
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        frame_arrives,
  input logic        sending,
  input logic        last_accepted,
  input logic        clear_request,
  input logic [31:0] symbol_data,
  input logic [27:0] apriori_data,
  input logic [63:0] alpha_init,
  input logic [63:0] beta_init
);

  logic       sync_rst_n;
  logic       async_rst_n;
  logic       half_start;
  logic [3:0] half_index;
  logic [1:0] half_done;
  logic [1:0] symbol_read;
  logic [8:0] symbol_address [2];
  logic [1:0] apriori_read;
  logic [8:0] apriori_offset [2];
  logic [1:0] extrinsic_write;
  logic [8:0] extrinsic_offset [2];
  logic [1:0] alpha_end_valid;
  logic [1:0] beta_start_valid;

  logic frame_loaded;
  logic load_busy;
  logic load_error;
  logic frame_release;

  tcd_reset_sync u_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (sync_rst_n),
    .async_rst_n (async_rst_n)
  );

  // A frame may be loaded at any time out of reset, and it stays loaded
  // until control releases it, as in the load unit.
  always_ff @(posedge core_clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      frame_loaded <= 1'b0;
    end else if (frame_release) begin
      frame_loaded <= 1'b0;
    end else if (frame_arrives) begin
      frame_loaded <= 1'b1;
    end
  end

  assign load_busy = frame_loaded;
  assign load_error = 1'b0;

  // the original's done stands for both engines
  tcd_control u_control (
    .clk           (core_clk),
    .rst_n         (async_rst_n),
    .sync_rst_n    (sync_rst_n),
    .frame_loaded  (frame_loaded),
    .load_busy     (load_busy),
    .load_error    (load_error),
    .frame_release (frame_release),
    .output_start  (),
    .sending       (sending),
    .last_accepted (last_accepted),
    .half_done     ({half_done[0], half_done[0]}),
    .half_start    (half_start),
    .half_index    (half_index),
    .half_end      (),
    .clear_request (clear_request),
    .clear_ack     (),
    .frame_done    (),
    .loading       (),
    .decoding      (),
    .frame_count   (),
    .error_count   ()
  );

  tcd_engine #(.ENGINE(ENGINE)) u_original (
    .clk(core_clk), .rst_n(async_rst_n), .scan_en(1'b0), .half_start(half_start), .half_index(half_index),
    .half_done(half_done[0]), .symbol_read(symbol_read[0]), .symbol_address(symbol_address[0]),
    .symbol_data(symbol_data), .apriori_read(apriori_read[0]), .apriori_offset(apriori_offset[0]),
    .apriori_data(apriori_data), .extrinsic_write(extrinsic_write[0]), .extrinsic_offset(extrinsic_offset[0]),
    .extrinsic_data(), .alpha_end_valid(alpha_end_valid[0]), .alpha_end(), .beta_start_valid(beta_start_valid[0]),
    .beta_start(), .alpha_init(alpha_init), .beta_init(beta_init)
  );

  tcd_engine_mutant #(.ENGINE(ENGINE)) u_mutant (
    .clk(core_clk), .rst_n(async_rst_n), .scan_en(1'b0), .half_start(half_start), .half_index(half_index),
    .half_done(half_done[1]), .symbol_read(symbol_read[1]), .symbol_address(symbol_address[1]),
    .symbol_data(symbol_data), .apriori_read(apriori_read[1]), .apriori_offset(apriori_offset[1]),
    .apriori_data(apriori_data), .extrinsic_write(extrinsic_write[1]), .extrinsic_offset(extrinsic_offset[1]),
    .extrinsic_data(), .alpha_end_valid(alpha_end_valid[1]), .alpha_end(), .beta_start_valid(beta_start_valid[1]),
    .beta_start(), .alpha_init(alpha_init), .beta_init(beta_init)
  );

  // NII RAM pins inside the engines
  logic [1:0] nii_read;
  logic [1:0] nii_write;
  logic [5:0] nii_address [2];

  assign nii_read = {u_mutant.nii_read, u_original.nii_read};
  assign nii_write = {u_mutant.nii_write, u_original.nii_write};
  assign nii_address[0] = u_original.nii_address;
  assign nii_address[1] = u_mutant.nii_address;

  always_comb begin
    assert (half_done[0] == half_done[1]);
    assert (symbol_read[0] == symbol_read[1]);
    assert (apriori_read[0] == apriori_read[1]);
    assert (extrinsic_write[0] == extrinsic_write[1]);
    assert (alpha_end_valid[0] == alpha_end_valid[1]);
    assert (beta_start_valid[0] == beta_start_valid[1]);
    assert (nii_read[0] == nii_read[1]);
    assert (nii_write[0] == nii_write[1]);
    if (symbol_read[0]) assert (symbol_address[0] == symbol_address[1]);
    if (apriori_read[0]) assert (apriori_offset[0] == apriori_offset[1]);
    if (extrinsic_write[0]) assert (extrinsic_offset[0] == extrinsic_offset[1]);
    if (nii_read[0] || nii_write[0]) assert (nii_address[0] == nii_address[1]);
  end

  // with CHECK_OFFSET, the step-ahead offset itself never differs
  if (CHECK_OFFSET) begin : g_offset
    always_comb begin
      assert (u_original.u_sequencer.ahead_offset == u_mutant.u_sequencer.ahead_offset);
      assert (extrinsic_offset[0] == extrinsic_offset[1]);
    end
  end

  if (LEMMAS) begin : g_lemmas

  // lemmas for induction
  wire       run = u_original.u_sequencer.ahead_run;
  wire [5:0] slot = u_original.u_sequencer.ahead_slot;
  wire [4:0] position = u_original.u_sequencer.ahead_position;
  wire       busy = u_original.u_sequencer.busy;

  wire [9:0] count = 10'(16 * slot) + 10'(position);
  wire       seq_symbol_read = u_original.u_sequencer.symbol_read;
  wire [8:0] seq_read_offset = u_original.u_sequencer.read_offset;
  wire       seq_fetch_valid = u_original.u_sequencer.fetch_valid;
  wire       seq_metric_valid = u_original.u_sequencer.metric_valid;
  wire       seq_gamma_valid = u_original.u_sequencer.gamma_valid;
  wire       seq_forward_valid = u_original.u_sequencer.forward_valid;
  wire       seq_write_valid = u_original.u_sequencer.write_valid;

  always_comb begin
    if (run) begin
      assert (seq_symbol_read == (count <= 10'd507));
      assert (seq_read_offset == (seq_symbol_read ? 9'(count + 10'd4) : 9'd0));
      assert (seq_fetch_valid == (count <= 10'd508));
      assert (seq_metric_valid == (count <= 10'd509));
      assert (seq_gamma_valid == (count <= 10'd510));
      assert (seq_forward_valid == (count <= 10'd511));
      assert (seq_write_valid == (count >= 10'd1 && count <= 10'd512));
    end else if (seq_symbol_read) begin
      assert (seq_read_offset <= 9'd3);
      assert (seq_fetch_valid == (seq_read_offset >= 9'd1));
      assert (seq_metric_valid == (seq_read_offset >= 9'd2));
      assert (seq_gamma_valid == (seq_read_offset >= 9'd3));
      assert (!seq_forward_valid && !seq_write_valid);
    end else begin
      assert (!seq_fetch_valid && !seq_metric_valid && !seq_gamma_valid && !seq_forward_valid && !seq_write_valid);
    end
  end

  wire [4:0] chain = {u_original.u_sequencer.step_last, u_original.u_sequencer.output_last,
                      u_original.u_soft_output.last_2, u_original.u_soft_output.last_3, u_original.u_soft_output.done};

  always_comb begin
    if (busy && !run && !seq_symbol_read) assert (chain != 5'd0 && (chain & (chain - 5'd1)) == 5'd0);
    if (run || seq_symbol_read) assert (chain == 5'd0);
    if (!busy) assert (!run && !seq_symbol_read && chain == 5'd0);
    if (!seq_symbol_read) assert (seq_read_offset == 9'd0);
    if (u_original.u_sequencer.step_last) assert (u_original.u_sequencer.step_valid);
    if (u_original.u_sequencer.output_last) assert (u_original.u_sequencer.output_valid);
    if (u_original.u_soft_output.last_2) assert (u_original.u_soft_output.valid_2);
  end

  always_comb begin
    assert (!(u_original.u_sequencer.load_start && run));
    assert (run || !u_original.u_sequencer.ahead_offset[8]);
    assert (!run || slot <= 6'd32);
    assert (!run || u_original.u_sequencer.next_top == 10'(15 + 16 * slot));
    assert (!run || u_original.u_sequencer.last_slot == (slot == 6'd32));
    assert (!run || busy);
    assert (!run || position <= 5'd15);
    assert (!(run && (u_original.u_sequencer.step_last || u_original.u_sequencer.output_last || u_original.u_soft_output.last_2 || u_original.u_soft_output.last_3 || u_original.u_soft_output.done)));
    assert (!u_control.half_start || !busy);
    assert (!busy || u_control.decoding);
    assert (!u_control.half_start || u_control.decoding);
    assert (!(u_control.half_start && u_original.u_soft_output.done));
    assert (!u_original.u_soft_output.done || busy);
    assert (!u_control.decoding || busy || u_control.half_start);
  end


  // the mutant's registers follow the original's
  always_comb begin
    assert (u_original.u_sequencer.busy == u_mutant.u_sequencer.busy);
    assert (u_original.u_sequencer.symbol_read == u_mutant.u_sequencer.symbol_read);
    assert (u_original.u_sequencer.apriori_read == u_mutant.u_sequencer.apriori_read);
    assert (u_original.u_sequencer.read_offset == u_mutant.u_sequencer.read_offset);
    assert (u_original.u_sequencer.fetch_valid == u_mutant.u_sequencer.fetch_valid);
    assert (u_original.u_sequencer.metric_valid == u_mutant.u_sequencer.metric_valid);
    assert (u_original.u_sequencer.gamma_valid == u_mutant.u_sequencer.gamma_valid);
    assert (u_original.u_sequencer.forward_valid == u_mutant.u_sequencer.forward_valid);
    assert (u_original.u_sequencer.write_valid == u_mutant.u_sequencer.write_valid);
    assert (u_original.u_sequencer.write_index == u_mutant.u_sequencer.write_index);
    assert (u_original.u_sequencer.write_descending == u_mutant.u_sequencer.write_descending);
    assert (u_original.u_sequencer.ahead_run == u_mutant.u_sequencer.ahead_run);
    assert (u_original.u_sequencer.ahead_slot == u_mutant.u_sequencer.ahead_slot);
    assert (u_original.u_sequencer.ahead_position == u_mutant.u_sequencer.ahead_position);
    assert (u_original.u_sequencer.last_slot == u_mutant.u_sequencer.last_slot);
    assert (u_original.u_sequencer.ahead_offset == u_mutant.u_sequencer.ahead_offset);
    assert (u_original.u_sequencer.ahead_row == u_mutant.u_sequencer.ahead_row);
    assert (u_original.u_sequencer.ahead_odd == u_mutant.u_sequencer.ahead_odd);
    assert (u_original.u_sequencer.next_top == u_mutant.u_sequencer.next_top);
    assert (u_original.u_sequencer.step_valid == u_mutant.u_sequencer.step_valid);
    assert (u_original.u_sequencer.step_bottom == u_mutant.u_sequencer.step_bottom);
    assert (u_original.u_sequencer.step_last == u_mutant.u_sequencer.step_last);
    assert (u_original.u_sequencer.step_offset == u_mutant.u_sequencer.step_offset);
    assert (u_original.u_sequencer.alpha_read_row == u_mutant.u_sequencer.alpha_read_row);
    assert (u_original.u_sequencer.output_valid == u_mutant.u_sequencer.output_valid);
    assert (u_original.u_sequencer.output_last == u_mutant.u_sequencer.output_last);
    assert (u_original.u_sequencer.output_offset == u_mutant.u_sequencer.output_offset);
    assert (u_original.u_sequencer.alpha_pending == u_mutant.u_sequencer.alpha_pending);
    assert (u_original.u_sequencer.normalize_input == u_mutant.u_sequencer.normalize_input);
    assert (u_original.u_sequencer.normalize_input_alpha == u_mutant.u_sequencer.normalize_input_alpha);
    assert (u_original.u_sequencer.normalize_valid == u_mutant.u_sequencer.normalize_valid);
    assert (u_original.u_sequencer.normalize_alpha == u_mutant.u_sequencer.normalize_alpha);
    assert (u_original.u_sequencer.nii_read == u_mutant.u_sequencer.nii_read);
    assert (u_original.u_sequencer.nii_write == u_mutant.u_sequencer.nii_write);
    assert (u_original.u_sequencer.nii_address == u_mutant.u_sequencer.nii_address);
    assert (u_original.u_sequencer.alpha_end_valid == u_mutant.u_sequencer.alpha_end_valid);
    assert (u_original.u_sequencer.beta_start_valid == u_mutant.u_sequencer.beta_start_valid);
    assert (u_original.u_soft_output.valid_2 == u_mutant.u_soft_output.valid_2);
    assert (u_original.u_soft_output.last_2 == u_mutant.u_soft_output.last_2);
    assert (u_original.u_soft_output.valid_3 == u_mutant.u_soft_output.valid_3);
    assert (u_original.u_soft_output.last_3 == u_mutant.u_soft_output.last_3);
    assert (u_original.u_soft_output.extrinsic_write == u_mutant.u_soft_output.extrinsic_write);
    assert (u_original.u_soft_output.done == u_mutant.u_soft_output.done);
  end


  // an idle engine is at rest: another clock edge changes no control register
  always_comb begin
    if (!busy) begin
      assert (u_original.u_sequencer.step_offset == u_original.u_sequencer.ahead_offset);
      assert (u_original.u_sequencer.output_offset == u_original.u_sequencer.step_offset);
      assert (u_original.u_sequencer.alpha_read_row == u_original.u_sequencer.ahead_row);
      assert (!u_original.u_sequencer.step_valid && !u_original.u_sequencer.step_bottom);
      assert (!u_original.u_sequencer.output_valid);
      assert (!u_original.u_soft_output.valid_2 && !u_original.u_soft_output.valid_3);
      assert (!u_original.u_soft_output.extrinsic_write);
      assert (u_original.u_sequencer.write_index == '0 && !u_original.u_sequencer.write_descending);
      assert (!u_original.u_sequencer.normalize_input && !u_original.u_sequencer.normalize_input_alpha);
      assert (!u_original.u_sequencer.normalize_valid && !u_original.u_sequencer.normalize_alpha);
      assert (!u_original.u_sequencer.alpha_pending);
      assert (!u_original.u_sequencer.nii_read && !u_original.u_sequencer.nii_write);
      assert (!u_original.u_sequencer.alpha_end_valid && !u_original.u_sequencer.beta_start_valid);
      if (!u_control.half_start) assert (u_original.u_sequencer.nii_address == 6'(6'(half_index[0] * 32) + u_original.u_sequencer.ahead_slot));
      assert (!u_original.u_sequencer.apriori_read);
    end
  end

  // the slot counters rest at 0 or 33 between runs, and a priori reads come with symbol reads
  always_comb begin
    if (!run) assert (position == 5'd0 && (slot == 6'd0 || slot == 6'd33));
    if (u_original.u_sequencer.apriori_read) assert (seq_symbol_read);
  end

  // the last window end passes the normalizer while the run drains
  wire normalize_input = u_original.u_sequencer.normalize_input;
  wire normalize_valid = u_original.u_sequencer.normalize_valid;

  always_comb begin
    if (run) begin
      assert (u_original.u_sequencer.step_bottom == (count >= 10'd32 && count[3:0] == 4'd0));
      assert (normalize_input == (count >= 10'd33 && count[3:0] == 4'd1));
      assert (normalize_valid == (count >= 10'd34 && count[3:0] == 4'd2));
    end else if (chain == 5'd0) begin
      assert (!u_original.u_sequencer.step_bottom);
    end
    if (!run) begin
      assert (normalize_input == chain[3]);
      assert (normalize_valid == chain[2]);
      if (chain[4]) assert (u_original.u_sequencer.step_bottom);
    end
  end

  // the valid flags of the step and soft-output pipeline
  wire step_valid = u_original.u_sequencer.step_valid;
  wire output_valid = u_original.u_sequencer.output_valid;
  wire valid_2 = u_original.u_soft_output.valid_2;
  wire valid_3 = u_original.u_soft_output.valid_3;
  wire written = u_original.u_soft_output.extrinsic_write;

  always_comb begin
    if (run) begin
      assert (step_valid == (count >= 10'd17));
      assert (output_valid == (count >= 10'd18));
      assert (valid_2 == (count >= 10'd19));
      assert (valid_3 == (count >= 10'd20));
      assert (written == (count >= 10'd21));
    end else begin
      assert (step_valid == chain[4]);
      assert (output_valid == (chain[4] || chain[3]));
      assert (valid_2 == (chain[4] || chain[3] || chain[2]));
      assert (valid_3 == (chain[4] || chain[3] || chain[2] || chain[1]));
      assert (written == (chain != 5'd0));
    end
  end

  // the step registers settle while the last window drains
  always_comb begin
    if ((chain & 5'b01111) != 5'd0) assert (u_original.u_sequencer.step_offset == u_original.u_sequencer.ahead_offset);
    if ((chain & 5'b00111) != 5'd0) assert (u_original.u_sequencer.output_offset == u_original.u_sequencer.step_offset);
    if ((chain & 5'b01111) != 5'd0) assert (u_original.u_sequencer.alpha_read_row == u_original.u_sequencer.ahead_row);
    if (chain != 5'd0) assert (!u_original.u_sequencer.step_bottom || u_original.u_sequencer.step_last);
  end

  // engine 1 never passes the forward end
  always_comb begin
    if (ENGINE == 1) begin
      assert (!u_original.u_sequencer.alpha_pending && !u_original.u_sequencer.normalize_input_alpha);
      assert (!u_original.u_sequencer.normalize_alpha);
    end
  end

  // registers that idle edges move agree again a few edges into a half-iteration
  wire [8:0] started = (run || chain != 5'd0) ? 9'd511 : (seq_symbol_read ? seq_read_offset : 9'd0);

  always_comb begin
    if (busy && started >= 9'd1) begin
      assert (u_original.u_sequencer.step_window == u_mutant.u_sequencer.step_window);
      assert (u_original.u_soft_output.offset_2 == u_mutant.u_soft_output.offset_2);
      assert (u_original.u_sequencer.fetch_owned == u_mutant.u_sequencer.fetch_owned);
    end
    if (busy && started >= 9'd2) begin
      assert (u_original.u_sequencer.end_window == u_mutant.u_sequencer.end_window);
      assert (u_original.u_soft_output.offset_3 == u_mutant.u_soft_output.offset_3);
      assert (u_original.u_sequencer.parity_owned == u_mutant.u_sequencer.parity_owned);
    end
    if (busy && started >= 9'd3) begin
      assert (u_original.u_sequencer.normalize_window == u_mutant.u_sequencer.normalize_window);
      assert (u_original.u_soft_output.offset_4 == u_mutant.u_soft_output.offset_4);
    end
  end

  end

`ifdef DATA_SIDE
`define ORIGINAL_ENGINE u_original
`define MUTANT_ENGINE u_mutant
`include "engine_data.svh"
`endif

endmodule
