The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail
it. The bad inputs were scratch files under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan and scan check (``scripts/check_floorplan.tcl``)
     - placed DEF with a macro turned R90; with a cell in the keep-out; with a wire on TopMetal2
     - ``macros`` and ``pin_sides``; ``keepout_cells``; ``keepout_wires`` and ``layers`` failed, exit 2
   * - keep-out on the routed layout (same script)
     - routed DEF plus one Via1 in the square; plus a 20 um Metal3 wire in the square
     - ``keepout_wires`` failed, exit 2, in both
   * - bit-slice report (``flow/scripts/slice_report.tcl``)
     - placed DEF with one scripted register moved out of its column
     - 1 register outside its slice, exit 2
   * - stage checks (``flow/scripts/check_stage.tcl``)
     - SDC naming a missing port; SDC without output delays; R90 macro leaving the core; an unconnected VDD pin; a clock slew limit of 50 ps
     - each failed with FLW-0990 or its own message, exit 1
   * - global-route overflow gate (``flow/flow.mk``)
     - reserves of 0.65, 0.5, 0.15 and 0.15
     - 320 gcell edges over capacity, exit 2
   * - scan shift simulation (``make scan-shift``)
     - one scan input tied low; two scan inputs swapped; a report with a wrong chain length
     - trace and simulation failed in each (1,635, 1,124 and 557 wrong bits)
   * - four-state check (``make xcheck``)
     - stand-in tops with ``scan_out`` undriven and with an unreset ``irq`` register
     - every sample flagged; ``irq is x``; exit 1
   * - equivalence (``make equiv``)
     - synthesized netlist with one nand2 changed to nor2
     - NOT-EQUIVALENT, exit 1, the changed instance named
   * - model spread checks (``make model-test``)
     - a corrupted distance metric; a synthetic vector of spread 159
     - ``BoundError`` raised
   * - testbench
     - a behavioural stand-in top with 14 planted faults
     - 13 caught; the early W1C response could not be seen at the stand-in's ports
