Release-bar sign-off of release 1.0 and release 1.1
===================================================

Run: ``make signoff RELEASE=--release`` in a fresh clone of commit
2246a57, with the locked limits beside it, 14:19 to 15:24 (64 minutes). It rebuilt
release 1.0 from synthesis to GDS and signed it off, then applied the
release 1.1 patch, ran the ECO on the routed 1.0 database and signed that
off, each with the project's own checks on its layout.

Release 1.0
-----------

::

  signoff run signoff/madrone_tcd.toml --release --out build/signoff/full
  PASS  lvs          12 of 12 items passed, 1178 s
  PASS  drc          3 of 3 items passed, 1242 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF has the SHA-256 prefix ``b7ce25e07763f163``, as in runs/013
and runs/014, so the frozen RTL and scripts rebuild the 1.0 database
unchanged. Every figure equals runs/013 (setup +1.193 ns, hold +0.026 ns,
7,488 cycles a frame, 65.60 mW, 35,256 synthesized cells).

The hand-off SPEF now gives every via the technology LEF's resistance
(DR-22). The views read-back compares every check and clock pair with
sign-off at each corner and in both modes: the fast core_clk to ctl_clk
hold reads +0.0807 ns on the hand-off views against +0.0849 ns in
sign-off (+0.032 ns in runs/013), every clock pair's setup and hold agrees
within 0.031 ns, and the largest difference of any group is 0.068 ns
(core_clk recovery in shift at the slow corner), against 0.174 ns allowed.

Release 1.1
-----------

::

  signoff run signoff/madrone_tcd_eco.toml --release --out build/signoff/eco
  PASS  frozen       7 of 7 items passed, 345 s
          note: placement: frozen.except allows 28 changes
          note: clock_tree: frozen.except allows 4 changes
  PASS  bench        16 of 16 items passed, 420 s
  PASS  gatesim      24 of 24 items passed, 644 s
  PASS  mutants      2 of 2 items passed, 798 s
  PASS  lvs          12 of 12 items passed, 1117 s
  PASS  drc          3 of 3 items passed, 1188 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd-eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO stage made the same layout as in runs/015 (final DEF SHA-256
prefix ``499442d82e02d469`` in both)::

  Change: 95 cells added, 28 removed, 0 moved, 0 resized, 204 nets rerouted.

Sign-off's figures of the change are 95 cells added, 28 removed, 0 moved,
0 resized and 250 nets rerouted, within the goals of 121, 28, 0, 0 and
300. Setup is +1.193 ns, hold +0.026 ns, port skew 0.123 ns, power
65.63 mW and IR drop 0.0838%, all as in runs/015. The patched bench gives
7,488 cycles a frame, coverage is 99.74% of lines and 99.68% of branches,
and the mutant draw caught 30 of 30 and 18 of 20 in control logic, with
the two survivors of runs/006. The release bars leave the kit's extra DRC
rules out; they passed on the same GDS in runs/015. The ECO's views are
the files of runs/015 but for the GDS time stamps and the path on the
first line of the slice report.

The views read-back of the 1.1 views passes at every corner in both
modes. The fast core_clk to ctl_clk hold reads +0.0789 ns on the hand-off
views against +0.0820 ns in sign-off, every clock pair's setup and hold
agrees within 0.029 ns, and the largest difference of any group is
0.069 ns (core_clk recovery in shift at the slow corner). Its report names
the first DEF among sign-off's inputs, which for the ECO configuration is
the frozen start; only that printed name is affected, since the check
compares the figures of sign-off's report.

Own checks
----------

All eighteen steps passed (``ci: 18 passed, 0 failed``): the model tests,
and for each release the views read back, the clock-tree report, the
routed scan shift simulation, the reset-path check in func and shift, the
four-state reset check and the equivalence proof of the synthesized
netlist, with the cell counts for release 1.0. On release 1.1 the scan
shift simulation traced and shifted seven chains of 1,057 and one of 135,
and the ctl_clk delay chain is unchanged (14 stages, 1.479 ns at the slow
corner).

``make ci`` on commit 2246a57 in a clone with an empty HOME: 12 passed,
0 failed, 14:20 to 14:34.
