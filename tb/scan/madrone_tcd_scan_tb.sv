// Scan shift testbench

`timescale 1ns / 1ps

module madrone_tcd_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int SHOWN = 4;
  localparam time HALF_PERIOD = 20ns;

  // Shift mode: clocks stopped low, resets inactive at the pins
  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ctl_rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Functional inputs held low
  logic        sym_valid = 1'b0;
  logic [31:0] sym_data = '0;
  logic        sym_last = 1'b0;
  logic        dec_ready = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;

  logic        sym_ready;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic        dec_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  madrone_tcd u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  // Chain description from the plusargs: +lengthN, +clockN (0 core_clk, 1 ctl_clk)
  int          length [CHAINS];
  bit          on_ctl [CHAINS];
  int unsigned seed;
  int          margin;
  int unsigned random_state [CHAINS];
  bit          stream [CHAINS][MAX_CYCLES];
  int          failures = 0;
  int          total_checked = 0;

  function automatic bit next_random(int chain);
    int unsigned value = random_state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[chain] = value;
    return value[0];
  endfunction

  // Zeros, ones, then a pseudo-random pattern, each (length + margin) bits, then zeros to drain
  function automatic bit pattern_bit(int chain, int cycle);
    int span = length[chain] + margin;
    if (cycle < span)
      return 1'b0;
    if (cycle < 2 * span)
      return 1'b1;
    if (cycle < 3 * span)
      return next_random(chain);
    return 1'b0;
  endfunction

  function automatic string phase_name(int chain, int cycle);
    int span = length[chain] + margin;
    if (cycle < span)
      return "zeros";
    if (cycle < 2 * span)
      return "ones";
    if (cycle < 3 * span)
      return "random";
    return "drain";
  endfunction

  function automatic string clock_name(int chain);
    return on_ctl[chain] ? "ctl_clk" : "core_clk";
  endfunction

  // Shift every chain whose clock runs against its expected stream; chains whose clock is
  // stopped must hold their scan_out.
  task automatic shift_pass(string name, bit run_core, bit run_ctl);
    bit active [CHAINS];
    bit held [CHAINS];
    int errors [CHAINS];
    int checked [CHAINS];
    int first_one [CHAINS];
    int cycles = 0;

    foreach (active[chain]) begin
      active[chain] = on_ctl[chain] ? run_ctl : run_core;
      if (active[chain])
        cycles = max_int(cycles, 3 * (length[chain] + margin) + length[chain]);
      held[chain] = scan_out[chain];
      errors[chain] = 0;
      checked[chain] = 0;
      first_one[chain] = -1;
      random_state[chain] = seed * 32'h9e3779b9 + chain * 32'h85ebca6b + 32'h1;
    end
    $display("scan: pass '%s': %0d shift cycles, core_clk %s, ctl_clk %s", name, cycles,
             run_core ? "running" : "stopped", run_ctl ? "running" : "stopped");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value = scan_out[chain];
        if (active[chain]) begin
          int span = length[chain] + margin;
          if (cycle >= length[chain] && cycle < 3 * span + length[chain]) begin
            bit expected = stream[chain][cycle - length[chain]];
            checked[chain]++;
            if (value !== expected) begin
              errors[chain]++;
              if (errors[chain] <= SHOWN)
                $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (%s bit %0d)", chain, cycle,
                         value, expected, phase_name(chain, cycle - length[chain]), cycle - length[chain]);
            end
          end
          if (first_one[chain] < 0 && cycle >= span && value)
            first_one[chain] = cycle - span;
          stream[chain][cycle] = pattern_bit(chain, cycle);
          scan_in[chain] = stream[chain][cycle];
        end else begin
          if (value !== held[chain]) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN)
              $display("scan: chain %0d cycle %0d: scan_out moved with %s stopped", chain, cycle, clock_name(chain));
          end
          scan_in[chain] = next_random(chain);
        end
      end
      #(HALF_PERIOD / 2);
      core_clk = run_core;
      ctl_clk = run_ctl;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      ctl_clk = 1'b0;
    end

    foreach (active[chain]) begin
      if (active[chain] && first_one[chain] >= 0)
        $display("scan: chain %0d on %s, length %0d: %0d bits compared, %0d wrong, first one out after %0d cycles",
                 chain, clock_name(chain), length[chain], checked[chain], errors[chain], first_one[chain]);
      else if (active[chain])
        $display("scan: chain %0d on %s, length %0d: %0d bits compared, %0d wrong, no one out",
                 chain, clock_name(chain), length[chain], checked[chain], errors[chain]);
      else
        $display("scan: chain %0d on %s held its scan_out while its clock was stopped: %s", chain, clock_name(chain),
                 errors[chain] == 0 ? "yes" : "no");
      if (errors[chain] != 0)
        failures++;
      total_checked += checked[chain];
    end
  endtask

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  initial begin
    int mode_value;
    int enable_value;

    // Read the chains
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("margin=%d", margin))
      margin = 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: +length%0d is missing", chain);
      if (3 * (length[chain] + margin) + length[chain] > MAX_CYCLES || length[chain] < 1)
        $fatal(1, "scan: chain %0d length %0d is out of range", chain, length[chain]);
      if (!$value$plusargs($sformatf("clock%0d=%%d", chain), value))
        $fatal(1, "scan: +clock%0d is missing", chain);
      on_ctl[chain] = value[0];
    end

    // Mode pins may be overridden to show that the shift depends on them
    if ($value$plusargs("scan_mode=%d", mode_value))
      scan_mode = mode_value[0];
    if ($value$plusargs("scan_en=%d", enable_value))
      scan_en = enable_value[0];
    $display("scan: seed %0d, scan_mode %b, scan_en %b, core_rst_n %b, ctl_rst_n %b, clock period %0d ns",
             seed, scan_mode, scan_en, core_rst_n, ctl_rst_n, 2 * HALF_PERIOD / 1ns);

    // Each clock alone shows that every chain runs on its own clock only
    shift_pass("core_clk alone", 1'b1, 1'b0);
    shift_pass("ctl_clk alone", 1'b0, 1'b1);
    seed = seed + 1;
    shift_pass("both clocks", 1'b1, 1'b1);

    if (failures == 0) begin
      $display("scan: %0d bits compared, no mismatch", total_checked);
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("scan: %0d bits compared, %0d chain checks failed", total_checked, failures);
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
  end

endmodule
