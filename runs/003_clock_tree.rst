Clock tree: buffer distance, memory branches and clock balance
==============================================================

Runs: ``make flow-cts`` on the placement of run 002 (RTL of 7e91321, 8
threads), slack from the flow's placement-based estimate.

With ``CTS_BUF_DISTANCE = 160`` the tree builder put a buffer at least
every 160 um along each branch. The ``core_clk`` pin is on the south edge,
so registers 2 to 3 mm away got 20 and more levels in series::

  CTS-0017 Max level of the clock tree: 33
  CTS-0901 core_clk latency 2268.3 - 3492.3 ps, skew 1224.0 ps, 2,361 clock buffers

Leaving the distance unset (``CTS_CLUSTER_SIZE = 8`` kept for the fanout
limit) let the builder space its own buffers.

In the stock tree the memories' clock pins landed wherever clustering put
them (0.92 to 1.57 ns) against 1.65 to 1.94 ns at their capture registers,
and ``ctl_clk``'s registers saw their clock 1.4 ns ahead of ``core_clk``'s
although the two are timed as one synchronous pair. ``clock_branches.tcl``
now gives each memory one ``sg13g2_buf_8`` that drives the memory's clock
pins and its capture registers, and ``cts_repair.tcl`` adds delay stages at
the ``ctl_clk`` root until the mean register arrivals match within 0.05 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - buffer distance 160
     - unset
     - unset, memory branches, balanced
   * - tree levels
     - 22 to 33
     - 5 to 11
     - 5 to 11
   * - core_clk latency (ns)
     - 2.27 to 3.49
     - 0.88 to 1.85
     - mean 1.93
   * - ctl_clk mean arrival (ns)
     -
     - 0.45
     - 1.96 (15 stages)
   * - hold buffers after the tree
     - 661
     - 124
     - 201
   * - worst setup after the tree (ns)
     - +0.33
     - +1.39
     - +1.54

After routing, sign-off read mean arrivals of 1.877 ns (``core_clk``) and
2.011 ns (``ctl_clk``) at the slow corner, a port skew of 0.145 ns against
the limit of 0.5 ns and a clock slew of 76 ps at typical (limit 150 ps).
The memory clock pins still arrive 0.3 to 0.8 ns ahead of their capture
registers, which the read paths gain from.
