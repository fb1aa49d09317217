Release 2.1: trace of release 2.0, then the clock, hold and tie closure
=======================================================================

Runs: the project's own reports on the release 2.0 final layout (a copy of
the ``grade_140_eco`` database of commit c75891e) with ``make
grade-hold-report grade-clock-tree-report grade-ties``, then
``make grade-layout`` of trial layouts as flow variants of their own
(``g21`` to ``g21l``) on the working tree of commits 6a1c2c7 to 6b475a9,
21:24 on 2026-12-20 to 00:08 on 2026-12-21, each with ``signoff run
signoff/madrone_tcd_140.toml --only power,slack,clocks,electrical,size``
on a copy of the configuration pointed at the trial's DEF. The last two
layouts are the ``grade_140`` variant of commits 6b475a9 and af85865. Slack is at the slow
corner against 7.142 ns, hold at the fast corner; spread is the
``core_clk`` register arrival spread at the slow corner; area is summed
from the kit's Liberty over the final DEF (it reads 1,207 um2 above
sign-off's own figure on release 2.0, which is taken off).

Trace of release 2.0
--------------------

Hold buffers by the kind of their endpoint (``hold_buffer_report.tcl``, the
same at every corner):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0
     - release 2.0
     - release 2.1
   * - scan input (SCD)
     - 154
     - 919
     - 3
   * - data input (D)
     - 85
     - 202
     - 73
   * - memory pin
     - 117
     - 343
     - 109
   * - output port
     - 14
     - 18
     - 11
   * - total (area)
     - 370 (3,135 um2)
     - 1,482 (12,255 um2)
     - 196 (1,697 um2)

In release 2.0 the scan inputs of the window buffers took 708 of them
(``u_engine1.u_alpha_buffer`` 288, ``u_engine0.u_alpha_buffer`` 201,
``u_engine0.u_gamma_buffer`` 144, ``u_engine1.u_gamma_buffer`` 75). At the
slow corner 783 of all buffers sat on endpoints whose capture clock came
0.2 ns or more after the launch clock: the placement stitch ran between
registers of different row gates, whose branches the tree balanced
coarsely. ``core_clk`` register arrivals spread over 0.812 ns at the slow
corner (1.721 to 2.533 ns), the latest behind engine 0's gamma-buffer row
gates ``g_row[4]`` and ``g_row[12]`` (2.48 and 2.44 ns mean), the earliest
in ``u_output``, ``u_load`` and ``u_control`` (1.83 to 1.86 ns). The tree
builder's own report at the tree stage gave 0.93 to 2.23 ns, with each
512x32 memory and its capture registers behind one branch buffer. A trial
tree on the 2.0 placement with the memories' clock pins taken off the net
gave 1.66 to 1.82 ns. The 18 output-port hold buffers stood on
``u_output`` registers that arrived 0.4 ns before the reference register
of the port budgets. Of the 2,398 tie cells, 1,304 drove one constant
memory pin each, and most of the others drove eight constant clear pins of
registers without a clear; the widest tie net spans 449 um with its tie
(``tie_report.tcl``).

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - spread (ns)
     - hold buffers
     - ties
     - ``dec_*`` hold (ns)
     - power (mW)
     - area (um2)
     - outcome
   * - release 2.0
     -
     - 0.812
     - 1,482
     - 2,398
     - 0.320 to 0.358
     - 80.16
     - 839,196
     - the trace above
   * - g21
     - 512x32 memories tapped up the tree, capture registers on the tree; scan chains in tree order; ties shared after placement repair
     -
     - 439
     - 2,487
     -
     -
     -
     - the tree builder parted the shared ties again (RSZ-9912, 1,221 added)
   * - g21b
     - ties shared after the tree
     - 0.315
     - 480
     - 2,473
     -
     -
     - 830,529
     - the tree's repair parted them again (1,219 added): area over the goal
   * - g21c
     - shared ties and their nets ``dont_touch``
     - 0.328
     - 214
     - 1,254
     - 0.165 to 0.264
     - 80.05
     - 821,446
     - reviewed (DR-30 to DR-36)
   * - g21d
     - NII memories with a planned lead; chains end on a register without a clear
     - 0.367
     - 410
     - 1,255
     - 0.274 to 0.380
     -
     - 823,117
     - taps on upper nets slowed the capture registers' own branches; spread over
   * - g21e
     - a ``buf_4`` at each tap; routed repair's hold margin 0.05 ns
     - 0.275
     - 252
     - 1,255
     - 0.233 to 0.267
     - 80.67
     - 820,974
     - power over the goal (clock 9.69 mW)
   * - g21f
     - tree and global-route hold margin 0.05 ns
     - 0.266
     - 217
     - 1,255
     - 0.213 to 0.255
     - 80.69
     -
     - power over the goal
   * - g21g
     - tree leaves at a 0.12 ns slew aim
     - 0.364
     - 233
     - 1,255
     - 0.222 to 0.265
     - 79.39
     -
     - spread and output hold over
   * - g21h
     - and ``-max_skew 0.2``
     -
     - 275
     -
     -
     -
     -
     - engine 0's backward state metrics -0.331 ns after the routed repair
   * - g21i
     - slew aim 0.14 ns
     -
     -
     -
     -
     -
     -
     - stage check: slowest register clock edge 184 ps at slow, over 150
   * - g21j
     - slew aim 0.13 ns
     - 0.278
     - 188
     - 1,256
     - 0.241 to 0.283
     - 79.32
     -
     - output hold over
   * - g21k
     - no hold margin before routing, routed repair takes hold under 0.05 ns as a miss
     - 0.287
     - 198
     -
     - 0.258 to 0.301
     -
     -
     - output hold over: traced to the routed repair's constraints
   * - g21l
     - routed repair reads the constraints on the routed tree; ties keep to their placement region
     - 0.287
     - 173
     - 1,274
     - 0.216 to 0.252
     - 79.27
     -
     - a tie's loads spread to 104.6 um after the tree's repair moved them
   * - 6b475a9
     - ties shared after the tree's repair, within 55 um
     - 0.302
     - 187
     - 1,320
     - 0.217 to 0.252
     -
     - 816,079
     - every own target met; sign-off setup -0.029 ns (below)
   * - af85865
     - routed repair strengthens weak drivers; scan port buffers ``dont_touch``
     - 0.296
     - 196
     - 1,321
     - 0.207 to 0.246
     - 79.24
     - 816,525 (sign-off)
     - every own target met; setup +0.151 ns, hold +0.070 ns; released (runs/020)

Causes and fixes
----------------

Tie cells. Repair at the tree stage parts shared tie cells again, and
placement repair moves registers by up to tens of microns after the
sharing. The shared ties and their nets are ``dont_touch``, the sharing
runs after the tree's own repair, and each group keeps to one placement
region, since legalization pushed ties out of the bit-slice fences (tie
nets of up to 200 um with the tie on g21j). The widest group is 57.5 um
on the final layout, within the 60 um limit.

Memory leads. The first taps connected each memory's branch buffer to a
net higher in the tree, whose wire then ran to the memory and slowed that
net's other loads, among them the memory's own capture registers (the
latest group of g21d). A ``buf_4`` at the tapped net's driver carries the
clock on instead.

Clock power. The tree builder's own slew aim put a ``buf_8`` on most
leaves (681 on g21e against 84 in release 2.0, whose tree used inverters)
and drew 9.7 mW. A slew aim of
0.12 to 0.13 ns took it to 8.5 to 8.8 mW. At 0.14 ns the slowest register
edge reached 184 ps at the slow corner and failed the stage check, and a
skew limit of 0.2 ns on top of the aim cost the backward state-metric
loop 0.33 ns.

Output hold. The decision outputs kept two ``buf_1`` each that the routed
repair added at a 0.05 ns margin, although sign-off read 0.27 ns of hold
slack on them. The repair read the constraints as the tree stage had
written them, with the reference register of the port budgets fixed where
it stood then, ``u_engine1.u_alpha_buffer.g_row[8].g_field[5].entry[3]``,
which lay later than the mean on the routed tree. It now reads the
constraints from their source once the routed parasitics are in
(``ECO_SDC_FROM_SOURCE``), as sign-off does.

Sign-off of 6b475a9. ``make grade-signoff-run RELEASE=--release`` on the
6b475a9 layout failed one item::

  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.028655 ns (at least 0),
        u_control.half_index[3]$_DFFE_PN0P_/Q to
        u_engine0.u_backward.g_state[1].state_metric[4]$_DFF_P_/D

The path ran through ``_43971_`` (``sg13g2_nand3_1``, 90.5 fF, 1.24 ns
edge, 1.01 ns) and ``_43990_`` (``sg13g2_a221oi_1``, 96.2 fF, 1.95 ns edge,
2.03 ns). The routed repair had stopped at -0.064 ns in its own reading
(RSZ-0062) after 11 resizes, since the kit has neither gate in a stronger
drive; its reroute then read +0.010 ns. The routed repair now gives every
gate on a path within the setup margin whose output edge is over 0.6 ns
its next drive strength or a ``buf_4`` at its output: on af85865 it
buffered ``_43971_``, ``_43990_`` and ``_54730_`` and sized up two repair
buffers, and read +0.129 ns. The same layout had put ``scan_in[6]``'s
buffer 1.3 mm from its pin (0.22 pF on the pin in the Liberty view), which
the ``dont_touch`` on the scan port buffers prevents.

Release 2.1 layout
------------------

The figures below are of the af85865 layout unless a line says otherwise.

Slack of the worst class at each stage (``make grade-classes``, with
estimated wires up to the tree, global routes and the flow's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints below 0
     - worst class
   * - placement, before timing repair
     - 261
     - -1.252 ns, engine 1 soft output to crossbar
   * - clock tree and repair
     - 0
     - +0.163 ns, symbol RAM natural0 read
   * - global route
     - 0
     - +0.162 ns, the same read
   * - final, before the routed repair
     - 0
     - +0.130 ns, the same read

Clock arrivals (``make grade-clock-tree-report``), ns:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` registers
     - spread
     - memories
     - ctl less core
     - ``dec_*`` and ``sym_ready`` hold
   * - slow
     - 1.793 to 2.089
     - 0.296
     - 0.976 to 1.388
     - -0.025
     - 0.519 to 0.730
   * - typical
     - 1.125 to 1.334
     - 0.208
     - 0.615 to 0.869
     - -0.034
     - 0.317 to 0.411
   * - fast
     - 0.735 to 0.890
     - 0.155
     - 0.406 to 0.588
     - -0.020
     - 0.207 to 0.246

Memory leads at the tree stage (capture registers behind the memory, slow
corner, estimated wires): natural0 0.452 ns, interleaved0 0.460,
natural1 0.568, interleaved1 0.515, extrinsic0 0.915, extrinsic1 0.912,
nii0 0.746, nii1 0.526 (the 2.0 figures were 0.43 to 0.72 ns, taken at
the capture registers). The scan chains hold 1,057 flip-flops each on
``core_clk`` and 135 on ``ctl_clk``, with 279,444 um of estimated chain
wire (127,435 um in release 2.0).

The 196 remaining hold buffers, by class at the fast corner: 36 on the
symbol input registers of the load unit (input ports, skew 0 to 0.05 ns),
33 on ``ctl_clk`` registers that capture ``core_clk`` status (skew 0.05 to
0.1 ns), 109 on memory data pins (the memories' own hold times, up to
1.06 ns at the slow corner on the two-port macros, with the memory clock
ahead of the launch), 11 on output ports, 3 on ``u_control``, 1 on
``u_output`` and 3 on scan inputs.
