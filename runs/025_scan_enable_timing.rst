scan_en timed as data: port buffer ECO on all three releases
============================================================

Both modes held ``scan_en`` by case analysis, 0 in ``func`` and 1 in
``shift``. The timer propagated a constant from the pin, so no path started
at it, its 30% budget was void and ``check_setup`` reported nothing. The
shift mode now leaves it free (commit 9c438b3), and an ECO on each
release's routed database buffers the pin (commit 0952dc6). Runs on
2026-12-22, on this machine, with the build folder under
``/var/cache/madrone_tcd``.

Before: no path from scan_en
----------------------------

``signoff run --only slack`` on the three released layouts with the
constraints of commit d420c19 (copies in ``build/old_sdc``, configurations
``build/so_old_*.toml``), then ``scripts/scan_enable_paths.tcl`` on each
run's database, parasitics and cell libraries with ``SCAN_PATHS_EXPECT=none``,
in both modes at the slow and the fast corner::

  scan_en paths: shift slow_1p08V_125C setup: no path
  scan_en paths: shift slow_1p08V_125C hold: no path
  scan_en paths: PASS, none

All twelve sessions (three layouts, two modes, two corners) gave ``PASS,
none``. Sign-off's slack passed on all three (hold +0.026, +0.026 and
+0.072 ns), and its ``timed_endpoints`` figure was 31,922 (1.0) and 31,940
(1.1, 2.2) in ``runs/signoff.csv``.

Free in shift, before the ECO
-----------------------------

``signoff run --only slack,electrical`` on the same layouts with commit
9c438b3's constraints:

.. list-table::
   :header-rows: 1

   * - release (final DEF)
     - scan_en ends
     - worst setup, slow
     - worst hold, fast
     - electrical
   * - 1.0 (``b7ce25e07763f163``)
     - 7,596
     - +17.763 ns
     - -0.0475 ns into ``u_engine0.u_backward.staging[41]``/SCE (-0.0122 ns at typical)
     - ``port_buffers``: ``scan_en`` meets logic with no buffer
   * - 1.1 (``499442d82e02d469``)
     - 7,600
     - +17.788 ns
     - -0.0473 ns, the same flip-flop (-0.0120 ns at typical)
     - the same
   * - 2.2 (``72e8c5b7aa73d4eb``)
     - 7,600
     - +20.157 ns
     - +0.0001 ns into ``u_engine0.output_gamma[48]``/SCE
     - the same

From the release 1.0 run::

  FAIL  electrical   18 of 19 items passed, 72 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  FAIL  slack        37 of 39 items passed, 72 s
          fail hold/shift/fast_1p32V_m40C: -0.047475 ns (at least 0), scan_en to u_engine0.u_backward.staging[41]$_DFF_P_/SCE; 1 of 23144 endpoints miss, by 0.04748 ns in all

The ends are the 7,530 flip-flops' scan enables (7,534 in 1.1 and 2.2) and
the 66 clock gates' test enables. The worst setup is the test enable of
engine 1's clock gate, at the end of the longest branch: on the final 1.0
layout the edge leaves the pin at 13.81 ns (12 ns after the mean clock
arrival) and reaches the gate at 22.23 ns, through 8.4 ns of repair buffers and
inverters, most of them of the smallest drive, against a required
39.81 ns. In every layout the pin's net reached a repair buffer,
the root of the tree, and one or two scan enables directly: the layout
flow times ``func`` alone, where ``scan_en`` is constant, and the stock
port buffering skips an input under case analysis. The directly driven flip-flop
sees the pin's edge with no tree delay, against a clock 0.84 ns deep.
``scan_enable_paths.tcl`` with ``SCAN_PATHS_EXPECT=met`` fails on the
release 1.0 layout here (``worst -0.0475 ns``), its bad input.

The ECO
-------

``flow/scripts/eco_scan_enable.tcl`` (``make scan-eco``) reads the final
routed database, extracts it, reads the shift constraints and:

* puts ``sg13g2_buf_2`` (``eco_scan_en``) on the pin, 5 um inside the core
  below it, ahead of every load,
* times the shift mode at the slow and the fast corner and puts an
  ``sg13g2_buf_1`` before each scan enable whose hold is still under
  0.05 ns (``SCAN_ECO_HOLD_MARGIN``),
* legalizes the new cells with every other cell locked, routes again only
  the nets whose pins changed, and fills.

A first version used ``sg13g2_dlygate4sd3_1`` for the second cell. The
floorplan check, which wants a tree of buffers and inverters feeding only
test enables, failed on it (``FAIL scan_enable_tree ... 1 other loads
eco_scan_en_hold17901/A``), so the cell is now a buffer. From the ECO's own
log (its extraction reads about 30 ps more hold at the fast corner than
sign-off's)::

  1.0  Before: scan_en hold at fast, 7596 ends, worst -0.0174 ns to u_engine0.u_backward.staging[41]$_DFF_P_/SCE.
       Port buffered: scan_en hold at fast, 7596 ends, worst 0.0465 ns to u_engine0.u_backward.staging[41]$_DFF_P_/SCE.
       Put 1 buffers before scan_en ends short of the hold margin.
       Routing 3 nets again: scan_en, eco_scan_en_net17679, eco_scan_en_hold_net17680.
       Routed: scan_en hold at fast, 7596 ends, worst 0.0895 ns to u_engine0.u_backward.staging[41]$_DFF_P_/SCE.
  2.2  Port buffered: scan_en hold at fast, 7600 ends, worst 0.0585 ns to u_engine0.output_gamma[48]$_DFF_P_/SCE.
       Put 0 buffers before scan_en ends short of the hold margin.

Release 1.1 gives the same lines as 1.0 within 0.3 ps.

After
-----

Whole sign-off runs with ``--record`` on the three new databases (commit
0952dc6; the release 1.1 configuration's ``[frozen]`` table and goals were
then replaced by the functional ECO's, and passed with ``--only
frozen,placement,bench,slack,goals`` on commit 9d35075). Each gave
``SIGNOFF PASS``, 30 checks, with the extra DRC rules. Then
``make scan-enable-paths`` on those runs: every session passed, ``met`` in
shift and ``none`` in func.

.. list-table::
   :header-rows: 1

   * - release (final DEF)
     - verdict
     - scan_en setup, slow
     - scan_en hold, slow and fast
     - change (frozen and goals)
   * - 1.0 (``c78670fcae9a479f``, variant ``eco_scan``)
     - SIGNOFF PASS madrone_tcd-scan: 30 passed
     - +17.578 ns
     - +0.3105 and +0.0593 ns
     - 2 cells added, 0 removed, moved or resized, 3 nets
   * - 1.1 (``e68a43f3b3dc95fd``, ``release_1_1_scan``)
     - SIGNOFF PASS madrone_tcd-eco-scan: 30 passed
     - +17.603 ns
     - +0.3109 and +0.0595 ns
     - against release 1.0, both ECOs: 97 added, 28 removed, 0, 0, 253 nets
   * - 2.2 (``834a4f4a685728c9``, ``grade_140_eco_scan``)
     - SIGNOFF PASS madrone_tcd_140-scan: 30 passed
     - +19.994 ns
     - +0.1893 and +0.0572 ns
     - 1 cell added, 0, 0, 0, 3 nets

``timed_endpoints`` rose by exactly the ``scan_en`` ends, to 39,518 (1.0)
and 39,540 (1.1, 2.2), and sign-off counts one exception fewer (7), the
shift mode's case analysis on ``scan_en``. The worst hold of each release
is otherwise unchanged: +0.026 ns into an SRAM data input in 1.0 and 1.1.
In 2.2 the ``scan_en`` path at the fast corner, +0.0572 ns, is now the
block's worst hold, against +0.0716 ns in ``func``. The worst shift setup
of every release is now a ``scan_en`` path, where it was +25.9 to 26.2 ns
before.

The own checks on the new 1.0 and 1.1 databases passed on the working
tree (views read-back, reset paths, clock-tree and hold reports, routed
scan shift): ``ci: 10 passed, 0 failed``. The floorplan check's
``scan_enable_tree`` reads 7,596 test enables, 23 levels and fanout up to
8 (1.0), 7,600, 24 and 8 (1.1), and 7,600, 31 and 8 (2.2).

Release run
-----------

``make signoff RELEASE=--release`` in a clean clone of commit 76fcfe7 in
``/var/cache/madrone_tcd/rel23``, 07:04 to 08:38 (94 minutes, nothing else
running but short timing queries), rebuilt the three releases from
synthesis, applied both ECOs and signed them off with the release bars
(main DRC rules): ``ci: 40 passed, 0 failed``. The final DEFs equal those
of the whole runs above.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF (sha256, first 16)
   * - ``signoff/madrone_tcd_scan.toml`` (release 1.0)
     - SIGNOFF PASS madrone_tcd-scan: 31 passed
     - c78670fcae9a479f
   * - ``signoff/madrone_tcd_eco_scan.toml`` (release 1.1)
     - SIGNOFF PASS madrone_tcd-eco-scan: 31 passed
     - e68a43f3b3dc95fd
   * - ``signoff/madrone_tcd_140_scan.toml`` (release 2.2)
     - SIGNOFF PASS madrone_tcd_140-scan: 31 passed
     - 834a4f4a685728c9

The ``record`` check passed in each, against the rows that the whole runs
wrote. The grade's earlier configuration passed ``--only frozen``
(``grade-frozen``), and ``scan-enable-paths`` passed all 24 sessions. The
proofs passed in 1,091 s and their bad inputs failed as they must in
223 s. The mutant draws left the survivors of runs/024 (93 and 99 in
releases 1.0 and 1.1, 93 in 2.2).

CI
--

``.ci/run`` on a clean clone of the release commit f4e8706 with an empty
HOME: ``ci: 13 passed, 0 failed`` in 272 s. CI's source checks and early
sign-off use the earlier release 1.0 configuration, whose modes read the
new constraints.

What was not checked
--------------------

* The tree's own skew against the capture edge is bounded only by the
  hold and setup checks above. A tester program that switches
  ``scan_en`` later than 12 ns after the clock edge is outside them.
* ``scan_mode`` stays held in both modes, so no path from it is timed; it
  is static in every mode.
* The earlier configurations ``signoff/madrone_tcd.toml``,
  ``madrone_tcd_eco.toml`` and ``madrone_tcd_140.toml`` remain for the
  source checks in CI; with the new constraints they would fail on their
  layouts, which are now ECO starts. ``make signoff`` runs the grade's
  earlier configuration with ``--only frozen`` for its abstract against
  release 1.0.
