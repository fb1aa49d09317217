// Reset synchronizer bench

`timescale 1ns/100fs

module tcd_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic sync_rst_n;
  logic async_rst_n;

  tcd_reset_sync dut (.*);

  initial forever #4.3475 clk = ~clk;

  int errors = 0;

  task automatic check(input string what, input int got, input int expected);
    if (got !== expected) begin
      errors++;
      $display("ERROR: %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  // Change the pin at a random phase, then count the edges until each output follows.
  task automatic change_pin(input logic level, output int sync_edges, output int async_edges);
    int edges;
    @(posedge clk);
    #($urandom_range(80) / 10.0 + 0.2);
    rst_n = level;
    #0.05;
    check("sync_rst_n right after the pin changed", sync_rst_n, !level);
    check("async_rst_n right after the pin changed", async_rst_n, !level);
    sync_edges = -1;
    async_edges = -1;
    edges = 0;
    while ((sync_edges < 0 || async_edges < 0) && edges < 10) begin
      @(posedge clk);
      #0.1;
      edges++;
      if (sync_edges < 0 && sync_rst_n === level) sync_edges = edges;
      if (async_edges < 0 && async_rst_n === level) async_edges = edges;
    end
  endtask

  int sync_edges;
  int async_edges;

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    check("sync_rst_n after three edges with the pin low", sync_rst_n, 0);
    check("async_rst_n after three edges with the pin low", async_rst_n, 0);

    $display("== assertion and release at a random phase");
    for (int trial = 0; trial < 20; trial++) begin
      change_pin(1'b1, sync_edges, async_edges);
      check("edges to release sync_rst_n", sync_edges, 2);
      check("edges to release async_rst_n", async_edges, 3);
      repeat ($urandom_range(3)) @(posedge clk);
      change_pin(1'b0, sync_edges, async_edges);
      check("edges to assert sync_rst_n", sync_edges, 2);
      check("edges to assert async_rst_n", async_edges, 3);
      repeat ($urandom_range(3)) @(posedge clk);
    end

    $display("== scan mode bypass");
    scan_mode = 1'b1;
    #1;
    rst_n = 1'b1;
    #0.5;
    check("scan mode passes the pin to sync_rst_n", sync_rst_n, 1);
    check("scan mode passes the pin to async_rst_n", async_rst_n, 1);
    rst_n = 1'b0;
    #0.5;
    check("scan mode passes the pin to sync_rst_n", sync_rst_n, 0);
    check("scan mode passes the pin to async_rst_n", async_rst_n, 0);
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    #0.5;
    check("scan mode release between edges, sync_rst_n", sync_rst_n, 1);
    check("scan mode release between edges, async_rst_n", async_rst_n, 1);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
