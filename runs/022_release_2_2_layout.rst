Release 2.2: trace of release 2.1, scan order by place, the timing session and the memory leads
===============================================================================================

Runs, in two parts.

The trial layouts ``g22a`` to ``g22e`` ran on an earlier machine on
2026-12-21 from the working tree of commit 1f8b0bf with the scan order
of each trial, as flow variants of their own (``make grade-layout
GRADE_VARIANT=... GRADE_ECO_VARIANT=...``). That machine was replaced
before any of that work landed, and its databases went with it: their
figures below are those that the project's reports printed at the time,
and cannot be read again.

On this machine, 11:47 to 13:30 on 2026-12-21, everything was rebuilt
from committed files or from the working tree that became commits 3bdbe87
and c3ba18b (later edits change comments, the memory lead windows that
the report checks, and the final check's limits; none reaches the
layout):

* ``make signoff-layout``: the release 1.0 layout, final DEF
  ``b7ce25e07763f163`` as before, whose pins the grade takes.
* The release 2.1 grade, rebuilt from tag ``v2.1`` in a clone of its own
  (``make grade-layout PNR_THREADS=6``), and ``signoff run
  signoff/madrone_tcd_140.toml --only slack`` on it: setup +0.15106 ns,
  hold +0.070089 ns, the figures of run 020. This layout is the "2.1"
  column of every table below.
* ``make grade-layout PNR_THREADS=8``: the release 2.2 candidate, then
  ``make grade-hold-report grade-clock-tree-report grade-ties
  grade-memory-leads grade-scan-shift grade-picture grade-scan-picture
  grade-check``, the layout part of ``grade-views-check``, ``signoff run
  signoff/madrone_tcd_140.toml --only
  slack,clocks,electrical,size,power`` (stopped during power, which the
  whole run below covers), and the whole sign-off run with ``--record``
  (``make grade-signoff-run RECORD=--record``).
* The port-paths trace (``scripts/port_paths_trace.tcl``) on the 2.1
  layout, and the port-paths sessions of 2.2.
* Bad inputs for each new check.

Scan order trials
-----------------

Chain wire is the floorplan check's estimate (centre to centre with the
ports) on the final layout; hold buffers are counted by ``make
grade-hold-report`` at the fast corner.

.. list-table::
   :header-rows: 1

   * - trial
     - order
     - chain wire (um)
     - hold buffers on scan inputs / in all
     - outcome
   * - 2.1 (rebuilt)
     - one tree-ordered list per clock, cut into chains
     - 280,619
     - 3 / 196
     - wire over 140,000; ports up to 2,251 um from their chains
   * - g22a
     - sectors from the ports; each clock leaf's flip-flops in a run of their own, the leaves ordered along the path
     - 232,286
     - 17 / 205
     - failed the wire: a leaf of the tree spans 114 um (median), so finishing one leaf before the next walks across the rows
   * - g22b
     - sectors; shortest path with a price on steps whose slow-corner estimated capture clock comes over 0.03 ns after the launch clock (5,000 um a ns)
     - 119,914
     - 28 / 226
     - failed the scan inputs: 7 of the 28 at the chains' first flip-flops; the slow estimates did not predict which steps hold repair padded
   * - g22c
     - as g22b at 0.02 ns, the first flip-flop priced against the port's launch
     - about 124,800
     - 30 / 224
     - failed the scan inputs, as g22b
   * - g22d
     - sectors; the price on the fast corner's hold skew (late capture over early launch arrival, derate ratio 1.05 / 0.95, less the shared branch), over 0.06 ns at 5,000 um a ns
     - about 109,900
     - 19 / 221
     - passed both, 14 of the 19 at the chains' first flip-flops; 16 hold buffers on output ports
   * - g22e
     - as g22d at 0.05 ns and 10,000 um a ns (100 um for 0.01 ns)
     - 121,008
     - 12 / 189
     - passed; 10 of the 12 at the first flip-flops; the ``natural0`` lead came out at 0.398 ns against a least of 0.39 ns, so the leads asked of the tree rose to 0.5 ns
   * - 2.2 candidate (this machine)
     - as g22e, with the leads of 0.5 and 0.65 ns
     - 121,474
     - 10 / 197
     - passed; 8 of the 10 at the first flip-flops of chains 0, 1, 3, 4, 5 and 6, where the scan-in port launches at the port budgets' reference

The trials showed that the fast corner's early arrivals with the
constraints' derates and the pessimism that a shared branch removes
predict hold repair on shift steps, and the slow estimates do not. Steps
whose registers share a branch within two levels of the leaves never
came near the allowance. The remaining scan-input buffers sit where the
port itself launches the first bit: the port budget counts from the mean
register arrival, and a first flip-flop clocked less than about 0.1 ns
after it needs padding however the chain runs.

The candidate's chains (``make grade-check``, the floorplan check on the
final DEF):

.. code-block:: text

  ok   scan_chain_0   core_clk, 1057 flip-flops, wire 16709 um, scan_in to first 411 um, last to scan_out 287 um, port limit 700 um
  ok   scan_chain_1   core_clk, 1057 flip-flops, wire 15983 um, scan_in to first 373 um, last to scan_out 306 um, port limit 700 um
  ok   scan_chain_2   core_clk, 1057 flip-flops, wire 16735 um, scan_in to first 590 um, last to scan_out 307 um, port limit 700 um
  ok   scan_chain_3   core_clk, 1057 flip-flops, wire 16337 um, scan_in to first 231 um, last to scan_out 254 um, port limit 700 um
  ok   scan_chain_4   core_clk, 1057 flip-flops, wire 15729 um, scan_in to first 22 um, last to scan_out 76 um, port limit 700 um
  ok   scan_chain_5   core_clk, 1057 flip-flops, wire 17741 um, scan_in to first 310 um, last to scan_out 218 um, port limit 700 um
  ok   scan_chain_6   core_clk, 1057 flip-flops, wire 17764 um, scan_in to first 648 um, last to scan_out 52 um, port limit 700 um
  ok   scan_chain_7   ctl_clk, 135 flip-flops, wire 4475 um, scan_in to first 1282 um, last to scan_out 1442 um, exempt from the port limit
  ok   scan_balance   chains 7 on core_clk of 1057 to 1057 flip-flops, 1 on ctl_clk of 135 to 135 flip-flops, 0 not measured
  ok   scan_wire      121474 um over 8 chains, limit 140000 um

The same check on the rebuilt 2.1 DEF:

.. code-block:: text

  FAIL scan_chain_0   core_clk, 1057 flip-flops, wire 37590 um, scan_in to first 838 um, last to scan_out 510 um, port limit 700 um
  FAIL scan_chain_1   core_clk, 1057 flip-flops, wire 39726 um, scan_in to first 439 um, last to scan_out 948 um, port limit 700 um
  FAIL scan_chain_2   core_clk, 1057 flip-flops, wire 40832 um, scan_in to first 904 um, last to scan_out 516 um, port limit 700 um
  FAIL scan_chain_3   core_clk, 1057 flip-flops, wire 30774 um, scan_in to first 475 um, last to scan_out 1764 um, port limit 700 um
  FAIL scan_chain_4   core_clk, 1057 flip-flops, wire 41010 um, scan_in to first 1770 um, last to scan_out 1596 um, port limit 700 um
  FAIL scan_chain_5   core_clk, 1057 flip-flops, wire 48359 um, scan_in to first 1528 um, last to scan_out 1593 um, port limit 700 um
  FAIL scan_chain_6   core_clk, 1057 flip-flops, wire 36852 um, scan_in to first 2251 um, last to scan_out 999 um, port limit 700 um
  ok   scan_chain_7   ctl_clk, 135 flip-flops, wire 5476 um, scan_in to first 1432 um, last to scan_out 1750 um, exempt from the port limit
  FAIL scan_wire      280619 um over 8 chains, limit 140000 um

The tree stage's own figure, summed from its ``FLW-1094`` lines when the
chains are stitched, reads 121,020 um for the candidate and 279,444 um for
the rebuilt 2.1 layout, run 019's figure; the final check measures from
the placed cells after the later repairs. The scan order
step costs the tree stage about 8 minutes on one core (505 s against 22 s
in 2.1). ``make grade-scan-shift`` shifted all eight chains of the routed
netlist (61 passed, 0 failed), and the views' read-back found the scan
DEF equal to the chains traced in the final DEF. The picture
``doc/images/release_2_2_scan_chains.png`` (``make grade-scan-picture``)
draws the chains over the placement.

Hold buffers by the kind of their endpoint, fast corner:

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.1
     - release 2.2
   * - scan input (SCD)
     - 3
     - 10: 8 at the first flip-flops of chains 0 (2), 1, 3, 4 (2), 5 and 6, one behind ``u_core_reset.clear_reg``, one in ``u_crossing``
   * - data input (D)
     - 73
     - 80: ``u_load`` 39, ``u_registers`` 35, ``u_control`` 3, ``u_output`` 3
   * - memory pin
     - 109
     - 95
   * - output port
     - 11
     - 12
   * - total (area)
     - 196 (1,697 um2)
     - 197 (1,714.6 um2)

Port-paths trace
----------------

On the rebuilt 2.1 layout, the session of 2.1 (``scripts/port_paths.tcl``
of tag ``v2.1``: the kit's ``libs.ref`` cell libraries and the views'
SPEF of the router's extraction), the session with the platform's cell
libraries and the same SPEF, and the session with the platform's
libraries and sign-off's own SPEF timed the same two paths with
``scripts/port_paths_trace.tcl``: the worst ``core_clk`` setup path of the
2.1 session, ``u_engine0.u_backward.g_state[7].state_metric[3]`` to
``g_state[1].state_metric[1]`` at slow, and the worst AXI input hold path
of sign-off, ``s_axi_wstrb[3]`` to ``u_registers.write_strobe[3]`` at fast.
Sign-off's own figures are from its timing output of the same layout
(``timing/func/CORNER/setup.rpt`` and ``sta.tsv`` of the ``--only
slack`` run). Every session sourced the same constraints, so the derates
(0.95 early, 1.05 late), uncertainty and input delays are the same lines.

.. list-table::
   :header-rows: 1

   * - line
     - 2.1 session
     - platform libraries
     - and OpenROAD parasitics
     - sign-off
   * - setup: data arrival
     - 8.4291
     - 8.2297
     - 8.1955
     -
   * - setup: capture clock at the register
     - 8.8254
     - 8.8492
     - 8.8585
     -
   * - setup: clock reconvergence pessimism
     - 0.1167
     - 0.0903
     - 0.0910
     -
   * - setup: library setup time
     - -0.3386
     - -0.3374
     - -0.3383
     -
   * - setup slack
     - -0.0756
     - 0.1224
     - 0.1657
     - 0.165735
   * - hold: input external delay (the port budgets' reference register)
     - 0.7069
     - 0.7231
     - 0.7192
     -
   * - hold: data arrival
     - 0.8009
     - 0.8203
     - 0.8155
     -
   * - hold: capture clock at the register
     - 0.8134
     - 0.7998
     - 0.7953
     -
   * - hold slack
     - 0.0371
     - 0.0705
     - 0.0701
     - 0.0701

Stage by stage the loads differ: at the setup path's gate ``_39197_``
the 2.1 session reads 36.1 fF of load, the platform's libraries 33.2 fF
and OpenROAD's parasitics 32.5 fF (delays 0.2171, 0.2046 and 0.2026 ns),
and at the capture clock's input pin 12.9, 13.5 and 13.0 fF. The kit's
``libs.ref`` copies (revision 0.1.4) give each input pin a capacitance
range, for example ``rise_capacitance_range (0.00238449, 0.00269146)``
where the platform's revision 0.1.3 reads ``(0.00255682, 0.00255682)``;
the timer takes the top on late paths and the bottom on early ones, which
makes data later and the capture clock earlier for setup, and the launch
reference earlier and the capture clock later for hold. The router's
extraction adds the last 43 ps of setup. Clock propagation is the same
in all three (propagated, built tree). Both causes lay in what the
session read, not in the timer, and the Liberty views' arcs were already
written with the platform's libraries; they were rebuilt only because
their SPEF changed.

The sessions' worst figures against sign-off (``scripts/port_paths_agree.py``):

.. list-table::
   :header-rows: 1

   * - layout, session
     - core_clk setup slow / typ / fast
     - hold slow / typ / fast
     - largest difference
   * - 2.1, 2.1 session (run 020's figures)
     - -0.0756 / 1.3381 / 1.9037
     - 0.1803 / 0.0824 / 0.0371
     - 0.227 ns
   * - 2.1, platform libraries, router SPEF
     - 0.1178 / 1.4304 / 1.9817
     - 0.2443 / 0.1274 / 0.0705
     - 0.033 ns (fails)
   * - 2.1, the 2.2 session
     - 0.1511 / 1.4410 / 1.9873
     - 0.2429 / 0.1266 / 0.0701
     - 0.0007 ns
   * - 2.1, sign-off
     - 0.1511 / 1.4403 / 1.9869
     - 0.2429 / 0.1266 / 0.0701
     -
   * - 2.2, the 2.2 session
     - 0.0985 / 1.4221 / 1.9837
     - 0.2493 / 0.1298 / 0.0716
     - 0.0007 ns
   * - 2.2, sign-off (``--only`` run)
     - 0.0985 / 1.4214 / 1.9832
     - 0.2493 / 0.1298 / 0.0716
     -

The AXI input hold equals the worst hold at every corner in both sessions.
OpenROAD's SPEF of the 2.2 views differs from sign-off's only in the date
line and, at typical, in the spelling of the capacitance unit.

Memory clock leads
------------------

``make grade-memory-leads`` on both layouts, slow corner, with sign-off's
extraction (2.1) and the views' (2.2); the 2.1 reports are committed as
``doc/data/memory_leads_2_1_slow.rpt`` and ``_fast.rpt`` and give the
windows (``scripts/memory_windows.py``, ``doc/data/memory_windows.rst``).
Slack in ns, lead in ns; buffers are hold buffers on the macro's pins.

.. list-table::
   :header-rows: 1

   * - macro
     - window
     - lead 2.1 / 2.2
     - read slack 2.1 / 2.2
     - write slack 2.1 / 2.2
     - pin hold buffers 2.1 / 2.2
   * - natural0
     - 0.40 to 3.72
     - 0.413 / 0.718
     - 0.151 / 0.425
     - 3.312 / 3.173
     - 2 / 0
   * - interleaved0
     - 0.40 to 3.72
     - 0.422 / 0.681
     - 0.157 / 0.386
     - 3.343 / 2.991
     - 3 / 0
   * - natural1
     - 0.40 to 3.72
     - 0.515 / 0.529
     - 0.231 / 0.243
     - 3.406 / 3.278
     - 3 / 1
   * - interleaved1
     - 0.40 to 3.72
     - 0.476 / 0.512
     - 0.184 / 0.207
     - 3.265 / 3.458
     - 4 / 2
   * - extrinsic0
     - 0.61 to 5.10
     - 0.932 / 0.955
     - 0.430 / 0.459
     - 4.926 / 4.933
     - 25 / 17
   * - extrinsic1
     - 0.61 to 5.10
     - 0.930 / 0.956
     - 0.436 / 0.466
     - 4.843 / 4.837
     - 26 / 22
   * - nii0
     - 0.31 to 4.22
     - 0.816 / 0.798
     - 0.611 / 0.672
     - 4.426 / 4.389
     - 31 / 32
   * - nii1
     - 0.31 to 4.22
     - 0.564 / 0.574
     - 1.201 / 1.144
     - 4.545 / 4.537
     - 21 / 22
   * - distinct hold buffers on memory pins
     -
     -
     -
     -
     - 109 / 95

Every 2.2 lead lies inside its window. The tap script took ``natural0``
and ``interleaved0`` one net further up the tree than in 2.1, since their
0.452 and 0.460 ns at the tree stage (2.1's figures, ``FLW-1022``) lay
under the 0.5 ns now asked; there they read 0.739 and 0.748 ns, their
reads gained 0.23 to 0.27 ns, and their writes, with 2.99 ns and more,
gave up 0.14 to 0.35 ns. ``natural1`` and ``interleaved1`` kept their
taps. The two-port and NII macros' branches were not tapped; their leads
come from the tree as built.

Sign-off of the candidate
-------------------------

The ``--only`` run on the candidate, before the whole run:

.. code-block:: text

  PASS  size         2 of 2 items passed, 9 s
  PASS  electrical   19 of 19 items passed, 127 s
  PASS  slack        39 of 39 items passed, 128 s
  PASS  clocks       16 of 16 items passed, 228 s

The whole run, ``make grade-signoff-run RECORD=--record`` (an ordinary
run, so with the kit's extra DRC rules), 12:25 to 13:25, which renewed
the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

  PASS  frozen       4 of 4 items passed, 346 s
  PASS  routing      6 of 6 items passed, 808 s
  PASS  bench        16 of 16 items passed, 1467 s
  PASS  gatesim      24 of 24 items passed, 1494 s
  PASS  power        4 of 4 items passed, 1540 s
  PASS  lvs          12 of 12 items passed, 1551 s
  PASS  ir           2 of 2 items passed, 1693 s
  PASS  drc          3 of 3 items passed, 3314 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS madrone_tcd_140: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup slack +0.098 / +1.421 / +1.983 ns and hold slack
+0.249 / +0.130 / +0.072 ns in func at slow, typical and fast; shift setup
+26.233 ns at slow; port skew 0.098 ns; clock skew 0.271 ns and clock slew
92 ps at typical; cell area 815,371 um2; power 79.277 mW (clock 8.69,
registers 35.17, logic 16.62, macros 18.80); wire 3.585 m against 3.720 m
in 2.1; static IR drop 0.121% (VDD) and 0.088% (VSS); 0 DRC markers with
the main and the extra rules; LVS clean; 7,488 cycles a frame. The worst
setup path moved from ``natural0``'s read (2.1) to
``u_engine0.u_sequencer.alpha_read_row[0]`` into ``output_alpha[44]``,
a logic path.

``make grade-views-check`` first failed on the new views: OpenROAD's
extraction writes no net for the four unused input ports
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, which the router's
extraction had written, and the read-back's parasitics step asked the
timer for the net of a port in a form it refuses (``Error 100 ...
unsupported object type Port``). It now takes a port's net by its name,
as the memory lead report does; the read-back then passed at every corner
and mode. ``make grade-spares grade-reset-paths grade-xcheck
grade-equiv`` passed on the candidate.

CI on a clean clone of commit c3ba18b with an empty HOME (``.ci/run``):
``ci: 13 passed, 0 failed`` in 25 minutes 52 seconds, with the whole
sign-off run's DRC running beside it (24 minutes in run 021).

Checks seen failing
-------------------

Each new own check or figure that can fail, on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scan_wire``, ``scan_chain_k`` port limit (``make grade-check``)
     - the rebuilt release 2.1 final DEF
     - ``FAIL scan_wire 280619 um over 8 chains, limit 140000 um``, seven ``core_clk`` chains over 700 um
   * - ``scan_chain_k`` port limit
     - the candidate's DEF with ``scan_in[4]`` moved 1,000 um west
     - ``FAIL scan_chain_4 ... scan_in to first 1011 um ... port limit 700 um``
   * - ``scan_balance``
     - the candidate's DEF with chain 0's last two flip-flops cut out (``scan_out_buffer0`` fed from the third-last)
     - ``FAIL scan_balance chains 7 on core_clk of 1055 to 1057 flip-flops``, and ``scan_chains`` fails on 2 unchained
   * - scan DEF read-back (``grade-views-check``)
     - the candidate's scan DEF with chain 0's second and third flip-flops swapped
     - ``mismatch: chain0: ... first difference at position 2``, exit 1
   * - ``HOLD_SCAN_BUFFERS_MAX`` (``make hold-report``)
     - a limit of 5 on the candidate
     - ``hold buffers: FAIL, 10 hold buffers on scan inputs exceed HOLD_SCAN_BUFFERS_MAX 5`` at each corner
   * - memory lead windows (``make grade-memory-leads``)
     - a window of 0.40 to 0.70 ns for ``natural0``
     - ``memory leads: FAIL, natural0 0.718 ns outside 0.40-0.70``
   * - ``scripts/memory_windows.py``
     - the 2.1 slow report without its ``nii1`` row
     - ``memory windows: FAIL, ... lacks the table or the rows ['nii1']``
   * - ``scripts/port_paths_agree.py``
     - the session with the router's parasitics on the 2.1 layout
     - ``port paths agree: FAIL, differences over 0.01 ns: slow core_clk setup -0.0333 ns``
   * - ``make port-paths``
     - a views folder without SPEF
     - ``port paths: FAIL, see .../2.2_slow.log`` (``Error: cannot read file``)
   * - the tap script's most lead (``RAM_CLOCK_LEAD_MAX``), on a copy of the candidate's placed database (flow variant ``g22x``)
     - most leads of 0.80 ns on the two-port macros and 0.60 ns on ``nii0``, under their 0.92 and 0.75 ns
     - ``FLW-1027 extrinsic0: branch fed from clknet_leaf_1_core_clk through its tap and 0 delay stages, capture registers 0.751 ns behind the memory (at most 0.800)``, ``extrinsic1`` 0.758 ns with 1 delay stage, ``nii0`` 0.538 ns
   * - the same
     - a most lead of 0.40 ns for ``nii1``, under the 0.5 ns asked
     - ``ERROR FLW-1025 nii1: most lead 0.400 ns is below the least, 0.500 ns.``, the tree stage stops
