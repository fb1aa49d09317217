Release-bar sign-off of releases 1.0, 1.1 and 2.2
=================================================

``make signoff RELEASE=--release`` in a clean clone of commit 050dc4a in
``/var/cache/madrone_tcd/rel22``, 13:32 to 16:18 on 2026-12-21 (165 minutes), which
rebuilt the three releases from synthesis, signed each off with the
release bars and ran the project's own checks on all three layouts. The
grade's rows of ``runs/signoff.csv`` in that commit come from the
ordinary whole run of run 022 on the same layout (commit bdb1bfd). The
grade's layout in the clone is byte for byte the candidate of run 022.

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
   * - ``signoff/madrone_tcd_140.toml`` (release 2.2)
     - SIGNOFF PASS madrone_tcd_140: 31 passed
     - 72e8c5b7aa73d4eb, that of run 022's candidate

From the run's logs::

  signoff-run (release 1.0)
  PASS  bench        16 of 16 items passed, 689 s
  PASS  gatesim      24 of 24 items passed, 1022 s
  PASS  mutants      2 of 2 items passed, 1150 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

  eco-signoff-run (release 1.1)
  PASS  bench        16 of 16 items passed, 1200 s
  PASS  gatesim      24 of 24 items passed, 1502 s
  PASS  mutants      2 of 2 items passed, 1516 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd-eco: 31 passed; not applicable: rebuilt, levels, faults

  grade-signoff-run (release 2.2, 140 MHz)
  PASS  lvs          12 of 12 items passed, 1264 s
  PASS  drc          3 of 3 items passed, 1352 s
  PASS  gatesim      24 of 24 items passed, 1487 s
  PASS  bench        16 of 16 items passed, 1500 s
  PASS  power        4 of 4 items passed, 1520 s
  PASS  mutants      2 of 2 items passed, 1662 s
  PASS  ir           2 of 2 items passed, 1727 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd_140: 31 passed; not applicable: rebuilt, levels, faults

Every one of the run's 38 steps passed (``ci: 38 passed, 0 failed``, the
summary line of ``scripts/run_steps.sh``). The grade's layout steps took
16 minutes (``grade-layout``, 15:12 to 15:28) and its sign-off 29 minutes.

The own checks on each layout (views read-back, clock-tree and hold
reports, cell counts, scan shift, reset paths, four-state reset check and
equivalence) passed on all three; on the grade also the spare and tie
reports, the memory lead report, the Liberty tables and the port paths.
The views of releases 1.0 and 1.1 now carry OpenROAD's extraction (their
final DEFs are unchanged); their read-back put every clock pair's figure
within 0.0051 ns (1.0) and 0.0055 ns (1.1) of sign-off's, against 0.031 and
0.029 ns with the router's extraction (runs/016).

Release 2.2 against release 2.1
-------------------------------

Release 2.1 figures from runs/020 and from the 2.1 layout rebuilt in run
022; release 2.2 figures from this run's sign-off report and own checks
(equal to run 022's on the same layout) unless a row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - chain wire, all chains (floorplan check on the final DEF)
     - 280,619 um
     - 121,474 um
   * - chain wire per chain 0 to 7 (um)
     - 37,590; 39,726; 40,832; 30,774; 41,010; 48,359; 36,852; 5,476
     - 16,709; 15,983; 16,735; 16,337; 15,729; 17,741; 17,764; 4,475
   * - ``scan_in`` to first and last to ``scan_out``, chains 0 to 6 (um)
     - 838/510, 439/948, 904/516, 475/1,764, 1,770/1,596, 1,528/1,593, 2,251/999
     - 411/287, 373/306, 590/307, 231/254, 22/76, 310/218, 648/52
   * - the same, ``ctl_clk`` chain 7 (um)
     - 1,432/1,750
     - 1,282/1,442
   * - hold buffers: scan input, data input, memory pin, output port, total
     - 3, 73, 109, 11, 196 (1,697 um2)
     - 10, 80, 95, 12, 197 (1,714.6 um2)
   * - memory clock leads at slow, sign-off's extraction (ns)
     - natural0 0.413, interleaved0 0.422, natural1 0.515, interleaved1 0.476, extrinsic 0.932 / 0.930, nii0 0.816, nii1 0.564
     - 0.718, 0.681, 0.529, 0.512, 0.955 / 0.956, 0.798, 0.574, all inside their windows
   * - worst read / write slack at the memories, slow (ns)
     - 0.151 (natural0) / 3.265 (interleaved1)
     - 0.207 (interleaved1) / 2.991 (interleaved0)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.151 / +1.440 / +1.987
     - +0.098 / +1.421 / +1.983
   * - hold slack, func, slow / typical / fast (ns)
     - +0.243 / +0.127 / +0.070
     - +0.249 / +0.130 / +0.072
   * - setup slack, shift, slow (ns)
     - +25.192
     - +26.233
   * - port skew (ns)
     - 0.089
     - 0.098
   * - standard-cell area (um2)
     - 816,525
     - 815,371
   * - power at 140 MHz, typical corner (mW)
     - 79.238
     - 79.277 (clock 8.69, registers 35.17, logic 16.62, macros 18.80)
   * - wire length (m)
     - 3.720
     - 3.585
   * - static IR drop, VDD / VSS
     - 0.122% / 0.110%
     - 0.121% / 0.088%
   * - DRC, LVS
     - 0 markers with the main and the extra rules, clean
     - 0 markers with the main rules (this run) and the extra rules (run 022), clean
   * - ``core_clk`` register spread, slow (ns)
     - 0.296
     - 0.284
   * - ``dec_*`` and ``sym_ready`` hold at fast (ns)
     - 0.207 to 0.246
     - 0.196 to 0.245
   * - tie cells
     - 1,321, largest loads box 57.3 um
     - 1,319, largest loads box 57.5 um
   * - port-paths session against sign-off, worst difference
     - 0.227 ns (setup at slow)
     - 0.0007 ns
   * - standard cells without fill and antenna diodes
     - 43,541
     - 43,328
   * - cycles a frame, throughput
     - 7,488, 38.30 Mb/s
     - 7,488, 38.30 Mb/s

The port-paths step of this run (``make port-paths``, with
``scripts/port_paths_agree.py`` against this run's grade sign-off)::

  corner figure            session sign-off    diff
  slow   core_clk setup     0.0985   0.0985 +0.0000
  slow   hold               0.2493   0.2493 +0.0000
  typ    core_clk setup     1.4221   1.4214 +0.0007
  typ    hold               0.1298   0.1298 -0.0000
  fast   core_clk setup     1.9837   1.9832 +0.0005
  fast   hold               0.0716   0.0716 +0.0000
  port paths agree: PASS, release 2.2 within 0.01 ns of sign-off at every corner

CI on a clean clone of commit c3ba18b with an empty HOME gave ``ci: 13
passed, 0 failed`` in 25 minutes 52 seconds with a sign-off DRC running
beside it (run 022). On a clean clone of the tagged release commit 3303580,
with an empty HOME and nothing else running, 16:19 to 16:43, it gave
``ci: 13 passed, 0 failed`` in 23 minutes 48 seconds.

What stays open
---------------

* The ``ctl_clk`` chain ends on ``u_registers.s_axi_rdata[1]``, whose late
  clock-to-output grew by 0.84 ns at slow under the net to ``scan_out[7]``'s
  buffer (``doc/liberty_views.rst``, Release 2.2).
* Eight hold buffers stay at the first flip-flops of the ``core_clk``
  chains, where the scan-in port launches at the port budgets' reference.
* The scan order costs the tree stage about 8 minutes on one core.
* Synthesis, the reset-path check and the scan shift simulation read the
  kit's ``libs.ref`` cell libraries, the layout flow and sign-off the
  platform's.
* CI takes about 25 minutes against the aim of 20, most of it in the
  testbench's conversion (runs/021).
