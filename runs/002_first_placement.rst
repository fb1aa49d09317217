First floorplan and placement
=============================

Run: ``make flow-ci`` on the netlist of run 001 (8 threads), the first
floorplan after the first synthesis (DR-10).

The floorplan script sized the outline from the netlist: cell area with
every flip-flop counted as a scan flip-flop (748,025 um2) plus the macros
(721,158 um2), over 0.54, gives a core of 2,720,709 um2 and a die of
2,045.28 x 1,364.58 um (starting utilization 54.06%). The die is wider than
the 1,800 um below which the floorplan would have been redrawn. The
keep-out is 272.92 um square.

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair and legalization
   * - density west, engine 0, engine 1, east (limit 65%)
     - 15.8, 55.1, 54.7, 35.3%
     - 15.1, 52.4, 52.5, 33.9%
   * - worst setup slack, slow corner
     - -2.806 ns (TNS -3.056, two endpoints)
     - -0.322 ns (one endpoint)
   * - hold, fast corner, before the tree
     - 
     - -0.65 ns (repaired after the clock tree)
   * - overflow
     - 0.0956
     -

The two failing endpoints were ``u_crossbar.ram_write_data`` bits fed by
engine 0's soft output. The soft-output region of engine 0 lies south of
``u_extrinsic_ram0`` and the path runs round the macro to the crossbar
register in the channel. Repair brought it to -0.32 ns, and a probe global
route showed it met (0.00 ns). Full-height bit-slice columns missed the
window-buffer read paths by 1.06 ns, so the columns cover the middle 60% of
each engine's height (0.6: +0.73 ns against 0.5: +0.06 ns and 0.45:
+0.21 ns, with about 0.5 ns of placement noise).

Checks: the stage checks passed after global placement and legalization,
the floorplan and scan target checker passed all 27 items, and the slice
report counted 0 registers outside their columns. Scan: seven core_clk
chains of 1,067 to 1,068 flip-flops and one ctl_clk chain of 131.
