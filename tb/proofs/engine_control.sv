// Engine control against a sequencer mutant

// Both engines share the clock, the reset pin and every input, and the macro
// and data inputs are free. The engine's control outputs must agree at every
// core_clk edge. The RAM offsets and the NII address count only while their
// enables are set.
module engine_control (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        half_start,
  input logic [3:0]  half_index,
  input logic [31:0] symbol_data,
  input logic [27:0] apriori_data,
  input logic [63:0] alpha_init,
  input logic [63:0] beta_init
);

  logic       sync_rst_n;
  logic       async_rst_n;
  logic [1:0] half_done;
  logic [1:0] symbol_read;
  logic [8:0] symbol_address [2];
  logic [1:0] apriori_read;
  logic [8:0] apriori_offset [2];
  logic [1:0] extrinsic_write;
  logic [8:0] extrinsic_offset [2];
  logic [1:0] alpha_end_valid;
  logic [1:0] beta_start_valid;

  tcd_reset_sync u_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (sync_rst_n),
    .async_rst_n (async_rst_n)
  );

  tcd_engine #(
    .ENGINE (1)
  ) u_original (
    .clk              (core_clk),
    .rst_n            (async_rst_n),
    .scan_en          (1'b0),
    .half_start       (half_start),
    .half_index       (half_index),
    .half_done        (half_done[0]),
    .symbol_read      (symbol_read[0]),
    .symbol_address   (symbol_address[0]),
    .symbol_data      (symbol_data),
    .apriori_read     (apriori_read[0]),
    .apriori_offset   (apriori_offset[0]),
    .apriori_data     (apriori_data),
    .extrinsic_write  (extrinsic_write[0]),
    .extrinsic_offset (extrinsic_offset[0]),
    .extrinsic_data   (),
    .alpha_end_valid  (alpha_end_valid[0]),
    .alpha_end        (),
    .beta_start_valid (beta_start_valid[0]),
    .beta_start       (),
    .alpha_init       (alpha_init),
    .beta_init        (beta_init)
  );

  tcd_engine_mutant #(
    .ENGINE (1)
  ) u_mutant (
    .clk              (core_clk),
    .rst_n            (async_rst_n),
    .scan_en          (1'b0),
    .half_start       (half_start),
    .half_index       (half_index),
    .half_done        (half_done[1]),
    .symbol_read      (symbol_read[1]),
    .symbol_address   (symbol_address[1]),
    .symbol_data      (symbol_data),
    .apriori_read     (apriori_read[1]),
    .apriori_offset   (apriori_offset[1]),
    .apriori_data     (apriori_data),
    .extrinsic_write  (extrinsic_write[1]),
    .extrinsic_offset (extrinsic_offset[1]),
    .extrinsic_data   (),
    .alpha_end_valid  (alpha_end_valid[1]),
    .alpha_end        (),
    .beta_start_valid (beta_start_valid[1]),
    .beta_start       (),
    .alpha_init       (alpha_init),
    .beta_init        (beta_init)
  );

  // Start a half-iteration only while the original engine is idle, and change
  // half_index only with half_start, as the control unit does (its own
  // assertions and the sequencer's check both).
  logic [3:0] previous_index;

  always @(posedge core_clk) begin
    previous_index <= half_index;
  end

  always_comb begin
    assume (!(half_start && u_original.u_sequencer.busy));
    if (!half_start) begin
      assume (half_index == previous_index);
    end
  end

  // NII RAM pins inside the engines
  logic [1:0] nii_read;
  logic [1:0] nii_write;
  logic [5:0] nii_address [2];

  assign nii_read = {u_mutant.nii_read, u_original.nii_read};
  assign nii_write = {u_mutant.nii_write, u_original.nii_write};
  assign nii_address[0] = u_original.nii_address;
  assign nii_address[1] = u_mutant.nii_address;

  always @(posedge core_clk) begin
    assert (nii_read[0] == nii_read[1]);
    assert (nii_write[0] == nii_write[1]);
    if (nii_read[0] || nii_write[0]) begin
      assert (nii_address[0] == nii_address[1]);
    end
  end

  always @(posedge core_clk) begin
    assert (half_done[0] == half_done[1]);
    assert (symbol_read[0] == symbol_read[1]);
    assert (apriori_read[0] == apriori_read[1]);
    assert (extrinsic_write[0] == extrinsic_write[1]);
    assert (alpha_end_valid[0] == alpha_end_valid[1]);
    assert (beta_start_valid[0] == beta_start_valid[1]);
    if (symbol_read[0]) begin
      assert (symbol_address[0] == symbol_address[1]);
    end
    if (apriori_read[0]) begin
      assert (apriori_offset[0] == apriori_offset[1]);
    end
    if (extrinsic_write[0]) begin
      assert (extrinsic_offset[0] == extrinsic_offset[1]);
    end
  end

endmodule
