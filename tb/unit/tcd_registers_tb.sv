// Register file unit bench

`timescale 1ns/100fs

module tcd_registers_tb;

  logic ctl_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sync_rst_n = 1'b0;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [7:0]  awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [7:0]  araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        enable;
  logic        clear_request;
  logic        clear_ack = 1'b0;
  logic        frame_done = 1'b0;
  logic        loading = 1'b0;
  logic        decoding = 1'b0;
  logic        sending = 1'b0;
  logic [15:0] frame_count = '0;
  logic [15:0] error_count = '0;

  int errors = 0;
  logic set_done = 1'b0;

  tcd_registers dut (
    .clk           (ctl_clk),
    .rst_n         (rst_n),
    .sync_rst_n    (sync_rst_n),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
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

  // ctl_clk is core_clk / 2 with aligned rising edges
  initial forever #4.3475 core_clk = ~core_clk;
  initial forever #8.695 ctl_clk = ~ctl_clk;

  // follow sync_rst_n one edge later, as the reset synchronizer does
  always @(posedge ctl_clk) rst_n <= sync_rst_n;

  // model the core side of the clear handshake
  always @(posedge core_clk) begin
    clear_ack <= clear_request;
    if (set_done) begin
      frame_done <= 1'b1;
    end else if (clear_request && !clear_ack) begin
      frame_done <= 1'b0;
    end
  end

  // check the four-phase protocol at every core edge
  logic last_request = 1'b0;
  always @(posedge core_clk) begin
    if (clear_request && !last_request && clear_ack) begin
      errors++;
      $display("ERROR: clear_request rose while clear_ack was high");
    end
    last_request <= clear_request;
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      errors++;
      $display("ERROR: %s: got %h, expected %h", what, got, expected);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge ctl_clk);
    #1;
  endtask

  // issue both write channels, the data channel lagging by data_lag cycles (negative: address lags)
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int data_lag, output logic [1:0] response);
    int address_wait;
    int data_wait;
    bit address_done;
    bit data_done;
    address_wait = data_lag < 0 ? -data_lag : 0;
    data_wait = data_lag > 0 ? data_lag : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      if (!address_done && address_wait == 0) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (!data_done && data_wait == 0) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      @(posedge ctl_clk);
      if (awvalid && awready) address_done = 1'b1;
      if (wvalid && wready) data_done = 1'b1;
      #1;
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
    end
    bready = 1'b1;
    do @(posedge ctl_clk); while (!bvalid);
    response = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    arvalid = 1'b1;
    araddr = address;
    do @(posedge ctl_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge ctl_clk); while (!rvalid);
    data = rdata;
    response = rresp;
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0] got_response;
    read(address, data, got_response);
    check($sformatf("read %h data", address), data, value);
    check($sformatf("read %h resp", address), {30'd0, got_response}, {30'd0, response});
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int data_lag, input logic [1:0] response);
    logic [1:0] got_response;
    write(address, data, strobe, data_lag, got_response);
    check($sformatf("write %h resp", address), {30'd0, got_response}, {30'd0, response});
  endtask

  logic [31:0] value;
  logic [1:0] response;
  int edges;

  initial begin
    $display("== reset");
    step(4);
    check("awready in reset", {31'd0, awready}, 0);
    check("arready in reset", {31'd0, arready}, 0);
    check("irq in reset", {31'd0, irq}, 0);
    sync_rst_n = 1'b1;
    edges = 0;
    while (!awready) begin
      step();
      edges++;
    end
    check("edges to awready after release", edges, 1);
    check("wready after release", {31'd0, wready}, 1);
    check("arready after release", {31'd0, arready}, 1);

    $display("== identifier and reset values");
    expect_read(8'h00, 32'h4D54_4344, 2'b00);
    expect_read(8'h04, 32'h0, 2'b00);
    expect_read(8'h08, 32'h0, 2'b00);
    expect_read(8'h14, 32'h0, 2'b00);

    $display("== CTRL and SCRATCH");
    expect_write(8'h04, 32'hFFFF_FFFF, 4'hF, 0, 2'b00);
    expect_read(8'h04, 32'h3, 2'b00);
    check("enable", {31'd0, enable}, 1);
    expect_write(8'h04, 32'h0000_0000, 4'hE, 0, 2'b00);
    expect_read(8'h04, 32'h3, 2'b00);
    expect_write(8'h04, 32'h0000_0002, 4'h1, 0, 2'b00);
    expect_read(8'h04, 32'h2, 2'b00);
    check("enable cleared", {31'd0, enable}, 0);
    expect_write(8'h14, 32'h1234_5678, 4'hF, 0, 2'b00);
    expect_write(8'h14, 32'hAABB_CCDD, 4'h5, 0, 2'b00);
    expect_read(8'h14, 32'h12BB_56DD, 2'b00);
    expect_read(8'h17, 32'h12BB_56DD, 2'b00);
    expect_write(8'h16, 32'hEE00_0000, 4'h8, 0, 2'b00);
    expect_read(8'h14, 32'hEEBB_56DD, 2'b00);

    $display("== read-only and unmapped addresses");
    expect_write(8'h00, 32'h0, 4'hF, 0, 2'b00);
    expect_read(8'h00, 32'h4D54_4344, 2'b00);
    expect_read(8'h18, 32'h0, 2'b10);
    expect_read(8'hFC, 32'h0, 2'b10);
    expect_write(8'h18, 32'h5555_5555, 4'hF, 0, 2'b10);
    expect_write(8'hFF, 32'h5555_5555, 4'hF, 0, 2'b10);
    expect_read(8'h14, 32'hEEBB_56DD, 2'b00);

    $display("== write address and data in either order");
    expect_write(8'h14, 32'h0000_0001, 4'hF, 3, 2'b00);
    expect_read(8'h14, 32'h0000_0001, 2'b00);
    expect_write(8'h14, 32'h0000_0002, 4'hF, -4, 2'b00);
    expect_read(8'h14, 32'h0000_0002, 2'b00);

    $display("== one write at a time until the response is accepted");
    awvalid = 1'b1;
    awaddr = 8'h14;
    wvalid = 1'b1;
    wdata = 32'h0000_00A5;
    wstrb = 4'hF;
    step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (6) begin
      step();
      if (awready || wready) begin
        errors++;
        $display("ERROR: ready high while the response waits");
      end
    end
    check("bvalid waiting", {31'd0, bvalid}, 1);
    bready = 1'b1;
    step();
    bready = 1'b0;
    check("bvalid after handshake", {31'd0, bvalid}, 0);
    check("awready back", {31'd0, awready}, 1);
    expect_read(8'h14, 32'h0000_00A5, 2'b00);

    $display("== read and write of one register at the same edge");
    awvalid = 1'b1;
    awaddr = 8'h14;
    wvalid = 1'b1;
    wdata = 32'h0000_5A5A;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 8'h14;
    @(posedge ctl_clk);
    check("all three accepted", {29'd0, awready, wready, arready}, 32'h7);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    do @(posedge ctl_clk); while (!rvalid);
    check("read at the write edge returns the old value", rdata, 32'h0000_00A5);
    #1;
    rready = 1'b0;
    while (bvalid) step();
    bready = 1'b0;
    expect_read(8'h14, 32'h0000_5A5A, 2'b00);

    $display("== status fields");
    loading = 1'b1;
    step();
    expect_read(8'h08, 32'h0000_0006, 2'b00);
    loading = 1'b0;
    decoding = 1'b1;
    step();
    expect_read(8'h08, 32'h0000_000A, 2'b00);
    decoding = 1'b0;
    sending = 1'b1;
    frame_count = 16'hBEEF;
    error_count = 16'h0102;
    step();
    expect_read(8'h08, 32'h0000_0012, 2'b00);
    expect_read(8'h0C, 32'h0000_BEEF, 2'b00);
    expect_read(8'h10, 32'h0000_0102, 2'b00);
    sending = 1'b0;

    $display("== frame_done, irq and the clear handshake");
    expect_write(8'h04, 32'h0000_0000, 4'hF, 0, 2'b00);
    @(posedge core_clk);
    set_done = 1'b1;
    @(posedge core_clk);
    set_done = 1'b0;
    step(2);
    check("irq without irq_enable", {31'd0, irq}, 0);
    expect_write(8'h04, 32'h0000_0003, 4'hF, 0, 2'b00);
    step(2);
    check("irq with irq_enable", {31'd0, irq}, 1);
    expect_read(8'h08, 32'h0000_0001, 2'b00);
    expect_write(8'h08, 32'h0000_0001, 4'hE, 0, 2'b00);
    expect_read(8'h08, 32'h0000_0001, 2'b00);
    expect_write(8'h08, 32'h0000_0000, 4'hF, 0, 2'b00);
    expect_read(8'h08, 32'h0000_0001, 2'b00);
    fork
      expect_write(8'h08, 32'h0000_0001, 4'hF, 0, 2'b00);
      begin
        @(posedge bvalid);
        check("frame_done cleared before the response", {31'd0, frame_done}, 0);
      end
    join
    check("irq after clear", {31'd0, irq}, 0);
    expect_read(8'h08, 32'h0000_0000, 2'b00);

    $display("== clear requested again while the first handshake ends");
    @(posedge core_clk);
    set_done = 1'b1;
    @(posedge core_clk);
    set_done = 1'b0;
    expect_write(8'h08, 32'h0000_0001, 4'hF, 0, 2'b00);
    @(posedge core_clk);
    set_done = 1'b1;
    @(posedge core_clk);
    set_done = 1'b0;
    expect_write(8'h08, 32'h0000_0001, 4'hF, 0, 2'b00);
    expect_read(8'h08, 32'h0000_0000, 2'b00);

    $display("== ctl reset in mid-write");
    awvalid = 1'b1;
    awaddr = 8'h14;
    step();
    awvalid = 1'b0;
    sync_rst_n = 1'b0;
    #1;
    check("arready until the edge", {31'd0, arready}, 1);
    check("enable until the edge", {31'd0, enable}, 1);
    step();
    check("readys in reset", {29'd0, awready, wready, arready}, 0);
    check("enable in reset", {31'd0, enable}, 0);
    check("irq in reset", {31'd0, irq}, 0);
    arvalid = 1'b1;
    araddr = 8'h04;
    step(3);
    sync_rst_n = 1'b1;
    step();
    check("readys at the first edge out of reset", {29'd0, awready, wready, arready}, 32'h7);
    rready = 1'b1;
    do @(posedge ctl_clk); while (!(arvalid && arready));
    #1;
    arvalid = 1'b0;
    do @(posedge ctl_clk); while (!rvalid);
    check("CTRL after reset", rdata, 32'h0);
    #1;
    rready = 1'b0;
    expect_read(8'h14, 32'h0, 2'b00);
    expect_write(8'h14, 32'h0000_0077, 4'hF, 0, 2'b00);
    expect_read(8'h14, 32'h0000_0077, 2'b00);

    $display("== ctl reset with the bus idle");
    step();
    sync_rst_n = 1'b0;
    #1;
    check("readys until the edge", {29'd0, awready, wready, arready}, 32'h7);
    step();
    check("readys in reset", {29'd0, awready, wready, arready}, 0);
    step(2);
    sync_rst_n = 1'b1;
    step();
    check("readys at the first edge out of reset", {29'd0, awready, wready, arready}, 32'h7);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung bench
  initial begin
    #200000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
