First synthesis at W = 16
=========================

Run: ``make synth`` on the RTL of commit 7e91321 (slow-corner library and
SRAM views, tech LEF wire estimate, registers kept, 8 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synth_cells)
     - 35,544
   * - logic cells without 1,450 buffers and 10 ties
     - 34,084
   * - flip-flops, clock gates, macros
     - 7,602, 66, 8
   * - cell area, macro area
     - 637,471 um2, 721,158 um2
   * - worst slack, ideal clocks, before repair
     - -0.406 ns (total -1.977 ns)

The worst path runs from engine 0's soft-output stage-4 register
``scaled[3][1]`` through normalization, scaling and saturation into the
crossbar write register ``ram_write_data`` (27 cells). This is the stage
that has the seventh edge in reserve, so it can be split if placement does
not close it. The add-compare-select loops had +1.09 ns.

Decision: the window length stays at 16. Each row of W adds about 235
cells to an engine, so 16 is the nearest to the planned 33,000 cells, and
the count is 3.3% above it. The specification's planned size was
corrected. The sign-off size check (``signoff --only size``) gave the same
counts.
