// Output unit bench

`timescale 1ns/100fs

module tcd_output_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync_rst_n = 1'b0;
  logic        output_start = 1'b0;
  logic        sending;
  logic        last_accepted;
  logic        output_read;
  logic [9:0]  output_position;
  logic [1:0]  output_decision = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [15:0] dec_data;
  logic        dec_last;

  tcd_output dut (.*);

  initial forever #4.3475 clk = ~clk;

  // follow sync_rst_n one edge later, as the reset synchronizer does
  always @(posedge clk) rst_n <= sync_rst_n;

  int errors = 0;
  int ready_percent = 100;
  bit hold_sink = 1'b0;
  longint cycle = 0;
  logic [1:0] decisions [1024];
  logic [1:0] return_pipe [3];
  bit         return_valid [3];
  int next_read = 0;
  int beat = 0;
  int frames_done = 0;
  int last_pulses = 0;
  logic held_valid = 1'b0;
  logic [15:0] held_data;
  logic held_last;

  // answer each read three cycles later, as the crossbar does
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (output_read) begin
      if (output_position !== 10'(next_read)) begin
        errors++;
        $display("ERROR: read position %0d, expected %0d", output_position, next_read);
      end
      next_read = (next_read + 1) % 1024;
    end
    return_pipe[2] = return_pipe[1];
    return_valid[2] = return_valid[1];
    return_pipe[1] = return_pipe[0];
    return_valid[1] = return_valid[0];
    return_pipe[0] = decisions[output_position];
    return_valid[0] = output_read;
    #1;
    output_decision = return_valid[2] ? return_pipe[2] : 2'($urandom);
  end

  // take beats, check them, and check that a stalled beat holds unless the reset took it
  logic reset_sampled = 1'b1;

  always @(posedge clk) begin
    if (held_valid && !reset_sampled && (!dec_valid || dec_data !== held_data || dec_last !== held_last)) begin
      errors++;
      $display("ERROR: stalled beat changed");
    end
    if (dec_valid && dec_ready) begin
      logic [15:0] expected;
      for (int i = 0; i < 8; i++) expected[2 * i +: 2] = decisions[8 * beat + i];
      if (dec_data !== expected || dec_last !== (beat == 127)) begin
        errors++;
        $display("ERROR: beat %0d data %h last %b, expected %h", beat, dec_data, dec_last, expected);
      end
      beat = (beat + 1) % 128;
      if (beat == 0) frames_done++;
    end
    held_valid = dec_valid && !dec_ready;
    reset_sampled = !sync_rst_n;
    held_data = dec_data;
    held_last = dec_last;
    if (last_accepted) last_pulses++;
    #1;
    dec_ready = !hold_sink && $urandom_range(99) < ready_percent;
  end

  task automatic check(input string what, input longint got, input longint expected);
    if (got !== expected) begin
      errors++;
      $display("ERROR: %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  task automatic run_frame(input int ready, output longint cycles);
    longint start_cycle;
    int target;
    foreach (decisions[n]) decisions[n] = 2'($urandom);
    ready_percent = ready;
    target = frames_done + 1;
    @(posedge clk);
    #1;
    output_start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    output_start = 1'b0;
    check("sending after start", sending, 1);
    while (frames_done < target && cycle - start_cycle < 100000) @(posedge clk);
    cycles = cycle - start_cycle;
    repeat (2) @(posedge clk);
    #1;
    check("sending after the last beat", sending, 0);
    check("frames", frames_done, target);
    check("last_accepted pulses", last_pulses, target);
  endtask

  longint cycles;

  initial begin
    repeat (3) @(posedge clk);
    #1;
    sync_rst_n = 1'b1;

    $display("== sink always ready");
    run_frame(100, cycles);
    $display("   %0d cycles from start to the last beat", cycles);
    if (cycles > 1034) begin
      errors++;
      $display("ERROR: output too slow");
    end

    $display("== random sink stalls");
    run_frame(50, cycles);
    run_frame(10, cycles);
    run_frame(90, cycles);

    $display("== long stall in mid-frame");
    fork
      run_frame(100, cycles);
      begin
        repeat (300) @(posedge clk);
        hold_sink = 1'b1;
        repeat (2000) @(posedge clk);
        hold_sink = 1'b0;
      end
    join

    $display("== core reset in mid-frame");
    foreach (decisions[n]) decisions[n] = 2'($urandom);
    @(posedge clk);
    #1;
    output_start = 1'b1;
    @(posedge clk);
    #1;
    output_start = 1'b0;
    repeat (400) @(posedge clk);
    #1;
    hold_sink = 1'b1;
    while (!dec_valid) begin
      @(posedge clk);
      #1;
    end
    sync_rst_n = 1'b0;
    #1;
    check("dec_valid until the edge", dec_valid, 1);
    check("sending until the edge", sending, 1);
    @(posedge clk);
    #1;
    check("dec_valid in reset", dec_valid, 0);
    check("dec_last in reset", dec_last, 0);
    check("sending in reset", sending, 0);
    hold_sink = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    sync_rst_n = 1'b1;
    next_read = 0;
    beat = 0;
    repeat (10) @(posedge clk);
    check("dec_valid after reset", dec_valid, 0);
    run_frame(70, cycles);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung bench
  initial begin
    #2000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
