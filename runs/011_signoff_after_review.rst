Whole sign-off after the second review's fixes
==============================================

Run: ``make signoff RECORD=--record`` in a fresh clone of commit 0d06956,
with the locked limits beside it, 05:00 to 06:14 (layout 3.4 minutes, DRC
50 minutes). The run renewed ``runs/signoff.csv``, because the rebuilt
layout moved setup slack by more than the record check's 2% of the
period. The RTL, constraints and layout are those of runs/010.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 120 s
  PASS  slack        39 of 39 items passed, 202 s
  PASS  mutants      2 of 2 items passed, 466 s
  PASS  rtl          7 of 7 items passed, 743 s
  PASS  lvs          12 of 12 items passed, 972 s
  PASS  drc          3 of 3 items passed, 2990 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS madrone_tcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  ci: 7 passed, 0 failed

The own checks that ran with it passed: model tests, routed scan shift
(chains of 1,056 to 1,057 and 132 flip-flops, 0 wrong bits), reset paths
through clear pins on the final netlist (0 endpoints), four-state reset
check and the equivalence proof of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/009 (9cdf8ec)
     - this run (0d06956)
   * - setup WNS, func, slow
     - +1.010 ns
     - +1.193 ns
   * - hold WNS, fast, both modes
     - +0.013 ns
     - +0.026 ns
   * - port skew, core_clk, slow
     - 0.145 ns
     - 0.122 ns
   * - static IR drop, worst rail
     - 0.0825%
     - 0.0838% (VSS)
   * - power, workload, typical
     - 65.9 mW
     - 65.6 mW
   * - synthesized cells
     - 35,294
     - 35,256
   * - cell area after layout
     - 815,335 um2
     - 814,965 um2
   * - coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The two control survivors are the same as before (ahead_run never reset,
``!ahead_odd`` inverted in engine 1's sequencer), shown harmless at the
ports in runs/006. Not judged by this run: metal density (sign-off says
so; the kit's density deck, run apart in runs/010, reports minimum-density
misses only, since the block draws no fill) and glitch power.
