// Half-iteration end proof

module half_end_proof #(
  parameter int VARIANT = 0
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic frame_loaded,
  input logic load_busy,
  input logic load_error,
  input logic sending,
  input logic last_accepted,
  input logic clear_request
);

  logic        sync_rst_n;
  logic        async_rst_n;
  logic        half_start;
  logic [3:0]  half_index;
  logic        half_end;
  logic        done;
  logic [1:0]  half_done;
  logic        decoding;
  logic        other_half_end;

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
    .frame_loaded  (frame_loaded),
    .load_busy     (load_busy),
    .load_error    (load_error),
    .frame_release (),
    .output_start  (),
    .sending       (sending),
    .last_accepted (last_accepted),
    .half_done     (half_done),
    .half_start    (half_start),
    .half_index    (half_index),
    .half_end      (half_end),
    .clear_request (clear_request),
    .clear_ack     (),
    .frame_done    (),
    .loading       (),
    .decoding      (decoding),
    .frame_count   (),
    .error_count   ()
  );

  // Engine 1 alone, with its done taken for both engines as done_pair shows.
  // Its data inputs are free.
  tcd_engine #(
    .ENGINE (1)
  ) u_engine (
    .clk              (core_clk),
    .rst_n            (async_rst_n),
    .scan_en          (1'b0),
    .half_start       (half_start),
    .half_index       (half_index),
    .half_done        (done),
    .symbol_read      (),
    .symbol_address   (),
    .symbol_data      (),
    .apriori_read     (),
    .apriori_offset   (),
    .apriori_data     (),
    .extrinsic_write  (),
    .extrinsic_offset (),
    .extrinsic_data   (),
    .alpha_end_valid  (),
    .alpha_end        (),
    .beta_start_valid (),
    .beta_start       (),
    .alpha_init       (),
    .beta_init        ()
  );

  assign half_done = {done, done};

  // Form half_end as the mutant does (engine 1's done alone), or as a variant
  // that changes the block (decoding alone).
  assign other_half_end = (VARIANT == 0) ? half_done[1] : decoding;

  // compare at every core_clk edge, where the control and the crossing take half_end
  always @(posedge core_clk) begin
    assert (other_half_end == half_end);
  end

endmodule
