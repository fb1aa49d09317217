// Engine unit testbench

`timescale 1ns/1ps

module tcd_engine_tb;

  import tcd_pkg::*;

  localparam int FRAMES_MAX = 10;
  localparam int HALF_LIMIT = HALF_SYMBOLS + WINDOW + 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // engine ports
  logic half_start = 1'b0;
  logic [3:0] half_index = '0;
  logic [1:0] half_done;
  logic [1:0] symbol_read;
  logic [8:0] symbol_address [2];
  logic [31:0] symbol_data [2];
  logic [1:0] apriori_read;
  logic [8:0] apriori_offset [2];
  logic [27:0] apriori_data [2];
  logic [1:0] extrinsic_write;
  logic [8:0] extrinsic_offset [2];
  logic [29:0] extrinsic_data [2];
  logic [1:0] alpha_end_valid;
  logic [63:0] alpha_end [2];
  logic [1:0] beta_start_valid;
  logic [63:0] beta_start [2];
  logic [63:0] alpha_init;
  logic [63:0] beta_init;

  // frame data and expected results
  logic [31:0] symbols [FRAME_SYMBOLS];
  logic [31:0] expected_extrinsic [HALF_ITERATIONS * FRAME_SYMBOLS];
  logic [15:0] expected_decisions [FRAME_SYMBOLS / 8];

  // behavioural stand-ins
  logic [31:0] extrinsic_store [FRAME_SYMBOLS];
  logic [63:0] forward_word [2];
  logic [63:0] backward_word [2];
  logic [63:0] backward_staging;

  int cycle = 0;
  int errors = 0;
  int write_count = 0;
  int write_errors = 0;
  int half_cycles = 0;
  int half_cycles_max = 0;
  int frame_passed = 0;
  int frame_failed = 0;
  int frames = FRAMES_MAX;
  string cases = "tests/cases";
  real period_ns = 8.695;

  always #(period_ns / 2.0) clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // interleaver
  function automatic int interleave(int x);
    return (31 * x + 64 * x * x) % FRAME_SYMBOLS;
  endfunction

  // natural position of an engine's local offset in the running half-iteration
  function automatic int position(int engine, int offset);
    int x;
    x = 512 * engine + offset;
    if (half_index[0]) begin
      return interleave(x);
    end
    return x;
  endfunction

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    tcd_engine #(
      .ENGINE(engine)
    ) u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .half_start(half_start),
      .half_index(half_index),
      .half_done(half_done[engine]),
      .symbol_read(symbol_read[engine]),
      .symbol_address(symbol_address[engine]),
      .symbol_data(symbol_data[engine]),
      .apriori_read(apriori_read[engine]),
      .apriori_offset(apriori_offset[engine]),
      .apriori_data(apriori_data[engine]),
      .extrinsic_write(extrinsic_write[engine]),
      .extrinsic_offset(extrinsic_offset[engine]),
      .extrinsic_data(extrinsic_data[engine]),
      .alpha_end_valid(alpha_end_valid[engine]),
      .alpha_end(alpha_end[engine]),
      .beta_start_valid(beta_start_valid[engine]),
      .beta_start(beta_start[engine]),
      .alpha_init(alpha_init),
      .beta_init(beta_init)
    );

    // symbol RAM: macro output register, then capture register
    logic [31:0] symbol_macro;
    logic [31:0] symbol_capture;

    always_ff @(posedge clk) begin
      if (symbol_read[engine]) begin
        symbol_macro <= symbols[position(engine, int'(symbol_address[engine]))];
      end
      symbol_capture <= symbol_macro;
    end

    assign symbol_data[engine] = symbol_capture;

    // a priori read: crossbar register, macro, capture register
    logic apriori_request;
    int apriori_position;
    logic [31:0] apriori_macro;
    logic [31:0] apriori_capture;

    always_ff @(posedge clk) begin
      apriori_request <= apriori_read[engine];
      apriori_position <= position(engine, int'(apriori_offset[engine]));
      if (apriori_request) begin
        apriori_macro <= extrinsic_store[apriori_position];
      end
      apriori_capture <= apriori_macro;
    end

    assign apriori_data[engine] = apriori_capture[27:0];

    // extrinsic write: crossbar register, then the RAM samples it
    logic write_request;
    int write_position;
    int write_half;
    logic [29:0] write_word;

    always_ff @(posedge clk) begin
      write_request <= extrinsic_write[engine];
      write_position <= position(engine, int'(extrinsic_offset[engine]));
      write_half <= int'(half_index);
      write_word <= extrinsic_data[engine];
    end

    always @(posedge clk) begin
      if (rst_n && write_request) begin
        extrinsic_store[write_position] <= {2'b00, write_word};
        write_count++;
        if ({2'b00, write_word} !== expected_extrinsic[FRAME_SYMBOLS * write_half + write_position]) begin
          write_errors++;
          if (write_errors <= 10) begin
            $display("  mismatch: half %0d engine %0d position %0d got %08h expected %08h", write_half, engine,
                     write_position, {2'b00, write_word}, expected_extrinsic[FRAME_SYMBOLS * write_half + write_position]);
          end
        end
      end
    end
  end

  // metric crossing: F[c] on arrival, B[c] staged until half_done
  assign alpha_init = (half_index < 4'd2) ? '0 : forward_word[half_index[0]];
  assign beta_init = (half_index < 4'd2) ? '0 : backward_word[half_index[0]];

  always_ff @(posedge clk) begin
    if (alpha_end_valid[0]) begin
      forward_word[half_index[0]] <= alpha_end[0];
    end
    if (beta_start_valid[1]) begin
      backward_staging <= beta_start[1];
    end
    if (half_done[0]) begin
      backward_word[half_index[0]] <= backward_staging;
    end
  end

  // crossing words come once per half-iteration from the engine that owns them
  int alpha_end_count = 0;
  int beta_start_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (alpha_end_valid[0]) begin
        alpha_end_count++;
      end
      if (beta_start_valid[1]) begin
        beta_start_count++;
      end
      if (alpha_end_valid[1] || beta_start_valid[0]) begin
        errors++;
        $display("  error: crossing word from the wrong engine");
      end
      if (half_done[0] != half_done[1] || extrinsic_write[0] != extrinsic_write[1]) begin
        errors++;
        $display("  error: engines out of step at cycle %0d", cycle);
      end
      if (extrinsic_write[0] && extrinsic_offset[0] != extrinsic_offset[1]) begin
        errors++;
        $display("  error: engines write different offsets at cycle %0d", cycle);
      end
      if (apriori_read[0] && apriori_offset[0] != apriori_offset[1]) begin
        errors++;
        $display("  error: engines read different offsets at cycle %0d", cycle);
      end
    end
  end

  // run one half-iteration and measure it
  task automatic run_half(int index);
    int start;
    @(negedge clk);
    half_index = 4'(index);
    half_start = 1'b1;
    start = cycle;
    @(negedge clk);
    half_start = 1'b0;
    while (!half_done[0]) begin
      @(negedge clk);
      if (cycle - start > 4 * HALF_LIMIT) begin
        $display("  error: half-iteration %0d did not finish", index);
        errors++;
        break;
      end
    end
    half_cycles = cycle - start;
    if (half_cycles > half_cycles_max) begin
      half_cycles_max = half_cycles;
    end
  endtask

  // compare the decisions of the last half-iteration
  task automatic check_decisions(string name);
    int decision_errors;
    logic [15:0] beat;
    decision_errors = 0;
    for (int b = 0; b < FRAME_SYMBOLS / 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        beat[2 * i +: 2] = extrinsic_store[8 * b + i][29:28];
      end
      if (beat !== expected_decisions[b]) begin
        decision_errors++;
      end
    end
    if (decision_errors != 0) begin
      $display("  %s: %0d decision beats differ", name, decision_errors);
      errors += decision_errors;
    end
  endtask

  initial begin
    string name;
    int first_errors;
    int first_writes;
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("frames=%d", frames));
    $display("engine unit bench: WINDOW %0d, last window %0d, cases in %s", WINDOW, LAST_WINDOW, cases);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      name = $sformatf("frame%02d", frame);
      $readmemh({cases, "/", name, ".sym"}, symbols);
      $readmemh({cases, "/", name, ".ext"}, expected_extrinsic);
      $readmemh({cases, "/", name, ".dec"}, expected_decisions);
      first_errors = errors + write_errors;
      first_writes = write_count;
      alpha_end_count = 0;
      beta_start_count = 0;
      for (int half = 0; half < HALF_ITERATIONS; half++) begin
        run_half(half);
        if (half_cycles > HALF_LIMIT) begin
          $display("  error: half-iteration %0d took %0d cycles, limit %0d", half, half_cycles, HALF_LIMIT);
          errors++;
        end
      end
      repeat (3) @(negedge clk);
      check_decisions(name);
      if (write_count - first_writes != HALF_ITERATIONS * FRAME_SYMBOLS) begin
        $display("  error: %0d extrinsic writes", write_count - first_writes);
        errors++;
      end
      if (alpha_end_count != HALF_ITERATIONS || beta_start_count != HALF_ITERATIONS) begin
        $display("  error: %0d forward and %0d backward crossing words", alpha_end_count, beta_start_count);
        errors++;
      end
      if (errors + write_errors == first_errors) begin
        frame_passed++;
        $display("%s: pass, %0d extrinsic writes and 128 decision beats match, %0d cycles per half-iteration",
                 name, write_count - first_writes, half_cycles);
      end else begin
        frame_failed++;
        $display("%s: FAIL, %0d errors", name, errors + write_errors - first_errors);
      end
    end

    $display("FIGURE half_iteration_cycles %0d", half_cycles_max);
    $display("%0d passed, %0d failed", frame_passed, frame_failed);
    if (frame_failed == 0 && frame_passed == frames) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1.0 * period_ns * (FRAMES_MAX * HALF_ITERATIONS * (HALF_LIMIT + 20) + 1000));
    $display("error: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
