// Crossbar and interleaver bench

`timescale 1ns/100fs

module tcd_crossbar_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             constituent = 1'b0;
  logic [1:0]       apriori_read = '0;
  logic [1:0][8:0]  apriori_offset = '0;
  logic [1:0][27:0] apriori_data;
  logic [1:0]       extrinsic_write = '0;
  logic [1:0][8:0]  extrinsic_offset = '0;
  logic [1:0][29:0] extrinsic_data = '0;
  logic             output_read = 1'b0;
  logic [9:0]       output_position = '0;
  logic [1:0]       output_decision;
  logic [1:0]       ram_read;
  logic [8:0]       ram_read_address;
  logic [1:0][31:0] ram_read_data;
  logic [1:0]       ram_write;
  logic [8:0]       ram_write_address;
  logic [1:0][29:0] ram_write_data;

  logic [9:0] probe;
  logic [9:0] probe_interleaved;
  logic [9:0] probe_deinterleaved;

  tcd_crossbar dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .constituent       (constituent),
    .apriori_read      (apriori_read),
    .apriori_offset    (apriori_offset),
    .apriori_data      (apriori_data),
    .extrinsic_write   (extrinsic_write),
    .extrinsic_offset  (extrinsic_offset),
    .extrinsic_data    (extrinsic_data),
    .output_read       (output_read),
    .output_position   (output_position),
    .output_decision   (output_decision),
    .ram_read          (ram_read),
    .ram_read_address  (ram_read_address),
    .ram_read_data     ({ram_read_data[1][29:0], ram_read_data[0][29:0]}),
    .ram_write         (ram_write),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data)
  );

  tcd_extrinsic_ram u_extrinsic_ram0 (
    .clk           (clk),
    .read          (ram_read[0]),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[0]),
    .write         (ram_write[0]),
    .write_address (ram_write_address),
    .write_data    ({2'b00, ram_write_data[0]})
  );

  tcd_extrinsic_ram u_extrinsic_ram1 (
    .clk           (clk),
    .read          (ram_read[1]),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[1]),
    .write         (ram_write[1]),
    .write_address (ram_write_address),
    .write_data    ({2'b00, ram_write_data[1]})
  );

  tcd_interleaver u_interleaver (
    .position    (probe),
    .interleaved (probe_interleaved)
  );

  tcd_deinterleaver u_deinterleaver (
    .position      (probe),
    .deinterleaved (probe_deinterleaved)
  );

  initial forever #4.3475 clk = ~clk;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  logic [29:0] store [1024];

  // expected a priori words, indexed by the cycle in which they are due
  logic [1:0][27:0] due_apriori [longint];
  logic [1:0]       due_decision [longint];

  function automatic int pi(input int x);
    return (31 * x + 64 * x * x) % 1024;
  endfunction

  function automatic int pi_inverse(input int x);
    return (991 * x + 64 * x * x) % 1024;
  endfunction

  function automatic int natural_position(input logic c, input int engine, input int offset);
    return c ? pi(512 * engine + offset) : 512 * engine + offset;
  endfunction

  // check returned data in the cycle it is due
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (due_apriori.exists(cycle)) begin
      checks++;
      if (apriori_data !== due_apriori[cycle]) begin
        errors++;
        if (errors < 10) $display("ERROR: cycle %0d a priori %h, expected %h", cycle, apriori_data, due_apriori[cycle]);
      end
      due_apriori.delete(cycle);
    end
    if (due_decision.exists(cycle)) begin
      checks++;
      if (output_decision !== due_decision[cycle]) begin
        errors++;
        if (errors < 10) $display("ERROR: cycle %0d decision %b, expected %b", cycle, output_decision, due_decision[cycle]);
      end
      due_decision.delete(cycle);
    end
  end

  task automatic idle();
    apriori_read = '0;
    extrinsic_write = '0;
    output_read = 1'b0;
  endtask

  // run one half-iteration pass: read offset t and write offset t - lag in the same cycles
  // (a negative lag writes each offset one or more cycles before reading it)
  task automatic pass(input logic c, input int lag, input int gap_percent, input int seed);
    int read_offset;
    int write_offset;
    constituent = c;
    read_offset = lag < 0 ? lag : 0;
    write_offset = lag > 0 ? -lag : 0;
    while (write_offset < 512 || read_offset < 512) begin
      @(posedge clk);
      #1;
      idle();
      if ($urandom_range(99) < gap_percent) continue;
      if (read_offset >= 0 && read_offset < 512) begin
        apriori_read = 2'b11;
        apriori_offset[0] = 9'(read_offset);
        apriori_offset[1] = 9'(read_offset);
        for (int engine = 0; engine < 2; engine++) begin
          due_apriori[cycle + 3][engine] = store[natural_position(c, engine, read_offset)][27:0];
        end
      end
      if (write_offset >= 0 && write_offset < 512) begin
        extrinsic_write = 2'b11;
        extrinsic_offset[0] = 9'(write_offset);
        extrinsic_offset[1] = 9'(write_offset);
        for (int engine = 0; engine < 2; engine++) begin
          extrinsic_data[engine] = 30'($urandom) ^ 30'(seed);
          store[natural_position(c, engine, write_offset)] = extrinsic_data[engine];
        end
      end
      read_offset++;
      write_offset++;
    end
    @(posedge clk);
    #1;
    idle();
  endtask

  // read every decision in natural order
  task automatic read_decisions(input int gap_percent);
    int position;
    position = 0;
    while (position < 1024) begin
      @(posedge clk);
      #1;
      idle();
      if ($urandom_range(99) < gap_percent) continue;
      output_read = 1'b1;
      output_position = 10'(position);
      due_decision[cycle + 3] = store[position][29:28];
      position++;
    end
    @(posedge clk);
    #1;
    idle();
  endtask

  initial begin
    $display("== interleaver tables");
    for (int x = 0; x < 1024; x++) begin
      probe = 10'(x);
      #1;
      if (probe_interleaved !== 10'(pi(x)) || probe_deinterleaved !== 10'(pi_inverse(x))) begin
        errors++;
        $display("ERROR: pi(%0d) = %0d, pi_inv = %0d", x, probe_interleaved, probe_deinterleaved);
      end
      if (pi_inverse(pi(x)) != x || (pi(x) % 2) != (x % 2) || pi((x + 512) % 1024) != (pi(x) + 512) % 1024) begin
        errors++;
        $display("ERROR: permutation property fails at %0d", x);
      end
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    if ($test$plusargs("bad_offsets")) begin
      $display("== unequal a priori offsets (the assertion must stop the run)");
      @(posedge clk);
      #1;
      apriori_read = 2'b11;
      apriori_offset[0] = 9'd5;
      apriori_offset[1] = 9'd6;
      repeat (3) @(posedge clk);
      $display("FAIL (assertion did not fire)");
      $finish;
    end

    $display("== fill in natural order");
    for (int n = 0; n < 1024; n++) store[n] = 'x;
    pass(1'b0, 600, 0, 1);
    $display("== constituent 0, read and write together");
    pass(1'b0, 7, 0, 2);
    $display("== constituent 1, read and write together");
    pass(1'b1, 7, 0, 3);
    $display("== constituent 0 with gaps");
    pass(1'b0, 12, 30, 4);
    $display("== constituent 1 with gaps");
    pass(1'b1, 12, 30, 5);
    $display("== read in the cycle after the write of the same position");
    pass(1'b1, -1, 0, 6);
    pass(1'b0, -1, 0, 7);
    pass(1'b1, 1, 0, 8);
    $display("== decisions in natural order");
    read_decisions(0);
    read_decisions(40);
    repeat (5) @(posedge clk);
    check_all_due();
    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  task automatic check_all_due();
    if (due_apriori.num() != 0 || due_decision.num() != 0) begin
      errors++;
      $display("ERROR: %0d expected words never checked", due_apriori.num() + due_decision.num());
    end
  endtask

  // stop a hung bench
  initial begin
    #1000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
