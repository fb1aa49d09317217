140 MHz grade: synthesis, first placements and closure to the routed ECO
========================================================================

Runs: ``make grade-synth``, ``make grade-place``, ``make grade-grt`` and
``make grade-layout`` on the working tree of commits 1de622f to 4bad626,
16:05 to 16:54 and 18:00 to 18:04 on 2026-12-20, with
``signoff run signoff/madrone_tcd_140.toml --only
slack,electrical,clocks`` on two of the layouts. All slacks are at the
slow corner with scan flip-flops, clock gates, 5% OCV and 0.25 ns of setup
uncertainty, against 7.142 ns. The class reports are
``make grade-classes GRADE_CLASS_STAGE=STAGE``
(``flow/scripts/timing_classes.tcl``): worst slack of each class of paths,
named by start and end unit, with estimated wires up to the tree, the
router's wires at global route and the flow's extraction after routing.

Synthesis
---------

The release 1.1 sources (the patch applied to a copy in
``build/grade_140/src``) were synthesized against
``constraints/madrone_tcd_140_func.sdc`` with the release 1.0 settings:
35,213 cells, 34,060 of them logic, 7,534 flip-flops (1.0: 35,256 and
33,973). Against the constraints synthesis reports -0.774 ns before any
sizing, on ``sym_valid`` to the load unit's position counter, which it
built 14 levels deep. A second build at high effort was worse
(-0.847 ns) and was not kept.

First placement and tree, release 1.0 settings alone
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints below 0
     - within 5% (0.357 ns)
     - worst class
   * - placement, before timing repair
     - 268
     - 360
     - -0.895 ns, engine 1 soft output to crossbar
   * - clock tree and repair
     - 0
     - 192
     - +0.003 ns, symbol RAM reads

Global route then left one vertical gcell edge one track over its reserve
at the northwest corner of the second extrinsic RAM, where engine 1's
soft-output words pass the RAM's west edge on their way to the crossbar::

  violation type: Vertical congestion
  comment: capacity:18 usage:19 congestion:1
  bbox = (1339.2000, 950.4000) - (1346.4000, 957.6000) on Layer -

Fixes: the 512x32 memories read ahead of their capture registers (a
second clock-branch buffer for the capture registers and a lead measured
after the tree, ``RAM_CLOCK_LEAD``), and the Metal4 reserve went from 0.15
to 0.10.

Second layout: memory lead
--------------------------

The tree alone gave the capture registers 0.55 to 0.74 ns of lead, one
buffer stage added on each symbol RAM. At the tree the worst class was
+0.285 ns (extrinsic RAM read), at global route +0.272 ns (``sym_valid``
to ``sym_ready``), with no gcell edge over capacity. The routed repair's
own extraction read -0.149 ns before and +0.003 ns after repair, with 611
hold buffers. Sign-off did not agree::

  FAIL  slack   38 of 39 items passed
    fail setup/func/slow_1p08V_125C: -0.007597 ns (at least 0),
    u_engine0.u_sequencer.ahead_slot[3]$_DFFE_PN0P_/Q to u_engine0.u_backward.gamma[18]$_DFF_P_/D;
    1 of 15562 endpoints miss
  PASS  clocks  16 of 16 items passed

The path is the class that the plan named first, ``ahead_slot`` into the
branch-metric select. Its last four gates are ``_1`` drives on 53 to
134 fF, with slews up to 1.38 ns, and the capture setup rises to 0.63 ns
on that slew. Repair at a margin of 0 had taken the path as met by its own
extraction. Fix: ``SETUP_SLACK_MARGIN = 0.1`` for the grade, behind the
tree, at global route and on the routed database (DR-24).

Third layout: setup margin
--------------------------

With the margin, global route overflowed one track again at the same
corner of the second extrinsic RAM, and the Metal2 reserve went from 0.40
to 0.35. The routed repair then read +0.109 ns and hold +0.107 ns, and
sign-off passed ``slack`` (39 of 39 items) and ``electrical``.

Fourth layout: spare cells and per-macro lead
---------------------------------------------

The forty spare clusters (``flow/scripts/spare_cells.tcl``) stopped the
scan stitch first, on a spare flip-flop with no scan clock (DR-23), and
then the floorplan check, on an antenna diode that the router's repair put
on the scan-enable tree. Both checks now name these cells and still fail
on anything else. Global route overflowed one track at the northeast
corner of engine 0's NII RAM, where the macro's edge leaves 11 of 18
tracks, and the Metal2 reserve went to 0.30. The lead became a setting per
macro, 0.6 ns for the two-port RAMs (DR-25). The result:

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints below 0
     - within 5%
     - worst class
   * - placement, before timing repair
     - 293
     - 364
     - -1.143 ns, engine 0 backward state metrics to ``window_end``
   * - clock tree and repair
     - 0
     - 188
     - +0.215 ns, symbol RAM read
   * - global route
     - 0
     - 188
     - +0.175 ns, symbol RAM read
   * - routed (flow's extraction)
     - 0
     - 128
     - +0.222 ns, symbol RAM read

::

  natural0: capture registers 0.434 ns behind the memory after 1 stages of sg13g2_buf_2.
  extrinsic0: capture registers 0.755 ns behind the memory after 0 stages of sg13g2_buf_2.
  global route: no gcell edge over capacity
  [INFO FLW-1050] Setup -0.134 ns, hold 0.044 ns, ...          (routed, before repair)
  [INFO RSZ-0032] Inserted 681 hold buffers.
  [INFO FLW-1050] Setup 0.097 ns, hold 0.118 ns, 0 slew, 0 capacitance and 0 fanout misses.
  Spare report: all clusters complete, tied, open and in place.   (40 of 40, 480 cells)

The fourth layout's netlist held 905 hold cells (``hold*``), against 370 in the
release 1.0 layout. Traced to the pin where each chain of them ends, 416
ended on scan inputs (``SCD``), 7 of them on memory capture registers, 121
on the data inputs of the symbol input registers (``u_load.input_data``,
whose minimum input delay is 0 ns) and 47 on port input buffers.

Fifth layout: pins of release 1.0
---------------------------------

A sign-off run on the fourth layout failed ``frozen`` on 148 pin shapes
and 116 places in the pin order. The flow's pin placement after the first
global placement had placed the pins again by connectivity, as it does in
release 1.0, whose pins are the ones it chose there. The grade now copies
every signal pin of the release 1.0 final DEF at the floorplan and fixes
it (``flow/scripts/pins_from_def.tcl``), and the pin placement leaves
fixed pins alone. The first try copied the pins with status PLACED, and
the floorplan check of the final layout failed on 39 pins on the wrong
edge, which is how the re-placement was found::

  FAIL pin_sides                    175 ports, 39 misplaced {core_clk at 0.4 740.5} ...
  ok   pin_sides                    175 ports, 0 misplaced          (fixed pins)

``make grade-layout`` on commit 4bad626 with the fix (18:00 to 18:04
on 2026-12-20):

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints below 0
     - within 5%
     - worst class
   * - placement, before timing repair
     - 261
     - 318
     - -1.252 ns, engine 1 soft output to crossbar
   * - clock tree and repair
     - 0
     - 192
     - +0.199 ns, symbol RAM read
   * - global route
     - 0
     - 200
     - +0.130 ns, ``sym_valid`` to the load unit
   * - routed (flow's extraction)
     - 0
     - 200
     - +0.202 ns, symbol RAM read

::

  natural0: capture registers 0.449 ns behind the memory after 1 stages of sg13g2_buf_2.
  natural1: capture registers 0.428 ns behind the memory after 2 stages of sg13g2_buf_2.
  extrinsic0: capture registers 0.721 ns behind the memory after 0 stages of sg13g2_buf_2.
  Final congestion report: total overflow 0 / 0 / 0
  [INFO FLW-1050] Setup -0.058 ns, hold 0.021 ns, ...          (routed, before repair)
  [INFO RSZ-0032] Inserted 746 hold buffers.
  [INFO FLW-1050] Setup 0.103 ns, hold 0.105 ns, 0 slew, 0 capacitance and 0 fanout misses.
  Spare report: all clusters complete, tied, open and in place.   (40 of 40, 480 cells)

The final layout holds 46,394 cells without fill and antenna cells, 480
of them spare cells, and 1,482 hold buffers (``make grade-layout``, cell
count report). The whole sign-off run on this layout is runs/018.
