// Interleaved symbol writes against a load unit mutant

// One interleaved RAM word is watched: the location of a natural position
// chosen freely at the first edge. A shadow register follows every write to
// it, in the original and in the mutant. Every engine read of the word must
// find both shadows equal, so the RAMs return the same symbol.
module symbol_write #(
  parameter bit SHADOW_ONLY = 1'b0
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        sym_valid,
  input logic [31:0] sym_data,
  input logic        sym_last,
  input logic        enable,
  input logic        sending,
  input logic        last_accepted,
  input logic        clear_request,
  input logic [31:0] symbol_data,
  input logic [27:0] apriori_data,
  input logic [63:0] alpha_init,
  input logic [63:0] beta_init,
  input logic [9:0]  watch_choice
);

  logic       sync_rst_n;
  logic       async_rst_n;
  logic       half_start;
  logic [3:0] half_index;
  logic       half_done;
  logic       frame_release;
  logic       symbol_read;
  logic [8:0] symbol_address;

  logic [1:0]       sym_ready;
  logic [1:0]       frame_loaded;
  logic [1:0]       load_busy;
  logic [1:0]       load_error;
  logic [1:0][1:0]  natural_write;
  logic [1:0][8:0]  natural_address;
  logic [1:0][1:0]  interleaved_write;
  logic [1:0][8:0]  interleaved_address;
  logic [1:0][31:0] write_data;

  tcd_reset_sync u_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (sync_rst_n),
    .async_rst_n (async_rst_n)
  );

  tcd_control u_control (
    .clk           (core_clk),
    .rst_n         (async_rst_n),
    .sync_rst_n    (sync_rst_n),
    .frame_loaded  (frame_loaded[0]),
    .load_busy     (load_busy[0]),
    .load_error    (load_error[0]),
    .frame_release (frame_release),
    .output_start  (),
    .sending       (sending),
    .last_accepted (last_accepted),
    .half_done     ({half_done, half_done}),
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

  tcd_load u_original (
    .clk(core_clk), .rst_n(async_rst_n), .sync_rst_n(sync_rst_n), .sym_valid(sym_valid), .sym_ready(sym_ready[0]),
    .sym_data(sym_data), .sym_last(sym_last), .enable(enable), .frame_release(frame_release),
    .frame_loaded(frame_loaded[0]), .load_busy(load_busy[0]), .load_error(load_error[0]),
    .natural_write(natural_write[0]), .natural_address(natural_address[0]),
    .interleaved_write(interleaved_write[0]), .interleaved_address(interleaved_address[0]),
    .write_data(write_data[0])
  );

  // the mutant takes the original's sym_ready, as the port is one
  tcd_load_mutant u_mutant (
    .clk(core_clk), .rst_n(async_rst_n), .sync_rst_n(sync_rst_n), .sym_valid(sym_valid), .sym_ready(sym_ready[1]),
    .sym_data(sym_data), .sym_last(sym_last), .enable(enable), .frame_release(frame_release),
    .frame_loaded(frame_loaded[1]), .load_busy(load_busy[1]), .load_error(load_error[1]),
    .natural_write(natural_write[1]), .natural_address(natural_address[1]),
    .interleaved_write(interleaved_write[1]), .interleaved_address(interleaved_address[1]),
    .write_data(write_data[1])
  );

  // engine 1 stands for both, which read the same offsets of their own RAMs
  tcd_engine #(.ENGINE(1)) u_engine (
    .clk(core_clk), .rst_n(async_rst_n), .scan_en(1'b0), .half_start(half_start), .half_index(half_index),
    .half_done(half_done), .symbol_read(symbol_read), .symbol_address(symbol_address),
    .symbol_data(symbol_data), .apriori_read(), .apriori_offset(), .apriori_data(apriori_data),
    .extrinsic_write(), .extrinsic_offset(), .extrinsic_data(), .alpha_end_valid(), .alpha_end(),
    .beta_start_valid(), .beta_start(), .alpha_init(alpha_init), .beta_init(beta_init)
  );

  // choose the watched word at the first edge
  logic       chosen = 1'b0;
  logic [9:0] watch = '0;
  logic [9:0] location;

  always_ff @(posedge core_clk) begin
    if (!chosen) begin
      watch <= watch_choice;
      chosen <= 1'b1;
    end
  end

  tcd_deinterleaver u_location (
    .position      (watch),
    .deinterleaved (location)
  );

  // follow the writes to the watched word
  logic [1:0][31:0] shadow;

  for (genvar copy = 0; copy < 2; copy++) begin : g_shadow
    always_ff @(posedge core_clk) begin
      if (interleaved_write[copy][location[9]] && interleaved_address[copy] == location[8:0]) begin
        shadow[copy] <= write_data[copy];
      end
    end
  end

  // every read of the word finds the same symbol in both
  always_comb begin
    if (chosen && symbol_read && half_index[0] && symbol_address == location[8:0]) begin
      assert (shadow[0] == shadow[1]);
    end
    if (symbol_read) begin
      assert (interleaved_write[1] == 2'b00);
    end
  end

  // the watched word in flight
  logic mismatch;
  assign mismatch = shadow[0] != shadow[1];

  wire watch_accepted = u_original.input_valid && u_original.input_ready && u_original.input_position == watch;
  wire watch_writing = interleaved_write[0][location[9]] && interleaved_address[0] == location[8:0];

  // a stale word is written again before the frame that holds it is decoded
  always_comb begin
    if (!chosen) assert (!mismatch && interleaved_write[0] == 2'b00 && interleaved_write[1] == 2'b00);
    if (chosen && mismatch) begin
      assert (!u_control.decoding);
      assert (!frame_loaded[0] || watch_writing);
      assert (watch_writing || watch_accepted || (!u_original.frame_held && u_original.position <= watch));
    end
  end

  if (!SHADOW_ONLY) begin : g_claims

  // every other output of the load unit is the same, and the interleaved
  // write enables too once the clear is released
  always_comb begin
    assert (sym_ready[0] == sym_ready[1]);
    assert (frame_loaded[0] == frame_loaded[1]);
    assert (load_busy[0] == load_busy[1]);
    assert (load_error[0] == load_error[1]);
    assert (natural_write[0] == natural_write[1]);
    assert (natural_address[0] == natural_address[1]);
    assert (interleaved_address[0] == interleaved_address[1]);
    assert (write_data[0] == write_data[1]);
    if (async_rst_n) begin
      assert (interleaved_write[0] == interleaved_write[1]);
    end
  end

  // lemmas for induction
  wire       run = u_engine.u_sequencer.ahead_run;
  wire [5:0] slot = u_engine.u_sequencer.ahead_slot;
  wire [4:0] position = u_engine.u_sequencer.ahead_position;
  wire       busy = u_engine.u_sequencer.busy;

  wire [9:0] count = 10'(16 * slot) + 10'(position);
  wire       seq_symbol_read = u_engine.u_sequencer.symbol_read;
  wire [8:0] seq_read_offset = u_engine.u_sequencer.read_offset;
  wire       seq_fetch_valid = u_engine.u_sequencer.fetch_valid;
  wire       seq_metric_valid = u_engine.u_sequencer.metric_valid;
  wire       seq_gamma_valid = u_engine.u_sequencer.gamma_valid;
  wire       seq_forward_valid = u_engine.u_sequencer.forward_valid;
  wire       seq_write_valid = u_engine.u_sequencer.write_valid;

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

  wire [4:0] chain = {u_engine.u_sequencer.step_last, u_engine.u_sequencer.output_last,
                      u_engine.u_soft_output.last_2, u_engine.u_soft_output.last_3, u_engine.u_soft_output.done};

  always_comb begin
    if (busy && !run && !seq_symbol_read) assert (chain != 5'd0 && (chain & (chain - 5'd1)) == 5'd0);
    if (run || seq_symbol_read) assert (chain == 5'd0);
    if (!busy) assert (!run && !seq_symbol_read && chain == 5'd0);
    if (!seq_symbol_read) assert (seq_read_offset == 9'd0);
    if (u_engine.u_sequencer.step_last) assert (u_engine.u_sequencer.step_valid);
    if (u_engine.u_sequencer.output_last) assert (u_engine.u_sequencer.output_valid);
    if (u_engine.u_soft_output.last_2) assert (u_engine.u_soft_output.valid_2);
  end

  always_comb begin
    assert (!(u_engine.u_sequencer.load_start && run));
    assert (run || !u_engine.u_sequencer.ahead_offset[8]);
    assert (!run || slot <= 6'd32);
    assert (!run || u_engine.u_sequencer.next_top == 10'(15 + 16 * slot));
    assert (!run || u_engine.u_sequencer.last_slot == (slot == 6'd32));
    assert (!run || busy);
    assert (!run || position <= 5'd15);
    assert (!(run && (u_engine.u_sequencer.step_last || u_engine.u_sequencer.output_last || u_engine.u_soft_output.last_2 || u_engine.u_soft_output.last_3 || u_engine.u_soft_output.done)));
    assert (!u_control.half_start || !busy);
    assert (!busy || u_control.decoding);
    assert (!u_control.half_start || u_control.decoding);
    assert (!(u_control.half_start && u_engine.u_soft_output.done));
    assert (!u_engine.u_soft_output.done || busy);
    assert (!u_control.decoding || busy || u_control.half_start);
  end


  // an idle engine is at rest: another clock edge changes no control register
  always_comb begin
    if (!busy) begin
      assert (u_engine.u_sequencer.step_offset == u_engine.u_sequencer.ahead_offset);
      assert (u_engine.u_sequencer.output_offset == u_engine.u_sequencer.step_offset);
      assert (u_engine.u_sequencer.alpha_read_row == u_engine.u_sequencer.ahead_row);
      assert (!u_engine.u_sequencer.step_valid && !u_engine.u_sequencer.step_bottom);
      assert (!u_engine.u_sequencer.output_valid);
      assert (!u_engine.u_soft_output.valid_2 && !u_engine.u_soft_output.valid_3);
      assert (!u_engine.u_soft_output.extrinsic_write);
      assert (u_engine.u_sequencer.write_index == '0 && !u_engine.u_sequencer.write_descending);
      assert (!u_engine.u_sequencer.normalize_input && !u_engine.u_sequencer.normalize_input_alpha);
      assert (!u_engine.u_sequencer.normalize_valid && !u_engine.u_sequencer.normalize_alpha);
      assert (!u_engine.u_sequencer.alpha_pending);
      assert (!u_engine.u_sequencer.nii_read && !u_engine.u_sequencer.nii_write);
      assert (!u_engine.u_sequencer.alpha_end_valid && !u_engine.u_sequencer.beta_start_valid);
      if (!u_control.half_start) assert (u_engine.u_sequencer.nii_address == 6'(6'(half_index[0] * 32) + u_engine.u_sequencer.ahead_slot));
      assert (!u_engine.u_sequencer.apriori_read);
    end
  end

  // the slot counters rest at 0 or 33 between runs, and a priori reads come with symbol reads
  always_comb begin
    if (!run) assert (position == 5'd0 && (slot == 6'd0 || slot == 6'd33));
    if (u_engine.u_sequencer.apriori_read) assert (seq_symbol_read);
  end

  // the last window end passes the normalizer while the run drains
  wire normalize_input = u_engine.u_sequencer.normalize_input;
  wire normalize_valid = u_engine.u_sequencer.normalize_valid;

  always_comb begin
    if (run) begin
      assert (u_engine.u_sequencer.step_bottom == (count >= 10'd32 && count[3:0] == 4'd0));
      assert (normalize_input == (count >= 10'd33 && count[3:0] == 4'd1));
      assert (normalize_valid == (count >= 10'd34 && count[3:0] == 4'd2));
    end else if (chain == 5'd0) begin
      assert (!u_engine.u_sequencer.step_bottom);
    end
    if (!run) begin
      assert (normalize_input == chain[3]);
      assert (normalize_valid == chain[2]);
      if (chain[4]) assert (u_engine.u_sequencer.step_bottom);
    end
  end

  // the valid flags of the step and soft-output pipeline
  wire step_valid = u_engine.u_sequencer.step_valid;
  wire output_valid = u_engine.u_sequencer.output_valid;
  wire valid_2 = u_engine.u_soft_output.valid_2;
  wire valid_3 = u_engine.u_soft_output.valid_3;
  wire written = u_engine.u_soft_output.extrinsic_write;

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
    if ((chain & 5'b01111) != 5'd0) assert (u_engine.u_sequencer.step_offset == u_engine.u_sequencer.ahead_offset);
    if ((chain & 5'b00111) != 5'd0) assert (u_engine.u_sequencer.output_offset == u_engine.u_sequencer.step_offset);
    if ((chain & 5'b01111) != 5'd0) assert (u_engine.u_sequencer.alpha_read_row == u_engine.u_sequencer.ahead_row);
    if (chain != 5'd0) assert (!u_engine.u_sequencer.step_bottom || u_engine.u_sequencer.step_last);
  end

  // engine 1 never passes the forward end
  always_comb begin
    if (1) begin
      assert (!u_engine.u_sequencer.alpha_pending && !u_engine.u_sequencer.normalize_input_alpha);
      assert (!u_engine.u_sequencer.normalize_alpha);
    end
  end


  // the two load units agree but for the interleaved enables in a clear
  always_comb begin
    assert (u_original.sym_ready == u_mutant.sym_ready);
    assert (u_original.frame_held == u_mutant.frame_held);
    assert (u_original.position == u_mutant.position);
    assert (u_original.input_valid == u_mutant.input_valid);
    assert (u_original.input_ready == u_mutant.input_ready);
    assert (u_original.input_data == u_mutant.input_data);
    assert (u_original.input_last == u_mutant.input_last);
    assert (u_original.input_position == u_mutant.input_position);
    assert (natural_write[0] == natural_write[1]);
    assert (u_original.load_error == u_mutant.load_error);
    assert (u_original.frame_loaded == u_mutant.frame_loaded);
    assert (natural_address[0] == natural_address[1]);
    assert (interleaved_address[0] == interleaved_address[1]);
    assert (write_data[0] == write_data[1]);
    if (async_rst_n) assert (interleaved_write[0] == interleaved_write[1]);
    if (!async_rst_n) assert (interleaved_write[0] == 2'b00);
  end

  // the domain registers that take their reset through D are at rest in a clear
  always_comb begin
    if (!async_rst_n) begin
      assert (u_original.position == '0 && !u_original.frame_held && !u_original.sym_ready);
      assert (!u_control.decoding);
    end
  end

  // the registered stream follows the position count
  wire input_accept = u_original.input_valid && u_original.input_ready;

  always_comb begin
    if (input_accept)
      assert (u_original.position == ((u_original.input_last || u_original.input_position == 10'd1023) ? 10'd0 : u_original.input_position + 10'd1));
    if (input_accept && u_original.input_position == 10'd1023) assert (u_original.frame_held);
    if (u_original.position != '0) assert (u_original.sym_ready);
    if (u_original.frame_held && frame_loaded[0]) assert (!input_accept);
  end

  // a loaded frame is held, and a held frame stops the stream
  always_comb begin
    if (frame_loaded[0]) assert (u_original.frame_held);
    if (u_control.decoding) assert (frame_loaded[0]);
    if (u_original.frame_held) assert (u_original.position == '0 && !u_original.sym_ready);
    if (u_original.frame_held && !frame_loaded[0])
      assert (u_original.input_valid && u_original.input_ready && u_original.input_position == 10'd1023);
    if (u_control.decoding)
      assert (!(u_original.input_valid && u_original.input_ready) && interleaved_write[0] == 2'b00);
  end

  end

endmodule
