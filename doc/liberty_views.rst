Liberty views of releases 1.0, 1.1, 2.0, 2.1 and 2.2
====================================================

Release 2.0 is the release 1.1 function rebuilt from synthesis at 140 MHz,
with the pins of release 1.0. Release 2.1 is the same grade laid out again
(commit af85865). The memories take their clock ahead of their capture
registers at their own clock pins, the scan chains are restitched in the
order of the clock tree with their port buffers kept at the pins, and the
tie cells are shared. The routed repair reads the constraints on the routed
tree, which leaves far fewer hold buffers than in 2.0, and strengthens the
weak drivers on paths near the setup limit. A chip that has timed its
interface against the 1.0, 1.1 or 2.0 Liberty views must time it again
against the 2.1 views. The tables give the worst arc of each port group and
the clocks' minimum periods of the four releases at each corner, and Arcs
worse than release 1.0 explains every 2.0 and every 2.1 arc that is worse
than the 1.0 arc by more than 50 ps.

The tables are written by ``make liberty-tables``
(``scripts/compare_liberty.py``), which reads the slow, typical and fast
views of ``build/views``, ``build/views_1_1`` and ``build/views_140`` and
writes ``build/liberty_tables/CORNER.txt`` and ``.rst``. It labels
the grade's views 2.1 and opens with a table of the early and late
clock-to-output and the worst hold of each port group. Each figure is
given at two points of the arc's table: the smallest index (zero transition,
no external load) and a reference point of 0.174 ns transition and 20 fF of
load. The causes were found with ``make port-paths``
(``scripts/port_paths.tcl``), which times every port path and the ctl_clk
register paths of the final layouts in one timer session per release
and corner, with the corner's cell and SRAM libraries, the final netlist,
the view's SPEF and the func constraints, and writes
``build/port_paths/RELEASE_CORNER.log``. The 2.0 figures are from both
targets on the layouts of the release 2.0 sign-off (runs/018). The 2.1
figures, and the 1.0 and 1.1 figures of the views with the derates, are
from ``make liberty-tables`` and ``make port-paths`` on commit af85865,
which the release run runs/020 rebuilds. Every figure is at the slow
corner unless a row names another.

The 1.0, 1.1 and 2.0 columns of the port group and clock tables are those
of the views as issued, tabulated in runs/018. Their clock-to-output and
clock tree arcs lack the block's derates (``integration.rst``, On-chip
variation in the Liberty views), so their early clock-to-output figures
lie about 5% above, and their late ones about 5% below, the figures of
views rebuilt with the derates. Every other figure is the same in both.
The 2.1 views carry the derates. Compare a 2.1 clock-to-output or clock
tree figure with the table Views with the derates of the same corner,
which gives the 1.0 and 1.1 views rebuilt by the same generator, and with
the 2.0 column only after taking that 5% into account.

Port groups
-----------

The worst value of each figure in the group, at the smallest index. For a
late figure the worst is the largest, for an early figure the smallest.
The reset pins feed their synchronizers, so their figure is a setup check.
The second table of each corner compares the clock-to-output and clock
tree figures of the views with the derates.

Slow corner
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - 1.0 (ns)
     - 1.1 (ns)
     - 2.0 (ns)
     - 2.1 (ns)
     - worst pin in 2.0
     - worst pin in 2.1
   * - ``sym_*``
     - clock to output, late
     - 2.379
     - 2.380
     - 2.866
     - 2.725
     - ``sym_ready``
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 2.364
     - 2.365
     - 2.841
     - 2.429
     - ``sym_ready``
     - ``sym_ready``
   * - ``sym_*``
     - setup
     - 0.785
     - 0.776
     - 0.696
     - 0.710
     - ``sym_valid``
     - ``sym_valid``
   * - ``sym_*``
     - hold
     - 1.266
     - 1.266
     - 1.332
     - 1.413
     - ``sym_last``
     - ``sym_data[24]``
   * - ``dec_*``
     - clock to output, late
     - 2.494
     - 2.494
     - 2.922
     - 2.526
     - ``dec_last``
     - ``dec_data[1]``
   * - ``dec_*``
     - clock to output, early
     - 2.364
     - 2.365
     - 2.784
     - 2.179
     - ``dec_data[8]``
     - ``dec_data[5]``
   * - ``dec_*``
     - setup
     - 0.606
     - 0.606
     - -0.051
     - 0.162
     - ``dec_ready``
     - ``dec_ready``
   * - ``dec_*``
     - hold
     - 1.295
     - 1.308
     - 1.386
     - 1.281
     - ``dec_ready``
     - ``dec_ready``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 2.672
     - 2.677
     - 2.809
     - 2.768
     - ``s_axi_rdata[12]``
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 2.306
     - 2.306
     - 2.476
     - 2.156
     - ``s_axi_rdata[16]``
     - ``s_axi_rdata[17]``
   * - ``s_axi_*``, ``irq``
     - setup
     - -0.262
     - -0.267
     - -0.472
     - -0.208
     - ``s_axi_wvalid``
     - ``s_axi_wvalid``
   * - ``s_axi_*``, ``irq``
     - hold
     - 1.391
     - 1.392
     - 1.551
     - 1.437
     - ``s_axi_wdata[8]``
     - ``s_axi_wstrb[3]``
   * - ``scan_*``
     - clock to output, late
     - 3.487
     - 3.488
     - 3.562
     - 4.359
     - ``scan_out[7]``
     - ``scan_out[3]``
   * - ``scan_*``
     - clock to output, early
     - 2.618
     - 2.618
     - 2.571
     - 2.656
     - ``scan_out[5]``
     - ``scan_out[2]``
   * - ``scan_*``
     - setup
     - -0.607
     - -0.607
     - -0.836
     - 0.333
     - ``scan_in[7]``
     - ``scan_in[4]``
   * - ``scan_*``
     - hold
     - 1.317
     - 1.317
     - 1.374
     - 1.287
     - ``scan_in[2]``
     - ``scan_in[1]``
   * - ``core_rst_n``, ``ctl_rst_n``
     - setup
     - 0.399
     - 0.398
     - -0.926
     - -1.036
     - ``core_rst_n``
     - ``core_rst_n``

.. list-table:: Views with the derates, slow corner
   :header-rows: 1

   * - group
     - figure
     - 1.0 (ns)
     - 1.1 (ns)
     - 2.1 (ns)
     - worst pin in 2.1
   * - ``sym_*``
     - clock to output, late
     - 2.498
     - 2.499
     - 2.725
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 2.246
     - 2.247
     - 2.429
     - ``sym_ready``
   * - ``dec_*``
     - clock to output, late
     - 2.619
     - 2.619
     - 2.526
     - ``dec_data[1]``
   * - ``dec_*``
     - clock to output, early
     - 2.246
     - 2.247
     - 2.179
     - ``dec_data[5]``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 2.806
     - 2.811
     - 2.768
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 2.190
     - 2.191
     - 2.156
     - ``s_axi_rdata[17]``
   * - ``scan_*``
     - clock to output, late
     - 3.662
     - 3.663
     - 4.359
     - ``scan_out[3]``
   * - ``scan_*``
     - clock to output, early
     - 2.487
     - 2.487
     - 2.656
     - ``scan_out[2]``
   * - ``core_clk``
     - clock tree latency, late
     - 2.031
     - 2.031
     - 2.044
     - ``core_clk``
   * - ``core_clk``
     - clock tree latency, early
     - 0.880
     - 0.880
     - 0.822
     - ``core_clk``
   * - ``ctl_clk``
     - clock tree latency, late
     - 1.932
     - 1.939
     - 1.893
     - ``ctl_clk``
   * - ``ctl_clk``
     - clock tree latency, early
     - 1.732
     - 1.732
     - 1.687
     - ``ctl_clk``

Typical corner
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - 1.0 (ns)
     - 1.1 (ns)
     - 2.0 (ns)
     - 2.1 (ns)
     - worst pin in 2.0
     - worst pin in 2.1
   * - ``sym_*``
     - clock to output, late
     - 1.493
     - 1.493
     - 1.789
     - 1.682
     - ``sym_ready``
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 1.489
     - 1.489
     - 1.775
     - 1.498
     - ``sym_ready``
     - ``sym_ready``
   * - ``sym_*``
     - setup
     - 0.476
     - 0.471
     - 0.417
     - 0.435
     - ``sym_valid``
     - ``sym_valid``
   * - ``sym_*``
     - hold
     - 0.804
     - 0.804
     - 0.841
     - 0.876
     - ``sym_last``
     - ``sym_data[24]``
   * - ``dec_*``
     - clock to output, late
     - 1.558
     - 1.559
     - 1.805
     - 1.596
     - ``dec_last``
     - ``dec_data[1]``
   * - ``dec_*``
     - clock to output, early
     - 1.477
     - 1.478
     - 1.729
     - 1.380
     - ``dec_data[8]``
     - ``dec_data[5]``
   * - ``dec_*``
     - setup
     - 0.319
     - 0.319
     - -0.045
     - 0.049
     - ``dec_ready``
     - ``dec_ready``
   * - ``dec_*``
     - hold
     - 0.811
     - 0.818
     - 0.851
     - 0.822
     - ``dec_ready``
     - ``dec_ready``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 1.653
     - 1.664
     - 1.743
     - 1.710
     - ``s_axi_rdata[12]``
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 1.440
     - 1.440
     - 1.548
     - 1.345
     - ``s_axi_rdata[16]``
     - ``s_axi_rdata[17]``
   * - ``s_axi_*``, ``irq``
     - setup
     - -0.199
     - -0.203
     - -0.307
     - -0.144
     - ``s_axi_wvalid``
     - ``s_axi_wvalid``
   * - ``s_axi_*``, ``irq``
     - hold
     - 0.879
     - 0.879
     - 0.977
     - 0.903
     - ``s_axi_wdata[8]``
     - ``s_axi_wstrb[3]``
   * - ``scan_*``
     - clock to output, late
     - 2.141
     - 2.142
     - 2.193
     - 2.668
     - ``scan_out[7]``
     - ``scan_out[3]``
   * - ``scan_*``
     - clock to output, early
     - 1.642
     - 1.642
     - 1.589
     - 1.634
     - ``scan_out[5]``
     - ``scan_out[2]``
   * - ``scan_*``
     - setup
     - -0.426
     - -0.426
     - -0.571
     - 0.105
     - ``scan_in[7]``
     - ``scan_in[4]``
   * - ``scan_*``
     - hold
     - 0.840
     - 0.840
     - 0.876
     - 0.824
     - ``scan_in[3]``
     - ``scan_in[1]``
   * - ``core_rst_n``, ``ctl_rst_n``
     - setup
     - 0.204
     - 0.204
     - -0.592
     - -0.645
     - ``core_rst_n``
     - ``core_rst_n``

.. list-table:: Views with the derates, typical corner
   :header-rows: 1

   * - group
     - figure
     - 1.0 (ns)
     - 1.1 (ns)
     - 2.1 (ns)
     - worst pin in 2.1
   * - ``sym_*``
     - clock to output, late
     - 1.568
     - 1.568
     - 1.682
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 1.414
     - 1.414
     - 1.498
     - ``sym_ready``
   * - ``dec_*``
     - clock to output, late
     - 1.636
     - 1.637
     - 1.596
     - ``dec_data[1]``
   * - ``dec_*``
     - clock to output, early
     - 1.403
     - 1.404
     - 1.380
     - ``dec_data[5]``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 1.735
     - 1.747
     - 1.710
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 1.368
     - 1.368
     - 1.345
     - ``s_axi_rdata[17]``
   * - ``scan_*``
     - clock to output, late
     - 2.248
     - 2.249
     - 2.668
     - ``scan_out[3]``
   * - ``scan_*``
     - clock to output, early
     - 1.560
     - 1.560
     - 1.634
     - ``scan_out[2]``
   * - ``core_clk``
     - clock tree latency, late
     - 1.303
     - 1.303
     - 1.308
     - ``core_clk``
   * - ``core_clk``
     - clock tree latency, early
     - 0.559
     - 0.559
     - 0.521
     - ``core_clk``
   * - ``ctl_clk``
     - clock tree latency, late
     - 1.212
     - 1.215
     - 1.184
     - ``ctl_clk``
   * - ``ctl_clk``
     - clock tree latency, early
     - 1.091
     - 1.092
     - 1.058
     - ``ctl_clk``

Fast corner
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - 1.0 (ns)
     - 1.1 (ns)
     - 2.0 (ns)
     - 2.1 (ns)
     - worst pin in 2.0
     - worst pin in 2.1
   * - ``sym_*``
     - clock to output, late
     - 0.994
     - 0.994
     - 1.187
     - 1.090
     - ``sym_ready``
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 0.989
     - 0.989
     - 1.183
     - 0.975
     - ``sym_ready``
     - ``sym_ready``
   * - ``sym_*``
     - setup
     - 0.294
     - 0.291
     - 0.272
     - 0.293
     - ``sym_valid``
     - ``sym_valid``
   * - ``sym_*``
     - hold
     - 0.537
     - 0.537
     - 0.569
     - 0.576
     - ``sym_last``
     - ``sym_data[24]``
   * - ``dec_*``
     - clock to output, late
     - 1.029
     - 1.029
     - 1.183
     - 1.070
     - ``dec_last``
     - ``dec_data[1]``
   * - ``dec_*``
     - clock to output, early
     - 0.975
     - 0.975
     - 1.142
     - 0.926
     - ``dec_data[14]``
     - ``dec_data[5]``
   * - ``dec_*``
     - setup
     - 0.174
     - 0.174
     - -0.035
     - -0.008
     - ``dec_ready``
     - ``dec_ready``
   * - ``dec_*``
     - hold
     - 0.544
     - 0.548
     - 0.556
     - 0.571
     - ``dec_ready``
     - ``dec_ready``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 1.091
     - 1.098
     - 1.155
     - 1.122
     - ``s_axi_rdata[12]``
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 0.963
     - 0.963
     - 1.037
     - 0.898
     - ``s_axi_rdata[16]``
     - ``s_axi_rdata[17]``
   * - ``s_axi_*``, ``irq``
     - setup
     - -0.142
     - -0.144
     - -0.227
     - -0.104
     - ``s_axi_wvalid``
     - ``s_axi_wvalid``
   * - ``s_axi_*``, ``irq``
     - hold
     - 0.596
     - 0.598
     - 0.654
     - 0.602
     - ``s_axi_wdata[8]``
     - ``s_axi_wstrb[3]``
   * - ``scan_*``
     - clock to output, late
     - 1.397
     - 1.398
     - 1.437
     - 1.710
     - ``scan_out[7]``
     - ``scan_out[3]``
   * - ``scan_*``
     - clock to output, early
     - 1.094
     - 1.094
     - 1.028
     - 1.065
     - ``scan_out[5]``
     - ``scan_out[2]``
   * - ``scan_*``
     - setup
     - -0.331
     - -0.332
     - -0.403
     - -0.021
     - ``scan_in[4]``
     - ``scan_in[4]``
   * - ``scan_*``
     - hold
     - 0.569
     - 0.569
     - 0.588
     - 0.557
     - ``scan_in[3]``
     - ``scan_in[1]``
   * - ``core_rst_n``, ``ctl_rst_n``
     - setup
     - 0.117
     - 0.117
     - -0.410
     - -0.428
     - ``core_rst_n``
     - ``core_rst_n``

.. list-table:: Views with the derates, fast corner
   :header-rows: 1

   * - group
     - figure
     - 1.0 (ns)
     - 1.1 (ns)
     - 2.1 (ns)
     - worst pin in 2.1
   * - ``sym_*``
     - clock to output, late
     - 1.044
     - 1.044
     - 1.090
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 0.939
     - 0.939
     - 0.975
     - ``sym_ready``
   * - ``dec_*``
     - clock to output, late
     - 1.081
     - 1.081
     - 1.070
     - ``dec_data[1]``
   * - ``dec_*``
     - clock to output, early
     - 0.927
     - 0.927
     - 0.926
     - ``dec_data[5]``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 1.145
     - 1.153
     - 1.122
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 0.915
     - 0.915
     - 0.898
     - ``s_axi_rdata[17]``
   * - ``scan_*``
     - clock to output, late
     - 1.467
     - 1.468
     - 1.710
     - ``scan_out[3]``
   * - ``scan_*``
     - clock to output, early
     - 1.040
     - 1.040
     - 1.065
     - ``scan_out[2]``
   * - ``core_clk``
     - clock tree latency, late
     - 0.876
     - 0.876
     - 0.875
     - ``core_clk``
   * - ``core_clk``
     - clock tree latency, early
     - 0.373
     - 0.373
     - 0.350
     - ``core_clk``
   * - ``ctl_clk``
     - clock tree latency, late
     - 0.816
     - 0.817
     - 0.794
     - ``ctl_clk``
   * - ``ctl_clk``
     - clock tree latency, early
     - 0.732
     - 0.733
     - 0.708
     - ``ctl_clk``

Setup figures fall in 2.0 because the capture registers see the clock later
(see below). At the typical corner 137 arcs and at the fast corner 100 arcs
are worse in 2.0 by more than 50 ps, all of them of the causes below.
Against the 1.0 views with the derates, 103 arcs of 2.1 are worse by more
than 50 ps at the slow corner, 59 at the typical and 24 at the fast corner
(Release 2.1 below).

The scan inputs' setup figures rise in 2.1 by up to 1.2 ns, since the
chains were restitched. The scan port buffers stay at their pins, so the
long nets to the chains lie inside the block, and the scan pins load your
driver with 4 to 8 fF at the slow corner, as in 1.0 (pin capacitance of the
slow views).

Clocks
------

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - 1.0 (ns)
     - 1.1 (ns)
     - 2.0 (ns)
     - 2.1 (ns)
   * - ``core_clk`` minimum period
     - slow
     - 7.517
     - 7.516
     - 7.062
     - 7.025
   * - ``core_clk`` clock tree latency, late
     - slow
     - 1.935
     - 1.935
     - 2.353
     - 2.044
   * - ``ctl_clk`` clock tree latency, late
     - slow
     - 1.840
     - 1.847
     - 2.006
     - 1.893
   * - ``ctl_clk`` minimum period
     - slow
     - 3.482
     - 6.013
     - 4.329
     - 4.030
   * - ``ctl_clk`` minimum period
     - typical
     - 2.179
     - 3.542
     - 2.679
     - 2.500
   * - ``ctl_clk`` minimum period
     - fast
     - 1.485
     - 2.221
     - 1.820
     - 1.702

The 2.1 clock tree latencies carry the derates. The 1.0 views rebuilt with
them give 2.031 ns for ``core_clk`` and 1.932 ns for ``ctl_clk``, so the
latest ``core_clk`` sink of 2.1 sees the edge 0.013 ns later than in 1.0
and the latest ``ctl_clk`` sink 0.039 ns earlier (see Views with the
derates).

The ``ctl_clk`` minimum period is the block's longest ctl_clk
register-to-register path. In every release and corner that path starts at
the reset synchronizer output ``u_ctl_reset.stage2_reg``, passes the
synchronizer's bypass multiplexer and the read-data multiplexer, and ends
at a ``u_registers.s_axi_rdata`` register. In release 1.0 it arrives at
4.951 ns at the slow corner. The release 1.1 ECO routed it through six new
gates (``eco_28338`` to ``eco_28391``, 0.3 to 1.0 ns each) to 7.340 ns. In
release 2.0 it was synthesized again and ends at ``s_axi_rdata[1]`` through
the hold cell ``hold19116`` (``sg13g2_dlygate4sd3_1``, 0.663 ns) at
6.002 ns, with the clock about 0.2 ns later. In release 2.1 it ends at
``s_axi_rdata[5]``, through the delay cell that hold repair put at the
register's data pin (``hold18600``, ``sg13g2_dlygate4sd3_1``, 0.623 ns),
and arrives at 5.455 ns, 3.512 ns after its launch clock against 2.969 ns
in 1.0. The timer's ``report_clock_min_period`` on the same layouts reads
0.05 to 0.13 ns more than the views (3.59, 6.11, 4.46 and 4.13 ns at slow),
because the view sessions read the flow's libraries and constraints without
driving cells. The minimum period limits neither grade, whose ``ctl_clk``
periods are 17.39 and 14.284 ns.

The 2.1 views give a ``core_clk`` minimum period of 7.025 ns at the slow
corner, 0.117 ns below the grade's period of 7.142 ns, and sign-off reads
+0.151 ns of setup slack on the same layout (runs/019). The ``make
port-paths`` session of 2.1 at the slow corner reads 7.22 ns from
``report_clock_min_period`` and a worst setup slack of -0.08 ns, much as
its 2.0 session reads -0.13 ns where sign-off gave +0.115 ns (runs/018).
The session figures rest on the view's SPEF, and neither is a port arc.
The gap of about 0.23 ns was traced on the 2.1 layout in run 022: the
session read the kit's ``libs.ref`` cell libraries, whose pin capacitance
ranges cost 0.198 ns, and the views' SPEF from the router's own
extraction, which cost 0.043 ns. From release 2.2 the session reads the
platform's libraries and views extracted by OpenROAD, and agrees with
sign-off within 1 ps (``specification.rst``, Release 2.2, Timing
session).

Arcs worse than release 1.0
---------------------------

Release 2.0
~~~~~~~~~~~

At the slow corner 154 arcs of 2.0 are worse than in 1.0 by more than
50 ps, the ``ctl_clk`` minimum period included. Each has one of four causes.

.. list-table::
   :header-rows: 1

   * - arcs (slow corner)
     - worse by
     - cause
     - evidence (``make port-paths``, 1.0 to 2.0)
   * - clock to output, late, of ``sym_ready``, ``dec_valid``, ``dec_last`` and ``dec_data[15:0]`` (19 arcs)
     - 0.331 to 0.489 ns
     - every one of these port paths passes an ``sg13g2_dlygate4sd3_1`` of 0.72 to 0.79 ns that hold repair added, where 1.0 has an ``sg13g2_buf_1`` or a smaller delay cell of 0.22 to 0.45 ns
     - ``sym_ready``: ``sg13g2_buf_1`` of 0.221 ns replaced by ``output9353`` of 0.783 ns, data 0.765 to 1.276 ns, clock at the register 1.854 to 1.888 ns. The other 18: data +0.373 to +0.527 ns, clock -0.001 to +0.066 ns
   * - clock to output of ``s_axi_*``, ``irq`` and ``scan_out[7]`` (42 arcs), hold of the AXI inputs and ``scan_in[7]`` (50 arcs)
     - 0.054 to 0.382 ns
     - ``ctl_clk`` reaches the port registers about 0.19 ns later, since its delay chain has 16 ``sg13g2_buf_1`` stages in place of 14 to follow the later ``core_clk`` tree (mean register arrival 1.811 to 2.012 ns for ``core_clk``, 1.861 to 2.025 ns for ``ctl_clk``)
     - clock +0.184 to +0.199 ns, data -0.218 to +0.165 ns. Largest: ``s_axi_arvalid`` hold 1.140 to 1.515 ns (clock +0.195 ns, shortest path 0.579 to 0.361 ns in the new logic) and ``s_axi_rdata[12]`` 2.479 to 2.809 ns (clock +0.196 ns, register now ``sg13g2_sdfrbpq_2``)
   * - scan ports of chains 0 to 6 (12 arcs)
     - 0.071 to 0.518 ns
     - the chains were stitched again in the new placement, so each port meets another first or last flip-flop
     - ``scan_out[0]`` early 3.173 to 2.673 ns: last flip-flop ``u_engine0.u_nii_ram.read_data[14]`` became ``read_data[11]``, clock to Q 1.047 to 0.595 ns. ``scan_in[2]`` hold 1.072 to 1.374 ns: clock +0.129 ns, port buffer 0.329 to 0.239 ns
   * - hold of ``sym_data``, ``sym_last`` and ``dec_ready`` (30 arcs)
     - 0.052 to 0.324 ns
     - shorter hold delay between the port and the capture register, and a capture clock up to 0.08 ns later
     - ``sym_last``: ``sg13g2_buf_2`` of 0.402 ns became 0.162 + 0.122 ns, data 0.463 to 0.285 ns. ``sym_data``: hold cells of about 0.26 ns became 0.18 to 0.20 ns, clock +0.020 to +0.081 ns

At the typical and fast corners the same arcs are listed, with smaller
changes of the same causes (typical: ``ctl_clk`` +0.113 to +0.129 ns at the
registers, delay cells +0.235 to +0.328 ns; fast: +0.074 to +0.090 ns and
+0.163 to +0.223 ns).

The delay cells on the ``core_clk`` outputs are more than the constraints
need. At the fast corner these 19 outputs keep 0.339 to 0.377 ns of hold
slack in 2.0 against 0.198 to 0.245 ns in 1.0, and their setup budget
keeps its margin (sign-off ``slack``, runs/018). Why the repair chose
these cells was not traced.

Release 2.1
~~~~~~~~~~~

The list of ``make liberty-tables`` compares the 2.1 views with the 1.0
views rebuilt with the derates (``build/views``), so both sides of every
clock-to-output figure carry them. The evidence comes from the 1.0 and 2.1
sessions of ``make port-paths``, which time both layouts with the derates
of their constraints. In the table, clock is the arrival of the edge at
the launching register of an output or at the capturing register of an
input, counted from that edge, and data is the path between the register
and the port. The ``ctl_clk`` period of 14.284 ns enters only the slacks
quoted, since no view arc depends on the period. At the slow corner 103
arcs of 2.1 are worse than in 1.0 by more than 50 ps, the ``ctl_clk``
minimum period included.

.. list-table::
   :header-rows: 1

   * - arcs (slow corner)
     - worse by
     - cause
     - evidence (``make port-paths``, 1.0 to 2.1)
   * - clock to output, late, of ``scan_out[1]`` and ``scan_out[3]`` to ``scan_out[6]``, setup of ``scan_in[0]`` and ``scan_in[3]`` to ``scan_in[7]`` (11 arcs)
     - 0.084 to 1.203 ns
     - the chains were restitched in the order of the clock tree, so each port meets another first or last flip-flop, often in engine 1. The port buffers stay at their pins, and the long net to the flip-flop, up to 0.27 pF, is driven by the flip-flop, the port buffer or a repair buffer. The grade's scan budget (0.3 of the period, 2.143 ns) still leaves these paths 2.19 ns or more of setup slack, so repair had nothing to fix
     - ``scan_out[3]``: last flip-flop ``u_engine0.output_alpha[48]`` became ``u_engine1.u_backward.gamma[42]``, which reaches the port buffer through ``rebuffer12131`` (``sg13g2_inv_2``), ``rebuffer16969`` (``sg13g2_inv_1``, 0.604 ns) and ``rebuffer16970`` (``sg13g2_buf_2``, 0.794 ns into 0.236 pF), data 1.607 to 2.577 ns, clock +0.007 ns. ``scan_in[4]``: first flip-flop ``u_engine0.output_gamma[18]`` became ``u_engine1.u_sequencer.step_last`` behind ``rebuffer16852`` (``sg13g2_buf_1``, 0.951 ns), data 0.397 to 1.487 ns, clock +0.003 ns. ``scan_out[4]``: the new last flip-flop, an ``sg13g2_sdfrbpq_2``, drives the 0.271 pF to the port buffer itself in 0.960 ns, data 1.190 to 1.514 ns
   * - clock to output, early, of ``scan_out[0]`` and ``scan_out[2]``, hold of ``scan_in[1]`` (3 arcs)
     - 0.084 to 0.344 ns
     - the same restitching. The new last flip-flops reach these output pins on a shorter path, and the new first flip-flop of chain 1 takes the clock later
     - ``scan_out[0]``: ``u_engine0.u_nii_ram.read_data[14]`` (clock to Q 1.047 ns) became ``u_engine0.u_alpha_buffer.g_row[12].g_field[4].entry[5]`` (0.653 ns), data 1.500 to 0.982 ns, clock +0.165 ns. ``scan_out[2]``: data 1.218 to 0.998 ns without the buffer ``fanout15264``, clock +0.007 ns. ``scan_in[1]``: ``u_engine0.u_nii_ram.read_data[57]`` became ``u_engine0.u_alpha_buffer.g_row[12].g_field[6].entry[6]``, clock +0.152 ns, which ``hold18631`` (``sg13g2_buf_1``, 0.175 ns) offsets in part, data 0.288 to 0.425 ns, library hold time -0.291 to -0.226 ns
   * - clock to output, early, of ``scan_out[7]`` and ``s_axi_rdata[11]`` (2 arcs)
     - 0.050 to 0.264 ns
     - chain 7 now ends at ``u_registers.s_axi_rdata[16]`` in place of ``s_axi_rdata[11]``
     - ``scan_out[7]``: clock to Q 0.507 to 0.337 ns, ``load_slew18502`` (``sg13g2_buf_2``, 0.516 ns) in place of ``load_slew15202`` (0.521 ns), data 1.532 to 1.505 ns, clock -0.031 ns. This arc is worse by more than 50 ps only at the reference point (0.015 ns at the smallest index). ``s_axi_rdata[11]`` no longer drives the chain and is an ``sg13g2_sdfrbpq_1`` with 0.012 pF on Q, where 1.0 has an ``sg13g2_sdfrbpq_2`` with 0.083 pF: clock to Q 0.507 to 0.335 ns, data 0.803 to 0.571 ns, clock -0.034 ns
   * - ``ctl_clk`` minimum period
     - 0.548 ns
     - the read-data path from the reset synchronizer (see Clocks) passes a delay cell at the register's data pin, and its bypass multiplexer is slower
     - 3.512 ns from the launch clock to ``s_axi_rdata[5]`` against 2.969 ns to ``s_axi_rdata[2]``. ``hold18600`` (``sg13g2_dlygate4sd3_1``) adds 0.623 ns and ``u_ctl_reset.u_sync_bypass`` takes 0.343 ns (1.0: 0.179 ns), while the gates between them take 2.146 ns (1.0: 2.435 ns)
   * - hold of ``sym_last``, ``sym_valid`` and 30 ``sym_data`` inputs (32 arcs)
     - 0.058 to 0.327 ns
     - shorter hold delay between the port and the capture register, and a capture clock up to 0.058 ns later. Release 2.1 repairs hold once, on the routed database, to a margin of 0.05 ns, where 1.0 repaired it to 0.1 ns at the clock tree and global route (the flow settings ``HOLD_SLACK_MARGIN`` and ``ECO_HOLD_MARGIN``)
     - ``sym_last``: an ``sg13g2_buf_2`` of 0.402 ns became two ``sg13g2_buf_1`` of 0.159 and 0.126 ns, data 0.491 to 0.315 ns, and the sharper edge raises the library hold time from -0.376 to -0.215 ns, clock -0.027 ns. ``sym_data``: ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` of 0.20 to 0.27 ns became ``sg13g2_dlygate4sd1_1`` of 0.19 to 0.23 ns or buffers of 0.09 to 0.13 ns, data -0.173 to +0.030 ns, clock -0.017 to +0.058 ns. At the fast corner these inputs keep 0.084 ns (``sym_data[24]``) or more of hold slack
   * - hold of 21 inputs of ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_awaddr`` and ``s_axi_araddr``, and of ``s_axi_arvalid``, ``s_axi_awvalid``, ``s_axi_bready`` and ``s_axi_rready`` (25 arcs)
     - 0.050 to 0.204 ns
     - the same hold repair leaves out the hold buffers of 1.0, and the earlier ``ctl_clk`` at the registers (below) offsets only part of that
     - data -0.070 to -0.265 ns, clock -0.038 to -0.048 ns. ``s_axi_wstrb[3]``: ``hold17411`` (``sg13g2_buf_1``, 0.092 ns) is gone, data 0.396 to 0.228 ns, clock -0.043 ns. ``s_axi_arvalid``: the shortest path now ends at ``u_registers.read_pending`` in place of ``read_index[5]``, data 0.595 to 0.330 ns
   * - clock to output, early, of ``dec_data`` (12 arcs)
     - 0.064 to 0.154 ns
     - the same hold repair leaves fewer and smaller cells between the register and the port than the delay and hold cells of 1.0
     - ``dec_data[15]``: ``hold17733``, ``output9402`` and ``hold17756`` (three ``sg13g2_buf_1``, 0.374 ns) became ``output9299`` (``sg13g2_buf_1``, 0.193 ns), data 0.735 to 0.569 ns, clock +0.007 ns. Over the 12: data -0.077 to -0.167 ns, clock -0.001 to +0.012 ns. The six that keep a hold buffer after the output buffer are worse by 0.098 ns or less. At the fast corner the ``dec_*`` outputs keep 0.183 to 0.222 ns of hold slack, against 0.203 to 0.245 ns in 1.0
   * - clock to output, early, of nine ``s_axi_rdata`` outputs and ``s_axi_bvalid`` (10 arcs)
     - 0.051 to 0.095 ns
     - ``ctl_clk`` reaches the port registers earlier, since its delay chain has 13 ``sg13g2_buf_1`` stages in place of 14 (1.44 against 1.50 ns on the late path). The mean register arrival is 1.821 ns for ``ctl_clk`` against 1.861 ns in 1.0, and 1.846 ns for ``core_clk`` against 1.811 ns
     - clock -0.033 to -0.038 ns, data -0.014 to -0.059 ns. ``s_axi_rdata[25]``: clock 1.740 to 1.704 ns, clock to Q 0.377 to 0.326 ns
   * - clock to output, late, of ``sym_ready``
     - 0.227 ns
     - a hold buffer after the output buffer, which is itself slower
     - ``hold18593`` (``sg13g2_buf_1``, 0.172 ns), ``output9353`` 0.239 ns against 0.221 ns, data 0.765 to 0.959 ns, clock +0.024 ns
   * - setup of ``s_axi_wvalid``
     - 0.234 ns
     - the write-valid net is buffered in five stages in place of three, on a path with 3.915 ns of setup slack at 14.284 ns
     - endpoint ``u_registers.write_data[19]`` (1.0: ``write_data[31]``), buffers 0.855 ns against 0.385 ns, partly offset by one hold buffer fewer and faster gates, data 1.030 to 1.254 ns, clock -0.037 ns
   * - clock to output, late, of ``s_axi_rdata[3]``, ``s_axi_rdata[12]``, ``s_axi_rdata[13]`` and ``s_axi_arready`` (4 arcs)
     - 0.052 to 0.211 ns
     - the output buffer drives a longer net to the pin, and for ``s_axi_rdata[12]`` and ``s_axi_rdata[13]`` it is an ``sg13g2_buf_1`` in place of an ``sg13g2_buf_2``
     - ``s_axi_rdata[12]``: ``output9320`` drives 0.081 pF in 0.515 ns (1.0: 0.060 pF, 0.304 ns), data 0.731 to 0.978 ns, clock -0.040 ns. ``s_axi_rdata[13]``: 0.077 pF in 0.472 ns (1.0: 0.059 pF, 0.304 ns). ``s_axi_rdata[3]``: ``output9342`` (``sg13g2_buf_2``) drives 0.080 pF in 0.344 ns (1.0: 0.052 pF, 0.276 ns), data 0.677 to 0.767 ns, clock -0.042 ns. ``s_axi_arready``: 0.044 pF in 0.338 ns (1.0: 0.028 pF, 0.250 ns)
   * - clock to output, late, of ``s_axi_rdata[16]``
     - 0.070 ns
     - the output stage is two inverters and an ``sg13g2_buf_8`` in place of one ``sg13g2_buf_1``, which is slower without load and faster under it
     - ``rebuffer17301`` (``sg13g2_inv_4``), ``rebuffer17303`` (``sg13g2_inv_2``) and ``output9324`` (``sg13g2_buf_8``) take 0.236 ns at the constraints' 20 fF (1.0: 0.226 ns), data 0.596 to 0.629 ns, clock -0.039 ns. The view reads +0.071 ns at the smallest index and -0.012 ns at the reference point

At the typical corner 59 arcs and at the fast corner 24 arcs are listed,
all of them arcs of the slow list, with smaller changes of the same
causes. At the typical corner ``ctl_clk`` reaches the AXI port registers
0.023 to 0.036 ns earlier, and the six listed ``dec_data`` paths are 0.083
to 0.107 ns shorter. At the fast corner the list holds 12 of the scan arcs
above (0.069 to 0.407 ns, ``s_axi_rdata[11]`` included), the ``ctl_clk``
minimum period (+0.216 ns), the setup of ``s_axi_wvalid`` (+0.109 ns), the
hold of ``sym_last`` (+0.103 ns), of seven ``sym_data`` inputs (0.051 to
0.068 ns) and of ``s_axi_arvalid`` (+0.081 ns), and the late
clock-to-output of ``s_axi_rdata[12]`` (+0.063 ns).

For every listed arc but two, the session's changes of clock, data and
library time add up to the view's change within 0.05 ns. For the hold of
``sym_data[29]`` the session reads 0.055 ns less than the view, mostly
because it drives the pin's 0.043 pF (1.0: 0.015 pF) with the
constraints' ``sg13g2_buf_4``, which takes 0.030 ns longer than in 1.0, a
delay that the view leaves to your driver. For ``s_axi_rdata[16]`` the
session reads the constraints' 20 fF load, where the view is better than
1.0 (see the table). No listed arc passes a memory, so the earlier memory
clock shows in none of them.

The following were not explained:

- Why the repair put a hold buffer after the output buffer of
  ``sym_ready`` and of ``dec_data[0]``, ``[1]``, ``[3]``, ``[6]``, ``[7]``,
  ``[8]``, ``[10]``, ``[11]``, ``[12]`` and ``[14]``. With it, these
  outputs keep 0.213 to 0.222 ns of hold slack at the fast corner, where
  each buffer adds about 0.06 ns, and the other ``dec_*`` outputs keep
  0.183 to 0.209 ns without one.
- Why the write-valid net of ``s_axi_wvalid`` is buffered as it is.
- Why hold repair put ``hold18600`` (0.623 ns at the slow corner) at the
  data pin of ``u_registers.s_axi_rdata[5]``. The sessions report only the
  setup paths of the ``ctl_clk`` registers.
- Why the output buffers of ``s_axi_rdata[12]`` and ``s_axi_rdata[13]``
  are ``sg13g2_buf_1``, and why ``s_axi_rdata[16]`` has two inverters and
  an ``sg13g2_buf_8`` before its pin, on paths with 4.7 ns or more of
  setup slack.
- At the fast corner the 2.1 session reads less than the repair's 0.05 ns
  of hold slack on 12 AXI inputs, the least 0.037 ns at ``s_axi_wstrb[3]``
  (1.0: no AXI input under 0.064 ns). It was not compared with sign-off's
  figures.
- The early ``core_clk`` clock tree latency of 2.1 lies 0.058 ns below the
  1.0 figure at the slow corner. Its sink was not traced.
- Why the 2.1 session reads a worst setup slack of -0.08 ns at the slow
  corner where sign-off reads +0.151 ns (see Clocks).

Release 2.2
~~~~~~~~~~~

The 2.2 views replace the 2.1 views. They come from a new layout of the
same netlist (scan chains by place, new memory taps) and from parasitics
extracted by OpenROAD as sign-off extracts them. ``scripts/compare_liberty.py``
on the 2.1 views (rebuilt from tag ``v2.1``) and the 2.2 views of run 022
lists 37 arcs of 2.2 worse than 2.1 by more than 50 ps at the slow corner,
26 at typical and 12 at fast; against the 1.0 views, 95 at slow (103 for
2.1). At the slow corner:

.. list-table::
   :header-rows: 1

   * - arcs (slow corner)
     - worse than 2.1 by
     - cause
   * - early clock to output of ``scan_out[0]`` and ``scan_out[3]`` to ``scan_out[7]``, late of ``scan_out[2]``
     - 0.07 to 1.22 ns
     - each chain now ends near its ``scan_out`` pin, so the net from the last flip-flop to the port buffer is short and the early figure falls to 2.26 to 2.92 ns; ``scan_out[2]``'s late figure rises to 3.21 ns, since its last flip-flop (``u_engine0.u_backward.window_end[16]``) drives 224 fF on its ``Q``
   * - hold of ``scan_in[0]`` and ``scan_in[2]`` to ``scan_in[7]``
     - 0.06 to 1.12 ns
     - each chain now starts near its ``scan_in`` pin, so the data path to the first flip-flop is short and the hold figure rises to 1.00 to 1.38 ns, the level of the other inputs (``sym_data`` 1.3 to 1.4 ns)
   * - late clock to output of ``s_axi_rdata[1]``
     - 0.84 ns (2.568 to 3.364 ns)
     - ``u_registers.s_axi_rdata[1]`` is the last flip-flop of the ``ctl_clk`` chain; its ``Q`` drives the port's buffer and a 1.44 mm net to ``scan_out[7]``'s buffer, 277 fF in all, with an edge of 0.89 ns. The port keeps 4.16 ns of output setup slack in sign-off. In 2.1 the chain ended on ``s_axi_rdata[16]``
   * - setup of 11 ``sym_data`` and AXI inputs and of ``dec_ready``; early or late clock to output of 9 ``s_axi_rdata`` and ``dec_data`` outputs; hold of ``s_axi_arvalid`` and ``s_axi_wvalid``
     - 0.06 to 0.17 ns
     - the new placement and repair of the input and output paths, and the extraction; not traced path by path

The chip's scan drivers must hold ``scan_in`` as long as its other inputs,
and a chip that times ``s_axi_rdata`` must take the 2.2 views. The tables
below are those of the release run (run 023, ``make liberty-tables`` on
the views of releases 1.0, 1.1 and 2.2 of commit 050dc4a), copied into
``doc/data``. The 1.0 and 1.1 views there carry OpenROAD's extraction,
like the 2.2 views, and their read-back lies within 6 ps of sign-off's.

Slow corner, release 2.2
''''''''''''''''''''''''

.. include:: data/liberty_tables_2_2_slow.rst

Typical corner, release 2.2
'''''''''''''''''''''''''''

.. include:: data/liberty_tables_2_2_typ.rst

Fast corner, release 2.2
''''''''''''''''''''''''

.. include:: data/liberty_tables_2_2_fast.rst

Limits of this comparison
-------------------------

- In the views as issued with releases 1.0, 1.1 and 2.0, the early
  clock-to-output groups lie only 3 to 27 ps below the late ones, while
  the timer gives 0.30 to 0.42 ns between the latest and earliest path at
  the slow corner (0.14 to 0.19 ns at fast) for ``sym_ready``,
  ``dec_last``, ``s_axi_rdata[12]`` and ``irq``, because their
  clock-to-output arcs lack the block's derates. Those views are
  superseded by views with the derates (``integration.rst``, Views issued
  with releases 1.0, 1.1 and 2.0), so time your interface against these.
- Arcs that are faster in 2.0 or 2.1, arcs worse by 50 ps or less and the
  shift mode were not examined.
- The evidence comes from timer sessions on the views' SPEF, and sign-off's
  own figures for 2.1 were not compared with it.
- ``scripts/compare_liberty.py`` fails on a view whose pins differ from the
  first view's and on an arc missing from any view. It was seen to fail on a
  truncated, an empty and a missing file, a view cut after 21 pins and a view
  without the ``ctl_clk`` minimum period (runs/018).
