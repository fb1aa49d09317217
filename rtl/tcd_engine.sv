// Max-log-MAP engine

module tcd_engine #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        half_start,
  input  logic [3:0]  half_index,
  output logic        half_done,
  output logic        symbol_read,
  output logic [8:0]  symbol_address,
  input  logic [31:0] symbol_data,
  output logic        apriori_read,
  output logic [8:0]  apriori_offset,
  input  logic [27:0] apriori_data,
  output logic        extrinsic_write,
  output logic [8:0]  extrinsic_offset,
  output logic [29:0] extrinsic_data,
  output logic        alpha_end_valid,
  output logic [63:0] alpha_end,
  output logic        beta_start_valid,
  output logic [63:0] beta_start,
  input  logic [63:0] alpha_init,
  input  logic [63:0] beta_init
);

  import tcd_pkg::*;

  localparam int ROW_BITS = $clog2(WINDOW);

  // Soft-output path in clock edges after the backward state-metric load:
  // the engine's own registers, the crossbar write register and the RAM.
  localparam int SOFT_OUTPUT_EDGES = 4;
  localparam int CROSSBAR_EDGES = 1;
  localparam int RAM_WRITE_EDGES = 1;
  localparam int SOFT_OUTPUT_LIMIT = 7;

  if (SOFT_OUTPUT_EDGES + CROSSBAR_EDGES + RAM_WRITE_EDGES > SOFT_OUTPUT_LIMIT) begin : g_soft_output_check
    $error("soft-output path longer than seven edges");
  end

  logic engine_clk;
  logic busy;
  logic parity_owned;
  logic zero_apriori;
  logic zero_init;
  logic load_start;
  logic forward_stage_enable;
  logic [WINDOW-1:0] write_row;
  logic [ROW_BITS-1:0] gamma_read_row;
  logic gamma_bypass;
  logic load_init;
  logic init_last_window;
  logic step_valid;
  logic [8:0] step_offset;
  logic [ROW_BITS-1:0] alpha_read_row;
  logic output_valid;
  logic output_last;
  logic [8:0] output_offset;
  logic load_end;
  logic load_alpha;
  logic nii_read;
  logic nii_write;
  logic [5:0] nii_address;
  logic [63:0] nii_read_data;
  logic [63:0] normalized_word;

  logic [7:0][6:0] gamma;
  logic [7:0][6:0] gamma_staging;
  logic [7:0][6:0] gamma_read_data;
  logic [7:0][6:0] backward_gamma_next;
  logic [7:0][6:0] backward_gamma;
  logic [7:0][6:0] output_gamma;
  logic [7:1][8:0] alpha_staging;
  logic [7:1][8:0] alpha_read_data;
  logic [7:1][8:0] output_alpha;
  logic [7:1][8:0] beta_staging;
  logic [7:0][8:0] window_end;
  logic [63:0] start_word;

  // Run the engine clock from half_start to half_done. It also runs during
  // reset, so that a simulation that starts in reset, with no falling edge on
  // rst_n, still resets every control register on a clock edge.
  tcd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(half_start | busy | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(engine_clk)
  );

  tcd_window_sequencer #(
    .ENGINE(ENGINE)
  ) u_sequencer (
    .clk(engine_clk),
    .rst_n(rst_n),
    .half_start(half_start),
    .half_index(half_index),
    .half_done(half_done),
    .busy(busy),
    .symbol_read(symbol_read),
    .read_offset(symbol_address),
    .apriori_read(apriori_read),
    .parity_owned(parity_owned),
    .zero_apriori(zero_apriori),
    .zero_init(zero_init),
    .load_start(load_start),
    .forward_stage_enable(forward_stage_enable),
    .write_row(write_row),
    .gamma_read_row(gamma_read_row),
    .gamma_bypass(gamma_bypass),
    .load_init(load_init),
    .init_last_window(init_last_window),
    .step_valid(step_valid),
    .step_offset(step_offset),
    .alpha_read_row(alpha_read_row),
    .output_valid(output_valid),
    .output_last(output_last),
    .output_offset(output_offset),
    .load_end(load_end),
    .load_alpha(load_alpha),
    .nii_read(nii_read),
    .nii_write(nii_write),
    .nii_address(nii_address),
    .alpha_end_valid(alpha_end_valid),
    .beta_start_valid(beta_start_valid)
  );

  assign apriori_offset = symbol_address;

  tcd_branch_metric u_branch_metric (
    .clk(engine_clk),
    .symbol_data(symbol_data),
    .parity_owned(parity_owned),
    .apriori_data(apriori_data),
    .zero_apriori(zero_apriori),
    .gamma(gamma),
    .gamma_staging(gamma_staging)
  );

  tcd_forward_recursion #(
    .ENGINE(ENGINE)
  ) u_forward (
    .clk(engine_clk),
    .gamma(gamma),
    .load_start(load_start),
    .start_word(alpha_init),
    .stage_enable(forward_stage_enable),
    .staging(alpha_staging)
  );

  tcd_window_buffer #(
    .FIRST_FIELD(1),
    .FIELDS(7),
    .BITS(9)
  ) u_alpha_buffer (
    .clk(engine_clk),
    .scan_en(scan_en),
    .write_row(write_row),
    .write_data(alpha_staging),
    .read_row(alpha_read_row),
    .read_data(alpha_read_data)
  );

  tcd_window_buffer #(
    .FIRST_FIELD(0),
    .FIELDS(8),
    .BITS(7)
  ) u_gamma_buffer (
    .clk(engine_clk),
    .scan_en(scan_en),
    .write_row(write_row),
    .write_data(gamma_staging),
    .read_row(gamma_read_row),
    .read_data(gamma_read_data)
  );

  // select the branch metrics of the next backward step
  assign backward_gamma_next = gamma_bypass ? gamma_staging : gamma_read_data;

  // Window start word. NII words read as zero in half-iterations 0 and 1, as
  // beta_init does then, so nothing unwritten or from the previous frame
  // enters the recursion.
  always_comb begin
    if (init_last_window && ENGINE == 0) begin
      start_word = beta_init;
    end else if (init_last_window) begin
      start_word = '0;
    end else begin
      start_word = nii_read_data & {64{~zero_init}};
    end
  end

  tcd_backward_recursion u_backward (
    .clk(engine_clk),
    .gamma_next(backward_gamma_next),
    .load_init(load_init),
    .init_word(start_word),
    .load_end(load_end),
    .load_alpha(load_alpha),
    .alpha(alpha_staging),
    .gamma(backward_gamma),
    .staging(beta_staging),
    .window_end(window_end)
  );

  // stage the forward metrics and branch metrics of the step
  always_ff @(posedge engine_clk) begin
    output_alpha <= alpha_read_data;
    output_gamma <= backward_gamma;
  end

  tcd_soft_output u_soft_output (
    .clk(engine_clk),
    .rst_n(rst_n),
    .valid(output_valid),
    .last(output_last),
    .offset(output_offset),
    .alpha(output_alpha),
    .beta(beta_staging),
    .gamma(output_gamma),
    .extrinsic_write(extrinsic_write),
    .extrinsic_offset(extrinsic_offset),
    .extrinsic_data(extrinsic_data),
    .done(half_done)
  );

  tcd_metric_normalizer u_normalizer (
    .clk(engine_clk),
    .vector(window_end),
    .word(normalized_word)
  );

  tcd_nii_ram u_nii_ram (
    .clk(engine_clk),
    .read(nii_read),
    .write(nii_write),
    .address(nii_address),
    .write_data(normalized_word),
    .read_data(nii_read_data)
  );

  // send the forward end from engine 0 and the backward start from engine 1
  assign alpha_end = (ENGINE == 0) ? normalized_word : '0;
  assign beta_start = (ENGINE == 1) ? normalized_word : '0;

  // Check the soft-output distance of every offset. A step in cycle n means
  // that the backward register took beta[x + 1] at edge n - 1, so the write
  // request of offset x must be loaded exactly SOFT_OUTPUT_EDGES edges later.
  logic [SOFT_OUTPUT_EDGES-1:0] load_history;
  logic [8:0] load_offset_history [SOFT_OUTPUT_EDGES];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_history <= '0;
    end else begin
      load_history <= {load_history[SOFT_OUTPUT_EDGES-2:0], step_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    load_offset_history[0] <= step_offset;
    for (int edge_count = 1; edge_count < SOFT_OUTPUT_EDGES; edge_count++) begin
      load_offset_history[edge_count] <= load_offset_history[edge_count - 1];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst_n) begin
      assert (extrinsic_write == load_history[SOFT_OUTPUT_EDGES-1]);
      if (extrinsic_write) begin
        assert (extrinsic_offset == load_offset_history[SOFT_OUTPUT_EDGES-1]);
      end
    end
  end

endmodule
