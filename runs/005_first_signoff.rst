First routed layout and the whole sign-off
==========================================

Layout: RTL of 7e91321, flow of d3ab1bd (``make flow-all views``, about
1.5 minutes from netlist to GDS on 8 threads). Sign-off:
``signoff run signoff/madrone_tcd.toml`` (extra DRC rules on), about 48
minutes, peak about 10 GB.

A first timing run (``--only slack,electrical,clocks``) warned 958 times::

  [WARNING STA-1652] .../parasitics/fast_1p32V_m40C.spef line 1793188, pin clock_branch_nii0:27 not found.

The memory branch buffers and their nets had the same name, and SPEF reads
``NAME:N`` as a pin of instance ``NAME`` when one exists, so those nets lost
their wires. Buffers and nets were given different names, and the layout
was rebuilt from the clock tree.

The whole run then gave SIGNOFF FAIL with 27 checks passed. Every layout,
timing and deck check passed: placement, antenna, grid, macros,
parasitics, electrical, slack, corners, clocks, sdc, constrained,
exceptions, power, IR, routing, DRC (862 rules with the extra ones, 0
markers) and LVS.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - 1.010
     - 0.133
   * - func
     - typical
     - 3.087
     - 0.059
   * - func
     - fast
     - 3.634
     - 0.013
   * - shift
     - slow
     - 25.890
     - 0.133
   * - shift
     - fast
     - 27.056
     - 0.013

Die 2,041.44 x 1,364.58 um, 43,407 placed cells of 815,335 um2, macros
721,158 um2, utilization 56.6%, wire 3,607,881 um, power 65.9 mW, static IR
drop 0.08% (fed over every TopMetal1 pin in this run), slice report 0
registers outside their columns.

The three failures came from outside the layout:

* ``structure/unread_input``: ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``
  are read by nothing. They are the byte offset of a word register and are
  now listed under ``[[allow]]`` with that reason.
* ``mutants``: the run with no mutant on failed (record 006).
* ``record``: ``runs/signoff.csv`` had no row yet.

The worst hold end is ``u_load.write_data[6]`` into
``u_symbol_ram_natural1/A_DIN[6]`` at the fast corner with 13 ps; the
flow's own nominal extraction read 35 ps there. The sign-off run also
changed from feeding the grid over every TopMetal1 pin to feeding it at the
crossings with the chip's TopMetal2 straps (record 007).
