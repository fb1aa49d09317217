// Frame control bench

`timescale 1ns/100fs

module tcd_control_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync_rst_n = 1'b0;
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

  // follow sync_rst_n one edge later, as the reset synchronizer does
  always @(posedge clk) rst_n <= sync_rst_n;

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

  // Run one clear request against one last_accepted pulse and check frame_done and clear_ack at every edge. The
  // request is seen first at edge 0 and stays high for request_edges edges, and the pulse is seen at edge offset.
  task automatic clear_race(input int offset, input int request_edges, input bit done_before);
    int first;
    int last;
    bit done_expected;
    bit request_seen;
    longint count_before;
    string what;

    // bring frame_done to its starting value, then idle
    if (done_before) begin
      pulse(last_accepted);
    end else begin
      @(posedge clk);
      #1;
      clear_request = 1'b1;
      while (!clear_ack) begin
        @(posedge clk);
        #1;
      end
      clear_request = 1'b0;
    end
    repeat (12) @(posedge clk);
    #1;
    what = $sformatf("request of %0d edges, last_accepted at edge %0d, frame_done %0d before", request_edges, offset,
                     done_before);
    check({what, ": frame_done before"}, frame_done, done_before);
    check({what, ": clear_ack before"}, clear_ack, 0);
    count_before = frame_count;

    // drive from edge first to edge last, checking after each
    first = offset < 0 ? offset - 2 : -2;
    last = (offset > request_edges ? offset : request_edges) + 3;
    done_expected = done_before;
    for (int edge_index = first; edge_index <= last; edge_index++) begin
      clear_request = edge_index >= 0 && edge_index < request_edges;
      last_accepted = edge_index == offset;
      request_seen = clear_request;
      @(posedge clk);
      #1;
      if (edge_index == offset) begin
        done_expected = 1'b1;
      end else if (edge_index == 0) begin
        done_expected = 1'b0;
      end
      check($sformatf("%s: frame_done after edge %0d", what, edge_index), frame_done, done_expected);
      check($sformatf("%s: clear_ack after edge %0d", what, edge_index), clear_ack, request_seen);
    end
    clear_request = 1'b0;
    last_accepted = 1'b0;
    check({what, ": frame_done at the end"}, frame_done, offset >= 0);
    check({what, ": frame_count"}, frame_count, (count_before + 1) % 65536);
    races++;
  endtask

  int races = 0;
  longint count_start;
  int request_lengths [5] = '{1, 2, 3, 6, 20};

  initial begin
    repeat (3) @(posedge clk);
    #1;
    sync_rst_n = 1'b1;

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

    $display("== every offset between a clear request and a frame end");
    foreach (request_lengths[length]) begin
      for (int offset = -6; offset <= 24; offset++) begin
        clear_race(offset, request_lengths[length], 1'b0);
        clear_race(offset, request_lengths[length], 1'b1);
      end
    end
    $display("   %0d cases", races);

    $display("== frame count wraps, error count saturates");
    @(posedge clk);
    #1;
    count_start = frame_count;
    last_accepted = 1'b1;
    load_error = 1'b1;
    repeat (65540) @(posedge clk);
    #1;
    last_accepted = 1'b0;
    load_error = 1'b0;
    check("frame_count", frame_count, (count_start + 65540) % 65536);
    check("error_count", error_count, 65535);

    $display("== core reset");
    clear_request = 1'b1;
    pulse(last_accepted);
    frame_loaded = 1'b1;
    repeat (100) @(posedge clk);
    #1;
    sync_rst_n = 1'b0;
    #1;
    check("decoding until the edge", decoding, 1);
    check("frame_done until the edge", frame_done, 1);
    check("clear_ack until the edge", clear_ack, 1);
    @(posedge clk);
    #1;
    check("decoding in reset", decoding, 0);
    check("frame_done in reset", frame_done, 0);
    check("frame_count in reset", frame_count, 0);
    check("error_count in reset", error_count, 0);
    check("clear_ack in reset", clear_ack, 0);
    frame_loaded = 1'b0;
    repeat (half_length + 5) @(posedge clk);
    #1;
    check("half_start in reset", half_start, 0);
    check("half_index in reset", half_index, 0);
    sync_rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("clear_ack at the first edge out of reset", clear_ack, 1);
    clear_request = 1'b0;
    check("frame_done after reset", frame_done, 0);
    expected_index = 0;
    half_starts = 0;

    // Raise frame_loaded only once rst_n is high, as the load unit's asynchronously cleared frame_loaded does.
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
