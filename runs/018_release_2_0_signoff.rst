Sign-off of the 140 MHz grade and release-bar sign-off of releases 1.0, 1.1 and 2.0
===================================================================================

Two runs. First an ordinary sign-off of the grade's fifth layout (runs/017)
with ``--record``, which applies IHP's extra DRC rules and wrote the
grade's rows of ``runs/signoff.csv``, followed by the grade's own checks.
Then ``make signoff RELEASE=--release`` in a fresh clone of commit
a7efd87, which rebuilt all three releases from synthesis and signed each
off with the release bars.

Ordinary sign-off of the grade
------------------------------

``make grade-signoff-run RECORD=--record`` on the layout of commit 2d54c44
(built from its working tree before the commit), 18:05 to 19:03 on
2026-12-20::

  PASS  slack        39 of 39 items passed, 171 s
  PASS  frozen       4 of 4 items passed, 420 s
  PASS  bench        16 of 16 items passed, 672 s
  PASS  gatesim      24 of 24 items passed, 821 s
  PASS  ir           2 of 2 items passed, 1187 s
  PASS  lvs          12 of 12 items passed, 1409 s
  PASS  drc          3 of 3 items passed, 3455 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS madrone_tcd_140: 30 passed; not applicable: rebuilt, levels, faults, record

The first sign-off of the fourth layout had failed ``frozen`` on the pins
(runs/017), and this one passed it with 0 changes to ports, pins, pin
order and outline against the release 1.0 final DEF. The figures, from
sign-off's report unless a row names a project target:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.115 / +1.378 / +1.973 ns
   * - hold slack, func, slow / typical / fast
     - +0.269 / +0.166 / +0.096 ns
   * - setup slack, shift, slow
     - +25.991 ns
   * - worst path at the slow corner
     - ``u_engine1.u_forward`` state-metric loop (``make grade-views-check``: +0.079 ns on the hand-off views)
   * - port skew
     - 0.256 ns
   * - clock latency at the port registers, slow / typical / fast
     - ``core_clk`` 2.013 / 1.253 / 0.817 ns, ``ctl_clk`` 2.010 / 1.259 / 0.846 ns
   * - clock skew (sign-off)
     - 0.773 ns
   * - power at 140 MHz, typical corner
     - 80.16 mW: internal 58.24, switching 21.90, leakage 0.012; clock 9.11, registers 35.28, logic 16.97, macros 18.80
   * - static IR drop
     - 0.109% (1.31 mV)
   * - DRC, main and extra rules
     - 0 markers
   * - LVS
     - clean (SRAM macros as black boxes)
   * - cells
     - 35,213 synthesized (34,060 logic, 7,534 registers); 46,389 placed
   * - utilization (``flow/scripts/check_floorplan.tcl`` on the final DEF)
     - 57.3% of the core (cells 833,655 um2, macros 721,158 um2)
   * - frame cycles and throughput
     - 7,488 cycles, 38.30 Mb/s at 140 MHz
   * - coverage and mutants
     - 99.74% of lines, 99.68% of branches; 100% of all drawn mutants and 90% in control logic caught

The worst path in sign-off is engine 1's forward state-metric loop, a
chain of add-compare-select stages from one state metric to the next,
which repair left at +0.115 ns with its 0.1 ns margin (DR-24). In the
flow's own extraction the worst classes were the four symbol RAM reads
(+0.202 to +0.266 ns), which the macros' read access of up to 6.85 ns at
the slow corner limits and the capture registers' lead of 0.43 to
0.46 ns covers. The slice report of the final DEF has 0 registers
outside their columns.

.. image:: ../doc/images/release_2_0_spares.png
   :width: 600
   :alt: release 2.0 layout, spare clusters in red

The mutant draw's two control survivors are the sequencer mutants of
runs/006 (``ahead_run`` never reset, ``ahead_odd`` inverted in the logic
of ``ahead_row``).

Clock trees
-----------

``make grade-clock-tree-report`` on the final netlist and the hand-off
SPEF:

.. list-table::
   :header-rows: 1

   * - sinks
     - slow, min to max (skew)
     - fast, min to max (skew)
   * - ``core_clk``, 7,399 registers and clock gates
     - 1.721 to 2.533 ns (0.812 ns)
     - 0.717 to 0.997 ns (0.280 ns)
   * - ``core_clk``, 10 SRAM clock pins
     - 1.002 to 1.656 ns (0.653 ns)
     - 0.426 to 0.692 ns (0.267 ns)
   * - ``ctl_clk``, 135 registers
     - 2.124 to 2.135 ns (0.011 ns)
     - 0.887 to 0.898 ns (0.011 ns)

The ``ctl_clk`` delay chain has 16 stages (1.715 ns at slow, 0.712 ns at
fast), and the mean register arrival of ``ctl_clk`` is 0.015 ns (slow)
and 0.035 ns (fast) after that of ``core_clk``. The report first failed on
the grade: the hand-off SPEF names the three antenna diodes' pins, which
the stock final netlist leaves out. The netlist after the routed repair
now keeps the diodes (``flow/scripts/final_netlist.tcl``); releases 1.0
and 1.1 have none and rebuild with the same DEF.

Cell counts
-----------

``make grade-layout`` (cell count report, final database of the routed
repair), without fill:

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - synthesized logic, flip-flops, inverters and clock gates
     - 33,594
   * - timing and design repair buffers
     - 6,611
   * - hold buffers
     - 1,482
   * - clock tree, memory clock branches and ``ctl_clk`` delay chain
     - 1,654
   * - port and scan port buffers
     - 167
   * - tie cells
     - 2,398
   * - spare cells (40 clusters: 360 gates and flip-flops, 120 tie cells)
     - 480
   * - antenna diodes
     - 3
   * - SRAM macros
     - 8

Own checks on the grade
-----------------------

All passed on the same layout (working tree of commits 87f7043 to
a7efd87): the views read back at every corner in both modes (every clock
pair within 0.036 ns of sign-off), the routed scan shift simulation (61
checks, seven chains of 1,057 and one of 135, the 40 spare flip-flops on
no chain with every input tied low), the reset-path check in func and
shift, the four-state reset check, the equivalence proof of the
synthesized netlist and the spare-cell report (40 of 40 clusters, 480
cells, complete, tied, open and in place).

Three checks were changed for the spare flip-flops and were each seen to
fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - routed scan check (``scripts/scan_shift.py``)
     - final netlist with the ``SCE`` of ``spare_c0_r0_flop`` on ``scan_en``
     - FAIL, every input of a spare flip-flop is tied low: 1 loose pin
   * - routed scan check
     - final netlist with ``spare_c0_r0_flop`` renamed
     - FAIL, every scan flip-flop is on a chain: 7,534 of 7,535
   * - views read-back (``scripts/check_views_constraints.tcl``)
     - the 2.0 views with ``spare_c0_r0_flop`` renamed in netlist and SPEF
     - FAIL, 40 unclocked register pins, 39 of them spares
   * - stage checks (``flow/scripts/check_stage.tcl``)
     - the grade's clock-tree database with ``spare_c0_r0_flop`` renamed
     - FAIL, ``check_setup`` lists ``unused_c0_r0_flop/CLK``

``scripts/compare_liberty.py`` now fails on a view whose pins differ from
the first view's and on an arc that a view lacks. It passed a view cut
after 21 pins and one without the ``ctl_clk`` minimum period before, and
fails on both now, as on a truncated, an empty and a missing file.

Release-bar sign-off of releases 1.0, 1.1 and 2.0
-------------------------------------------------

``make signoff RELEASE=--release`` in a fresh clone of commit a7efd87,
with the locked limits beside it, 19:11 to 20:44 on 2026-12-20
(93 minutes, alongside a CI run), ``ci: 29 passed, 0 failed``::

  signoff run signoff/madrone_tcd.toml --release --out build/signoff/full
  PASS  slack        39 of 39 items passed, 201 s
  PASS  drc          3 of 3 items passed, 1045 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/madrone_tcd_eco.toml --release --out build/signoff/eco
  PASS  frozen       7 of 7 items passed, 311 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd-eco: 31 passed; not applicable: rebuilt, levels, faults

  signoff run signoff/madrone_tcd_140.toml --release --out build/signoff/grade_140
  PASS  slack        39 of 39 items passed, 135 s
  PASS  frozen       4 of 4 items passed, 322 s
  PASS  drc          3 of 3 items passed, 1094 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd_140: 31 passed; not applicable: rebuilt, levels, faults

The final DEFs have the SHA-256 prefixes ``b7ce25e07763f163`` (release
1.0) and ``499442d82e02d469`` (release 1.1), as in runs/013 and runs/016,
so the grade's changes to shared scripts leave both layouts unchanged.
The grade's final DEF has the prefix ``c93b0fae0807e30d``, the same as the
working build of the ordinary run above, and every figure of the grade
equals that run (setup +0.115 ns, hold +0.096 ns, port skew 0.256 ns,
80.16 mW, 0.109% IR drop, 7,488 cycles a frame). Sign-off's ``record``
check compared the figures of all three with ``runs/signoff.csv`` and
passed. The release bars leave the kit's extra DRC rules out; they passed
on the same grade layout in the ordinary run above.

Every own check passed on all three layouts: the views read back, the
clock-tree report, the routed scan shift simulation, the reset-path check,
the four-state reset check and the equivalence proof, for 1.0 also the
cell counts and for the grade the spare-cell report. ``make
liberty-tables`` wrote the same tables as in the working build (154, 137
and 100 arcs of 2.0 worse than 1.0 by over 50 ps at slow, typical and
fast), and ``make port-paths`` timed the three layouts at each corner.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.0: layout, sign-off, own checks
     - 4, 18 and 7 minutes
   * - release 1.1: ECO, sign-off, own checks
     - 4, 18 and 7 minutes
   * - release 2.0: synthesis to views, sign-off, own checks
     - 4, 18 and 6 minutes
   * - Liberty tables and port paths
     - 7 minutes

CI
--

``.ci/run`` in a second fresh clone of commit a7efd87 with an empty HOME,
alongside the release run: ``ci: 13 passed, 0 failed`` in 17 minutes
(19:11 to 19:28), the grade's lock, design and bench groups included
(``grade-function``, 233 s).
