// Madrone-TCD four-state reset check

`timescale 1ns/1ps

module madrone_tcd_xcheck_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_CHECK_CYCLE = 8;
  localparam int TIMEOUT_CYCLES = 20000;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic [31:0] sym_data = 32'h0;
  logic sym_last = 1'b0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [15:0] dec_data;
  logic dec_last;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 8'h00;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'h0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 8'h00;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  madrone_tcd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int core_cycle = 0;
  int failures = 0;
  int unknown_samples = 0;
  int beats = 0;

  // Generate both clocks: ctl_clk rises with every second core_clk edge.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_cycle++;
      core_clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // Report every control output that is X or Z, just before each core_clk edge.
  task automatic report_unknown(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $display("XCHECK FAIL core cycle %0d: %s is %0b", core_cycle, name, value);
    end
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      #(0.8 * PERIOD_NS);
      if (core_cycle >= FIRST_CHECK_CYCLE) begin
        unknown_samples++;
        report_unknown("sym_ready", 32'(sym_ready));
        report_unknown("dec_valid", 32'(dec_valid));
        report_unknown("dec_last", 32'(dec_last));
        report_unknown("s_axi_awready", 32'(s_axi_awready));
        report_unknown("s_axi_wready", 32'(s_axi_wready));
        report_unknown("s_axi_bvalid", 32'(s_axi_bvalid));
        report_unknown("s_axi_bresp", 32'(s_axi_bresp));
        report_unknown("s_axi_arready", 32'(s_axi_arready));
        report_unknown("s_axi_rvalid", 32'(s_axi_rvalid));
        report_unknown("s_axi_rresp", 32'(s_axi_rresp));
        report_unknown("irq", 32'(irq));
        report_unknown("scan_out", 32'(scan_out));
        if (dec_valid === 1'b1) report_unknown("dec_data while dec_valid", 32'(dec_data));
        if (dec_valid === 1'b1 && dec_ready) beats++;
        if (s_axi_rvalid === 1'b1) report_unknown("s_axi_rdata while s_axi_rvalid", s_axi_rdata);
      end
    end
  end

  // Stop a run that hangs.
  initial begin
    wait (core_cycle >= TIMEOUT_CYCLES);
    $display("XCHECK FAIL: no verdict after %0d core cycles", TIMEOUT_CYCLES);
    $error("four-state check timed out");
    $finish;
  end

  // Drive a fifth of a period after a rising edge, and sample handshakes a fifth of a period before one.
  task automatic core_step();
    @(posedge core_clk);
    #(0.2 * PERIOD_NS);
  endtask

  task automatic ctl_sample();
    #(1.6 * PERIOD_NS);
  endtask

  task automatic ctl_edge();
    @(posedge ctl_clk);
    #(0.2 * PERIOD_NS);
  endtask

  // Write one register and wait for the response.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    ctl_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      ctl_sample();
      address_done = s_axi_awvalid && s_axi_awready === 1'b1;
      data_done = s_axi_wvalid && s_axi_wready === 1'b1;
      response_done = s_axi_bready && s_axi_bvalid === 1'b1;
      ctl_edge();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (response_done) s_axi_bready = 1'b0;
    end
  endtask

  task automatic read_register(input logic [7:0] address);
    bit address_done;
    bit data_done;
    ctl_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid || s_axi_rready) begin
      ctl_sample();
      address_done = s_axi_arvalid && s_axi_arready === 1'b1;
      data_done = s_axi_rready && s_axi_rvalid === 1'b1;
      if (data_done) $display("core cycle %0d: read %h = %h, response %b", core_cycle, address, s_axi_rdata, s_axi_rresp);
      ctl_edge();
      if (address_done) s_axi_arvalid = 1'b0;
      if (data_done) s_axi_rready = 1'b0;
    end
  endtask

  // Send one frame of pseudo-random metrics with a few gaps.
  task automatic send_frame();
    logic [31:0] random;
    int index;
    bit accepted;
    random = 32'h2545_F491;
    index = 0;
    while (index < 1024) begin
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      sym_valid = random[3:0] != 4'h0;
      sym_data = random;
      sym_last = (index == 1023);
      do begin
        #(0.6 * PERIOD_NS);
        accepted = sym_valid && sym_ready === 1'b1;
        core_step();
      end while (sym_valid && !accepted);
      if (accepted) index++;
    end
    sym_valid = 1'b0;
    sym_last = 1'b0;
  endtask

  // Apply both resets, then run some traffic on both ports.
  initial begin
    repeat (RESET_CYCLES) core_step();
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("core cycle %0d: resets released", core_cycle);
    repeat (4) ctl_edge();
    read_register(8'h00);
    read_register(8'h08);
    write_register(8'h14, 32'h1234_5678);
    read_register(8'h14);
    read_register(8'h40);
    write_register(8'h04, 32'h0000_0003);
    dec_ready = 1'b1;
    send_frame();
    $display("core cycle %0d: frame sent", core_cycle);
    read_register(8'h08);
    wait (beats == 128);
    $display("core cycle %0d: 128 decision beats received", core_cycle);
    repeat (8) core_step();
    read_register(8'h08);
    write_register(8'h08, 32'h0000_0001);
    read_register(8'h0C);
    read_register(8'h10);
    repeat (8) core_step();
    $display("%0d samples of the control outputs checked from core cycle %0d, %0d unknown", unknown_samples,
             FIRST_CHECK_CYCLE, failures);
    if (failures != 0) $error("control outputs unknown after reset");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
