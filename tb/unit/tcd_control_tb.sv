// Frame control bench

`timescale 1ns/100fs

module tcd_control_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_loaded = 1'b0;
  logic        load_busy = 1'b0;
  logic        load_error = 1'b0;
  logic        frame_release;
  logic        output_start;
  logic        sending = 1'b0;
  logic        last_accepted = 1'b0;
  logic [1:0]  half_done = '0;
  logic        half_start;
  logic [3:0]  half_index;
  logic        half_end;
  logic        clear_request = 1'b0;
  logic        clear_ack;
  logic        frame_done;
  logic        loading;
  logic        decoding;
  logic [15:0] frame_count;
  logic [15:0] error_count;

  tcd_control dut (.*);

  initial forever #4.3475 clk = ~clk;

  int errors = 0;
  int half_length = 40;
  longint cycle = 0;
  longint done_cycle = -10;
  int expected_index = 0;
  int half_starts = 0;
  int half_ends = 0;
  int releases = 0;

  task automatic check(input string what, input longint got, input longint expected);
    if (got !== expected) begin
      errors++;
      $display("ERROR: %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  // model both engines: half_done a fixed time after half_start
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (half_start) begin
      half_starts++;
      if (cycle != done_cycle + 1 && half_index != 0) begin
        errors++;
        $display("ERROR: half_start %0d cycles after half_done", cycle - done_cycle);
      end
      if (half_index !== 4'(expected_index)) begin
        errors++;
        $display("ERROR: half_index %0d, expected %0d", half_index, expected_index);
      end
      fork
        begin
          repeat (half_length - 1) @(posedge clk);
          #1;
          half_done = 2'b11;
          done_cycle = cycle;
          @(posedge clk);
          #1;
          half_done = 2'b00;
        end
      join_none
    end
    if (half_end) begin
      half_ends++;
      expected_index = (expected_index + 1) % 12;
    end
    if (frame_release) begin
      releases++;
      fork
        begin
          #1;
          frame_loaded = 1'b0;
        end
      join_none
      if (!output_start || half_index != 11) begin
        errors++;
        $display("ERROR: release without output_start or before the last half-iteration");
      end
    end
  end

  task automatic pulse(ref logic signal);
    @(posedge clk);
    #1;
    signal = 1'b1;
    @(posedge clk);
    #1;
    signal = 1'b0;
  endtask

  task automatic wait_release();
    int guard;
    guard = 0;
    while (!frame_release && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    $display("== idle until a frame is loaded");
    repeat (20) @(posedge clk);
    check("half_starts while idle", half_starts, 0);
    load_busy = 1'b1;
    #1;
    check("loading", loading, 1);

    $display("== twelve half-iterations");
    frame_loaded = 1'b1;
    @(posedge clk);
    #1;
    check("decoding", decoding, 1);
    check("loading while decoding", loading, 0);
    wait_release();
    frame_loaded = 1'b0;
    load_busy = 1'b0;
    check("half_starts", half_starts, 12);
    check("half_ends", half_ends, 12);
    check("releases", releases, 1);
    check("decoding after the last half-iteration", decoding, 0);

    $display("== decoding waits for the output");
    sending = 1'b1;
    frame_loaded = 1'b1;
    repeat (30) @(posedge clk);
    check("half_starts while sending", half_starts, 12);
    #1;
    sending = 1'b0;
    wait_release();
    frame_loaded = 1'b0;
    check("half_starts", half_starts, 24);

    $display("== frame_done, frame count and the clear handshake");
    pulse(last_accepted);
    check("frame_done", frame_done, 1);
    check("frame_count", frame_count, 1);
    @(posedge clk);
    #1;
    clear_request = 1'b1;
    @(posedge clk);
    #1;
    check("clear_ack", clear_ack, 1);
    check("frame_done after clear", frame_done, 0);
    clear_request = 1'b0;
    @(posedge clk);
    #1;
    check("clear_ack low", clear_ack, 0);

    $display("== a frame ending in the cycle of the clear");
    @(posedge clk);
    #1;
    clear_request = 1'b1;
    last_accepted = 1'b1;
    @(posedge clk);
    #1;
    last_accepted = 1'b0;
    check("frame_done stays set", frame_done, 1);
    check("frame_count", frame_count, 2);
    clear_request = 1'b0;
    repeat (2) @(posedge clk);

    $display("== frame count wraps, error count saturates");
    @(posedge clk);
    #1;
    last_accepted = 1'b1;
    load_error = 1'b1;
    repeat (65540) @(posedge clk);
    #1;
    last_accepted = 1'b0;
    load_error = 1'b0;
    check("frame_count", frame_count, (2 + 65540) % 65536);
    check("error_count", error_count, 65535);

    $display("== core reset");
    frame_loaded = 1'b1;
    repeat (100) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    check("decoding in reset", decoding, 0);
    check("frame_done in reset", frame_done, 0);
    check("frame_count in reset", frame_count, 0);
    check("error_count in reset", error_count, 0);
    check("clear_ack in reset", clear_ack, 0);
    frame_loaded = 1'b0;
    repeat (half_length + 5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expected_index = 0;
    half_starts = 0;
    frame_loaded = 1'b1;
    wait_release();
    check("half_starts after reset", half_starts, 12);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung bench
  initial begin
    #5000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
