// Load unit bench

`timescale 1ns/100fs

module tcd_load_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync_rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [31:0] sym_data = '0;
  logic        sym_last = 1'b0;
  logic        enable = 1'b0;
  logic        frame_release = 1'b0;
  logic        frame_loaded;
  logic        load_busy;
  logic        load_error;
  logic [1:0]  natural_write;
  logic [8:0]  natural_address;
  logic [1:0]  interleaved_write;
  logic [8:0]  interleaved_address;
  logic [31:0] write_data;

  tcd_load dut (.*);

  initial forever #4.3475 clk = ~clk;

  // follow sync_rst_n one edge later, as the reset synchronizer does
  always @(posedge clk) rst_n <= sync_rst_n;

  int errors = 0;
  int error_pulses = 0;
  int accepted = 0;
  int stall_percent = 0;
  bit source_on = 1'b0;
  logic [31:0] frame [1024];
  logic [31:0] natural_ram [2][512];
  logic [31:0] interleaved_ram [2][512];
  int send_position = 0;
  int last_at = 1023;
  int send_limit = 1024;
  longint cycle = 0;
  longint first_cycle;
  longint last_cycle;

  function automatic int pi(input int x);
    return (31 * x + 64 * x * x) % 1024;
  endfunction

  // model the four symbol RAMs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int bank = 0; bank < 2; bank++) begin
      if (natural_write[bank]) natural_ram[bank][natural_address] = write_data;
      if (interleaved_write[bank]) interleaved_ram[bank][interleaved_address] = write_data;
    end
    if (load_error) error_pulses++;
  end

  // drive the symbol stream from the frame array; sym_last goes with position last_at
  always @(posedge clk) begin
    if (sym_valid && sym_ready) begin
      if (accepted == 0) first_cycle = cycle;
      last_cycle = cycle;
      accepted++;
      send_position++;
    end
    #1;
    if (sym_valid && !sym_ready) begin
      // hold the offered symbol
    end else if (source_on && send_position < send_limit && $urandom_range(99) >= stall_percent) begin
      sym_valid = 1'b1;
      sym_data = frame[send_position];
      sym_last = send_position == last_at;
    end else begin
      sym_valid = 1'b0;
    end
  end

  task automatic check(input string what, input int got, input int expected);
    if (got !== expected) begin
      errors++;
      $display("ERROR: %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  task automatic new_frame(input int stall, input int last_position);
    foreach (frame[n]) frame[n] = $urandom;
    send_position = 0;
    accepted = 0;
    stall_percent = stall;
    last_at = last_position;
    send_limit = last_position >= 0 ? last_position + 1 : 1024;
  endtask

  task automatic check_rams();
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < 1024; n++) begin
      if (natural_ram[n / 512][n % 512] !== frame[n]) mismatches++;
      if (interleaved_ram[n / 512][n % 512] !== frame[pi(n)]) mismatches++;
    end
    check("RAM words wrong", mismatches, 0);
  endtask

  task automatic release_frame();
    @(posedge clk);
    #1;
    frame_release = 1'b1;
    @(posedge clk);
    #1;
    frame_release = 1'b0;
  endtask

  task automatic wait_sent(input int count);
    int guard;
    guard = 0;
    while (accepted < count && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
    #1;
  endtask

  initial begin
    $display("== reset and enable low");
    repeat (3) @(posedge clk);
    #1;
    sync_rst_n = 1'b1;
    new_frame(0, 1023);
    source_on = 1'b1;
    repeat (20) @(posedge clk);
    check("accepted with enable low", accepted, 0);
    check("sym_ready with enable low", sym_ready, 0);

    $display("== full frame at one symbol per cycle");
    enable = 1'b1;
    wait_sent(1024);
    check("accepted", accepted, 1024);
    check("cycles from first to last symbol", int'(last_cycle - first_cycle), 1023);
    check("frame_loaded", frame_loaded, 1);
    check("sym_ready while the frame is held", sym_ready, 0);
    check("error pulses", error_pulses, 0);
    check_rams();

    $display("== next frame waits for the release");
    new_frame(30, 1023);
    repeat (50) @(posedge clk);
    check("accepted while held", accepted, 0);
    release_frame();
    check("frame_loaded after release", frame_loaded, 0);
    wait_sent(1024);
    check("accepted with stalls", accepted, 1024);
    check("frame_loaded", frame_loaded, 1);
    check_rams();

    $display("== missing sym_last");
    new_frame(10, -1);
    release_frame();
    wait_sent(1024);
    check("error pulses", error_pulses, 1);
    check("frame_loaded without sym_last", frame_loaded, 1);
    check_rams();

    $display("== early sym_last drops the frame");
    new_frame(20, 100);
    release_frame();
    wait_sent(101);
    check("error pulses", error_pulses, 2);
    check("frame_loaded after early sym_last", frame_loaded, 0);
    check("load_busy after the dropped frame", load_busy, 0);
    new_frame(20, 1023);
    wait_sent(1024);
    check("frame_loaded after the next frame", frame_loaded, 1);
    check("error pulses", error_pulses, 2);
    check_rams();

    $display("== enable cleared during a load");
    new_frame(0, 1023);
    release_frame();
    repeat (100) @(posedge clk);
    #1;
    enable = 1'b0;
    wait_sent(1024);
    check("frame finished", accepted, 1024);
    release_frame();
    new_frame(0, 1023);
    repeat (30) @(posedge clk);
    check("accepted with enable low", accepted, 0);
    check("sym_ready with enable low", sym_ready, 0);
    enable = 1'b1;
    wait_sent(1024);
    check("accepted after enable", accepted, 1024);
    check_rams();

    $display("== enable cleared, then an early sym_last");
    release_frame();
    new_frame(0, 50);
    send_limit = 1024;
    repeat (20) @(posedge clk);
    #1;
    enable = 1'b0;
    wait_sent(51);
    repeat (20) @(posedge clk);
    check("nothing accepted after the early sym_last", accepted, 51);
    check("sym_ready", sym_ready, 0);
    check("error pulses", error_pulses, 3);

    $display("== core reset during a load");
    enable = 1'b1;
    new_frame(0, 1023);
    wait_sent(300);
    sync_rst_n = 1'b0;
    #1;
    check("sym_ready until the edge", sym_ready, 1);
    check("load_busy until the edge", load_busy, 1);
    @(posedge clk);
    #1;
    check("sym_ready in reset", sym_ready, 0);
    check("load_busy in reset", load_busy, 0);
    check("frame_loaded in reset", frame_loaded, 0);
    repeat (3) @(posedge clk);
    new_frame(0, 1023);
    #1;
    sync_rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("sym_ready at the first edge out of reset", sym_ready, 1);
    wait_sent(1024);
    check("frame after reset", accepted, 1024);
    check("frame_loaded", frame_loaded, 1);
    check_rams();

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
