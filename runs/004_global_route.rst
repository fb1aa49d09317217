Global-route capacity and the keep-out grid
===========================================

Runs: global route probes on the clock-tree database of run 003 (about
15 s each), then ``make flow-grt`` and ``make flow-route``.

.. list-table::
   :header-rows: 1

   * - adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - gcell edges over capacity
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 448
   * - 0.3 on every layer
     - 292
   * - 0.5 / 0.3 / 0.15 / 0.15
     - 92
   * - 0.5 / 0.25 / 0.15 / 0.05
     - 5
   * - 0.4 / 0.1 / 0.15 / 0.0 (taken)
     - 0

Nearly all the overflow was horizontal, in a strip from x = 600 to 700 um
just west of both engines' bit-slice columns. The nets there are the
outputs of the window-buffer entries: the read multiplexers are not part of
the slice lanes and sit west of the columns, so every entry output crosses
the columns. The detailed router needs little reserve here, and with the
adjustments taken it finished in 7 to 8 s with no violation. The router
still rates the strip at 119% of what it can fill (1.4% of the die). The
lasting fix, placing each bit's read multiplexers in that bit's lane, was
not tried.

The first detailed route left 132 off-grid violations (120 on Metal1, 12 on
TopMetal1)::

  violation type: Off Grid  net:VSS  (1772.1440, 1092.2000) on Metal1

The keep-out side is one fifth of the die height (272.916 um), which put its
inner edges off the 5 nm manufacturing grid, and the grid generator cut the
rails and straps there. ``geometry.tcl`` now moves the inner edges outward
to the grid (the square grows by under 5 nm). The router then reported no
violation.
