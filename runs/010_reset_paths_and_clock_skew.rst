Reset paths, clock-pin skew and the rebuilt layout
==================================================

Five cases from a second review of the plan (DR-11 to DR-15) were first
run on the signed-off layout of commit 9cdf8ec, before anything changed.
Two of them failed there.

Reset paths through clear pins (DR-11)
--------------------------------------

``scripts/check_reset_paths.tcl`` turns on the clear-to-Q arcs in the
timer and looks for paths from a reset synchronizer, through a register's
clear pin, to a functional output or to a register of the other clock.
On the routed netlist of 9cdf8ec, slow corner, extracted parasitics:

::

  reset paths: core_clk to the ports, max delay: 19 endpoints reached through a clear pin
    max slack   -0.008  u_core_reset.stage2_reg$_DFF_P_/Q -> u_output.dec_data[11]$_DFFE_PN0P_/RESET_B -> dec_data[11]
  reset paths: ctl_clk to the ports, max delay: 42 endpoints reached through a clear pin
  reset paths: core_clk to ctl_clk registers, max delay: 22 endpoints reached through a clear pin
  reset paths: ctl_clk to core_clk registers, max delay: 3 endpoints reached through a clear pin
    max slack    4.466  u_ctl_reset.stage2_reg$_DFF_P_/Q -> u_registers.enable$_DFFE_PN0P_/RESET_B -> u_load.sym_ready$_DFF_PN0_/D
  reset paths: FAIL, 172 paths reach a port or the other domain through a clear pin

So 86 endpoints changed on paths that sign-off does not time, and one of
them, the core reset's assertion at ``dec_data[11]``, was 8 ps late
against the port budget. The port and crossing registers now take their
reset through D from the second synchronizer stage, and a third register
clears the rest of each domain one edge later (commit fbdd620). The
check then passes on the new layout, and sign-off times the reset's
edges at those registers as ordinary paths (``sym_ready`` is now
``u_load.sym_ready$_SDFF_PP0_``).

Skew between the clock pins (DR-13)
-----------------------------------

The integration notes allow the chip 100 ps between the two clock pins
and say that the block is timed with it, but the constraints never added
it. With the skew added as inter-clock uncertainty (commit 8af2637),
sign-off ``--only slack`` on the old layout:

::

  FAIL  slack        37 of 39 items passed, 91 s
        fail hold/func/fast_1p32V_m40C: -0.038497 ns (at least 0), u_control.clear_ack$_DFF_PN0_/Q to u_registers.clear_request$_DFFE_PN0P_/D
        fail hold/shift/fast_1p32V_m40C: -0.03847 ns (at least 0), u_control.clear_ack$_DFF_PN0_/Q to u_registers.clear_request$_DFFE_PN0P_/D

The layout was rebuilt with the new RTL and constraints. The flow's hold
repair now sees the 150 ps of inter-clock hold uncertainty, and the worst
path between the clocks at the fast corner keeps 85 ps
(``u_control.frame_done`` to ``u_registers.s_axi_rdata[0]``).

Cases that held already
-----------------------

* DR-12: the core clears ``frame_done`` on the request's first cycle and
  a frame end in the same cycle wins. The new testbench phase and the
  unit test exercise every edge of the handshake.
* DR-14: the RTL and the model keep one crossing word per constituent.
  Decoding every committed case with shared words changes the decisions
  of 9 of the 11 frames, so the bit-exact bench would catch a design with
  one pair of registers.
* DR-15: W = 16 and 7,488 cycles a frame, 112 under the limit.

Rebuilt layout
--------------

Synthesis of the changed RTL gave 35,256 cells, 33,973 logic cells (106
more, mostly the reset gating in D and the tie cells of registers without
a clear) and 7,530 flip-flops (the two delay registers). The floorplan
script now keeps the outline of RTL freeze (2,041.44 x 1,364.58 um)
instead of deriving it again, at 53.91% starting utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - 9cdf8ec (runs/009)
     - new layout
   * - setup WNS, func, slow
     - +1.010 ns
     - +1.193 ns
   * - hold WNS, fast
     - +0.013 ns
     - +0.026 ns
   * - hold between the clocks, fast
     - -0.038 ns with the skew added
     - +0.085 ns
   * - reset endpoints through clear pins
     - 86
     - 0
   * - logic cells
     - 33,867
     - 33,973

The whole sign-off of this layout is runs/011.

Density
-------

Sign-off's DRC leaves density out. The kit's deck was run on its own on
the final GDS (``run_drc.py --density_only``, 13 minutes). It fails only
minimum-density rules, because the block draws no metal or Activ fill:
AFil.g, M1.j to M5.j, TM1.c and TM2.c (global minimum) and M1Fil.h to
M5Fil.h (800 um windows, 1 to 15 windows each). No maximum-density rule
fails. The integration notes leave fill to the chip.
