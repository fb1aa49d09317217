Liberty views of releases 1.0, 1.1 and 2.0
==========================================

Release 2.0 is the release 1.1 function rebuilt from synthesis at 140 MHz,
with the pins of release 1.0. A chip that has timed its interface against
the 1.0 or 1.1 Liberty views must time it again against the 2.0 views. This
chapter gives the worst arc of each port group and the clocks' minimum
periods in the three releases at each corner, and explains every 2.0 arc
that is worse than the 1.0 arc by more than 50 ps.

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
register paths of the three final layouts in one timer session per release
and corner, with the corner's cell and SRAM libraries, the final netlist,
the view's SPEF and the func constraints, and writes
``build/port_paths/RELEASE_CORNER.log``. The figures below are from both
targets on the layouts of the release 2.0 sign-off (runs/018), at the slow
corner unless a row names another.

The 1.0, 1.1 and 2.0 columns are those of the views as issued, tabulated
in runs/018. Their clock-to-output arcs lack the block's derates
(``integration.rst``, On-chip variation in the Liberty views), so their
early clock-to-output figures lie about 5% above, and their late ones
about 5% below, the figures of views rebuilt with the derates. Every
other figure is the same in both. The 2.1 column gives the views of
release 2.1, which carry the derates, and is filled once 2.1 is laid out.
Compare a 2.1 clock-to-output figure with the 2.0 column only after
taking that 5% into account.

Port groups
-----------

The worst value of each figure in the group, at the smallest index. For a
late figure the worst is the largest, for an early figure the smallest.
The reset pins feed their synchronizers, so their figure is a setup check.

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
   * - ``sym_*``
     - clock to output, late
     - 2.379
     - 2.380
     - 2.866
     -
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 2.364
     - 2.365
     - 2.841
     -
     - ``sym_ready``
   * - ``sym_*``
     - setup
     - 0.785
     - 0.776
     - 0.696
     -
     - ``sym_valid``
   * - ``sym_*``
     - hold
     - 1.266
     - 1.266
     - 1.332
     -
     - ``sym_last``
   * - ``dec_*``
     - clock to output, late
     - 2.494
     - 2.494
     - 2.922
     -
     - ``dec_last``
   * - ``dec_*``
     - clock to output, early
     - 2.364
     - 2.365
     - 2.784
     -
     - ``dec_data[8]``
   * - ``dec_*``
     - setup
     - 0.606
     - 0.606
     - -0.051
     -
     - ``dec_ready``
   * - ``dec_*``
     - hold
     - 1.295
     - 1.308
     - 1.386
     -
     - ``dec_ready``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 2.672
     - 2.677
     - 2.809
     -
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 2.306
     - 2.306
     - 2.476
     -
     - ``s_axi_rdata[16]``
   * - ``s_axi_*``, ``irq``
     - setup
     - -0.262
     - -0.267
     - -0.472
     -
     - ``s_axi_wvalid``
   * - ``s_axi_*``, ``irq``
     - hold
     - 1.391
     - 1.392
     - 1.551
     -
     - ``s_axi_wdata[8]``
   * - ``scan_*``
     - clock to output, late
     - 3.487
     - 3.488
     - 3.562
     -
     - ``scan_out[7]``
   * - ``scan_*``
     - clock to output, early
     - 2.618
     - 2.618
     - 2.571
     -
     - ``scan_out[5]``
   * - ``scan_*``
     - setup
     - -0.607
     - -0.607
     - -0.836
     -
     - ``scan_in[7]``
   * - ``scan_*``
     - hold
     - 1.317
     - 1.317
     - 1.374
     -
     - ``scan_in[2]``
   * - ``core_rst_n``, ``ctl_rst_n``
     - setup
     - 0.399
     - 0.398
     - -0.926
     -
     - ``core_rst_n``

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
   * - ``sym_*``
     - clock to output, late
     - 1.493
     - 1.493
     - 1.789
     -
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 1.489
     - 1.489
     - 1.775
     -
     - ``sym_ready``
   * - ``sym_*``
     - setup
     - 0.476
     - 0.471
     - 0.417
     -
     - ``sym_valid``
   * - ``sym_*``
     - hold
     - 0.804
     - 0.804
     - 0.841
     -
     - ``sym_last``
   * - ``dec_*``
     - clock to output, late
     - 1.558
     - 1.559
     - 1.805
     -
     - ``dec_last``
   * - ``dec_*``
     - clock to output, early
     - 1.477
     - 1.478
     - 1.729
     -
     - ``dec_data[8]``
   * - ``dec_*``
     - setup
     - 0.319
     - 0.319
     - -0.045
     -
     - ``dec_ready``
   * - ``dec_*``
     - hold
     - 0.811
     - 0.818
     - 0.851
     -
     - ``dec_ready``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 1.653
     - 1.664
     - 1.743
     -
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 1.440
     - 1.440
     - 1.548
     -
     - ``s_axi_rdata[16]``
   * - ``s_axi_*``, ``irq``
     - setup
     - -0.199
     - -0.203
     - -0.307
     -
     - ``s_axi_wvalid``
   * - ``s_axi_*``, ``irq``
     - hold
     - 0.879
     - 0.879
     - 0.977
     -
     - ``s_axi_wdata[8]``
   * - ``scan_*``
     - clock to output, late
     - 2.141
     - 2.142
     - 2.193
     -
     - ``scan_out[7]``
   * - ``scan_*``
     - clock to output, early
     - 1.642
     - 1.642
     - 1.589
     -
     - ``scan_out[5]``
   * - ``scan_*``
     - setup
     - -0.426
     - -0.426
     - -0.571
     -
     - ``scan_in[7]``
   * - ``scan_*``
     - hold
     - 0.840
     - 0.840
     - 0.876
     -
     - ``scan_in[3]``
   * - ``core_rst_n``, ``ctl_rst_n``
     - setup
     - 0.204
     - 0.204
     - -0.592
     -
     - ``core_rst_n``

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
   * - ``sym_*``
     - clock to output, late
     - 0.994
     - 0.994
     - 1.187
     -
     - ``sym_ready``
   * - ``sym_*``
     - clock to output, early
     - 0.989
     - 0.989
     - 1.183
     -
     - ``sym_ready``
   * - ``sym_*``
     - setup
     - 0.294
     - 0.291
     - 0.272
     -
     - ``sym_valid``
   * - ``sym_*``
     - hold
     - 0.537
     - 0.537
     - 0.569
     -
     - ``sym_last``
   * - ``dec_*``
     - clock to output, late
     - 1.029
     - 1.029
     - 1.183
     -
     - ``dec_last``
   * - ``dec_*``
     - clock to output, early
     - 0.975
     - 0.975
     - 1.142
     -
     - ``dec_data[14]``
   * - ``dec_*``
     - setup
     - 0.174
     - 0.174
     - -0.035
     -
     - ``dec_ready``
   * - ``dec_*``
     - hold
     - 0.544
     - 0.548
     - 0.556
     -
     - ``dec_ready``
   * - ``s_axi_*``, ``irq``
     - clock to output, late
     - 1.091
     - 1.098
     - 1.155
     -
     - ``s_axi_rdata[12]``
   * - ``s_axi_*``, ``irq``
     - clock to output, early
     - 0.963
     - 0.963
     - 1.037
     -
     - ``s_axi_rdata[16]``
   * - ``s_axi_*``, ``irq``
     - setup
     - -0.142
     - -0.144
     - -0.227
     -
     - ``s_axi_wvalid``
   * - ``s_axi_*``, ``irq``
     - hold
     - 0.596
     - 0.598
     - 0.654
     -
     - ``s_axi_wdata[8]``
   * - ``scan_*``
     - clock to output, late
     - 1.397
     - 1.398
     - 1.437
     -
     - ``scan_out[7]``
   * - ``scan_*``
     - clock to output, early
     - 1.094
     - 1.094
     - 1.028
     -
     - ``scan_out[5]``
   * - ``scan_*``
     - setup
     - -0.331
     - -0.332
     - -0.403
     -
     - ``scan_in[4]``
   * - ``scan_*``
     - hold
     - 0.569
     - 0.569
     - 0.588
     -
     - ``scan_in[3]``
   * - ``core_rst_n``, ``ctl_rst_n``
     - setup
     - 0.117
     - 0.117
     - -0.410
     -
     - ``core_rst_n``

Setup figures fall in 2.0 because the capture registers see the clock later
(see below). At the typical corner 137 arcs and at the fast corner 100 arcs
are worse in 2.0 by more than 50 ps, all of them of the causes below.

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
     -
   * - ``core_clk`` clock tree latency, late
     - slow
     - 1.935
     - 1.935
     - 2.353
     -
   * - ``ctl_clk`` clock tree latency, late
     - slow
     - 1.840
     - 1.847
     - 2.006
     -
   * - ``ctl_clk`` minimum period
     - slow
     - 3.482
     - 6.013
     - 4.329
     -
   * - ``ctl_clk`` minimum period
     - typical
     - 2.179
     - 3.542
     - 2.679
     -
   * - ``ctl_clk`` minimum period
     - fast
     - 1.485
     - 2.221
     - 1.820
     -

The ``ctl_clk`` minimum period is the block's longest ctl_clk
register-to-register path. In every release and corner that path starts at
the reset synchronizer output ``u_ctl_reset.stage2_reg``, passes the
synchronizer's bypass multiplexer and the read-data multiplexer, and ends at
a ``u_registers.s_axi_rdata`` register. In release 1.0 it arrives at
4.951 ns at the slow corner. The release 1.1 ECO routed it through six new
gates (``eco_28338`` to ``eco_28391``, 0.3 to 1.0 ns each) to 7.340 ns. In
release 2.0 it was synthesized again and ends at ``s_axi_rdata[1]`` through
the hold cell ``hold19116`` (``sg13g2_dlygate4sd3_1``, 0.663 ns) at
6.002 ns, with the clock about 0.2 ns later. The timer's
``report_clock_min_period`` on the same layouts reads 0.05 to 0.13 ns more
than the views (3.59, 6.11 and 4.46 ns at slow), because the view sessions
read the flow's libraries and constraints without driving cells. The
minimum period limits neither grade, whose ``ctl_clk`` periods are 17.39
and 14.284 ns.

Arcs worse than release 1.0
---------------------------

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

Limits of this comparison
-------------------------

- In the views as issued with all three releases, the early
  clock-to-output groups lie only 3 to 27 ps below the late ones, while
  the timer gives 0.30 to 0.42 ns between the latest and earliest path at
  the slow corner (0.14 to 0.19 ns at fast) for ``sym_ready``,
  ``dec_last``, ``s_axi_rdata[12]`` and ``irq``, because their
  clock-to-output arcs lack the block's derates. Those views are
  superseded by views with the derates (``integration.rst``, Views issued
  with releases 1.0, 1.1 and 2.0), so time your interface against these.
- Arcs that are faster in 2.0, arcs worse by 50 ps or less and the shift
  mode were not examined.
- ``scripts/compare_liberty.py`` fails on a view whose pins differ from the
  first view's and on an arc missing from any view. It was seen to fail on a
  truncated, an empty and a missing file, a view cut after 21 pins and a view
  without the ``ctl_clk`` minimum period (runs/018).
