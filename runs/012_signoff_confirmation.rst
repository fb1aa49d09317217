Whole sign-off of the landing commit
====================================

Run: ``make signoff`` in a fresh clone of commit 5a2451d, with the locked
limits beside it, 06:19 to 07:25 (layout 5.9 minutes while CI ran beside
it, DRC 58 minutes). Since runs/011 only ``runs/``, the README and the
documents changed, so the layout is the same: the final DEF of both runs
and of the working build has the same checksum. This time the record
check compared every figure with ``runs/signoff.csv``.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 128 s
  PASS  slack        39 of 39 items passed, 251 s
  PASS  mutants      2 of 2 items passed, 581 s
  PASS  lvs          12 of 12 items passed, 1183 s
  PASS  drc          3 of 3 items passed, 3487 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  ci: 7 passed, 0 failed

The figures equal those of runs/011 (setup +1.193 ns, hold +0.026 ns,
7,488 cycles a frame, 65.6 mW). The own checks passed again: model tests,
routed scan shift, reset paths through clear pins (0 endpoints),
four-state reset check and the equivalence proof of the synthesized
netlist. ``make ci`` on the same commit, in a clone with an empty HOME:
10 passed, 0 failed, in about 9 minutes from its first step.
