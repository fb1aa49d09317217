Microarchitecture
=================

The RTL is in ``rtl/``, one module per file. Module names start with
``tcd_``, and the instance names below are fixed, because the floorplan,
the bit-slice script and the sign-off configuration find cells by them.
Every signal below is in the core_clk domain unless it says otherwise. A
"pulse" is high for exactly one core_clk cycle. "Cycle n" is the cycle that
ends at clock edge n, so a register loaded from a value presented in cycle
n shows it in cycle n + 1.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_core_reset``, ``u_ctl_reset``
     - ``tcd_reset_sync``
     - two-stage reset synchronizers (synchronous reset of port and crossing registers) and a third register for the asynchronous clear of the rest, bypassed in scan mode
   * - ``u_load``
     - ``tcd_load``
     - symbol stream into the four symbol RAMs
   * - ``u_symbol_ram_natural0/1``, ``u_symbol_ram_interleaved0/1``
     - ``tcd_symbol_ram``
     - wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist with its capture register
   * - ``u_engine0``, ``u_engine1``
     - ``tcd_engine``
     - one max-log-MAP engine each (parameter ``ENGINE``)
   * - ``u_engine0.u_nii_ram``, ``u_engine1.u_nii_ram``
     - ``tcd_nii_ram``
     - wrapper of RM_IHPSG13_1P_64x64_c2_bm_bist
   * - ``u_crossing``
     - ``tcd_metric_crossing``
     - the words ``F[c]`` and ``B[c]`` between the engines
   * - ``u_crossbar``
     - ``tcd_crossbar``
     - interleaver addresses and the 2x2 routes into the extrinsic RAMs
   * - ``u_extrinsic_ram0/1``
     - ``tcd_extrinsic_ram``
     - wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist with its capture register
   * - ``u_output``
     - ``tcd_output``
     - hard decisions out on ``dec_``
   * - ``u_control``
     - ``tcd_control``
     - frame sequencing, core-held status and counters
   * - ``u_registers``
     - ``tcd_registers``
     - AXI4-Lite slave and register file (ctl_clk)

Inside the units, the interleaver address logic stands in
``u_crossbar.u_read_interleaver``, ``u_crossbar.u_write_interleaver`` and
``u_load.u_deinterleaver``. Each reset synchronizer's scan bypasses are
the library multiplexers ``u_sync_bypass`` (synchronous reset, after
``stage2_reg``) and ``u_scan_bypass`` (asynchronous clear, after
``clear_reg``).

The registers that take their reset through D leave reset one edge before
the rest of their domain. At that edge their next state depends only on
registers that are still cleared, such as ``u_load.frame_loaded`` in front
of ``u_control.decoding``, so each of them leaves reset in its idle state
and no unit starts while its neighbours are still held.

Bit-sliced registers
--------------------

The floorplan places three register groups of each engine in one column
per metric bit and finds them by these names (``E`` engine, ``S`` state,
``R`` window row, ``G`` branch index ``2d + p``, ``B`` bit):

.. list-table::
   :header-rows: 1

   * - group
     - register name
     - width
   * - state metrics
     - ``u_engineE.u_forward.g_state[S].state_metric[B]`` and ``u_engineE.u_backward.g_state[S].state_metric[B]``
     - S 0 to 7, B 0 to 8
   * - forward-metric window buffer
     - ``u_engineE.u_alpha_buffer.g_row[R].g_field[S].entry[B]``
     - S 1 to 7 (state 0's difference is always zero), B 0 to 8, 1,008 bits
   * - branch-metric window buffer
     - ``u_engineE.u_gamma_buffer.g_row[R].g_field[G].entry[B]``
     - G 0 to 7, B 0 to 6 (magnitudes 0 to 79), 896 bits

Shared definitions (window length ``WINDOW``, frame size, widths) are in the
package ``tcd_pkg`` (``rtl/tcd_pkg.sv``). No module takes a parameter from
its parent except ``ENGINE``.

Memory wrappers
---------------

Each wrapper ties the BIST inputs to zero, ``A_DLY``/``B_DLY`` to one and
the bit masks to all ones, and holds a capture register that samples the
macro's read data on every clock edge. The macro holds its output from one
read to the next, so ``read_data`` still changes only after reads. The
capture register is the first and only load of the macro's
``A_DOUT``, so that it can sit at the macro's pins.

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - read latency
   * - ``tcd_symbol_ram``
     - ``clk``, ``read``, ``write``, ``address[8:0]``, ``write_data[31:0]``, ``read_data[31:0]``
     - request in cycle n, ``read_data`` valid in cycle n + 2 and held until the next read
   * - ``tcd_extrinsic_ram``
     - ``clk``, ``read``, ``read_address[8:0]``, ``read_data[31:0]`` (port A), ``write``, ``write_address[8:0]``, ``write_data[31:0]`` (port B)
     - as above
   * - ``tcd_nii_ram``
     - ``clk``, ``read``, ``write``, ``address[5:0]``, ``write_data[63:0]``, ``read_data[63:0]``
     - as above

A symbol RAM never gets a read and a write in one cycle. The load unit
writes only while no engine reads.

Engine interface (``tcd_engine``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock (gated inside the engine), synchronized reset, clock-gate test enable
   * - ``half_start``
     - in
     - pulse: start half-iteration ``half_index``
   * - ``half_index[3:0]``
     - in
     - 0 to 11, stable from ``half_start`` to ``half_done``
   * - ``half_done``
     - out
     - pulse, in the cycle of the engine's last extrinsic write request
   * - ``symbol_read``, ``symbol_address[8:0]``
     - out
     - read of the engine's symbol RAM at local offset ``symbol_address``
   * - ``symbol_data[31:0]``
     - in
     - captured RAM data, valid two cycles after the request
   * - ``apriori_read``, ``apriori_offset[8:0]``
     - out
     - read of the a priori values of local offset ``apriori_offset``
   * - ``apriori_data[27:0]``
     - in
     - ``X[d]`` for d = 0 to 3 (7 bits each, d = 0 lowest), valid three cycles after the request
   * - ``extrinsic_write``, ``extrinsic_offset[8:0]``
     - out
     - write request for local offset ``extrinsic_offset``, driven from registers
   * - ``extrinsic_data[29:0]``
     - out
     - the word of that offset (bits 29 to 0 of the stored word), combinational from the engine's last pipeline registers
   * - ``alpha_end_valid``, ``alpha_end[63:0]``
     - out
     - pulse: normalized ``alpha`` at the boundary after offset 511
   * - ``beta_start_valid``, ``beta_start[63:0]``
     - out
     - pulse: normalized ``beta`` at the boundary before offset 0
   * - ``alpha_init[63:0]``
     - in
     - engine 1's forward start word ``F[c]`` (zero in half-iterations 0 and 1), stable for the half-iteration
   * - ``beta_init[63:0]``
     - in
     - engine 0's last-window start word ``B[c]`` (zero in half-iterations 0 and 1), stable for the half-iteration

The engine reads its symbol RAM (natural order for constituent 0,
interleaved order for 1; the top selects the RAM) and its a priori values
once per offset, in increasing offset order, and forces the a priori to
zero in half-iteration 0. Both engines run the same schedule, so in any
cycle their a priori reads carry the same offset, and so do their
extrinsic writes. The crossbar relies on that, and an assertion in the
crossbar checks it.

Engine 0 ignores ``alpha_init`` and engine 1 ignores ``beta_init``. The
NII RAM address of window ``w`` of constituent ``c`` is ``c * NW + w``.

Soft-output pipeline
--------------------

Counted in clock edges after the edge that loads the backward state-metric
register with ``beta[x + 1]``:

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 1
     - beta staging (differences from state 0), with ``alpha[x]`` and ``G(x)`` from the window buffers
   * - 2
     - 32 transition sums
   * - 3
     - two levels of pairwise max
   * - 4
     - ``L(d)`` and ``E(d)``; ``extrinsic_write`` and ``extrinsic_offset``
   * - 5
     - crossbar write register at the RAM pins (normalization, scaling, saturation, decision and route select in front of it)
   * - 6
     - the RAM samples the write

The limit is seven edges. An assertion in the engine checks the distance
for every offset.

Crossbar (``tcd_crossbar``)
---------------------------

For constituent 0 engine ``e`` reads and writes extrinsic RAM ``e`` at
address ``t``. For constituent 1 both engines use ``q = pi(t)``: engine 0
goes to RAM ``q[9]`` and engine 1 to the other RAM, both at address
``q[8:0]``. The read request of cycle n is registered at edge n into the
RAM's port A address (the macro samples it at edge n + 1, the capture
register at edge n + 2), and the route select is delayed to match, so that
``apriori_data`` is valid in cycle n + 3. The write request of cycle n is
registered at edge n into the RAM's port B, and the macro samples it at
edge n + 1. A read request in any cycle after the last write request of a
half-iteration therefore sees that write.

The output unit reads through the crossbar too (``output_read``,
``output_position[9:0]`` in natural order, ``output_decision[1:0]`` valid
three cycles later). It reads only while no half-iteration runs.

Metric crossing (``tcd_metric_crossing``)
-----------------------------------------

It holds ``F[0]``, ``F[1]``, ``B[0]`` and ``B[1]``. Engine 1's
``beta_start`` arrives early in the half-iteration, while engine 0 still has
to read the old ``B[c]``, so it waits in a staging register and is written
into ``B[c]`` on ``half_done``. Engine 0's ``alpha_end`` is staged the same
way, which keeps ``alpha_init`` stable for the whole half-iteration. Both
outputs read zero in half-iterations 0 and 1.

Frame control (``tcd_control``)
-------------------------------

The load unit fills the symbol RAMs when ``CTRL.enable`` is set and the
RAMs hold no frame. Decoding starts once a frame is loaded and the last
beat of the previous frame has been accepted on ``dec_``. Half-iteration
``h + 1`` starts in the cycle after ``half_done`` of ``h``. When the
twelfth half-iteration ends, the symbol RAMs are free for the next load and
the output unit starts.
