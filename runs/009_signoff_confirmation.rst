Whole sign-off of the landing commit
====================================

Run: ``make signoff`` in a fresh clone of commit 9cdf8ec, with the locked
limits beside it, 02:29 to 03:34 (DRC 59 minutes while CI ran beside it).
Since run 007 only the testbench (frame10), the CI step list, the
documents and the run records changed, so the layout is the same: the
final DEF was rebuilt byte for byte. The GDS files of the two runs differ
in 2,496 bytes spread through the file; they were not traced to their
records (the dates that each structure carries are the likely cause).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 524 s
  PASS  drc          3 of 3 items passed, 3548 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  ci: 6 passed, 0 failed

Every figure lay within 2% of ``runs/signoff.csv`` (the record check). The
own checks that ran with it: model tests, routed scan shift (eight chains),
four-state reset check and the equivalence proof of the synthesized
netlist.
