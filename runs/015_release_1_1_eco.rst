Release 1.1 ECO: framing-error interrupt on the routed release 1.0 block
========================================================================

Runs: ``make eco-layout`` and ``signoff run signoff/madrone_tcd_eco.toml``
on the working tree of commits a62675a to 3605413, 12:27 to 14:19. The
start is the routed release 1.0 database, rebuilt unchanged by ``make``
(final DEF SHA-256 prefix ``b7ce25e07763f163``, as in runs/013).

Change plan and cones
---------------------

The patched RTL was synthesized with the 1.0 settings (35,294 cells
against 35,256). Synthesis restructured logic far from the change, so a
structural comparison of the two netlists flagged 2,672 registers. The cone
script compares functions instead, from registers, ports and macro pins,
and found what the RTL change implies::

  eco_cones: 4 new registers, 8 registers with changed inputs (1077 pins compared over every pattern of their sources)
  eco_cones: 28 routed cells removed, 84 cone cells and 4 registers added

The changed registers are ``frame_done``, ``irq``, ``clear_pending``,
``s_axi_bvalid``, ``s_axi_bresp[1:0]`` and ``s_axi_rdata[2]`` and ``[5]``.
A first version that compared over 2,048 random patterns alone missed
``clear_pending``, ``s_axi_bvalid`` and ``s_axi_bresp``, whose new term
(bit 5 of a STATUS write) shows in one pattern of 8,192. Sources of 18 or
fewer are now tried exhaustively. The script fails when a register given
with ``--expect`` is not among the changed ones (seen with
``u_registers.scratch[3]``).

Layout
------

Three runs of the ECO stage failed or were reworked before the one kept:

* The check that a removed cell drives nothing outside the plan compared
  the plan's names with the database's escaped ones and stopped
  (FLW-1103). Names are now taken from the database.
* The scan chains were traced through buffers only, so a chain that runs
  through an inverter pair ended after 22 flip-flops and ``sym_error`` was
  put in the wrong chain. Copies of a net now include inverter pairs.
* Repair ran on placement estimates over the whole block and added 24
  buffers to 22 nets, some of them release 1.0 nets with nothing to do
  with the change (the core reset tree among them). Every 1.0 cell and
  every net whose pins the change left alone is now held during repair,
  which then added 5 buffers to new nets only.

The kept run::

  Removed 28 cells of the old cones.
  Added 84 cone cells and moved 8 register inputs.
  Added 4 registers as sg13g2_sdfrbpq_1.
  u_control.sym_error$_SDFFE_PP0P_/CLK on clknet_leaf_46_core_clk, 6 loads, driver 26.2 um away.
  u_registers.clear_frame_done$_SDFFE_PP0P_/CLK on clknet_leaf_9_ctl_clk, 8 loads, driver 48.3 um away.
  u_registers.clear_sym_error$_SDFFE_PP0P_/CLK on clknet_leaf_8_ctl_clk, 8 loads, driver 53.4 um away.
  u_registers.error_irq_enable$_DFFE_PN0P_/CLK on clknet_leaf_5_ctl_clk, 8 loads, driver 72.6 um away.
  u_control.sym_error$_SDFFE_PP0P_ spliced into chain 3 (core_clk, 1056 flip-flops) ...
  Held 43430 start cells and 43831 unchanged nets for repair.
  Routing 204 nets again.
  Change: 95 cells added, 28 removed, 0 moved, 0 resized, 204 nets rerouted.
  Setup 1.188 ns, hold 0.017 ns after the ECO.

The detailed router ended with 0 violations after five passes. The stage
took under three minutes. The flow's own figures above use the platform's
via resistance; sign-off's are in the table below. Sign-off counts 250
nets rerouted, the stage 204, because sign-off also counts the nets whose
wires the router moved.

.. image:: ../doc/images/release_1_1_eco.png
   :width: 600
   :alt: release 1.1 layout with the ECO's cells marked in red

The ECO's 95 cells are marked in red. Most sit by the register block below
the keep-out. The rest are the ``loading`` status logic, which the read
of ``STATUS`` bit 2 rebuilds between the load unit and the register
block, and buffers on the long new nets.

Sign-off
--------

The first sign-off run of the ECO configuration failed ``frozen`` on its
own table: ``eco_*`` was listed as an exception, but added cells change
neither the placement nor the clock tree, so the name matched nothing. The
table now names only the four new registers (new clock-tree sinks) and the
28 removed cells. The second run (``--only logic,timing,layout,decks,project``,
ordinary, with the kit's extra DRC rules) passed every check it ran but
``goals`` and ``record``, which had no bench figure and no record yet::

  PASS  slack        39 of 39 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 196 s
  PASS  frozen       7 of 7 items passed, 349 s
          note: placement: frozen.except allows 28 changes
          note: clock_tree: frozen.except allows 4 changes
  PASS  rtl          7 of 7 items passed, 894 s
  PASS  lvs          12 of 12 items passed, 1176 s
  PASS  drc          3 of 3 items passed, 3162 s

The frozen items ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree`` each report 0 changes. The ``rtl`` check
leaves 100 of 24,473 compare points to random cycles (91 in release 1.0).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/013)
     - release 1.1 (this run)
   * - cells added, removed, moved, resized
     -
     - 95, 28, 0, 0 (goals 121, 28, 0, 0)
   * - nets rerouted
     -
     - 250 (goal 300)
   * - cells in the layout without fill
     - 43,450
     - 43,517
   * - setup, slow, func
     - +1.193 ns
     - +1.193 ns
   * - hold, fast
     - +0.026 ns
     - +0.026 ns
   * - port skew
     - 0.122 ns
     - 0.123 ns
   * - power (workload)
     - 65.60 mW
     - 65.63 mW
   * - static IR drop
     - 0.0838%
     - 0.0838%
   * - DRC, main and extra rules
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - slice report
     - 0 registers outside their columns
     - 0 registers outside their columns
   * - cycles a frame
     - 7,488
     - 7,488 (patched bench, ``test=workload``)

Worst paths through the ECO's cells
-----------------------------------

From ``scripts/eco_paths.tcl`` on the 1.1 hand-off netlist and SPEF, func
mode, worst path of each clock pair::

  slow  setup  2.460 ns  u_load.position[5]/Q -> u_registers.s_axi_rdata[2]/D
  slow  setup  5.310 ns  u_load.load_error/Q -> u_control.error_count[1]/D
  slow  setup  6.510 ns  u_control.sym_error/Q -> u_registers.s_axi_rdata[5]/D
  slow  setup  6.587 ns  u_control.clear_ack/Q -> u_registers.s_axi_bresp[1]/D
  fast  hold   0.181 ns  u_control.error_count[5]/Q -> u_registers.s_axi_rdata[5]/D
  fast  hold   0.199 ns  u_registers.clear_sym_error/Q -> u_registers.clear_frame_done/SCD
  fast  hold   0.368 ns  u_registers.clear_frame_done/Q -> u_control.frame_done/D
  fast  hold   0.423 ns  u_registers.clear_sym_error/Q -> u_control.sym_error/D

The ``loading`` read path is the longest that the ECO made. It lost about
2.8 ns against release 1.0 because the cone was carried whole rather than
joined to the existing ``loading`` logic, and it keeps 2.46 ns. The
worst setup and hold of the block are unchanged, and no ECO path is among
them.

Own checks on the 1.1 layout
----------------------------

``make eco-reset-paths``: 0 endpoints through a clear pin in func and in
shift. ``make eco-scan-shift``: eight chains traced and shifted, seven of
1,057 and one of 135, the length that the ECO's chain report gives.
``make eco-xcheck``: no control output unknown after reset.
``make eco-equiv``: the synthesized netlist equals the patched RTL.
``make eco-clock-tree-report``: the ctl_clk delay chain is unchanged (14
stages, 1.479 ns slow, 0.618 ns fast). A plan naming a cell that is not in
the database stops the stage (FLW-1101), and ``scripts/eco_design.py``
fails on a missing source.

Testbench and mutants
---------------------

The patched bench keeps twelve runs, five of which go on to a release 1.1
test (``+then=``). In Verilator all twelve pass in 11.6 s of simulation
(8.4 s for release 1.0). The record run of the ECO configuration
(``signoff run signoff/madrone_tcd_eco.toml --record --only
function,logic,timing,layout,project``, 14:02 to 14:19) passed every group
that it ran, the function checks among them::

  PASS  bench        16 of 16 items passed, 734 s
  PASS  gatesim      24 of 24 items passed, 757 s
  PASS  coverage     3 of 3 items passed, 768 s
  PASS  mutants      2 of 2 items passed, 906 s
  PASS  goals        8 of 8 items passed, 0 s

Coverage is 99.74% of lines and 99.68% of branches. The mutant draw caught
30 of 30 over all modules and 18 of 20 in control logic. Two of the drawn
mutants are in the new logic (the STATUS clear decode and the reset value
of ``clear_sym_error``), and both were caught. The two survivors are the
sequencer mutants of runs/006. A second draw (``--seed 2``) caught 29 of 30
and 16 of 20; its five survivors are all in release 1.0 logic (the
normalizer, ``half_end``, the sequencer's ``busy`` and ``gamma_valid``, and
the metric crossing), and its new-logic mutants were caught too.

Ten deliberately wrong versions of the patched RTL were each caught by the
new tests: a clear that wins over an error at the same edge, a W1C that
clears both flags, ``irq`` without the error term, no ``sym_error`` while
``ERROR_COUNT`` is saturated, ``sym_error`` one edge late, a core reset
that leaves ``sym_error``, a W1C started by bit 0 only, ``clear_sym_error``
taken from bit 0, the flag read in bit 6, and ``CTRL`` bit 2 written
without byte 0.

Weaknesses of the bench: the clear-wins version is caught only by the
edge-3 case of the race sweep, because ``sym_error`` starts set for the
later offsets; the k+2 edge of ``ERROR_COUNT`` is seen only through reads;
and when a W1C accepted during a core reset clears is neither specified
nor tested.
