Whole sign-off from a clean checkout
====================================

Run: ``make signoff RECORD=--record`` in a fresh clone of commit 5af82a1
(synthesis, layout to GDS, ECO stage, views, the whole sign-off run, the
routed scan shift simulation, the four-state check and the equivalence
proof), 01:33 to 02:29, 56 minutes, of which DRC took 47. The clone had no
locked folder beside it, so ``lock`` read N/A in this run; CI compares it
on every landing.

::

  SIGNOFF PASS madrone_tcd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  ci: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, slow / typical / fast
     - +1.010 / +3.087 / +3.634 ns
   * - hold WNS, func, slow / typical / fast
     - +0.133 / +0.059 / +0.013 ns
   * - setup and hold WNS, shift, slow
     - +25.890 / +0.133 ns
   * - clock latency, skew, port skew, slew at typical
     - 2.011 ns, 0.362 ns, 0.145 ns, 76 ps
   * - power (workload, typical)
     - 65.9 mW, of which macros 15.4 and clock 7.9
   * - static IR drop, fed at 271 VDD and 254 VSS chip-strap crossings
     - 0.0825% (0.99 mV)
   * - die, core, utilization
     - 2,785,708 um2, 2,712,356 um2, 56.6%
   * - placed cells, logic cells of synthesis
     - 43,407, 33,867
   * - router violations, DRC markers (extra rules on), LVS
     - 0, 0, clean
   * - mutants, coverage
     - bars passed (29 of 30 and 18 of 20 on this commit), lines 99.7%, branches 99.7%
   * - bit-slice registers outside their columns
     - 0
   * - frame interval, throughput
     - 7,488 cycles, 31.46 Mb/s

``runs/signoff.csv`` holds the recorded figures. The notes that the run
printed and that bound what it judged: the SRAMs are the kit's black boxes
in DRC and LVS; DRC did not check density, since no fill beyond the cell
fill is drawn; the rtl check rests 95 of 24,455 compare points on 20,000
random cycles; power leaves out glitches. The weakest figure is the fast
corner hold of 13 ps into ``u_symbol_ram_natural1/A_DIN[6]``.
