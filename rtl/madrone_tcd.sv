// Madrone-TCD turbo-TCM decoder

module madrone_tcd (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  // symbol input
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [31:0] sym_data,
  input  logic        sym_last,

  // decision output
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [15:0] dec_data,
  output logic        dec_last,

  // AXI4-Lite control
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  // scan_in is left for the chains that are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic core_sync_rst_n;
  logic core_async_rst_n;
  logic ctl_sync_rst_n;
  logic ctl_async_rst_n;

  // ctl domain levels
  logic enable;
  logic clear_request;

  // core status levels
  logic        clear_ack;
  logic        frame_done;
  logic        loading;
  logic        decoding;
  logic        sending;
  logic [15:0] frame_count;
  logic [15:0] error_count;

  // load unit
  logic        frame_loaded;
  logic        frame_release;
  logic        load_busy;
  logic        load_error;
  logic [1:0]  natural_write;
  logic [8:0]  natural_address;
  logic [1:0]  interleaved_write;
  logic [8:0]  interleaved_address;
  logic [31:0] symbol_write_data;

  // symbol RAMs
  logic [1:0]       natural_read;
  logic [1:0][8:0]  natural_ram_address;
  logic [1:0][31:0] natural_read_data;
  logic [1:0]       interleaved_read;
  logic [1:0][8:0]  interleaved_ram_address;
  logic [1:0][31:0] interleaved_read_data;

  // frame control
  logic       half_start;
  logic [3:0] half_index;
  logic       half_end;
  logic       constituent;
  logic       output_start;
  logic       last_accepted;

  // engines
  logic [1:0]       half_done;
  logic [1:0]       symbol_read;
  logic [1:0][8:0]  symbol_address;
  logic [1:0][31:0] symbol_data;
  logic [1:0]       apriori_read;
  logic [1:0][8:0]  apriori_offset;
  logic [1:0][27:0] apriori_data;
  logic [1:0]       extrinsic_write;
  logic [1:0][8:0]  extrinsic_offset;
  logic [1:0][29:0] extrinsic_data;
  // Only engine 0's forward end and engine 1's backward start are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       alpha_end_valid;
  logic [1:0][63:0] alpha_end;
  logic [1:0]       beta_start_valid;
  logic [1:0][63:0] beta_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]      alpha_init;
  logic [63:0]      beta_init;

  // crossbar and extrinsic RAMs
  logic             output_read;
  logic [9:0]       output_position;
  logic [1:0]       output_decision;
  logic [1:0]       extrinsic_ram_read;
  logic [8:0]       extrinsic_read_address;
  // The top two bits of each extrinsic word are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] extrinsic_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       extrinsic_ram_write;
  logic [8:0]       extrinsic_write_address;
  logic [1:0][29:0] extrinsic_write_data;

  // reset synchronizers
  tcd_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_sync_rst_n),
    .async_rst_n (core_async_rst_n)
  );

  tcd_reset_sync u_ctl_reset (
    .clk         (ctl_clk),
    .rst_n       (ctl_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ctl_sync_rst_n),
    .async_rst_n (ctl_async_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // control registers on ctl_clk
  tcd_registers u_registers (
    .clk           (ctl_clk),
    .rst_n         (ctl_async_rst_n),
    .sync_rst_n    (ctl_sync_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .enable        (enable),
    .clear_request (clear_request),
    .clear_ack     (clear_ack),
    .frame_done    (frame_done),
    .loading       (loading),
    .decoding      (decoding),
    .sending       (sending),
    .frame_count   (frame_count),
    .error_count   (error_count)
  );

  // frame control
  tcd_control u_control (
    .clk           (core_clk),
    .rst_n         (core_async_rst_n),
    .sync_rst_n    (core_sync_rst_n),
    .frame_loaded  (frame_loaded),
    .load_busy     (load_busy),
    .load_error    (load_error),
    .frame_release (frame_release),
    .output_start  (output_start),
    .sending       (sending),
    .last_accepted (last_accepted),
    .half_done     (half_done),
    .half_start    (half_start),
    .half_index    (half_index),
    .half_end      (half_end),
    .clear_request (clear_request),
    .clear_ack     (clear_ack),
    .frame_done    (frame_done),
    .loading       (loading),
    .decoding      (decoding),
    .frame_count   (frame_count),
    .error_count   (error_count)
  );

  assign constituent = half_index[0];

  // symbol load
  tcd_load u_load (
    .clk                 (core_clk),
    .rst_n               (core_async_rst_n),
    .sync_rst_n          (core_sync_rst_n),
    .sym_valid           (sym_valid),
    .sym_ready           (sym_ready),
    .sym_data            (sym_data),
    .sym_last            (sym_last),
    .enable              (enable),
    .frame_release       (frame_release),
    .frame_loaded        (frame_loaded),
    .load_busy           (load_busy),
    .load_error          (load_error),
    .natural_write       (natural_write),
    .natural_address     (natural_address),
    .interleaved_write   (interleaved_write),
    .interleaved_address (interleaved_address),
    .write_data          (symbol_write_data)
  );

  // share each symbol RAM between the load unit and its engine
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      natural_read[engine] = symbol_read[engine] & ~constituent;
      interleaved_read[engine] = symbol_read[engine] & constituent;
      natural_ram_address[engine] = natural_write[engine] ? natural_address : symbol_address[engine];
      interleaved_ram_address[engine] = interleaved_write[engine] ? interleaved_address : symbol_address[engine];
      symbol_data[engine] = constituent ? interleaved_read_data[engine] : natural_read_data[engine];
    end
  end

  tcd_symbol_ram u_symbol_ram_natural0 (
    .clk        (core_clk),
    .read       (natural_read[0]),
    .write      (natural_write[0]),
    .address    (natural_ram_address[0]),
    .write_data (symbol_write_data),
    .read_data  (natural_read_data[0])
  );

  tcd_symbol_ram u_symbol_ram_natural1 (
    .clk        (core_clk),
    .read       (natural_read[1]),
    .write      (natural_write[1]),
    .address    (natural_ram_address[1]),
    .write_data (symbol_write_data),
    .read_data  (natural_read_data[1])
  );

  tcd_symbol_ram u_symbol_ram_interleaved0 (
    .clk        (core_clk),
    .read       (interleaved_read[0]),
    .write      (interleaved_write[0]),
    .address    (interleaved_ram_address[0]),
    .write_data (symbol_write_data),
    .read_data  (interleaved_read_data[0])
  );

  tcd_symbol_ram u_symbol_ram_interleaved1 (
    .clk        (core_clk),
    .read       (interleaved_read[1]),
    .write      (interleaved_write[1]),
    .address    (interleaved_ram_address[1]),
    .write_data (symbol_write_data),
    .read_data  (interleaved_read_data[1])
  );

  // engines
  tcd_engine #(
    .ENGINE (0)
  ) u_engine0 (
    .clk              (core_clk),
    .rst_n            (core_async_rst_n),
    .scan_en          (scan_en),
    .half_start       (half_start),
    .half_index       (half_index),
    .half_done        (half_done[0]),
    .symbol_read      (symbol_read[0]),
    .symbol_address   (symbol_address[0]),
    .symbol_data      (symbol_data[0]),
    .apriori_read     (apriori_read[0]),
    .apriori_offset   (apriori_offset[0]),
    .apriori_data     (apriori_data[0]),
    .extrinsic_write  (extrinsic_write[0]),
    .extrinsic_offset (extrinsic_offset[0]),
    .extrinsic_data   (extrinsic_data[0]),
    .alpha_end_valid  (alpha_end_valid[0]),
    .alpha_end        (alpha_end[0]),
    .beta_start_valid (beta_start_valid[0]),
    .beta_start       (beta_start[0]),
    .alpha_init       (alpha_init),
    .beta_init        (beta_init)
  );

  tcd_engine #(
    .ENGINE (1)
  ) u_engine1 (
    .clk              (core_clk),
    .rst_n            (core_async_rst_n),
    .scan_en          (scan_en),
    .half_start       (half_start),
    .half_index       (half_index),
    .half_done        (half_done[1]),
    .symbol_read      (symbol_read[1]),
    .symbol_address   (symbol_address[1]),
    .symbol_data      (symbol_data[1]),
    .apriori_read     (apriori_read[1]),
    .apriori_offset   (apriori_offset[1]),
    .apriori_data     (apriori_data[1]),
    .extrinsic_write  (extrinsic_write[1]),
    .extrinsic_offset (extrinsic_offset[1]),
    .extrinsic_data   (extrinsic_data[1]),
    .alpha_end_valid  (alpha_end_valid[1]),
    .alpha_end        (alpha_end[1]),
    .beta_start_valid (beta_start_valid[1]),
    .beta_start       (beta_start[1]),
    .alpha_init       (alpha_init),
    .beta_init        (beta_init)
  );

  // metric words between the engines
  tcd_metric_crossing u_crossing (
    .clk              (core_clk),
    .rst_n            (core_async_rst_n),
    .half_index       (half_index),
    .half_end         (half_end),
    .alpha_end_valid  (alpha_end_valid[0]),
    .alpha_end        (alpha_end[0]),
    .beta_start_valid (beta_start_valid[1]),
    .beta_start       (beta_start[1]),
    .alpha_init       (alpha_init),
    .beta_init        (beta_init)
  );

  // extrinsic routes
  tcd_crossbar u_crossbar (
    .clk               (core_clk),
    .rst_n             (core_async_rst_n),
    .constituent       (constituent),
    .apriori_read      (apriori_read),
    .apriori_offset    (apriori_offset),
    .apriori_data      (apriori_data),
    .extrinsic_write   (extrinsic_write),
    .extrinsic_offset  (extrinsic_offset),
    .extrinsic_data    (extrinsic_data),
    .output_read       (output_read),
    .output_position   (output_position),
    .output_decision   (output_decision),
    .ram_read          (extrinsic_ram_read),
    .ram_read_address  (extrinsic_read_address),
    .ram_read_data     ({extrinsic_read_data[1][29:0], extrinsic_read_data[0][29:0]}),
    .ram_write         (extrinsic_ram_write),
    .ram_write_address (extrinsic_write_address),
    .ram_write_data    (extrinsic_write_data)
  );

  tcd_extrinsic_ram u_extrinsic_ram0 (
    .clk           (core_clk),
    .read          (extrinsic_ram_read[0]),
    .read_address  (extrinsic_read_address),
    .read_data     (extrinsic_read_data[0]),
    .write         (extrinsic_ram_write[0]),
    .write_address (extrinsic_write_address),
    .write_data    ({2'b00, extrinsic_write_data[0]})
  );

  tcd_extrinsic_ram u_extrinsic_ram1 (
    .clk           (core_clk),
    .read          (extrinsic_ram_read[1]),
    .read_address  (extrinsic_read_address),
    .read_data     (extrinsic_read_data[1]),
    .write         (extrinsic_ram_write[1]),
    .write_address (extrinsic_write_address),
    .write_data    ({2'b00, extrinsic_write_data[1]})
  );

  // decision output
  tcd_output u_output (
    .clk             (core_clk),
    .rst_n           (core_async_rst_n),
    .sync_rst_n      (core_sync_rst_n),
    .output_start    (output_start),
    .sending         (sending),
    .last_accepted   (last_accepted),
    .output_read     (output_read),
    .output_position (output_position),
    .output_decision (output_decision),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_last        (dec_last)
  );

endmodule
