Release-bar sign-off of releases 1.0, 1.1 and 2.1
=================================================

``make signoff RELEASE=--release`` in a fresh clone of commit af85865 in
``/var/cache/madrone_tcd/release21``, 00:13 to 01:58 on 2026-12-21, which
rebuilt the three releases from synthesis, signed each off with the
release bars and ran the project's own checks on all three layouts. At
00:59, while release 1.1 was being signed off and before any step of the
grade had started, the clone was fast-forwarded to commit 2abe571, which
renews the grade's rows of ``runs/signoff.csv`` from the af85865 layout
(``signoff run signoff/madrone_tcd_140.toml --record``, below); the
commits in between change only documents and run records. Without it the
grade's ``record`` check would have compared the 2.1 figures with those of
release 2.0 (cell area 839,196 um2 against 816,525). The grade's layout
in the clone is byte for byte the layout of the working tree of af85865
on which the record and the extra DRC rules were run (final DEF
``ceb37082554e56a6``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF (sha256, first 16)
   * - ``signoff/madrone_tcd.toml`` (release 1.0)
     - SIGNOFF PASS madrone_tcd: 30 passed
     - b7ce25e07763f163, unchanged since 1.0
   * - ``signoff/madrone_tcd_eco.toml`` (release 1.1)
     - SIGNOFF PASS madrone_tcd-eco: 31 passed
     - 499442d82e02d469, unchanged since 1.1
   * - ``signoff/madrone_tcd_140.toml`` (release 2.1)
     - SIGNOFF PASS madrone_tcd_140: 31 passed
     - ceb37082554e56a6

Every one of the run's steps passed: ``ci: 33 passed, 0 failed`` in
105 minutes (``scripts/run_steps.sh``, whose summary line reads ``ci``).
The own checks on each layout (views read-back, clock-tree and hold
reports, cell counts, scan shift, reset paths, four-state reset check and
equivalence) passed on all three, the grade's spare and tie reports and
the Liberty tables and port paths too.
The grade's sign-off, from its report::

  PASS  slack        39 of 39 items passed, 145 s
  PASS  clocks       16 of 16 items passed, 251 s
  PASS  frozen       4 of 4 items passed, 310 s
  PASS  power        4 of 4 items passed, 674 s
  PASS  ir           2 of 2 items passed, 826 s
  PASS  lvs          12 of 12 items passed, 964 s
  PASS  drc          3 of 3 items passed, 1014 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd_140: 31 passed; not applicable: rebuilt, levels, faults

Release 2.1 figures
-------------------

From sign-off's report unless a row names a project target.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0 (runs/018)
   * - setup slack, func, slow / typical / fast
     - +0.151 / +1.440 / +1.987 ns
     - +0.115 / +1.378 / +1.973 ns
   * - hold slack, func, slow / typical / fast
     - +0.243 / +0.127 / +0.070 ns
     - +0.269 / +0.166 / +0.096 ns
   * - worst hold path at the fast corner
     - ``s_axi_wstrb[3]`` to ``u_registers.write_strobe[3]``
     - into a scan input
   * - setup slack, shift, slow
     - +25.192 ns
     - +25.991 ns
   * - port skew
     - 0.089 ns
     - 0.256 ns
   * - clock skew (sign-off), clock slew at typical
     - 0.286 ns, 93 ps
     - 0.773 ns, 67 ps
   * - standard-cell area
     - 816,525 um2 (goal at most 825,000)
     - 839,196 um2
   * - power at 140 MHz, typical corner
     - 79.238 mW (goal at most 80.2): internal 57.74, switching 21.49, leakage 0.012; clock 8.70, registers 35.13, logic 16.61, macros 18.80
     - 80.16 mW: clock 9.11, registers 35.28, logic 16.97, macros 18.80
   * - wire length
     - 3.720 m
     - 3.646 m
   * - static IR drop, VDD / VSS
     - 0.122% / 0.110%
     - 0.109%
   * - DRC
     - 0 markers with the main rules (590, this run) and with the extra rules (862, ordinary run below)
     - 0 markers with both
   * - LVS
     - clean, 137,788 instances, 44,033 nets, 177 ports (SRAM macros as black boxes)
     - clean
   * - frozen against the release 1.0 final DEF
     - 0 changes to ports, pins, pin order and outline
     - the same
   * - bench, netlist simulation
     - 16 of 16 items, 24 of 24 items
     - the same
   * - cycles a frame, throughput
     - 7,488, 38.30 Mb/s (at least 37.7)
     - the same
   * - standard cells without fill and antenna diodes (``make cell-counts``)
     - 43,541, 480 of them spare cells
     - 46,386
   * - bit-slice registers outside their slices (slice report)
     - 0
     - 0
   * - hold buffers (``make grade-hold-report``)
     - 196 (at most 600)
     - 1,482
   * - tie cells (``make grade-ties``)
     - 1,321; largest group of loads 57.3 um (at most 60); longest routed tie net 97.9 um
     - 2,398; tie nets up to 454 um
   * - ``core_clk`` register spread, slow / typical / fast (``make grade-clock-tree-report``)
     - 0.296 / 0.208 / 0.155 ns (at most 0.35 at slow)
     - 0.812 / 0.476 / 0.280 ns
   * - ``dec_*`` and ``sym_ready`` hold at the fast corner
     - 0.207 to 0.246 ns (0 to 0.260)
     - 0.320 to 0.358 ns
   * - mean ``ctl_clk`` register arrival less ``core_clk``, slow
     - -0.025 ns
     - +0.015 ns
   * - latest and earliest ``core_clk`` groups at slow, by unit, mean arrival (the units' minimum includes their row gates)
     - ``u_engine0.u_alpha_buffer`` 1.987 ns and ``u_engine0.u_gamma_buffer`` 1.981 ns; ``u_symbol_ram_natural0`` 1.818 ns and ``u_symbol_ram_interleaved0`` 1.821 ns
     - ``u_engine0.u_gamma_buffer`` 2.281 ns; ``u_output``, ``u_load``, ``u_control``, ``u_crossbar`` 1.83 to 1.86 ns
   * - utilization (``scripts/check_floorplan.tcl`` in ``grade-layout``)
     - 56.7% (cells 816,525 um2 and macros 721,158 um2 in a core of 2,712,356 um2)
     - 57.3%

Extra DRC rules and the record
------------------------------

``signoff run signoff/madrone_tcd_140.toml --only drc --out
build/signoff/grade_140_drc_extra`` (ordinary run, so with the kit's extra
rules) on the af85865 layout of the working tree, 00:14 to 01:07::

  PASS  drc          3 of 3 items passed, 3136 s
        deck: ran 862 KLayout rules

``signoff run signoff/madrone_tcd_140.toml --record --only
size,placement,routing,slack,exceptions,constrained,power,bench,goals,record``
on the same layout wrote the grade's 15 figures into ``runs/signoff.csv``
(commit 2abe571).

Views read-back on the views as issued
--------------------------------------

The stricter views read-back (commit 4084e42) was run on the grade's views
as built in release 2.0, on the 2.0 database, with ``make
views-check-timing VIEWS_DIR=build/hv/views_2_0_as_built`` against the
2.0 sign-off run. It failed at the slow corner with 69 misses on 25 ports
(``views timing: FAIL, slow: 69 problems``), for example::

  FAIL: dec_data[0] hold: the view gives 0.9959 ns, the flat timing 0.8429 ns (sign-off), difference 0.1529, bound 0.1428
  FAIL: dec_data[0] clock_to_output_min: the view gives 2.9625 ns, the flat timing 2.8133 ns (flat), difference 0.1492, bound 0.1428

The corrected views of 1.0, 1.1 and the 2.0 database passed at every
corner, and in this run the views of 1.0, 1.1 and 2.1 passed it at every
corner in both modes (``views-check``, ``eco-views-check``,
``grade-views-check``). The bound of 2% of the period does not catch the
missing derates on the 1.0 and 1.1 views as issued, where 5% of the
clock-to-output lies within it; the check of the derated arcs in
``flow/scripts/view_derates.py`` (10 ps) holds them.

CI
--

``.ci/run`` in a second fresh clone of commit af85865 with an empty HOME,
alongside the release run: ``ci: 13 passed, 0 failed`` in 929 s (00:13 to
00:29).
