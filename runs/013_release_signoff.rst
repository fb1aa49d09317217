Release-bar sign-off of commit 3014c60
======================================

Run: ``make signoff RELEASE=--release`` in a fresh clone of commit
3014c60, with the locked limits beside it, 08:58 to 09:32 (34 minutes,
DRC 22 of them). The locked limits now hold the outline as a goal on
``die_area_um2``, and ``signoff/pending`` is gone, so a release run can
pass. Since runs/012 the RTL and the layout scripts are unchanged; the
abstract, the hand-off SDC, the testbench's registers run, the reset-path
check and four new own checks changed. The final DEF of this clone has the
SHA-256 prefix ``b7ce25e07763f163``, the same as the working build of the
same commit, and the two GDS files differ only in their BGNLIB and BGNSTR
time stamps.

::

  signoff run signoff/madrone_tcd.toml  --release --out build/signoff/full
  PASS  bench        16 of 16 items passed, 150 s
  PASS  slack        39 of 39 items passed, 293 s
  PASS  mutants      2 of 2 items passed, 797 s
  PASS  lvs          12 of 12 items passed, 1229 s
  PASS  drc          3 of 3 items passed, 1308 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  ci: 10 passed, 0 failed

The own checks that ran with it: model tests, the views read back
(``views-check``), the clock-tree report, the cell counts, the routed scan
shift (59 passed), the reset paths in func and shift, the four-state reset
check and the equivalence proof of the synthesized netlist. ``make ci`` on
the same commit, in a clone with an empty HOME: 10 passed, 0 failed, in
8 minutes.

The figures equal those of runs/012 and ``runs/signoff.csv``: setup
+1.193 ns, hold +0.026 ns, 7,488 cycles a frame, 65.6 mW, IR 0.0838%,
port skew 0.122 ns, die 2,785,708 um2 inside the goal of 2,785,000 to
2,786,500 um2, 35,256 synthesized cells.

DRC rules of each run
---------------------

The release run applied the kit's main rule deck (590 KLayout rules,
0 markers). Above 10,000 cells the release bars leave the extra rules out.
They were applied in an ordinary run on the GDS of the working build of
the same commit, which equals the release GDS but for its time stamps:
``signoff run signoff/madrone_tcd.toml --only drc``, 08:57 to 09:50
(3,160 s), which ran 862 KLayout rules, the main and the extra ones, and
found 0 markers::

  PASS  drc          3 of 3 items passed, 3160 s
  SIGNOFF PARTIAL madrone_tcd (not signed off): 1 passed; not run: lock, design, ...

Density was judged by neither run (no fill is drawn; see runs/010).

Worst paths of the final layout
-------------------------------

From sign-off's reports (``build/signoff/full/timing/MODE/CORNER``), 5%
derate, extracted parasitics.

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - start and end
     - what limits it
   * - setup, func, slow, 1st
     - +1.193 ns
     - ``u_engine1.u_sequencer.ahead_slot[0]`` to ``u_engine1.u_backward.gamma[45]``
     - 15 cells of slot decode into the branch-metric select; weak gates on long nets (a221oi_1 into 92 fF, 1.64 ns)
   * - setup, func, slow, 2nd
     - +1.402 ns
     - same start to ``gamma[10]``
     - the same decode, 14 cells
   * - setup, func, slow, 3rd
     - +1.406 ns
     - same start to ``gamma[18]``
     - the same decode, 12 cells
   * - hold, func, fast
     - +0.026 ns
     - ``u_load.write_data[5]`` to ``u_symbol_ram_natural1`` (A_DIN[5])
     - the SRAM's hold time at -55 C against four repair buffers; launch and macro clock on the same branch
   * - hold, shift, fast
     - +0.026 ns
     - the same path
     - the same
   * - core_clk to ctl_clk, setup, slow
     - +5.246 ns
     - ``u_load.position[4]`` to ``u_registers.s_axi_rdata[1]``
     - one core_clk period, the status read multiplexer, 0.35 ns of uncertainty
   * - core_clk to ctl_clk, setup, fast
     - +7.150 ns
     - the same path
     - the same
   * - core_clk to ctl_clk, hold, fast
     - +0.085 ns
     - ``u_control.frame_done`` to ``u_registers.s_axi_rdata[0]``
     - 0.15 ns of uncertainty (with the 100 ps pin skew) against two gates

Sign-off's reports list five paths a group, so the other directions and
corners between the clocks are not in them. The project's clock-tree
report (``make clock-tree-report``, on the hand-off netlist and
parasitics, ``build/clock_tree``) gives them:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - start and end
     - what limits it
   * - core_clk to ctl_clk, hold, slow
     - +0.401 ns
     - ``u_control.frame_done`` to ``u_registers.s_axi_rdata[0]``
     - the uncertainty
   * - ctl_clk to core_clk, setup, slow
     - +6.286 ns
     - ``u_registers.enable`` to ``u_load.sym_ready``
     - one core_clk period, three cells
   * - ctl_clk to core_clk, setup, fast
     - +7.520 ns
     - the same path
     - the same
   * - ctl_clk to core_clk, hold, slow
     - +0.812 ns
     - ``u_registers.clear_request`` to ``u_control.clear_ack``
     - one hold buffer
   * - ctl_clk to core_clk, hold, fast
     - +0.268 ns
     - ``u_registers.clear_request`` to ``u_control.frame_done``
     - three gates and the uncertainty

On the hand-off parasitics the worst core_clk to ctl_clk hold at the fast
corner reads +0.032 ns (``u_control.error_count[9]``), 53 ps below
sign-off's +0.085 ns on its own extraction.

Clock trees
-----------

``make clock-tree-report``, func, propagated clocks, latest arrival with
the 5% derate, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - corner
     - clock, sinks
     - latency
     - skew
   * - slow
     - core_clk, 7,398 registers
     - 1.721 to 2.011 ns
     - 0.290 ns
   * - slow
     - core_clk, 10 SRAM clock pins
     - 1.052 to 1.526 ns
     - 0.473 ns
   * - slow
     - ctl_clk, 132 registers
     - 1.941 to 1.949 ns
     - 0.007 ns
   * - fast
     - core_clk, 7,398 registers
     - 0.682 to 0.817 ns
     - 0.135 ns
   * - fast
     - core_clk, 10 SRAM clock pins
     - 0.419 to 0.622 ns
     - 0.202 ns
   * - fast
     - ctl_clk, 132 registers
     - 0.808 to 0.811 ns
     - 0.002 ns

The ctl_clk delay chain has 14 ``sg13g2_buf_1`` stages, 1.479 ns at the
slow corner and 0.618 ns at the fast corner. On sign-off's own parasitics
(``build/signoff/full/parasitics``) the same script reads the core_clk
registers at 1.760 to 2.077 ns (slow) and 0.724 to 0.893 ns (fast), and
the mean ctl_clk arrival 0.036 ns (slow) and 0.012 ns (fast) after
core_clk's, against 0.100 and 0.064 ns on the hand-off parasitics. Each
SRAM hangs on a branch buffer of its own, which also clocks the registers
that capture its read data (runs/003), so the SRAM clock pins see the edge
earlier than most of the tree.

Cell counts
-----------

``make cell-counts`` reads every stage database and classes each cell by
name and master; no cell fell outside a class. Synthesis gives 35,256
standard cells (33,973 without its buffers and tie cells), the layout
43,450 standard cells without fill and 138,836 with it, plus the eight
macros. The specification (Size and outline, Cell counts) gives the table
by step. The 43,407 cells of runs/005 counted an earlier layout whose
databases are gone.

Views read back
---------------

``make views-check`` ran after the sign-off run on the release views
(``build/signoff/logs/views-check.log``). The abstract matched the final
DEF (177 pins, 215 pin shapes, size, OVERLAP outline, keep-out free) and
the netlist matched it (43,458 instances, 43,940 nets, 160,994
connections; 95,386 fill cells of the DEF left out by rule).

The first read-back, on the views of runs/012's scripts, stopped at the
typical and fast corners: the hand-off SDC named the slow library in its
106 ``set_driving_cell`` lines (``Error 115 ... library
'sg13g2_stdcell_slow_1p08V_125C' not found``). The view script now writes
them without a library and fails if one is left (commit 3014c60). With
that, each mode's hand-off SDC, read on the hand-off netlist and SPEF at
each corner, matched every object, left no endpoint unconstrained (15,963 setup
and 15,957 hold endpoints in func, as in sign-off) and gave these worst
slacks, against sign-off's record tolerance of 0.174 ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, hand-off / sign-off (ns)
     - hold, hand-off / sign-off (ns)
   * - func, slow
     - 1.1868 / 1.1926
     - 0.1454 / 0.1611
   * - func, typical
     - 2.9702 / 2.9519
     - 0.0783 / 0.0915
   * - func, fast
     - 3.5752 / 3.5413
     - 0.0168 / 0.0261
   * - shift, slow
     - 25.9518 / 25.8815
     - 0.1454 / 0.1611
   * - shift, typical
     - 26.6808 / 26.6237
     - 0.0783 / 0.0914
   * - shift, fast
     - 27.0917 / 27.0393
     - 0.0168 / 0.0261

Each corner's Liberty view, read as a black box in a stand-in top that
drives and loads the ports as the hand-off SDC does, was compared port by
port with the flat timing of the same corner. The flat figure is
sign-off's own (its ``sta.tsv`` per endpoint) wherever sign-off reports
that port; it does not report clock-to-output or most AXI input setup
paths, and for those the check's own flat session on the hand-off
netlist, SPEF and SDC stands in (it lies at most 0.070 ns from sign-off
where both have a figure). The table gives the largest difference of any
port of the group, view less flat, in ns; the bound is 2% of the port
clock's period (0.174 ns for core_clk, 0.348 ns for ctl_clk).

.. list-table::
   :header-rows: 1

   * - group, quantity
     - slow
     - typical
     - fast
   * - ``sym_*`` in, setup / hold
     - +0.016 / -0.020
     - +0.016 / -0.012
     - +0.032 / -0.013
   * - ``sym_ready`` out, setup / hold
     - +0.007 / -0.007
     - +0.011 / -0.011
     - +0.006 / -0.006
   * - ``sym_ready``, clock to output max / min
     - +0.002 / +0.001
     - +0.001 / +0.000
     - +0.001 / +0.000
   * - ``dec_ready`` in, setup / hold
     - -0.010 / +0.005
     - -0.004 / +0.008
     - +0.004 / +0.007
   * - ``dec_*`` out, setup / hold
     - -0.019 / +0.016
     - -0.007 / +0.006
     - -0.006 / +0.005
   * - ``dec_*``, clock to output max / min
     - +0.002 / +0.001
     - +0.002 / +0.001
     - +0.001 / +0.000
   * - ``s_axi_*`` in, setup / hold
     - -0.025 / -0.040
     - -0.010 / -0.025
     - -0.003 / -0.016
   * - ``s_axi_*`` out, setup / hold
     - +0.008 / -0.008
     - +0.005 / -0.005
     - +0.004 / -0.004
   * - ``s_axi_*``, clock to output max / min
     - +0.001 / -0.002
     - +0.001 / -0.001
     - +0.001 / -0.000
   * - ``irq``, setup / hold
     - -0.004 / +0.002
     - -0.002 / +0.001
     - -0.000 / -0.001
   * - ``irq``, clock to output max / min
     - +0.000 / -0.002
     - +0.000 / -0.000
     - +0.001 / -0.000
   * - ``scan_in``, setup / hold
     - +0.029 / +0.032
     - +0.025 / +0.031
     - +0.026 / +0.028
   * - ``scan_out``, setup / hold
     - +0.070 / -0.056
     - +0.056 / -0.051
     - +0.052 / -0.051
   * - ``scan_out``, clock to output max / min
     - +0.003 / +0.001
     - +0.001 / +0.001
     - +0.001 / +0.001
   * - reset pins, setup (not judged)
     - +1.743
     - +1.093
     - +0.736

No judged difference is over 2% of the period. The reset pins differ by
about their clock latency: the SDC bounds them with ``set_max_delay
-ignore_clock_latency``, while a Liberty setup arc starts at the clock pin
and carries the latency. This follows from what a Liberty arc can hold,
not from the view scripts, and the integration notes tell the chip that
the pins need no setup arc. ``scan_en``, ``scan_mode`` and the four
unread address bits have no path and are not compared.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - change
     - shown by
   * - abstract outline
     - the abstract keeps the die as SIZE and gives the outline as two OVERLAP rectangles, the die less the keep-out
     - ``views-check-layout``: with the shapes, OpenROAD's overlap check and detailed placer leave a cell in the keep-out alone; without them the block is flagged as overlapping it and the placer moves the cell out. The padding check of ``check_placement`` still names the block, which the integration notes state.
   * - worst paths
     - this record
     - the tables above
   * - cell counts
     - one table in the specification
     - ``make cell-counts``
   * - W1C race orders
     - the registers run sweeps offsets -2 to 8 with address and data together, address first, data first, and ``bready`` held low for four cycles
     - ``bench`` (16 of 16); a clear that wins over a set and a clear on the request level each fail every order at edge 4. The registers run takes 5.1 s in Verilator.
   * - scan outputs in the reset-path check
     - judged in shift, from registers and from the reset pins; named in the func report as left out
     - 0 endpoints in both modes; fails on a netlist whose chain 0 ends on a register cleared by the core reset (``core_rst_n`` through its RESET_B to ``scan_out[0]``)

Checks on bad inputs
--------------------

Each new own check was run once on a damaged input, outside the
repository, on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - damage
     - result
   * - ``views-check-layout``
     - a renamed LEF pin, a pin box shifted by 0.48 um, an OVERLAP shape removed, an OVERLAP shape over the keep-out, an obstruction widened into it, a netlist cell with another master, a moved connection, a truncated netlist
     - each named and exit 1; the placer demonstration fails on an abstract whose OVERLAP shapes cover the keep-out and on one without them
   * - ``views-check-timing``
     - Liberty with a setup arc +0.3 ns, Liberty with a clock-to-output arc +0.3 ns, SDC without one output's maximum delay, SDC without ``ctl_clk``, a sign-off folder without its timing reports
     - each named and exit 1
   * - ``clock-tree-report``
     - the ctl_clk chain cut, a missing SPEF, ideal clocks
     - exit 1
   * - ``cell-counts``
     - a missing and a truncated stage database
     - exit 2
   * - ``reset-paths-routed``, shift
     - chain 0's last register cleared by the core reset
     - 1 path, exit 1

The reset-path check does not catch a netlist without the scan bypass of a
synchronizer, since no chain ends on a cleared register; sign-off's
``crossings`` judges the reset synchronizers.

Not checked
-----------

The Liberty check compares func only, at buf_4 input slew and the SDC's
loads; the minimum period, pulse width and clock-tree arcs of the views
are not compared. The OVERLAP shapes were read only by OpenROAD. The clock-tree
figures use the latest arrivals; earliest arrivals and shift mode were not
measured.
