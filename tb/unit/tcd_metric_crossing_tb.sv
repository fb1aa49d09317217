// Metric crossing bench

`timescale 1ns/100fs

module tcd_metric_crossing_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  half_index = '0;
  logic        half_end = 1'b0;
  logic        alpha_end_valid = 1'b0;
  logic [63:0] alpha_end = '0;
  logic        beta_start_valid = 1'b0;
  logic [63:0] beta_start = '0;
  logic [63:0] alpha_init;
  logic [63:0] beta_init;

  tcd_metric_crossing dut (.*);

  initial forever #4.3475 clk = ~clk;

  int errors = 0;
  int checks = 0;
  logic [63:0] forward_sent [12];
  logic [63:0] backward_sent [12];
  logic [63:0] expected_alpha;
  logic [63:0] expected_beta;
  bit forward_arrived = 1'b0;

  // Check beta_init in every cycle of a half-iteration, and alpha_init until
  // engine 0 delivers the new F[c], which engine 1 no longer reads by then.
  always @(posedge clk) begin
    if (rst_n) begin
      checks++;
      if ((!forward_arrived && alpha_init !== expected_alpha) || beta_init !== expected_beta) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR: h %0d alpha_init %h beta_init %h, expected %h %h", half_index, alpha_init, beta_init,
                   expected_alpha, expected_beta);
        end
      end
    end
  end

  // start at one step after an edge, so that half_index changes at the committing edge
  task automatic half_iteration(input int h, input int forward_at, input int backward_at, input int length);
    half_index = 4'(h);
    expected_alpha = h < 2 ? 64'd0 : forward_sent[h - 2];
    expected_beta = h < 2 ? 64'd0 : backward_sent[h - 2];
    forward_sent[h] = {$urandom, $urandom};
    backward_sent[h] = {$urandom, $urandom};
    forward_arrived = 1'b0;
    for (int t = 0; t < length; t++) begin
      if (alpha_end_valid) forward_arrived = 1'b1;
      alpha_end_valid = t == forward_at;
      beta_start_valid = t == backward_at;
      alpha_end = t == forward_at ? forward_sent[h] : {$urandom, $urandom};
      beta_start = t == backward_at ? backward_sent[h] : {$urandom, $urandom};
      half_end = t == length - 1;
      @(posedge clk);
      #1;
    end
    alpha_end_valid = 1'b0;
    beta_start_valid = 1'b0;
    half_end = 1'b0;
  endtask

  initial begin
    expected_alpha = '0;
    expected_beta = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    if ($test$plusargs("bad_commit")) begin
      $display("== word arriving with half_end (the assertion must stop the run)");
      half_iteration(0, 3, 9, 10);
      $display("FAIL (assertion did not fire)");
      $finish;
    end

    for (int frame = 0; frame < 3; frame++) begin
      $display("== frame %0d", frame);
      for (int h = 0; h < 12; h++) begin
        half_iteration(h, 30 + $urandom_range(20), 2 + $urandom_range(5), 60);
      end
    end

    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung bench
  initial begin
    #1000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
