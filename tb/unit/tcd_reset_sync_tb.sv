// Reset synchronizer bench

`timescale 1ns/100fs

module tcd_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_sync;

  tcd_reset_sync dut (.*);

  initial forever #4.3475 clk = ~clk;

  int errors = 0;

  task automatic check(input string what, input int got, input int expected);
    if (got !== expected) begin
      errors++;
      $display("ERROR: %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  // count edges from a pin change, at a random phase, until the output follows
  task automatic change_pin(input logic level, output int edges);
    @(posedge clk);
    #($urandom_range(80) / 10.0 + 0.2);
    rst_n = level;
    edges = 0;
    while (rst_n_sync !== level && edges < 10) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
  endtask

  int edges;

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    check("output after two edges with the pin low", rst_n_sync, 0);
    for (int trial = 0; trial < 20; trial++) begin
      change_pin(1'b1, edges);
      check("edges to release", edges, 2);
      repeat ($urandom_range(3)) @(posedge clk);
      change_pin(1'b0, edges);
      check("edges to assertion", edges, 2);
    end
    $display("== synchronized assertion and release take two edges");

    scan_mode = 1'b1;
    #1;
    rst_n = 1'b1;
    #0.5;
    check("scan mode passes the pin", rst_n_sync, 1);
    rst_n = 1'b0;
    #0.5;
    check("scan mode passes the pin", rst_n_sync, 0);
    $display("== scan mode bypass");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
