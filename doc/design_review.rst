Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it and recomputing its
budgets. Only faults that a failing case shows are kept. Each finding below has its failing case, its severity, the
fix that ``specification.rst`` now carries, and the test or run that
covers it. The status column says whether that test or run exists and has
passed, and names the run. DR-11 to DR-15 come from a second review of the
plan, whose cases were run on the signed-off design of commit 9cdf8ec
before anything was changed. DR-16 to DR-21 come from a review of the
release 1.1 change plan before its RTL was written, whose cases were worked
in a cycle model of the plan, and DR-22 from the review of the release 1.0
views. DR-23 to DR-29 come from the review of the release 2.0 plan (the
140 MHz grade), whose cases were worked with the timer on the release 1.0
layout at the grade's periods, on the grade's synthesized netlist and on a
test netlist with a spare flip-flop. DR-30 to DR-36 come from the review of
the release 2.1 clock, hold and tie plan, whose cases were worked with the
timer on the release 2.0 layout and on the first 2.1 trial layout.
DR-37 to DR-55 come from a reading of the interface's control-port,
interrupt and reset sections beside both testbenches of commit a4a38f4,
whose cases were worked as wrong RTL versions in the simulator.
DR-56 to DR-58 come from a trace of the release 2.1 grade, rebuilt from its
tag, whose cases were worked with the project's own reports and with the
timer beside sign-off's own timing report of the same layout (run 022).
DR-59 to DR-62 come from a trace of the testbench's build time at each
commit since release 2.1, whose cases were worked with Verilator's own
statistics and with cut-down benches, and from the proof gaps listed with
release 2.1.1 (run 024). DR-63 comes from a reading of the constraints'
case analysis against the port budgets of the limits, whose case was
worked with the timer on the three released layouts (run 025).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - In the first half-iteration at position 1023, with no a priori and an open trellis end, the soft output wrote the symbol's own channel minima as extrinsic. The next decoder added them to the same channel term, so the symbol heard its own input again with growing weight.
     - high
     - The extrinsic is ``L(d) - max_p G(d, p)``, which removes both the a priori and the channel term. The model must show the error rate falling over the six iterations.
     - ``model/test_model.py`` (decoding gain), and the bit-exact frames of ``test=workload``
     - passed: model decoding gain (1,269 bit errors after iteration 1, 0 after 6; ``make model-test``), and every decision beat of the bench
   * - DR-2
     - Counted from the backward state-metric register, the soft-output path took eight clock edges against the limit of seven. The frame then passed 7,600 cycles at a window length that the sizing rule could pick.
     - high
     - A six-edge pipeline with one edge in reserve, the RAM's write edge counted, and a cycle budget that counts seven. W is at most 22.
     - the engine's soft-output edge assertion in the RTL, and ``FIGURE frame_cycles`` of ``test=workload`` at the chosen W
     - passed: the assertion held in every bench run, and ``frame_cycles`` is 7,488 at W = 16
   * - DR-3
     - In the first frame after reset, engine 0 read the NII word of window 0 before it was first written, so unknown values reached the decisions. In the second frame the same words still held the first frame's values.
     - medium
     - Uniform metrics replace the NII words and both crossing registers in half-iterations 0 and 1 of every frame.
     - ``test=back_to_back``, and gate-level simulation from random and all-ones starts (sign-off ``gatesim``)
     - passed: ``test=back_to_back``, and sign-off ``gatesim`` on the synthesized and final netlists (runs/005)
   * - DR-4
     - A correct transition with sum 0 and a wrong one with sum -369 compared as 143 against 0 in 9-bit modulo arithmetic, so the wrong one won. This happens in normal decoding once the a priori values saturate.
     - high
     - Alpha and beta enter the soft output as differences from state 0, exact in -158 to 158, and the sums are 10-bit two's complement. The model asserts both spread bounds.
     - ``test=saturate``, and the spread assertions of ``model/test_model.py``
     - passed: ``test=saturate`` and the model's spread tests (largest spreads 127 and 266)
   * - DR-5
     - With an asynchronous reset assertion, ``core_rst_n`` falling 2 ns before a clock edge dropped ``sym_ready`` inside the demodulator's 3.8 ns budget. The same held for ``dec_valid``, the cross-domain levels and ``irq``, and neither timing nor a zero-delay simulation showed it.
     - high
     - Each reset pin reaches only the first stage of its synchronizer, so each domain's reset is asserted and released on its own clock edge. Scan mode bypasses the synchronizers.
     - sign-off ``crossings`` with a reset scheme, ``test=core_reset`` and ``test=ctl_reset``
     - passed: sign-off ``crossings`` (runs/005), ``test=core_reset`` and ``test=ctl_reset``
   * - DR-6
     - With budgets only in ``shift`` and ``scan_out`` false-pathed in ``func``, the scan outputs and the first scan inputs were unconstrained endpoints. A full false path would also have removed their hold check.
     - high
     - The scan pins are budgeted at 30% of their chain's clock period in both modes. ``scan_mode``, static in every mode, is held by case analysis in both, and ``scan_en`` is held low in ``func`` and left free in ``shift``, where its paths to every scan enable and clock-gate test enable are timed (DR-63).
     - the flow's unconstrained-endpoint check in CI, sign-off ``sdc`` and ``constrained``, and sign-off ``slack`` in ``shift``
     - passed: the flow's stage checks in CI, and sign-off ``sdc`` and ``constrained`` (runs/005); ``scan_en`` paths met at both corners on all three releases (run 025)
   * - DR-7
     - Stitching by placement put a synchronizer's second stage before its first about half the time, and could end a chain on a first stage beside the scan outputs. The first stage then drove more than its second stage, which the crossings check fails after layout.
     - medium
     - The stitch keeps each synchronizer as one segment in D order and never ends a chain on a first stage. Reset crossings are listed for ``func``, and ``shift`` has its own entry.
     - sign-off ``crossings`` in both modes, and the scan shift simulation through every chain
     - passed: sign-off ``crossings`` in both modes (runs/005), and ``make scan-shift`` on the placed and routed netlists
   * - DR-8
     - ``ctl_rst_n`` pulsed while a frame decoded. The core set ``frame_done`` and kept its error count, so the first status read after release showed values other than the promised reset values, depending on when the frame ended.
     - medium
     - ``interface.rst`` (Resets) lists the core-held fields that survive a ctl reset, and ``irq`` stays low because its enable is reset.
     - ``test=ctl_reset``, with a read in the first cycle after release
     - passed: ``test=ctl_reset``
   * - DR-9
     - Both engines in the middle column left 0.93 mm2 for about 0.60 mm2 of cells, 65% at placement and 74 to 78% after the clock tree and repair, while the outer columns stood nearly idle. Legalization would then move some of the 2,320 scripted registers per engine out of their columns.
     - high
     - Each engine's soft-output unit moves into the east column beside the crossbar channel, and density is budgeted at 65% per region, checked by the floorplan script.
     - the floorplan checker in CI, and the bit-slice report after routing
     - passed: floorplan check (densities 52 to 55% in the engines, runs/002), and 0 registers outside their columns after routing (runs/005)
   * - DR-10
     - The plan allowed placement work down to a 1,700 um die, but the columns need about 1,800 um once the NII RAMs run along the die edges. A cell area 10% under the estimate gives a 1,911 um die.
     - medium
     - The NII RAMs may run east under EXT0 or up to the keep-out, and the floorplan is redrawn before placement if the die is under about 1,800 um wide.
     - the first floorplan run after the first synthesis, recorded in ``runs/``
     - passed: the first floorplan gave a 2,045 um die, above 1,800 um (runs/002)
   * - DR-11
     - The core reset's second synchronizer stage fell on an edge, and the reset tree then cleared ``dec_data``, ``sym_ready``, ``enable`` and the status levels through their clear pins. Timing checks recovery and removal there but does not trace a clear through to Q, so those changes reached the ports and the other domain on unchecked paths. On the layout of 9cdf8ec, with the clear arcs traced, 86 such endpoints were found, and the path to ``dec_data[11]`` missed setup by 8 ps.
     - high
     - Every register that drives a port or a level to the other domain takes its reset through D from the second stage. A third register clears the rest one edge later, so no port offers a transfer to logic in reset.
     - ``make reset-paths`` (placed netlist, CI) and ``make reset-paths-routed`` (final netlist, ``make signoff``), sign-off ``slack``, ``test=core_reset`` and ``test=ctl_reset``
     - fixed: the check failed on the layout of 9cdf8ec (86 endpoints, runs/010) and passes on the rebuilt one with 0 (runs/011), where sign-off ``slack`` and both reset runs passed
   * - DR-12
     - Software cleared ``frame_done`` while the next frame ended. A clear on the request level, or one that wins over a set in the same cycle, would erase that frame's end, so no interrupt follows and software waits forever.
     - high
     - The core clears once per request, on the request's first cycle, and a frame end in that cycle wins. ``interface.rst`` gives the handshake cycle by cycle.
     - the clear-race phase of the top-level testbench (a last beat at every core_clk edge of the handshake) and the exhaustive offset check of ``tcd_control``'s unit testbench
     - already handled by the RTL: the race phase (k = -2 to 8) passed in sign-off ``bench`` and ``gatesim`` (runs/011), and the unit check passed on all 310 offsets; both were seen to fail on a clear that wins and on a level clear
   * - DR-13
     - The chip delivered ``ctl_clk`` 100 ps after ``core_clk``, within the skew that the integration notes allow. The constraints did not carry that skew, and on the layout of 9cdf8ec the path from ``u_control.clear_ack`` to ``u_registers.clear_request`` then missed hold by 38 ps at the fast corner.
     - high
     - The constraints add the 100 ps to the setup and hold uncertainty of every path between the clocks, and the layout is repaired against them.
     - sign-off ``slack`` in ``func`` and ``shift`` at every corner
     - fixed: sign-off ``slack`` failed on the layout of 9cdf8ec with the skew added (hold -38 ps, runs/010) and passes on the rebuilt layout, whose worst path between the clocks keeps 85 ps at the fast corner (runs/011)
   * - DR-14
     - With one forward and one backward crossing register, decoder 2's metrics overwrote decoder 1's, so engine 1 started a half-iteration from the other constituent's metrics, and engine 0's last window read a backward word from the wrong iteration.
     - medium
     - One crossing word per constituent and direction, with the backward word staged until the half-iteration ends. The model does the same.
     - ``model/test_model.py`` (shared crossing words change the decisions of 9 of the 11 committed cases), and the bit-exact frames of the testbench
     - already handled: the RTL and the model keep one word per constituent; the model test passed (``make model-test``)
   * - DR-15
     - Raising W towards the planned cell count pushed it to 22 and the frame to 7,598 cycles, so one pipeline stage added in layout broke the 7,600-cycle limit after the outline was frozen.
     - medium
     - W stays at 16, the planned cell count is corrected in the specification, and W is raised only for a shown decoding need. The 112 cycles left at W = 16 hold nine added stages.
     - ``FIGURE frame_cycles`` of ``test=workload``
     - already handled: W = 16 and 7,488 cycles (runs/011)
   * - DR-16
     - Release 1.1 plan: the new ``sym_error`` register took its clock from any core_clk leaf with room. A leaf behind an engine's clock gate stops while the block only loads, so a one-symbol frame raised ``ERROR_COUNT`` but not ``sym_error``, and a W1C of it never took effect.
     - high
     - The ECO takes a new register's clock only from a leaf that drives an unchanged scan flip-flop whose clock net in the patched netlist is the new register's own, so no clock gate lies between.
     - sign-off ``equiv`` and ``clocks`` on the release 1.1 layout, ``error_flag`` (after ``test=last_errors``) on RTL and netlists (sign-off ``gatesim``)
     - passed: ``sym_error`` is clocked from ``clknet_leaf_46_core_clk``, a leaf of the ungated control registers; sign-off ``equiv``, ``clocks``, ``gatesim`` and the error runs of the bench passed (runs/015, runs/016)
   * - DR-17
     - Release 1.1 plan: leaves were chosen by their sink count before any new register was attached, so three ctl_clk registers could join one leaf of seven and give it ten sinks against the fanout limit of 8.
     - medium
     - Leaves are chosen one register at a time, nearest first, and counted again after each.
     - sign-off ``electrical`` (fanout) on the release 1.1 layout, and the leaf lines of the ECO report
     - passed: the four leaves hold 6, 8, 8 and 8 loads with the new registers, and sign-off ``electrical`` passed (runs/015)
   * - DR-18
     - Release 1.1 plan: splicing beside the nearest chain flip-flop could end the ctl_clk chain on ``error_irq_enable``, whose clear pin the ctl reset drives, split a reset synchronizer, or give one core chain 1,058 flip-flops against 1,056.
     - medium
     - A new register goes between two flip-flops of its clock's shortest chain, never after a chain's last one and never next to a synchronizer stage.
     - the scan shift simulation and the reset-path check on the release 1.1 netlist, and sign-off ``crossings``
     - passed: ``sym_error`` joined chain 3 (1,056 to 1,057) and the ctl registers joined chain 7 between data registers; the scan shift simulation, the reset-path check in shift and sign-off ``crossings`` passed (runs/015)
   * - DR-19
     - Release 1.1 plan: repair corners and modes were not stated, and repair could resize a 1.0 cell that gains a load (the drivers of ``frame_done`` and ``load_error``), which the frozen placement check fails.
     - low
     - The ECO repairs at the slow and fast corners with the flow's ``func`` constraints, and every 1.0 cell is held unchanged.
     - sign-off ``slack`` in both modes and ``frozen`` on the release 1.1 layout
     - passed: 0 release 1.0 cells moved or resized, and sign-off ``slack`` passed in both modes at every corner (runs/015)
   * - DR-20
     - Release 1.1 plan: the starting database holds 95,386 fill cells, so new cells would find no free site.
     - low
     - The ECO removes the fill first and places it again after routing.
     - the ECO stage, which fails if fill is left after its removal, and sign-off ``placement``
     - passed: the stage removed all 95,386 fill cells and placed fill again after routing; sign-off ``placement`` passed (runs/015)
   * - DR-21
     - Release 1.1 plan: a core reset cut a frame at symbol 500 and the source went on with symbols 501 to 1023, whose ``sym_last`` then fell on position 522, so ``sym_error`` was set after the reset. The plan also read the clear selects from an unnamed write data.
     - low
     - ``interface.rst`` says that the rest of a cut frame counts as a framing error, and the core reset test starts a fresh frame. The selects are taken from the write data register that the 1.0 clear uses.
     - ``test=core_reset`` and the release 1.1 error runs of the testbench
     - passed: ``error_core_reset`` shows no ``sym_error`` after a fresh frame and one framing error for a resumed cut frame (runs/015 record run)
   * - DR-22
     - Release 1.0 views: the hand-off SPEF read the clock trees about 5% earlier than sign-off's extraction, so the fast core_clk to ctl_clk hold read +0.032 ns at the chip against +0.085 ns in sign-off.
     - medium
     - The hand-off extraction gives every via the technology LEF's resistance (the flow's database holds a tenth of it), and the views read-back compares every clock pair's setup and hold with sign-off's.
     - ``make views-check`` after each sign-off run
     - passed: the fast core_clk to ctl_clk hold reads +0.081 ns on the hand-off SPEF against +0.085 ns in sign-off, and every clock pair's setup and hold agrees within 0.031 ns (release 1.0 layout); ``make eco-views-check`` applies the same comparison to the 1.1 views (runs/016)
   * - DR-23
     - Release 2.0 plan: a spare scan flip-flop with its clock tied stops the scan stitch (no scan clock), and the timer's setup check lists its clock pin as unclocked, which fails the stage checks. The floorplan check counts it as an unchained scan flip-flop.
     - high
     - Spare flip-flops (``spare_*``) stay out of the chains until an ECO uses them. The scan stitch skips them, the stage checks note their tied clock pins and fail on any other unclocked pin, and the floorplan check counts them apart.
     - the grade's stage checks, ``make grade-spares``, the floorplan and scan checks and the scan shift simulation on the grade's layout
     - passed: the grade's stage checks, floorplan check, views read-back and routed scan check pass with the 40 spare flip-flops apart, and the scan and views checks fail on a spare moved onto ``scan_en`` or renamed (runs/018)
   * - DR-24
     - Release 2.0 plan: the first routed grade layout missed setup by 7.6 ps at the slow corner on ``u_engine0.u_sequencer.ahead_slot[3]`` to ``u_engine0.u_backward.gamma[18]``, through weak gates on long nets that repair at a margin of 0 left unsized. The routed repair's own extraction read that path 10 ps better than sign-off.
     - high
     - Timing repair behind the tree, at global route and on the routed database keeps 0.1 ns of setup margin in the grade (``SETUP_SLACK_MARGIN``).
     - sign-off ``slack`` on the grade
     - passed: sign-off ``slack`` 39 of 39, setup +0.115 ns at the slow corner (runs/018)
   * - DR-25
     - Release 2.0 plan: a lead of 0.4 ns on the two-port reads leaves them at about 0 ns, since sign-off credits about 0.9 of the measured lead (capture clock early, macro clock late) and the shortfall is 0.50 ns. The grade met it only because the tree happened to give 0.70 ns.
     - medium
     - The lead is set per macro, 0.4 ns for the single-port and 0.6 ns for the two-port macros.
     - the clock-tree stage's lead figures and sign-off ``slack`` on the memory reads
     - passed: the lead is 0.425 to 0.463 ns on the single-port and 0.721 ns on the two-port macros, and every memory read meets setup in sign-off (runs/017, runs/018)
   * - DR-26
     - Release 2.0 plan: the plan said the lead is taken from the paths into the macro's inputs and that hold into them gains. The macro's clock pins do not move, so those paths keep their slack and their hold (0.03 to 0.10 ns at fast, the tightest of the block), and the lead falls on the paths from the capture registers and on the scan hold into them.
     - low
     - The plan and the settings' comment state where the lead is taken from, and the hold margin stays.
     - sign-off ``slack`` (hold at every corner) on the grade
     - passed: the plan states where the lead is taken from, and hold holds at every corner in both modes, +0.096 ns at the fast corner (runs/018)
   * - DR-27
     - Release 2.0 plan: the plan quoted synthesis as missing by 0.02 ns, an estimate that starts port paths 1.26 ns before the constraints' input delay. Against the constraints synthesis misses by 0.774 ns on ``sym_valid`` to the load unit, whose logic it built 0.46 ns slower than the 1.0 netlist.
     - low
     - The plan quotes the miss against the constraints and makes ``sym_valid`` to the load unit a class of its own.
     - the grade's class reports at each stage (runs/017)
     - passed: the plan quotes -0.774 ns, and ``sym_valid`` to the load unit is reported as its own class at every stage (runs/017)
   * - DR-28
     - Release 2.0 plan: "every port but sym_valid and dec_ready is registered with no logic in front" is false. ``sym_last`` passes five gates to the position counter and ``s_axi_arvalid`` five gates to the read index.
     - low
     - The plan names these inputs with their slack.
     - sign-off ``slack`` on the grade (port paths)
     - passed: the plan names the four inputs, and every port path meets sign-off ``slack`` with port skew 0.256 ns (runs/018)
   * - DR-29
     - Release 2.0 plan: the scan pins' budgets are 30% of the period, not nanoseconds as at 115 MHz, so in ``func`` they become 2.143 ns and 4.285 ns outside. The power-grid table also gave Metal4 straps of 3.0 um at 100.8 um where the layout draws 2.2 um at 50.4 um.
     - low
     - The plan states the scan budgets at both grades, and the grid section gives the drawn straps and why its drops are upper bounds.
     - sign-off ``sdc`` (port budgets) and ``ir`` on the grade
     - passed: the plan gives both budgets and the drawn straps; sign-off ``sdc`` (21 of 21) and ``ir`` (0.109%) pass (runs/018)
   * - DR-30
     - Release 2.1 plan: repair after the tree parts shared tie cells again. On the first trial it added 1,219 ties after the sharing (2,593 ties, about 830,500 um2 of cells against the goal of 825,000), and all 1,368 constant memory pins kept one tie each. The tie target (8 loads, 60 um) passed on that layout, so it could not see the miss.
     - high
     - The shared ties and their nets are ``dont_touch``; the memories' pins are shared like any other load; a group keeps to one placement region and its tie joins it; the tie report judges every tie net's box with the tie itself, and the plan states the tie count.
     - ``make grade-ties`` and sign-off ``goals`` (cell area) on the grade
     - passed: 1,321 tie cells, the largest group of loads 57.3 um (``make grade-ties``), and 816,525 um2 of cells in sign-off ``goals`` (runs/020)
   * - DR-31
     - Release 2.1 plan: the tree-order stitch dropped the rule that every chain ends on a register without a clear. On the first trial chain 1 ended on ``u_engine0.u_sequencer.next_top[5]``, whose clear the core reset drives through the scan bypass, and the reset-path check failed in ``shift``.
     - high
     - The stitch moves the nearest register without a clear to the end of each chain, and the plan states the rule.
     - ``make grade-reset-paths`` (``shift``) and ``make grade-scan-shift``
     - passed: every chain ends on a register without a clear; ``grade-reset-paths`` in both modes and ``grade-scan-shift`` passed (runs/020)
   * - DR-32
     - Release 2.1 plan: the spread target counted the clock gates' own clock pins, which lead their registers by design (1.603 ns on the first trial against 0.315 ns over the registers), and neither grade report target passed a limit, so nothing was judged.
     - medium
     - The spread is judged over the registers, the gates shown apart; ``grade-clock-tree-report`` and ``grade-hold-report`` pass the limits.
     - ``make grade-clock-tree-report grade-hold-report``
     - passed: register spread 0.296 ns at the slow corner and 196 hold buffers, both judged by the grade targets (runs/020)
   * - DR-33
     - Release 2.1 plan: "within or below 0.20 to 0.25 ns" accepts a hold miss, and release 1.0 itself measures 0.210 to 0.260 ns. The first trial gave 0.264 to 0.300 ns, padded by 45 hold buffers that the 0.1 ns margin of the tree and global-route repairs put on the 19 outputs.
     - medium
     - The target is at least 0 and at most 0.260 ns. The tree and global-route repairs take no hold margin, and the routed repair takes hold under 0.05 ns as a miss and repairs it to 0.05 ns with its own extraction.
     - ``make grade-clock-tree-report`` (fast corner)
     - passed: 0.207 to 0.246 ns at the fast corner, judged by ``grade-clock-tree-report`` (runs/020)
   * - DR-34
     - Release 2.1 plan: the NII reads lived on an unplanned lead. On the first trial the nii0 macro's clock arrived 0.67 ns before its capture registers three branch levels lower, and the read kept +0.565 ns only through it (5.536 ns access, 0.97 ns in two repair buffers, 0.443 ns setup); a balanced branch would miss by about 0.1 ns.
     - medium
     - The NII memories take a planned lead of 0.5 ns at their clock pins like the 512x32 memories, and their capture registers join the tree.
     - the tree stage's lead figures and sign-off ``slack`` on the memory reads
     - passed: leads of 0.746 and 0.526 ns on nii0 and nii1 at the tree stage (runs/019), every memory read meets setup in sign-off (runs/020)
   * - DR-35
     - Release 2.1 plan: three statements were wrong. The scan nets are timed in ``func`` too (2.143 ns against ``core_clk``), not only in ``shift``; hold into the 512x32 macros bound at the fast corner on the trial (0.141 to 0.182 ns), not at the slow one; the lead has no upper bound (the two-port macros came out 0.81 ns ahead).
     - low
     - The plan states the ``func`` budget of the scan ports and the unbounded lead, and no longer says where the memories' hold binds.
     - sign-off ``slack`` on the grade (scan ports in ``func``, memory hold)
     - passed: the plan states the three points, and sign-off ``slack`` passes in both modes at every corner (runs/020)
   * - DR-36
     - Release 2.1 plan: the power goal leaves 0.04 mW over release 2.0. On the first trial the tree cost about 0.31 mW more (503 ``buf_8`` leaves against 64), which the hold buffers and repair buffers taken out only just paid for.
     - medium
     - Power is read at sign-off on every trial layout; the tree's leaves are built to a slew aim of 0.13 ns, which took clock power from 9.70 to 8.49 mW.
     - sign-off ``power`` and ``goals`` on the grade
     - passed: 79.238 mW in sign-off ``goals``, of which 8.70 mW clock (runs/020)
   * - DR-37
     - A register that delays ``irq`` by one ctl_clk edge, and an ``irq`` that stays high after ``irq_enable`` is written 0 with ``frame_done`` set, pass both benches: the exact ``irq`` edge was checked for ``sym_error`` only, and ``frame_done`` with ``irq_enable`` only as a settled level.
     - medium
     - ``test=irq_edges`` records ``irq`` on every core edge around a last beat on and between ctl_clk edges, an ``irq_enable`` write of 0 and of 1, and a W1C, and expects one change at the stated edge each time.
     - ``registers +then=...,irq_edges``; faults ``r10_irq_late``, ``r10_irq_enable_kept``
     - passed: the test passes on the RTL and both netlists, and both faults fail it (runs/021)
   * - DR-38
     - A write decode on the low three index bits aliases 0x24, 0x28 and 0x34 to ``CTRL``, ``STATUS`` and ``SCRATCH`` and passes both benches, because the unmapped addresses tried (0x18, 0x1C, 0x40, 0x80, 0xFC) alias nothing.
     - medium
     - ``test=unmapped_writes`` writes every word from 0x18 to 0xFC at changing byte offsets, twice, and expects ``SLVERR``, zero read data and ``CTRL``, ``SCRATCH``, ``frame_done`` and ``irq`` unchanged.
     - ``unmapped_writes``; fault ``r10_unmapped_alias``
     - passed: the test passes, and the fault fails it (runs/021)
   * - DR-39
     - An ``s_axi_arready`` that stays low one cycle after each read passes both benches: the idle readies were checked only around resets.
     - medium
     - The control-port monitor checks on every ctl_clk edge outside reset that ``s_axi_awready`` and ``s_axi_wready`` are high with no write half held and ``s_axi_arready`` with no read pending.
     - every run; faults ``r10_arready_gap``, ``r10_wready_late``
     - passed: every run passes with the monitor, and both faults fail it (runs/021)
   * - DR-40
     - No register was read, and no second address or data offered, while only one half of a write was accepted, so a write that acts on its address alone would pass.
     - medium
     - ``test=write_halves`` holds one half, address first and then data first, reads ``SCRATCH`` and ``CTRL`` meanwhile, offers a second half on the same channel and expects no response until both halves are in.
     - ``write_halves``; faults ``r10_awready_reopens``, ``r10_scratch_on_address``
     - passed: the test passes, and both faults fail it (runs/021)
   * - DR-41
     - The ignored address bits were tried on ``ID``, ``CTRL`` and ``ERROR_COUNT`` only, so a W1C that acts only at the aligned ``STATUS`` address would pass.
     - low
     - ``test=address_bits`` reads ``FRAME_COUNT`` and ``STATUS`` at every byte offset, clears ``frame_done`` by a W1C at 0x0B and writes ``SCRATCH`` and ``CTRL`` at unaligned addresses.
     - ``address_bits``; fault ``r10_clear_aligned_only``
     - passed: the test passes, and the fault fails it (runs/021); the unaligned ``SCRATCH``, ``CTRL`` and ``FRAME_COUNT`` checks had no fault of their own
   * - DR-42
     - Release 1.0 clears ``frame_done`` only with all four strobes, so a W1C that needs them all passes its bench.
     - medium
     - ``test=clear_strobes`` keeps the flag through writes of all ones with strobes 0000, 0010, 0100, 1000 and 1110 and clears it with 0001 alone.
     - ``clear_strobes``; faults ``r10_clear_all_strobes``, ``r10_clear_any_strobe``
     - passed: the test passes, and both faults fail it (runs/021)
   * - DR-43
     - The two back-to-back W1Cs of the 1.0 bench find ``frame_done`` already clear, so a second clear that is dropped or acknowledged at once passes.
     - medium
     - ``test=clear_pair`` lands a last beat between the first response and the second W1C, expects ``s_axi_bvalid`` at edge 6 of each write and the flag clear after the second, and the flag kept after a W1C followed by a write of 0.
     - ``clear_pair``; faults ``r10_repeated_clear_dropped``, ``r10_core_skips_repeated_clear``, ``r10_clear_ignores_data``
     - passed: the test passes, and the faults fail it; the third is caught first by the ``irq`` monitor (runs/021)
   * - DR-44
     - ``loading`` read 0 for a loaded frame that waits for the previous output passes both benches, since ``sink_stall`` read the bit as don't-care and no test read it after a dropped frame.
     - medium
     - ``sink_stall`` expects ``loading`` 1 and ``decoding`` 0 while the sink holds, and ``test=loading_status`` checks a waiting frame and the drop by an early ``sym_last``.
     - ``sink_stall +then=loading_status``; faults ``r10_loading_waiting``, ``r10_loading_after_drop``
     - passed: both checks pass, and both faults fail them (runs/021)
   * - DR-45
     - ``FRAME_COUNT`` wrapping is never reached at the top level, which would take 65,536 frames.
     - low
     - The wrap stays checked in the control unit's own bench, which now runs in ``make ci`` and ``make signoff`` (``make unit-tests``).
     - ``tb/unit/tcd_control_tb.sv`` (a count that saturates fails with ``frame_count: got 65535, expected 471``)
     - open at the top level: the wrap is checked in the unit bench only, which fails on a count that saturates (runs/021)
   * - DR-46
     - Release 1.0's ``ERROR_COUNT`` saturation was never reached by its bench, only by the 1.1 bench.
     - medium
     - ``test=error_count_saturate`` sends 65,534 one-symbol frames, then one more, then three, and reads the count at each step.
     - ``last_errors +then=error_count_saturate``; fault ``r10_error_count_wraps``
     - passed: the test passes, and the fault fails it (runs/021)
   * - DR-47
     - Every core reset was made with the source paused, so no transfer happened at edges 1 to 3 after the pin falls, against the requirement of resets in mid-traffic.
     - medium
     - ``test=core_reset_traffic`` accepts symbols at edges 1 to 3 and beats at edges 2 and 3 after the fall, then decodes the next frame bit-exact with ``ERROR_COUNT`` 0.
     - ``core_reset +then=...,core_reset_traffic``; faults ``r10_load_reset_unsynchronized``, ``r10_output_reset_unsynchronized``
     - passed: the test passes, and both faults fail it through the stream monitors; that a transfer at the third edge belongs to the dropped frame rests on the next frame decoding bit-exact, which no fault was made to fail (runs/021)
   * - DR-48
     - A W1C across a core reset was checked only for an OKAY response after the release, not for the edge at which the core takes it, nor for ``STATUS`` while it waits.
     - medium
     - The interface states when the core takes such a write (the third core_clk edge after the rise, or edge 5 of the write if later) and what ``STATUS`` reads meanwhile. ``core_reset`` checks it for ``frame_done`` at seven offsets, and ``error_core_reset`` for both flags at ten.
     - ``core_reset``, ``error_core_reset``; faults ``r10_reset_clear_late``, ``r11_reset_clear_late``
     - passed: both checks pass, and both faults fail them; the interface sentence for a late write was added after the test showed the earlier text could not hold (runs/021)
   * - DR-49
     - A ctl reset with only the write address, or only the data, accepted was never made.
     - low
     - ``test=ctl_reset_half_write`` resets with each half alone accepted, expects no response after the release, and completes a write afterwards.
     - ``ctl_reset +then=...,ctl_reset_half_write``; fault ``r10_write_address_kept``
     - passed: the test passes, and the fault fails it; the fault is contrived, since the natural one is caught first by the release-edge check (runs/021)
   * - DR-50
     - Release 1.0 had no W1C of ``frame_done`` across a ctl reset.
     - medium
     - ``test=ctl_reset_clear`` lowers the pin after and before the W1C is accepted and expects the flag cleared only when the request reached the core.
     - ``ctl_reset +then=...,ctl_reset_clear``; fault ``r10_clear_request_early``
     - passed: the test passes, and the fault fails it; the check that the flag stays set when the request did not reach the core had no fault of its own (runs/021)
   * - DR-51
     - ``CTRL.enable`` was cleared by a write only during a load, never during decoding or output.
     - medium
     - ``test=enable_boundary`` clears and sets ``enable`` during decoding and during output and expects the change at the next frame boundary.
     - ``enable +then=enable_boundary``; faults ``r10_enable_write_lost_decoding``, ``r10_enable_write_lost_sending``
     - passed: the test passes, and both faults fail it (runs/021)
   * - DR-52
     - The shortest reset pulses were 20 core and 4 ctl cycles, so a reset that needs more than three edges would pass.
     - medium
     - ``test=short_resets`` holds each pin low across exactly three edges of its clock and checks the port windows and register outcomes.
     - ``core_reset +then=...,short_resets``; fault ``r10_reset_clear_filtered``
     - passed: the test passes; its fault stops the run on the window sequencer's own assertion in the simulator before the ``STATUS`` check is reached (runs/021)
   * - DR-53
     - Scan-mode resets were tried with both pins together and with ``irq``, the responses and ``dec_valid`` already low.
     - low
     - ``test=scan_resets`` lowers each pin alone in scan mode with ``irq`` high, responses held and ``dec_valid`` high, and checks each port at the first edge.
     - ``reset_output +then=scan_resets``; faults ``r10_irq_cleared_at_once``, ``r10_core_scan_bypass_lost``
     - passed: the test passes, and both faults fail it (runs/021)
   * - DR-54
     - The same-edge read and write was tried on ``SCRATCH`` only, and nothing asserted that both were accepted at one edge.
     - low
     - ``test=same_edge`` starts a read and a write of ``SCRATCH`` and of ``CTRL`` together, fails unless both are accepted at one edge, and expects the old value.
     - ``registers +then=...,same_edge``; fault ``r10_ctrl_read_bypass``
     - passed: the test passes, and the fault fails it (runs/021)
   * - DR-55
     - The specification's test table said that ``core_reset`` offers a decision beat and an AXI access in the first cycle after the release, and DR-16 named a run ``test=error_irq`` that no bench defines.
     - low
     - The table and DR-16 name what the runs do (``error_flag``).
     - the documents
     - done: both documents corrected
   * - DR-56
     - The release 2.1 chains, cut from one tree-ordered list per clock, ran 280,619 um of chain wire and started or ended up to 2,251 um from their scan ports.
     - medium
     - Each chain is ordered by place through a sector of its own, from its scan-in to its scan-out port, with a price on shift steps of high hold skew (``specification.rst``, Release 2.2, Scan order).
     - ``make grade-check`` (at most 140,000 um, 700 um from the ports, chains equal within one flip-flop), ``make grade-hold-report`` (at most 20 buffers on scan inputs), the scan DEF read-back in ``grade-views-check``, ``make grade-scan-shift``; bad inputs: the 2.1 final DEF, a DEF with ``scan_in[4]`` moved 1 mm west, a DEF with chain 0 two flip-flops short, a scan DEF with two flip-flops swapped, a scan-input limit of 5
     - passed: 121,474 um, ports within 648 um on ``core_clk``, 10 buffers on scan inputs, every chain shifted; each bad input fails its check (run 022)
   * - DR-57
     - On the routed 2.1 layout ``make port-paths`` read ``core_clk`` setup -0.076 ns at the slow corner where sign-off read +0.151 ns, and AXI input hold 0.037 ns at the fast corner against +0.070 ns.
     - medium
     - The session reads the platform's cell libraries, as sign-off does, where it read the kit's later ``libs.ref`` revision with pin capacitance ranges, and the views' parasitics are extracted by OpenROAD as sign-off extracts its own (``specification.rst``, Release 2.2, Timing session).
     - ``scripts/port_paths_agree.py`` in ``make port-paths`` holds the worst ``core_clk`` setup, worst hold and AXI input hold to sign-off's within 10 ps at every corner; bad inputs: the session with the router's parasitics on the 2.1 layout, a missing parasitics file
     - passed: within 0.7 ps at every corner on the 2.1 and 2.2 layouts; the router's parasitics fail by 33 ps at slow, and the missing file fails the target (run 022)
   * - DR-58
     - The plan bounded each memory's clock lead from below only, and the 2.1 tree built 0.93 ns on the two-port macros and 0.82 ns on ``nii0`` against 0.6 and 0.5 ns asked, with no figure for how much lead the writes and the read data's hold allow.
     - low
     - Each macro type has a window derived from the 2.1 layout's read, write and hold slacks (``scripts/memory_windows.py``), the tap script refuses a lead above the window less 0.1 ns, and the report fails a lead outside it (``specification.rst``, Release 2.2, Memory clock leads).
     - ``make grade-memory-leads``; bad inputs: a window of 0.40 to 0.70 ns for ``natural0``, a 2.1 report without its ``nii1`` row, most leads under the built leads and under the lead asked in the tap script on a copy of the placed database
     - passed: all eight leads inside their windows, 95 hold buffers on memory pins against 109; both bad inputs of the report fail, and the tap script brings the leads under a lower most lead or stops when it lies under the lead asked (run 022)
   * - DR-59
     - Verilator's conversion of the bench took 315 s (release 1.0) and 758 s (release 1.1) on one thread, against 9.7 s before commit a4b3a32 (release 1.1 since 3605413), and 289 of the 313 s went to its gate pass. Every test ran inside one process, the dispatcher ``run_test`` was called twice, and each of about 200 control-port calls expanded the full three-channel handshake.
     - medium
     - Each test runs in a process of its own, started by ``run_test`` through the ``test_request`` event, and ``axi_write`` and ``axi_read`` are requests to one write and one read driver process (``specification.rst``, Verification).
     - ``scripts/bench_build_time.py`` at each commit and on cut-down benches (``--variant called-once``, ``only=NAME``); ``scripts/bench_logs_compare.py`` against the release 2.2 run's logs; ``make bench-faults``; the three mutant draws of each release; bad inputs: a log with one cycle number changed, a missing log
     - passed: conversion 6.4 s (1.0) and 8.4 s (1.1) on an idle machine against 246.6 and 652.9 s, and 5.2, 5.2 and 8.5 s (140 MHz) in the release run's bench checks; the C++ build on one job stays at 178 and 253 s, as before release 2.1.1; every run's bench lines equal in all three configurations, 45 of 45 faults caught with the same lines; both bad inputs fail the comparison (run 024)
   * - DR-60
     - The proofs of the window sequencer's ``busy`` and ``gamma_valid`` survivors and of the open clock gate compared the engine's control outputs only, and that the data registers behind the gate hold was argued in words.
     - medium
     - ``engine_helpers.sby busy`` and ``gamma_valid`` and the new ``engine_gate.sby gate_data`` keep the whole engine and compare the extrinsic data, the NII write data and the recursion end vectors whenever they are used (``tb/proofs/README.rst``).
     - ``make proofs``; bad inputs: a busy mutant that also bypasses the window top's staging register, and the data claimed equal at every step for the ``gamma_valid`` and gate mutants
     - passed: all three proofs by k-induction (381 to 467 s), each bad input gives a counterexample at step 1 to 29; the shared data inputs and the common zero start stay argued (run 024)
   * - DR-61
     - The normalizer proofs ended in an induction over cycles written in ``tb/proofs/README.rst``.
     - low
     - ``normalizer.sby step`` checks the recursions' part of the step: a common offset in every vector stays common and the staging outputs are equal. The normalizer's part, a shifted window-end vector giving the original word plus the mutant's offset, follows from the ``shift`` and mutant lemmas and stays written.
     - ``make proofs``; ``make proofs-open`` for the four ``loop`` tasks with the normalizer inside; bad inputs: a stored lane allowed to wrap, the lane-5 mutant in the loop model
     - partly passed: ``step`` passes in 129 s and both bad inputs fail at step 1; the ``loop`` tasks stayed undecided at 1,800 s in five versions and are listed as open (run 024)
   * - DR-62
     - The ``--seed 1`` draw, a draw of its own apart from the default one, had never been run. On the bench of commit b4a9007 and on the new one it leaves two survivors in both releases: engine 0's a priori request ending after offset 447 (bit 6 of 511 inverted) and engine 1's window top stepped by 24 (bit 3 of ``WINDOW`` inverted), 29 of 30 and 19 of 20. In the release run of release 2.2.1, the release 1.1 default draw left a third survivor, engine 1's window top with bit 0 stuck at 1 in the step, which the sign-off command's own proof had decided in an ordinary draw but left undecided beside the other configurations' checks.
     - low
     - None of the three changes an output. The crossbar ORs both engines' requests and takes the write offset from engine 0 whenever it writes, so engine 1's offsets reach only the write address pins of an idle RAM; proofs of all three are in ``tb/proofs``.
     - ``apriori_early.sby apriori_early``, ``offset_pair.sby top_step`` and ``top_odd``, ``apriori_cone.ys``, ``offset_cone.ys``; bad inputs: the requests claimed equal on a mutant that ends after offset 7, the offsets claimed equal for the window top stepped by 24, the cone check from ``ahead_slot``
     - passed: the three proofs in 2 to 4 s each by k-induction, both cone checks pass, and the bad inputs fail at step 23, at step 45 and on the cone; the third survivor is equal at the register, whose bit 0 is always 1 (run 024)
   * - DR-63
     - Both modes held ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so the timer propagated a constant from the pin and no path started at it: its 30% budget was void, and ``check_setup`` reported nothing. Every scan pattern switches it between the last shift edge and the capture edge. Timed as data in ``shift`` on the release 1.0 layout, the pin met its tree and ``u_engine0.u_backward.staging[41]`` with no buffer between (sign-off ``electrical``, ``port_buffers``), and that flip-flop's scan enable missed hold at the fast corner by 0.047 ns (0.012 ns at typical). Release 1.1 is the same, and release 2.2's pin drives two scan enables directly.
     - high
     - ``shift`` leaves ``scan_en`` free. An ECO on each release's routed database puts a buffer on the pin and a further buffer before any scan enable still short of hold (``flow/scripts/eco_scan_enable.tcl``), with a sign-off configuration of its own for each.
     - sign-off ``slack`` and ``electrical`` in ``shift`` at every corner, ``frozen`` and goals of the three new configurations; ``scripts/scan_enable_paths.tcl`` on the sign-off runs, which finds no path from ``scan_en`` under the old constraints and fails on the release 1.0 layout before the ECO
     - passed: all three configurations give SIGNOFF PASS with ``scan_en`` hold +0.059, +0.060 and +0.057 ns at fast, and the path report fails on the release 1.0 layout before the ECO (run 025)
