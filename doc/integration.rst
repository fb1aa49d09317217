Integration notes
=================

Madrone-TCD reaches the chip as one hard macro on IHP SG13G2, a rectangle
2,041.44 um wide and 1,364.58 um tall with a square left free at its
northeast corner for the chip's process and temperature monitor. Place it
in R0, so that the symbol pins face the demodulator on the west edge and
the decision pins face the framer on the east edge. The block runs on
``core_clk`` (115 MHz) and ``ctl_clk`` (57.5 MHz) from one source, takes
its supply from the chip's TopMetal2 straps through its own TopMetal1
straps, and uses no layer above TopMetal1. Release 2.0 is the same block
at 140 MHz and 70 MHz in the same abstract (see Release 2.0: 140 MHz
grade at the end of this chapter).

The figures in this chapter come from the release layout, built and
signed off with ``make signoff RELEASE=--release`` on commit 3014c60
(runs/013), unless a line names another run.

Hand-off views
--------------

``make views`` builds every view from the routed database after the ECO
stage into ``build/views/``, and ``make signoff`` adds the slice report.
The views are built, not committed. Every view below was built by
``make signoff RELEASE=--release`` from a clean checkout of commit
3014c60 (runs/013). Built again from that commit, every view is the
same file but for the GDS time stamps and the path named in the first
line of the slice report. ``make views-check`` then reads them back as a chip flow
does (see Reading the views back).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``madrone_tcd.gds``
     - the full layout with filler cells and the SRAM macros merged, without metal or Activ fill
   * - LEF
     - ``madrone_tcd.lef``
     - size, outline as OVERLAP shapes, signal pins, TopMetal1 supply pins and obstructions on Metal1 to TopMetal1, none over the keep-out
   * - Liberty
     - ``madrone_tcd_slow.lib``, ``madrone_tcd_typ.lib``, ``madrone_tcd_fast.lib``
     - timing at the ports at the slow (1.08 V, 125 C), typical and fast corners, each written in a session of its own, with the block's on-chip variation in every arc
   * - netlist
     - ``madrone_tcd.v``
     - the final netlist with the stitched scan chains
   * - SPEF
     - ``madrone_tcd_slow.spef``, ``madrone_tcd_typ.spef``, ``madrone_tcd_fast.spef``
     - parasitics extracted from the final layout with the kit's extraction rules and the via resistances of its technology LEF, capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off extracts them
   * - SDC
     - ``madrone_tcd_func.sdc``, ``madrone_tcd_shift.sdc``
     - the block's constraints in each mode, with the port budgets below
   * - slice report
     - ``madrone_tcd_slices.rpt``
     - the scripted registers found outside their bit-slice column (target 0)

The GDS carries no density fill. The kit's density deck, run on the block
alone (``run_drc.py --density_only`` on the final GDS of commit 0d06956,
runs/010), reports only minimum-density misses: the global minimum on
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the 800 um window
minimum on Metal1 to Metal5. No maximum-density rule fails. Add the chip's
fill over the block, except over the keep-out, and run the density rules
on the chip.

Reading the views back
----------------------

``make views-check`` reads the views as a chip flow does, after the
sign-off run, and fails on any mismatch or on a file that it cannot read.
Each part was seen to fail on a damaged copy of its view (runs/013).

.. list-table::
   :header-rows: 1

   * - view
     - read against
     - result (runs/013)
   * - LEF
     - the final DEF: every signal and supply pin with its direction, layer and shapes, the size, the OVERLAP outline and the keep-out
     - 177 pins and 215 pin shapes equal, OVERLAP covers the die less the keep-out, nothing in the keep-out
   * - LEF in a placer
     - the block placed in OpenROAD with a cell in the keep-out, with and without the OVERLAP shapes
     - no overlap with them, an overlap without them
   * - netlist
     - the final DEF, fill cells left out
     - 43,458 instances, 43,940 nets and 160,994 connections equal
   * - SDC and SPEF
     - each mode's SDC on the hand-off netlist and SPEF at each corner, against sign-off's worst slack and its worst slack of each check (setup, hold, recovery, removal, output setup and hold) for every pair of launch and capture clocks
     - every object matched, no unconstrained endpoint, worst slack within 0.070 ns of sign-off's (tolerance 0.174 ns)
   * - Liberty
     - each corner's view as a black box in a stand-in top that drives and loads the ports as the SDC does, port by port against the flat timing
     - within 0.070 ns on every port group; the reset pins are shown, not judged (see below)

The reset pins are bounded in the block by a maximum delay that leaves out
the clock latency, while a Liberty arc starts at the clock pin and
includes it. The Liberty therefore reads the reset pins about one clock
latency more optimistically than the block's own timing, which has at
least 4.6 ns of slack on them. Both pins are asynchronous and
synchronized inside the block (see Resets), so the chip needs no setup
arc on them, only a clean edge.

The Liberty read-back now leaves the block's arcs without derate and
judges every port on its own. Its results on the views with the block's
derates are given in On-chip variation in the Liberty views.

Corners
-------

The block is signed off at three corners, with extracted parasitics and
5% on-chip variation early and late on cells and nets.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM macros
     - checks
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup and hold
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - setup and hold, power
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold

The kit characterizes its SRAM macros at -55 C for the fast corner and
has no -40 C view, so the fast corner pairs the macros at -55 C with the
cells at -40 C, and the block's fast Liberty view is written from that
pair. A colder macro is faster, so its clock-to-output and the hold
margin of the paths that it launches are judged pessimistically. The
setup and hold times at the macro inputs are taken as the kit gives them
at -55 C, and nothing in the kit shows how they move between -55 C and
-40 C. The worst hold path of the block at the fast corner ends at an SRAM
data input (``u_symbol_ram_natural1``, 26 ps of slack, runs/013), so use
the same pairing at the chip's fast corner and keep that path in mind if
your own corner differs.

On-chip variation in the Liberty views
--------------------------------------

Each corner's Liberty view holds the block's own on-chip variation, the
early derate of 0.95 and the late derate of 1.05 that its constraints set
on cells and nets. The model writer puts them into the setup and hold
arcs of the inputs, which it times with late data against an early clock
and with early data against a late clock. It leaves them out of the
clock-to-output and clock tree arcs, so ``flow/scripts/view_derates.py``
scales those arcs after the model is written, by the factors that the
constraints gave ``set_timing_derate`` in the same session.

.. list-table::
   :header-rows: 1

   * - arc
     - Liberty group
     - content
   * - clock to output, late
     - ``rising_edge`` from the clock pin
     - the latest path from the clock pin through the tree and the launching register to the output, times 1.05
   * - clock to output, early
     - ``rising_edge`` from the clock pin, with ``sdf_cond : "1'b1"``
     - the earliest such path, times 0.95
   * - input setup and hold
     - ``setup_rising``, ``hold_rising``
     - the check at the capture register, late data against an early clock for setup and early data against a late clock for hold
   * - clock tree latency
     - ``max_clock_tree_path``, ``min_clock_tree_path`` on each clock pin
     - the block's latest and earliest clock latency as the model writer gives it, times 1.05 and 0.95

The script checks each derated clock-to-output arc, at an ideal clock
edge and no external load, against the latest and earliest path that the
same session times to that output, so an output launched by several
registers is checked against the earliest of them. It stops on a
difference over 10 ps. It also stops on a derate that one factor for each
side cannot carry: a derate on some objects, edges or paths only,
different factors for cells and nets, or a derate of the checks. In
``make views`` of the three releases on this working tree on top of
commit 6a1c2c7, every output was launched by one register, and the
largest difference was 2.8 ps (``dec_data[14]`` at the slow corner of
release 2.0).

Reading the views in your timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Your timer reads the two clock-to-output groups of an output as parallel
arcs between the same pins. A max (setup) analysis propagates the larger
arrival, which the late arc gives, and a min (hold) analysis the smaller,
which the early arc gives. OpenSTA reads each group as an arc of its own
and picks them this way. The ``sdf_cond`` stands without a ``when``, so
it names the arc for SDF annotation only and makes it no conditional arc.
A typical sign-off timer also times every unconditional arc and takes the
worst one for each analysis.

The view already holds the block's variation, so you must not derate the
block instance again. Keep your derates on your own cells and nets, and
set those of the block instance to 1.0, for example in OpenSTA, where
``u_decoder`` stands for your instance of the block and an instance
derate takes precedence over a global one::

  set_timing_derate -early -cell_delay 1.0 [get_cells u_decoder]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_decoder]
  set_timing_derate -early -cell_check 1.0 [get_cells u_decoder]
  set_timing_derate -late -cell_check 1.0 [get_cells u_decoder]

A block derated a second time reads each clock-to-output 5% later on the
late side and 5% earlier on the early side, 0.12 to 0.18 ns at the slow
corner, which costs setup and hold margin for nothing. If you time with
ideal clocks, OpenSTA takes the block's clock tree latency out of its
clock-to-output arcs. Both carry the same derate, so the remainder holds
it too.

Views issued with releases 1.0, 1.1 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views issued with releases 1.0, 1.1 and 2.0 are superseded.
Their clock-to-output and clock tree arcs held no derate. Each early
clock-to-output lay only 3 to 27 ps below the late one, while the flat
timing puts the earliest path of a port group 0.30 to 0.42 ns below the
latest at the slow corner (runs/018). A hold check of your logic against
their early figures is optimistic by 5% of the block's clock-to-output,
and a setup check against their late figures by the same amount. Their
read-back passed because its stand-in top put the hand-off constraints'
derates on the block's arcs as well.

The views were built again from the three release databases with the
derates. The model writer gives the same file as for the issued views,
and only the clock-to-output and clock tree arcs change.
The setup and hold arcs, the minimum periods and the pulse widths are
unchanged. The table gives how far the early clock-to-output of each port
group moved, as the smallest of the group at the smallest table index
(no transition at the clock pin, no external load), with the new figure
in parentheses. The late figures rose by about the same amounts (+0.119
to +0.178 ns at the slow corner, +0.050 to +0.072 ns at the fast corner),
and the clock tree latencies moved by 5% as well.

.. list-table:: Early clock-to-output, views as issued to views with the derates (ns)
   :header-rows: 1

   * - release
     - corner
     - ``sym_ready``
     - ``dec_*``
     - ``s_axi_*``, ``irq``
     - ``scan_out``
   * - 1.0
     - slow
     - -0.118 (2.246)
     - -0.118 (2.246)
     - -0.115 (2.190)
     - -0.131 (2.487)
   * - 1.0
     - typical
     - -0.074 (1.414)
     - -0.074 (1.403)
     - -0.072 (1.368)
     - -0.082 (1.560)
   * - 1.0
     - fast
     - -0.049 (0.939)
     - -0.049 (0.927)
     - -0.048 (0.915)
     - -0.055 (1.040)
   * - 1.1
     - slow
     - -0.118 (2.247)
     - -0.118 (2.247)
     - -0.115 (2.191)
     - -0.131 (2.487)
   * - 1.1
     - typical
     - -0.074 (1.414)
     - -0.074 (1.404)
     - -0.072 (1.368)
     - -0.082 (1.560)
   * - 1.1
     - fast
     - -0.049 (0.939)
     - -0.049 (0.927)
     - -0.048 (0.915)
     - -0.055 (1.040)
   * - 2.0
     - slow
     - -0.142 (2.699)
     - -0.139 (2.644)
     - -0.124 (2.352)
     - -0.129 (2.442)
   * - 2.0
     - typical
     - -0.089 (1.686)
     - -0.086 (1.642)
     - -0.077 (1.470)
     - -0.079 (1.509)
   * - 2.0
     - fast
     - -0.059 (1.124)
     - -0.057 (1.085)
     - -0.052 (0.985)
     - -0.051 (0.977)

Every figure of the table comes from ``make views`` with a views folder
of its own under ``build/`` for each release, on this working tree on top
of commit 6a1c2c7, compared by ``scripts/compare_liberty.py`` with the
views that the release 2.0 sign-off built for the three releases
(runs/018).

``make views-check-timing`` now leaves the block's arcs without derate in
its stand-in top, so that the chip's derates stay on the driving cells,
and judges the setup, hold and clock-to-output (late and early) of every
port against the flat timing, with a FAIL line for each port over its
bound of 2% of its clock's period. On this working tree on top of commit
6a1c2c7, against sign-off runs of their layouts (``--only slack`` for
1.0 and 1.1, the release 2.0 sign-off run for the grade), the results
were:

.. list-table::
   :header-rows: 1

   * - views
     - slow
     - typical
     - fast
   * - 1.0, with the derates
     - pass, largest difference 0.040 ns
     - pass, 0.025 ns
     - pass, 0.016 ns
   * - 1.1, with the derates
     - pass, 0.040 ns
     - pass, 0.025 ns
     - pass, 0.016 ns
   * - 2.0, with the derates
     - pass, 0.037 ns
     - pass, 0.022 ns
     - pass, 0.015 ns
   * - 2.0 as issued
     - FAIL, 69 misses on 25 ports
     - pass, 0.121 ns
     - pass, 0.080 ns

The largest difference on the rebuilt views is the hold of
``s_axi_awvalid`` in every case, and no clock-to-output differs by more
than 6 ps. On the 2.0 views as issued, the read-back failed at the slow
corner on every ``core_clk`` output but ``scan_out[5]``, for example ``dec_last clock_to_output_min: the view gives 3.0765 ns, the
flat timing 2.9215 ns (flat), difference 0.1550, bound 0.1428``. At the
typical and fast corners, and on the ``ctl_clk`` outputs, the missing
derate lies within the bound. The 1.0 and 1.1 views as issued also pass
this read-back at every corner (largest difference 0.207 ns, under the
bound of 0.348 ns at ``scan_out[7]``), since 5% of their clock-to-output
is less than 2% of their clock periods. The 10 ps check of
``view_derates.py`` is what holds the derates in the views.

Clocks
------

``core_clk`` is the channelizer's sample clock divided by four, and
``ctl_clk`` comes from the same source at half its rate. Each rising edge
of ``ctl_clk`` must arrive at the block's pin together with every second
rising edge of ``core_clk``. The block times every path between the two
clocks as a synchronous path, so their phase relation is part of its
timing.

You must balance the two clock trees of the chip, the divider that makes
``ctl_clk`` included, so that the aligned rising edges reach the two pins
within 100 ps of each other at every corner. The block is timed with
exactly that 100 ps as extra setup and hold uncertainty on the paths
between the two clocks, and no more. Inside the block, its own tree
balances ``ctl_clk`` against ``core_clk``. The timing arcs of the Liberty
views start at the clock pins, so the block's internal clock latency is
part of them and you balance the chip's trees to the pins.

``core_clk`` enters on the south edge at x = 1,298.40 um and ``ctl_clk``
on the north edge at x = 1,678.56 um, both on Metal2. Inside the block,
``core_clk`` drives a tree of 1,262 buffers and eight branch buffers, one
for each SRAM macro and the registers that capture its read data, so the
SRAM clock pins see the edge earlier than most registers. ``ctl_clk`` passes a chain of 14 ``sg13g2_buf_1`` before its tree,
so that its registers see the edge about as late as those of ``core_clk``.
The table gives the latency from each clock pin to the sinks
(``make clock-tree-report`` on the hand-off netlist and parasitics,
runs/013).

.. list-table::
   :header-rows: 1

   * - pin
     - sinks
     - slow, min to max
     - slow skew
     - fast, min to max
     - fast skew
   * - ``core_clk``
     - 7,398 flip-flops and clock gates
     - 1.721 to 2.011 ns
     - 0.290 ns
     - 0.682 to 0.817 ns
     - 0.135 ns
   * - ``core_clk``
     - 10 SRAM clock pins
     - 1.052 to 1.526 ns
     - 0.473 ns
     - 0.419 to 0.622 ns
     - 0.202 ns
   * - ``ctl_clk``
     - 132 flip-flops
     - 1.941 to 1.949 ns
     - 0.007 ns
     - 0.808 to 0.811 ns
     - 0.002 ns

The delay chain takes 1.479 ns at the slow corner and 0.618 ns at the fast
corner. The mean register arrival of ``ctl_clk`` is 0.100 ns (slow) and
0.064 ns (fast) later than that of ``core_clk``, which the block's own
timing of the paths between the clocks includes. The Liberty views give
the same insertion delay, with the block's derates, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin. On sign-off's own
extraction the same script reads the register latencies about 5% later
(1.902 ns mean at slow against 1.845 ns) and the difference between the
clocks smaller (0.036 ns at slow); the hand-off parasitics come from the
flow's extraction rules, and sign-off extracts with the kit's.

In the test modes both clock pins run at 25 MHz. Drive them from the same
test clock, with aligned edges, because capture uses the functional paths
between the domains.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low and asynchronous at the
pins. Each one passes through a two-stage synchronizer of its own clock,
so a domain's ports enter and leave reset at the third rising edge after
its pin changes. Both clocks must run while either reset pin is low. Hold a reset
pin low across at least three rising edges of its own clock, since a
shorter pulse may be missed.

Either reset may be asserted alone, and the two may be released in any
order. ``interface.rst`` (Resets) gives what each does at the ports and
registers. In the test modes (``scan_mode = 1``) the reset pins reach the
flip-flops directly, so keep both high during shift and capture except to
reset the block.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS`` at 1.2 V. Its supply
pins are vertical TopMetal1 straps, 4 um wide, one of each net every
100.8 um across the whole block except the keep-out. The block draws nothing
on TopMetal2.

Your TopMetal2 straps run horizontally across the block and join its
TopMetal1 straps of the same net with TopVia2 at every crossing. The block
assumes one ``VDD`` and one ``VSS`` strap of the chip every 100 um over its
whole height, the ``VDD`` straps at 25 um plus a multiple of 100 um from
the block's south edge and the ``VSS`` straps 50 um above them. Its
sign-off feeds the grid only at those crossings (``scripts/power_sources.py``
writes them from the routed DEF), and its IR figure holds for that pitch. If your straps are sparser, the block's
IR run must be repeated with your pitch before hand-off.

The block's static IR drop is limited to 3% of the supply per rail,
counted from those crossings down to its cells. The drop of the chip's own
grid down to the crossings adds to it, so the chip's IR budget must set
aside the block's 3%. With the straps above, the block's worst static drop is 0.0838% of the
supply (runs/013). The block draws about 55 mA per rail (65.6 mW at 1.2 V
in the sign-off power run at the typical corner, with the activity of the
testbench's workload, runs/013).

Keep-out
--------

The keep-out is a square at the block's northeast corner, one fifth of the
block height on a side (272.92 um, from x = 1,768.52 um and
y = 1,091.66 um to the corner). The block places no cells, routes
no wire and draws no supply shape on Metal1 to TopMetal1 in it. Your
TopMetal2 straps may cross it.

The LEF gives the full rectangle as the block's SIZE and leaves the
square free of obstructions on every layer, so you can route to the
monitor there. Two rectangles on the kit's OVERLAP layer give the outline
without the square, which is how LEF describes a rectilinear block. A
placer that reads them lets you place the monitor in the square, and one
that takes the SIZE alone reports the monitor as an overlap with the
block. In OpenROAD 26Q2, the detailed placer and the overlap check of
``check_placement`` read the shapes. The padding check of
``check_placement`` can still name the block when a cell stands in the
square, and that report must then be judged by hand.
``scripts/check_abstract_overlap.tcl`` places the block with a cell in
the square in OpenROAD, once with the OVERLAP shapes and once without
them.

Scan
----

Every flip-flop of the block is a scan flip-flop, stitched into eight
chains. No chain crosses a clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - pins
     - length (routed netlist, ``make scan-shift-routed``)
   * - 0 to 6
     - ``core_clk``
     - ``scan_in[0..6]``, ``scan_out[0..6]``
     - 1,056 to 1,057, balanced within one flip-flop
   * - 7
     - ``ctl_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 132

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - 115 MHz and 57.5 MHz
   * - shift
     - 1
     - 1
     - both at 25 MHz
   * - capture
     - 1
     - 0
     - both at 25 MHz

Every chain ends on a flip-flop without a reset, so a reset pin never
changes a scan output between shift clocks (``make reset-paths-routed``,
shift mode, runs/013). In functional use you must tie ``scan_mode`` and ``scan_en`` low.
``scan_en`` is also the test enable of the block's clock gates, and the
block buffers it inside. It is timed as data in the shift mode, which covers
the capture cycles too, so your test controller can switch it at any shift
or capture clock within the budget of the other scan inputs (12 ns at
25 MHz). A full load of the longest chain takes 1,057
shift cycles, 42.3 us at 25 MHz.

Port budgets
------------

The budgets hold in both modes. They count from the clock edge as it
reaches the block's port registers (their mean clock arrival, 1.81 ns
for ``core_clk`` and 1.85 ns for ``ctl_clk`` after the pin edge at the
slow corner, 0.77 and 0.78 ns at the fast corner, sign-off ``clocks``,
runs/013), not from the clock pin. If you balance your own tree to the block's clock pins, your
registers at the interface see the edge that much earlier than the
block's. Your outputs then gain that time for setup but must hold it
longer into the block, and the hold arcs of the Liberty views, which
count from the pin, show it: about 1 ns on the AXI inputs at the slow
corner and 0.4 ns at the fast corner. Either balance the interface
registers to the block's insertion delay or time the interface with the
Liberty views. The input budget is the part of the cycle
that your logic may use before the block's pin. The block's outputs are
valid at the pin no later than the time given after the clock edge, so
your side gets the output budget for its wires and setup. Minimum input
and output delays are 0 ns, so your side must meet its own hold with
inputs that the block may change right after the clock edge. The block is
timed for inputs driven by ``sg13g2_buf_4`` or stronger and for at most
the load given on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - your input budget
     - block output valid after
     - load
   * - ``sym_*``
     - west
     - ``core_clk``
     - 3.8 ns
     - 4.89 ns
     - 10 fF
   * - ``dec_*``
     - east
     - ``core_clk``
     - 3.3 ns
     - 5.39 ns
     - 20 fF
   * - ``s_axi_*``, ``irq``
     - north
     - ``ctl_clk``
     - 8.3 ns
     - 9.09 ns
     - 20 fF
   * - ``scan_*``, shift
     - south
     - the chain's clock at 25 MHz
     - 12 ns
     - 28 ns
     - 20 fF
   * - ``scan_*``, functional
     - south
     - ``core_clk`` (chains 0 to 6), ``ctl_clk`` (chain 7)
     - 2.6 ns, 5.2 ns
     - 6.08 ns, 12.17 ns
     - 20 fF

``sym_ready`` has the same budget as the symbol inputs, because the
demodulator abuts the block and its flip-flops sample ``sym_ready``
directly.

Pins
----

The signal pins are on Metal3 on the west and east edges and on Metal2 on
the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - west
     - ``sym_*``
     - at mid-height, beside the load unit
   * - east
     - ``dec_*``
     - on the centre line, at the extrinsic channel
   * - north
     - ``s_axi_*``, ``irq``, ``ctl_clk``, ``ctl_rst_n``
     - above the register block, west of the keep-out
   * - south
     - ``scan_*``, ``core_clk``, ``core_rst_n``
     - in the east column, east of the NII RAM

Release 1.1
-----------

Release 1.1 adds the framing-error flag ``STATUS.sym_error`` and its
interrupt enable ``CTRL.error_irq_enable`` (``interface.rst``, Registers).
It was made as a functional ECO on the routed release 1.0 database, so a
chip that has placed the 1.0 abstract keeps its placement. The 1.1 views
are built by ``make eco-layout`` into ``build/views_1_1/`` and read back
by ``make eco-views-check`` as the 1.0 views are. Both releases were
rebuilt and signed off from a clean checkout of commit 2246a57, and both
read-backs passed (runs/016). On the 1.1 views every clock pair's setup
and hold agrees with sign-off within 0.029 ns, and the fast core_clk to
ctl_clk hold reads +0.079 ns against sign-off's +0.082 ns.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.0
   * - LEF
     - none: the 1.1 abstract is the same file, and sign-off's ``frozen`` check holds the ports, pin shapes, pin order and outline
   * - GDS, netlist, SPEF
     - the ECO's cells and wires; 95 cells added, 28 removed, none of the 1.0 cells moved or resized, 204 nets routed again
   * - SDC
     - the same constraints; only the reference pins that the view picks for each clock's latency differ
   * - Liberty
     - the same arcs; the arcs listed below moved by more than 10 ps at the slow corner

The Liberty arcs were compared with ``scripts/compare_liberty.py`` on the
1.0 and 1.1 views, both built with the hand-off parasitics of this
release. At the slow corner 95 of 271 arcs moved by 1 ps or more, at the
typical corner 86 and at the fast corner 77. The larger moves follow the
new logic on the write response and read data of the AXI port.

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - typical
     - fast
   * - ``s_axi_bvalid`` clock to output
     - +0.236 ns
     - +0.150 ns
     - +0.064 ns
   * - ``s_axi_rdata[6]`` clock to output
     - +0.122 ns
     - +0.050 ns
     - under 0.010 ns
   * - ``s_axi_bresp[1:0]`` clock to output
     - +0.030 ns
     - +0.018 ns
     - under 0.010 ns
   * - ``s_axi_bready`` hold and setup
     - -0.021 and +0.014 ns
     - -0.016 and +0.012 ns
     - -0.012 ns and under 0.010 ns
   * - ``ctl_clk`` minimum period
     - +2.531 ns
     - +1.363 ns
     - +0.736 ns
   * - other port arcs
     - within 0.023 ns
     - within 0.015 ns
     - within 0.010 ns

The minimum period of ``ctl_clk`` is the block's own longest ctl_clk path
and no port arc. It grew because the ECO rebuilt the status read of
``loading`` beside the register block from the load unit's position
registers at the west edge. That path from ``core_clk`` to ``ctl_clk``
keeps 2.46 ns of setup slack at the slow corner, and the block still runs
at 57.5 MHz with room to spare. ``s_axi_bvalid`` drives more of the new
logic than before, so it reaches its pin later, and its output budget
keeps its margin (sign-off ``slack``, runs/015 and runs/016).

The ``ctl_clk`` scan chain (``scan_in[7]`` to ``scan_out[7]``) has 135
flip-flops in release 1.1, three more than in 1.0, and one chain on
``core_clk`` has 1,057 in place of 1,056, so all seven core chains have
1,057. The new flip-flops take their clock from existing leaves of the
clock trees, so the clock pins' latency is unchanged.

Release 2.0: 140 MHz grade
--------------------------

Release 2.0 is the release 1.1 function at 140 MHz, for a modem that puts
the decoder behind a 560 Msps channelizer. ``core_clk`` runs at 7.142 ns
and ``ctl_clk`` at 14.284 ns, synchronous with aligned rising edges as
before, and scan shift stays at 25 MHz. The block was built again from
synthesis in new base layers, so none of its cells or wires are those of
release 1.0 or 1.1. Its abstract is the release 1.0 abstract: the same
outline, keep-out, ports, pin shapes, pin order and supply pins, so the
chip's floorplan serves both grades. Sign-off's ``frozen`` check found 0
changes to ports, pins, pin order and outline against the release 1.0
final DEF (runs/018). The layers also carry spare cells, so that a later
fix can be made in the metal layers alone.

``make grade-layout`` builds the views into ``build/views_140/`` with the
same files as release 1.0, and ``make grade-views-check`` reads them back
as the 1.0 views are read back. Everything in the sections above holds
for the grade but the figures given below.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.0
   * - LEF
     - the same size, OVERLAP outline, signal pins and supply pins; the obstructions and the pins' antenna figures follow the new layout
   * - GDS, netlist, SPEF
     - a new layout; the netlist holds the release 1.1 function, the 480 spare cells and three antenna diodes
   * - SDC
     - ``madrone_tcd_func.sdc`` with the grade's periods; the shift constraints are unchanged
   * - Liberty
     - new timing; see Liberty views of the three releases below

Clocks and budgets at 140 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins, the relation between the clocks and the 100 ps between
their pins are as for 115 MHz. The six 512x32 macros read ahead of their
capture registers: the registers that capture a macro's read data take the
clock 0.43 to 0.46 ns (single-port) and 0.72 ns (two-port) after the
macro's clock pin at the slow corner (runs/017), through a second branch
buffer and added buffers. ``ctl_clk`` passes a chain of 16
``sg13g2_buf_1`` before its tree, two more than in release 1.0, since the
``core_clk`` tree is later. The table gives the latency from each clock pin
to the sinks (``make grade-clock-tree-report``, runs/018).

.. list-table::
   :header-rows: 1

   * - pin
     - sinks
     - slow, min to max
     - slow skew
     - fast, min to max
     - fast skew
   * - ``core_clk``
     - 7,399 flip-flops and clock gates
     - 1.721 to 2.533 ns
     - 0.812 ns
     - 0.717 to 0.997 ns
     - 0.280 ns
   * - ``core_clk``
     - 10 SRAM clock pins
     - 1.002 to 1.656 ns
     - 0.653 ns
     - 0.426 to 0.692 ns
     - 0.267 ns
   * - ``ctl_clk``
     - 135 flip-flops
     - 2.124 to 2.135 ns
     - 0.011 ns
     - 0.887 to 0.898 ns
     - 0.011 ns

The delay chain takes 1.715 ns at the slow corner and 0.712 ns at the fast
corner. The mean register arrival of ``ctl_clk`` is 0.015 ns (slow) and
0.035 ns (fast) later than that of ``core_clk``.

The port budgets are those of the 115 MHz block in nanoseconds, so the
block's outputs are valid earlier in the shorter cycle:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - your input budget
     - block output valid after
     - load
   * - ``sym_*``
     - ``core_clk``
     - 3.8 ns
     - 3.342 ns
     - 10 fF
   * - ``dec_*``
     - ``core_clk``
     - 3.3 ns
     - 3.842 ns
     - 20 fF
   * - ``s_axi_*``, ``irq``
     - ``ctl_clk``
     - 8.3 ns
     - 5.984 ns
     - 20 fF
   * - ``scan_*``, shift
     - the chain's clock at 25 MHz
     - 12 ns
     - 28 ns
     - 20 fF
   * - ``scan_*``, functional
     - ``core_clk`` (chains 0 to 6), ``ctl_clk`` (chain 7)
     - 2.143 ns, 4.285 ns
     - 4.999 ns, 9.999 ns
     - 20 fF

The scan chains are seven of 1,057 flip-flops on ``core_clk`` and one of
135 on ``ctl_clk``, as in release 1.1. A frame takes 7,488 ``core_clk``
cycles, 38.29 Mb/s at 140 MHz (sign-off ``goals``, runs/018).

Reading back and timing the 2.0 views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-views-check`` reads the 2.0 views back as ``make
views-check`` reads the 1.0 views, against sign-off of the grade
(runs/018). Every part passed at every corner in both modes. Every clock
pair's worst setup and hold on the views agrees with sign-off within
0.036 ns, the largest difference being ``core_clk`` setup at the slow
corner (+0.079 ns on the views against +0.115 ns), and the fast
``core_clk`` to ``ctl_clk`` hold reads +0.249 ns on both. The timer lists
the 40 spare flip-flops' clock pins as unclocked; the read-back notes them
and fails on any other unclocked pin.

The Liberty views issued with release 2.0 lack the block's derates on
their clock-to-output arcs and are superseded (see Views issued with
releases 1.0, 1.1 and 2.0).

The 2.0 Liberty views differ from the 1.0 and 1.1 views at every port
group, so time your interface again against them. ``liberty_views.rst``
compares the three releases' views at each corner and explains every 2.0
arc that is worse than in 1.0 by more than 50 ps. In short, the ``dec_*``
and ``sym_ready`` outputs are valid up to 0.49 ns later (hold repair put a
larger delay cell on each), and the ``ctl_clk`` port registers see the
clock about 0.19 ns later at the slow corner.

Spare cells
~~~~~~~~~~~

The release 2.0 layout carries 40 clusters of spare cells, so that a later
fix can be made by changing metal and via layers alone. They stand on a
grid of eight columns and five rows over the standard-cell area, each
moved to the nearest free row span clear of the bit-slice columns, the
macros and their channels and the keep-out, and at least 120 um from
every other cluster. Each cluster is one row of twelve abutted cells,
48.96 um wide and 3.78 um tall, placed and fixed before global placement.

.. list-table::
   :header-rows: 1

   * - cell
     - name
     - master
   * - two-input NAND
     - ``CLUSTER_nand2``
     - ``sg13g2_nand2_2``
   * - two-input NOR
     - ``CLUSTER_nor2``
     - ``sg13g2_nor2_2``
   * - inverters
     - ``CLUSTER_inv0``, ``CLUSTER_inv1``
     - ``sg13g2_inv_2``
   * - buffers
     - ``CLUSTER_buf0``, ``CLUSTER_buf1``
     - ``sg13g2_buf_4``
   * - two-input multiplexer
     - ``CLUSTER_mux2``
     - ``sg13g2_mux2_2``
   * - AND-OR
     - ``CLUSTER_a21o``
     - ``sg13g2_a21o_2``
   * - scan flip-flop with reset
     - ``CLUSTER_flop``
     - ``sg13g2_sdfrbpq_1``
   * - tie-low cells
     - ``CLUSTER_tie0`` to ``CLUSTER_tie2``
     - ``sg13g2_tielo``

Every input of a spare cell, the flip-flop's clock, reset and scan inputs
included, is tied low through the cluster's own tie cells (eight inputs a
tie cell), and every output is open. The flow marks the gates and tie cells
``dont_touch``, so that no repair of the block sizes or removes them. A
DEF does not carry that mark, so a flow that reads the block's DEF must
set it again. The spare flip-flops lie on no scan chain and no clock tree. To use
one, connect its clock to a leaf of the ``core_clk`` or ``ctl_clk`` tree,
its reset to the domain's synchronized reset, and its ``SCE`` to
``scan_en``. A flip-flop added this way is not on a scan chain until the
fix also threads it into one.

.. image:: images/release_2_0_spares.png
   :width: 600
   :alt: release 2.0 layout with the spare clusters marked in red

The clusters are at these positions, the lower left corner of the
cluster's first cell in block coordinates (``make grade-spares``, which
also checks on the final DEF that every cluster is complete, tied, open
and in place):

.. list-table::
   :header-rows: 1

   * - cluster
     - x (um)
     - y (um)
     - cluster
     - x (um)
     - y (um)
   * - ``spare_c0_r0``
     - 436.80
     - 264.60
     - ``spare_c4_r2``
     - 1,122.72
     - 680.40
   * - ``spare_c1_r0``
     - 436.80
     - 143.64
     - ``spare_c5_r2``
     - 1,286.40
     - 680.40
   * - ``spare_c2_r0``
     - 617.28
     - 143.64
     - ``spare_c6_r2``
     - 1,507.68
     - 971.46
   * - ``spare_c3_r0``
     - 869.76
     - 143.64
     - ``spare_c7_r2``
     - 1,760.64
     - 971.46
   * - ``spare_c4_r0``
     - 1,122.72
     - 143.64
     - ``spare_c0_r3``
     - 111.84
     - 850.50
   * - ``spare_c5_r0``
     - 1,375.20
     - 143.64
     - ``spare_c1_r3``
     - 436.80
     - 948.78
   * - ``spare_c6_r0``
     - 1,627.68
     - 143.64
     - ``spare_c2_r3``
     - 617.28
     - 948.78
   * - ``spare_c7_r0``
     - 1,880.64
     - 143.64
     - ``spare_c3_r3``
     - 869.76
     - 801.36
   * - ``spare_c0_r1``
     - 111.84
     - 506.52
     - ``spare_c4_r3``
     - 1,122.72
     - 801.36
   * - ``spare_c1_r1``
     - 436.80
     - 412.02
     - ``spare_c5_r3``
     - 1,375.20
     - 971.46
   * - ``spare_c2_r1``
     - 617.28
     - 412.02
     - ``spare_c6_r3``
     - 1,627.68
     - 971.46
   * - ``spare_c3_r1``
     - 869.76
     - 559.44
     - ``spare_c7_r3``
     - 1,880.64
     - 971.46
   * - ``spare_c4_r1``
     - 1,122.72
     - 559.44
     - ``spare_c0_r4``
     - 436.80
     - 1,096.20
   * - ``spare_c5_r1``
     - 1,375.20
     - 385.56
     - ``spare_c1_r4``
     - 436.80
     - 1,217.16
   * - ``spare_c6_r1``
     - 1,627.68
     - 385.56
     - ``spare_c2_r4``
     - 617.28
     - 1,217.16
   * - ``spare_c7_r1``
     - 1,880.64
     - 385.56
     - ``spare_c3_r4``
     - 869.76
     - 1,217.16
   * - ``spare_c0_r2``
     - 111.84
     - 680.40
     - ``spare_c4_r4``
     - 1,122.72
     - 1,217.16
   * - ``spare_c1_r2``
     - 364.80
     - 680.40
     - ``spare_c5_r4``
     - 1,375.20
     - 1,217.16
   * - ``spare_c2_r2``
     - 617.28
     - 680.40
     - ``spare_c6_r4``
     - 1,627.68
     - 1,217.16
   * - ``spare_c3_r2``
     - 869.76
     - 680.40
     - ``spare_c7_r4``
     - 1,841.28
     - 1,084.86

Release 2.1: the 140 MHz grade laid out again
---------------------------------------------

Release 2.1 replaces release 2.0 as the 140 MHz grade. It has the same
function, clocks, budgets and abstract as release 2.0, and the same 40
spare clusters at the same places: sign-off's ``frozen`` check compares
it with the release 1.0 final DEF as before. Inside, the clock tree, the
hold repair, the scan chains and the tie cells are new (``specification.rst``,
Release 2.1). Release 2.0 stays buildable from its tag ``v2.0``. Take the
views from ``build/views_140/`` of a release 2.1 build; the views issued
with 2.0 are superseded (see Views issued with releases 1.0, 1.1 and 2.0).

Clocks
~~~~~~

Every SRAM now sees the clock ahead of the registers that capture its read
data, by 0.45 to 0.57 ns (single-port 512x32), 0.91 ns (two-port) and 0.53
to 0.75 ns (64x64) at the slow corner with estimated wires (the tree
stage's figures). The capture registers hang on the tree with every other
register, so the register arrivals spread less than in 2.0. ``ctl_clk``
passes a chain of 13 ``sg13g2_buf_1`` before its tree. The table gives the
latency from each clock pin to its sinks (``make grade-clock-tree-report``
on commit af85865, runs/020).

.. list-table::
   :header-rows: 1

   * - pin
     - sinks
     - slow, min to max
     - slow skew
     - fast, min to max
     - fast skew
   * - ``core_clk``
     - 7,399 flip-flops
     - 1.793 to 2.089 ns
     - 0.296 ns
     - 0.735 to 0.890 ns
     - 0.155 ns
   * - ``core_clk``
     - 10 SRAM clock pins
     - 0.976 to 1.388 ns
     - 0.412 ns
     - 0.406 to 0.588 ns
     - 0.182 ns
   * - ``ctl_clk``
     - 135 flip-flops
     - 1.909 to 1.919 ns
     - 0.011 ns
     - 0.794 to 0.802 ns
     - 0.007 ns

The mean ``ctl_clk`` register arrival lies 0.020 to 0.034 ns before the
mean ``core_clk`` register arrival at the three corners. The decision
outputs and ``sym_ready`` keep 0.207 to 0.246 ns of hold slack at the fast
corner against the zero minimum output delay, within release 1.0's 0.210
to 0.260 ns, where release 2.0 kept 0.320 to 0.358 ns: they change up to
0.1 ns earlier after the clock than in 2.0.

Scan
~~~~

Release 2.2 orders the chains by place again (see Release 2.2 below). In
release 2.1 the chains are restitched in the order of the clock tree, so their
members and order differ from release 2.0, and a test program written for
the 2.0 chains does not apply. The lengths are as before: seven
``core_clk`` chains of 1,057 flip-flops and one ``ctl_clk`` chain of 135.
The flow's chain report (``4_scan_chains.rpt`` of the ``grade_140``
variant) names each chain's first and last flip-flop, and ``make
grade-scan-shift`` shifts every chain of the final netlist. The scan pins
keep their buffers at the pins; a chain's first and last flip-flops now
lie up to about 1.3 mm from its pins, which the buffers drive. The spare
flip-flops are still on no chain.

Release 2.2: the 140 MHz grade with chains by place
---------------------------------------------------

Release 2.2 replaces release 2.1 as the 140 MHz grade. It has the same
function, clocks, budgets, abstract and spare clusters as release 2.1, and
sign-off's ``frozen`` check compares it with the release 1.0 final DEF as
before. The scan chains, the memories' clock taps and the hand-off
parasitics are new (``specification.rst``, Release 2.2). Release 2.1 stays
buildable from its tag ``v2.1``. Take the views from ``build/views_140/``
of a release 2.2 build; the 2.1 views are superseded, since the layout
inside the abstract changed.

Views
~~~~~

* ``madrone_tcd_scan.def`` is new: the eight chains in shift order as a
  DEF ``SCANCHAINS`` section, each from its ``scan_in`` pin through each
  flip-flop's ``SCD`` and ``Q`` to its ``scan_out`` pin, with its clock as
  the partition. The views' read-back traces the chains through the final
  DEF and fails on any difference of members or order.
* The SPEF files are extracted by OpenROAD from the final DEF, as sign-off
  extracts its own; on the 2.2 layout they equal sign-off's value for value
  (run 022). The Liberty views are written from them, one corner in a
  session of its own. The views of releases 1.0 and 1.1, which the same
  flow rebuilds from their unchanged final DEFs, take the same extraction
  (run 023).

Scan
~~~~

The chains are ordered again, so their members and order differ from
release 2.1, and a test program written for the 2.1 chains does not apply.
The lengths are as before. Wire is the estimate of the floorplan check,
centre to centre with the ports, on the final layout (run 022):

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - wire (um)
     - ``scan_in`` to first flip-flop (um)
     - last flip-flop to ``scan_out`` (um)
   * - 0
     - ``core_clk``
     - 1,057
     - 16,709
     - 411
     - 287
   * - 1
     - ``core_clk``
     - 1,057
     - 15,983
     - 373
     - 306
   * - 2
     - ``core_clk``
     - 1,057
     - 16,735
     - 590
     - 307
   * - 3
     - ``core_clk``
     - 1,057
     - 16,337
     - 231
     - 254
   * - 4
     - ``core_clk``
     - 1,057
     - 15,729
     - 22
     - 76
   * - 5
     - ``core_clk``
     - 1,057
     - 17,741
     - 310
     - 218
   * - 6
     - ``core_clk``
     - 1,057
     - 17,764
     - 648
     - 52
   * - 7
     - ``ctl_clk``
     - 135
     - 4,475
     - 1,282
     - 1,442

All chains together run 121,474 um, against 280,619 um in release 2.1.
The ``ctl_clk`` registers lie by the AXI port on the north edge, so chain
7 starts and ends 1.3 to 1.4 mm from its pins on the south edge; the scan
port buffers at the pins drive those nets. Its last flip-flop is
``u_registers.s_axi_rdata[1]``, so that output port's late
clock-to-output is 0.8 ns longer than in 2.1 (3.36 ns in the slow view);
take it from the 2.2 views (``liberty_views.rst``, Release 2.2). The picture
``doc/images/release_2_2_scan_chains.png`` draws the chains over the
placement.

Clocks and memories
~~~~~~~~~~~~~~~~~~~

Latency from each clock pin to its sinks (``make grade-clock-tree-report``,
run 022):

.. list-table::
   :header-rows: 1

   * - pin
     - sinks
     - slow, min to max
     - slow skew
     - fast, min to max
     - fast skew
   * - ``core_clk``
     - 7,399 flip-flops
     - 1.786 to 2.070 ns
     - 0.284 ns
     - 0.729 to 0.874 ns
     - 0.145 ns
   * - ``core_clk``
     - 10 SRAM clock pins
     - 0.947 to 1.354 ns
     - 0.407 ns
     - 0.382 to 0.578 ns
     - 0.195 ns
   * - ``ctl_clk``
     - 135 flip-flops
     - 1.901 to 1.913 ns
     - 0.011 ns
     - 0.792 to 0.800 ns
     - 0.008 ns

The mean ``ctl_clk`` register arrival lies 0.014 to 0.031 ns before the
mean ``core_clk`` register arrival at the three corners. The decision
outputs and ``sym_ready`` keep 0.196 to 0.245 ns of hold slack at the fast
corner. Each SRAM's clock leads its capture registers by 0.51 to 0.72 ns
(single-port 512x32), 0.96 ns (two-port) and 0.57 to 0.80 ns (64x64) at the
slow corner with the views' parasitics, each inside its window
(``make grade-memory-leads``, run 022).
