Release-bar sign-off of the release commit
==========================================

Run: ``make signoff RELEASE=--release`` in a fresh clone of tag ``v1.0``
(commit f7d9459), with the locked limits beside it, 09:50 to 10:24
(34 minutes). Since runs/013 (commit 3014c60) only the README, the
documents and ``runs/`` changed.

::

  signoff run signoff/madrone_tcd.toml  --release --out build/signoff/full
  PASS  lvs          12 of 12 items passed, 1238 s
  PASS  drc          3 of 3 items passed, 1304 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  ci: 10 passed, 0 failed

Every figure equals runs/013 (setup +1.193 ns, hold +0.026 ns, 7,488
cycles a frame, 65.6 mW, 35,256 synthesized cells). The final DEF has the
same SHA-256 prefix, ``b7ce25e07763f163``, the GDS equals runs/013's once
the BGNLIB and BGNSTR time stamps are cleared, and the LEF, netlist,
Liberty, SPEF and SDC views are the same files. The slice report differs
only in the path on its first line. The own checks passed with it: model
tests, views read back, clock-tree report, cell counts, routed scan
shift, reset paths in func and shift, four-state reset check and the
equivalence proof.

``make ci`` on the same commit, in a clone with an empty HOME: 10 passed,
0 failed, 09:52 to 10:00.

The extra DRC rules were not run again, since the GDS is that of the
ordinary run in runs/013.
