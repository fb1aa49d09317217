Madrone-TCD specification
=========================

Madrone-TCD is the turbo-TCM decoder of the return link in the regenerative
satellite modem. The modem has one decoder, which serves the return-link
carriers in turn. It takes a frame of 1,024 8-PSK symbols as distance
metrics, decodes it in six iterations and sends the 2,048 decided
information bits on. The block is hardened on IHP SG13G2 as one hard macro
of about 34,000 standard cells and eight SRAM macros, at 115 MHz. It is
placed flat, so its own timing is the flat timing and no level below it
has a budget of its own.

Each symbol carries two information bits and one parity bit. Even symbols
carry the parity of constituent encoder 1 and odd symbols that of encoder
2. Both encoders are the same 8-state recursive systematic code, and
encoder 2 sees the symbols through the quadratic permutation
``pi(x) = (31 x + 64 x^2) mod 1024``, which maps even positions to even
ones. You find the arithmetic, bit for bit, in ``algorithm.rst``, the
modules, instance names and unit interfaces in ``microarchitecture.rst``,
and what is seen at the ports and registers in ``interface.rst``. This
chapter sets the targets and derives the budgets, the floorplan, the clocking
and the power grid from them.

The decoder is a parallel max-log-MAP decoder with two engines, each of
which owns half the frame. It uses forward-backward scheduling, a scaled
extrinsic and next-iteration initialization of the backward recursions,
the three fixed choices of "Architectural Comparison Model for
Area-Efficient PMAP Turbo-Decoders", Section II-A. The scaling factor is
3/4, rounded toward minus infinity. Each engine works window by window, as
in the sliding-window decoding of "FPGA Implementation of Turbo Decoder for
IDMA Scheme" (section Decoding Process Using Sliding Window), and its soft
output is pipelined behind the state-metric loop, as in the pipelined LLR
computation unit of the same paper (section LLR Computation Unit).

Targets
-------

Timing targets hold at the slow corner with on-chip variation. Hold is
checked at the slow and the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - ``core_clk``
     - 115 MHz (8.695 ns), the channelizer's sample clock divided by four
   * - ``ctl_clk``
     - 57.5 MHz (17.390 ns), from the same source, rising edges aligned with every second ``core_clk`` rising edge
   * - clock uncertainty
     - 250 ps for setup and 50 ps for hold, in every mode
   * - on-chip variation
     - 5% derate, early and late, on cells and nets
   * - corners
     - slow 1.08 V 125 C (setup and hold), typical 1.2 V 25 C (power and IR drop), fast 1.32 V -40 C (hold)
   * - modes
     - ``func``, and ``shift`` (scan shift and capture at 25 MHz). Full scan, with clock gates on both engines.
   * - port budgets
     - see the table below
   * - outline
     - a rectangle 1.5 times as wide as it is tall, at 54% starting utilization, fixed at RTL freeze
   * - keep-out
     - a square at the northeast corner, one fifth of the block height on a side, for the chip's process and temperature monitor. No cells and no routing below TopMetal2.
   * - layers
     - Metal1 to TopMetal1 for signals and supply. TopMetal2 belongs to the chip.
   * - static IR drop
     - at most 3% per rail
   * - throughput
     - a frame in at most 7,600 ``core_clk`` cycles, load and six iterations included (31 Mb/s)
   * - bit slices
     - no scripted register outside its column after routing
   * - size
     - about 33,000 standard cells planned, corrected to about 34,000 logic cells at W = 16 (see Size and outline)

The kit's SRAM macros have no fast view at -40 C. The fast corner
therefore takes their 1.32 V -55 C Liberty with the cells' 1.32 V -40 C
Liberty, which is the nearest pair the kit offers.

The port budgets hold in both modes. Minimum input and output delays are
0 ns, every input is driven by ``sg13g2_buf_4``, and the load stands for
the capacitance outside the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - input delay
     - output delay
     - load
   * - symbols
     - west, mid-height
     - ``sym_valid``, ``sym_ready``, ``sym_data[31:0]``, ``sym_last``
     - core_clk
     - 3.8 ns
     - 3.8 ns
     - 10 fF
   * - decisions
     - east, on the centre line
     - ``dec_valid``, ``dec_ready``, ``dec_data[15:0]``, ``dec_last``
     - core_clk
     - 3.3 ns
     - 3.3 ns
     - 20 fF
   * - control
     - north, west of the keep-out
     - ``s_axi_*``, ``irq``, ``ctl_clk``, ``ctl_rst_n``
     - ctl_clk
     - 8.3 ns
     - 8.3 ns
     - 20 fF
   * - scan
     - south, east of the NII RAM
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``, ``core_clk``, ``core_rst_n``
     - the chain's clock
     - 30% of the period
     - 30% of the period
     - 20 fF

``sym_ready`` gets the same 3.8 ns as the symbol inputs because the
demodulator abuts the block. The scan pins keep their budget in ``func``
as well (2.6 ns against ``core_clk``, 5.2 ns against ``ctl_clk``, 12 ns in
``shift``), so that every port that can change in a mode has a setup and a
hold check in that mode (DR-6). ``scan_mode`` is static and held by case
analysis in every mode, and ``scan_en`` is held low in ``func``. In
``shift``, ``scan_en`` is free and timed as data to every scan enable and
clock-gate test enable.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``u_load``
     - core
     - accepts the symbol stream and writes each symbol at its natural address and at ``pi_inv`` of it into the four symbol RAMs
   * - ``u_engine0``, ``u_engine1``
     - core, gated
     - branch metrics, forward and backward state metrics, window buffers, soft output and NII RAM of one half of the frame
   * - ``u_crossing``
     - core
     - the forward and backward metric words that cross between the engines
   * - ``u_crossbar``
     - core
     - interleaver addresses and the 2x2 routes between the engines and the extrinsic RAMs
   * - ``u_output``
     - core
     - reads the decisions in natural order and packs eight per ``dec_data`` beat
   * - ``u_control``
     - core
     - frame sequencing, half-iteration and window counters, core-held status
   * - ``u_registers``
     - ctl
     - AXI4-Lite slave, register file and interrupt
   * - ``u_core_reset``, ``u_ctl_reset``
     - own
     - reset synchronizers

The radix-4 state-metric update closes in one cycle by construction. Its
loop is the add, the four-way compare-select and the 9-bit modulo wrap for
eight states. The compare-select uses the parallel form (six comparisons
of the four candidates at once), estimated at about 6.2 ns at the slow
corner against 8.1 ns for a two-level tree (estimate from cell delays, to
be replaced by the first synthesis). The state-metric registers drive only
their add-compare-select units and one staging register each. The window
buffers and the soft output take their metrics from the staging registers,
so that the loop carries no extra fan-out.

The soft-output pipeline counts six clock edges from the backward
state-metric register to the extrinsic RAM's write edge, against a limit of
seven, and an assertion in the engine checks it for every offset (DR-2).
Both engines run the same schedule, and ``pi(x + 512) = pi(x) + 512`` mod
1024, so at every local offset the two engines address the same word in
opposite extrinsic RAMs. The crossbar is therefore free of conflicts.

Memories
--------

Every macro sits behind a wrapper module, which ties the BIST inputs off,
``A_DLY`` and ``B_DLY`` high and the bit masks to ones, and holds the
capture register of the read data.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - used
     - use
   * - ``u_symbol_ram_natural0/1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 512 x 32
     - symbols 0 to 511 and 512 to 1023 in natural order
   * - ``u_symbol_ram_interleaved0/1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 512 x 32
     - the same symbols in interleaved order
   * - ``u_extrinsic_ram0/1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 512 x 30
     - extrinsics and decision of natural positions 0 to 511 and 512 to 1023. Port A reads and port B writes.
   * - ``u_engine0/1.u_nii_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 2 x ceil(512/W) x 64
     - NII words, 8 states of 8 bits, one per window end and constituent

The NII RAM holds 64 words, so W must be at least 16. Each symbol RAM has
one writer (the load unit) and one reader (its engine), never in the same
cycle. Each extrinsic RAM gets at most one read and one write per cycle,
and within a half-iteration the read and the write address differ, because
``pi mod 512`` is a bijection on 0 to 511.

SRAM read budget
~~~~~~~~~~~~~~~~

The access times below are the ``A_DOUT`` ``cell_rise`` table of each
macro's slow-corner Liberty in the kit
(``RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib``,
``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib``), read along its
first row (clock transition 8 ps) from 0.8 fF to 64 fF of output load. The
``cell_fall`` tables are lower. The capture register's setup is the
largest value of the ``setup_rising`` tables of ``sg13g2_sdfrbpq_1`` pin D
in ``sg13g2_stdcell_slow_1p08V_125C.lib`` for data transitions up to
0.08 ns, which covers the macro's output transition at 10 fF.

.. list-table::
   :header-rows: 1

   * - ns
     - 1P 512x32
     - 2P 512x32
     - 1P 64x64
   * - access, slow corner
     - 6.38 to 6.52
     - 6.56 to 6.70
     - 5.15 to 5.29
   * - upper value with 5% late derate
     - 6.85
     - 7.03
     - 5.56
   * - period less setup uncertainty (8.695 - 0.25)
     - 8.445
     - 8.445
     - 8.445
   * - setup of the capture register
     - 0.36
     - 0.36
     - 0.36
   * - slack left for the wire and the clock skew
     - 1.24
     - 1.05
     - 2.53

A gate or two of logic would take most of the two-port RAM's margin, so
every RAM output is captured by a register placed at the macro's pins, with
nothing in front of it. The capture registers take the macro's own clock
branch, so that the derate acts only on the short part of the clock path
that the macro and its register do not share. The access time rises with the clock transition at the macro.
At 0.35 ns and 10 fF the two-port table gives 6.67 ns, still inside the
upper value above, so the clock tree must keep the transition at every
macro clock pin under 0.35 ns.

Hold into the RAM inputs is larger at the slow corner than at the fast one.
The ``hold_rising`` tables of the two-port macro give up to 1.06 ns at the
slow corner and 0.43 ns at the fast corner for transitions up to 0.11 ns,
against a clock-to-output of about 0.44 ns and 0.20 ns of
``sg13g2_sdfrbpq_1`` at 23 fF. About 0.6 ns of delay must therefore go into
each of the 430 or so driven RAM inputs, and hold repair runs at both
corners. The channels beside the macro pins leave room for these cells.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``ctl_clk``
     - ``scan_mode``
     - ``scan_en``
     - resets
   * - ``func``
     - 8.695 ns
     - 17.390 ns
     - 0
     - 0
     - through the synchronizers
   * - ``shift``
     - 40.0 ns
     - 40.0 ns
     - 1
     - free (1 to shift, 0 to capture)
     - pins drive the flip-flops directly

Both clocks are defined on their ports with the same waveform origin, so
each rising edge of ``ctl_clk`` coincides with every second rising edge
of ``core_clk``. Paths between the two clocks are timed as synchronous paths.
A path from either clock to the other gets one ``core_clk`` period in the
worst case. These paths carry a further 100 ps of setup and hold
uncertainty, which is the skew the chip may leave between the two clock
pins (see ``integration.rst``). No multicycle path and no false path is
planned inside a clock.

Nothing crosses between the domains as a one-cycle pulse. A command from
the register file is a level request that the core acknowledges with a
level, and status crosses as levels or as sticky bits that the ctl side
clears through the same handshake. Each side treats the other side's reset
values as an idle request.

The clock tree builds one tree for each clock and balances the
``ctl_clk`` tree against the ``core_clk`` tree. Each engine's clock passes
through one clock gate, and each window-buffer row has a gate of its own.
The gates are ``sg13g2_slgcp_1`` behind a wrapper and take ``scan_en`` on
their test enable.

Reset scheme
~~~~~~~~~~~~

Each reset pin drives only the D input of the first stage of a two-stage
synchronizer clocked by its own domain's clock (DR-5). The second stage's
output resets, through their D inputs, the registers that drive a port or
a level to the other domain (DR-11). Timing analysis checks a clear pin's
recovery and removal but does not trace the clear through to Q, so a port
or crossing register with an asynchronous clear would change on a path
that no check covers. With the reset in D, both reset edges of every port
and every crossing level are ordinary setup and hold paths. A register
after the second stage delays the domain reset by one edge and drives the
asynchronous clear of every other flip-flop, so the logic behind a port
enters reset only after the port has stopped offering transfers. A
domain's ports therefore enter and leave reset at the third rising edge
after the pin changes. The rest of the domain is cleared just after that
edge and released one edge later. A reset
of one domain cannot disturb the other domain or a neighbour of the block.
Both clocks must run while a reset pin is low.

These registers take the reset through D:

.. list-table::
   :header-rows: 1

   * - domain
     - registers
   * - ``ctl_clk``
     - every AXI ready, valid and response register, ``s_axi_rdata``, ``irq``, ``enable``, ``clear_request``, and in release 1.1 ``clear_frame_done`` and ``clear_sym_error``
   * - ``core_clk``
     - ``sym_ready`` with the load position and frame flag behind ``busy``, ``dec_valid``, ``dec_data``, ``dec_last``, ``sending``, ``decoding``, ``frame_done``, ``clear_ack``, ``FRAME_COUNT``, ``ERROR_COUNT``, and in release 1.1 ``sym_error``

The scan outputs carry no function in ``func``. In ``shift``, where the
tester strobes them, every chain must end on a register without a reset,
so that neither a register nor a reset pin reaches a scan output through
a clear pin.

The path from each pin to its first stage is bounded to one period of that
stage's clock, with the synchronizer as the written reason. In scan mode
(``scan_mode = 1``) the reset pins replace the synchronized resets, and the
sign-off configuration lists the reset crossings for ``func`` and gives
``shift`` its own entry (DR-7).

A reset of the core domain alone drops the frame in progress and holds
``sym_ready`` and ``dec_valid`` low until its release. A reset of the ctl
domain alone holds every AXI ready and valid low and returns ``CTRL`` to
zero, so the core finishes the frame in progress and then stops. The
status that the core holds survives a ctl reset (DR-8). ``interface.rst``
(Resets) gives the full outcome of each case, which the testbench checks.

Scan
~~~~

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq``). There are eight
chains, chains 0 to 6 on ``core_clk`` and chain 7 on ``ctl_clk``. No chain
crosses a clock. The chains are stitched by placement. The stitch keeps
each reset synchronizer as one segment in D order (first stage into
second) and never ends a chain on a first stage (DR-7). Chains 0 to 6 are
balanced to within one flip-flop. The routed netlist of commit 0d06956
gives seven core chains of 1,056 to 1,057 flip-flops and one ctl chain of
132 (``make scan-shift-routed``, runs/011).

``scan_en`` reaches 7,596 scan and test enables (7,600 in release 1.1 and
the 140 MHz grade) through a tree of buffers. Its pin has a buffer of its
own (``eco_scan_en*``), which an ECO on each release's routed database
adds, together with a further buffer before any scan enable that the pin
reached directly and that is short of hold (DR-6, runs/025).

Cycle budget
------------

A half-iteration costs the engine's sub-frame plus one window, as in the
throughput model of "Architectural Comparison Model for Area-Efficient
PMAP Turbo-Decoders", Section II-D, for 12 half-iterations. One 8-PSK
symbol is one radix-4 trellis step, so an engine takes one symbol per
cycle. The forward recursion of window w+1 runs while the backward
recursion and soft output of window w run.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - load, one symbol per cycle
     - 1,024
   * - forward steps of one half-iteration
     - 512
   * - backward recursion of the last window
     - W
   * - fill: RAM read, capture, crossbar, branch metric
     - 5
   * - drain: backward register to the last RAM write, at the limit of seven edges
     - 7
   * - turnaround to the next half-iteration
     - 1
   * - one half-iteration
     - 512 + W + 13 (541 at W = 16)
   * - 12 half-iterations
     - 6,300 + 12 W (6,492 at W = 16)
   * - frame sequencing
     - about 10 (estimate)
   * - frame interval
     - 7,334 + 12 W (7,526 at W = 16), limit 7,600
   * - measured at W = 16
     - half-iteration 537 cycles from start to last write request, 538 with the turnaround; frame interval 7,488 (testbench workload run)

The output of a frame (1,024 cycles, one decision read per cycle) runs
while the next frame loads. The next frame's first half-iteration starts
once that frame is loaded and the last beat of the previous frame has been
accepted. The frame sequencing
covers the start of the load, the output's last beat and the start of the
first half-iteration.

The limit gives ``12 W <= 266``, so W can be at most 22, which leaves two
cycles (7,598). W of 23 or 24, which the requirements also allow, would need
a shorter fill or drain, and none is planned. The NII RAM sets the lower
bound of 16. The testbench's workload run measures the interval and prints
``FIGURE frame_cycles N`` (sign-off figure ``bench_frame_cycles``).

Size and outline
----------------

The plan's estimates were made from the register count and the library's
cell areas. Synthesis of the frozen RTL at W = 16 (``make synth`` on commit
9bf1ed0, slow-corner library, registers kept) replaced them, and the
floorplan script derives the outline from that netlist. The first synthesis
(runs/001) had 74 more flip-flops, which nothing read and which the RTL no
longer holds.

.. list-table::
   :header-rows: 1

   * - item
     - plan estimate
     - synthesis and floorplan of the frozen RTL
   * - flip-flops
     - about 6,700
     - 7,528 (window buffers 2 x 1,008 and 2 x 896, stored narrower than planned)
   * - standard cells
     - about 29,000
     - 35,294, of which 33,867 logic cells without buffers and ties
   * - clock gates
     - 2 + one per window-buffer row
     - 66
   * - cell area, flip-flops counted as scan flip-flops
     - about 0.66 mm2
     - 0.742 mm2
   * - macro area
     - 0.721 mm2
     - 0.721 mm2
   * - core at 54%
     - about 2.56 mm2
     - 2.71 mm2
   * - die at 1.5 to 1
     - about 1,958 x 1,306 um
     - 2,041.44 x 1,364.58 um, 2,785,708 um2 (ratio 1.496, starting utilization 53.95%)
   * - keep-out
     - about 261 um square
     - 272.92 um square at the northeast corner

The reset change of DR-11 (commit fbdd620) adds two delay registers and
the reset gating in D, for 35,256 cells, 33,973 logic cells and 7,530
flip-flops (runs/010). The outline stays as frozen, at 53.91% starting
utilization.

Starting utilization is the area of the synthesized cells, with every
flip-flop counted at the area of the scan flip-flop that replaces it, plus
the area of the macros, over the core area including the keep-out. The
outline is fixed at RTL freeze and then joins the sign-off limits.

The window length is set within 16 to 22 to come nearest the planned size
while the frame interval stays within 7,600 cycles. Each row of W adds
about 235 cells to each engine (engine synthesized alone at W = 16 and 22),
so the smallest window, W = 16, is nearest: its 33,867 logic cells are 2.6%
above the planned 33,000. The planned size is therefore corrected to about
34,000 logic cells at W = 16. Nothing is padded or cut (DR-15).

W is raised above 16 only for a shown decoding need, not to reach a cell
count. The measured frame interval at W = 16 leaves 112 of the 7,600
cycles, and each pipeline stage that layout may add to the fill or the
drain costs 12 cycles a frame, so nine such stages fit without touching
the window length or the outline.

Cell counts
~~~~~~~~~~~

Three counts are used for the same netlist. The synthesized count is every
standard cell that synthesis writes, without the macros, and is the figure
that the sign-off size check holds to the specification. The logic count
leaves out the buffers and tie cells of synthesis, which the layout removes
or replaces. The layout count is every standard cell of the final database
without fill. The table gives what each step of the layout adds or removes
(``make cell-counts``, which classes the cells of every stage database by
name and master, on the release layout of runs/013).

.. list-table::
   :header-rows: 1

   * - step
     - class
     - cells
   * - synthesis
     - flip-flops 7,530, clock gates 66, buffers 1,273, tie cells 10, inverters 5,088, other logic 21,289
     - 35,256
   * -
     - logic count (without the buffers and tie cells)
     - 33,973
   * - floorplan
     - scan: every flip-flop swapped in place for a scan flip-flop
     - 0
   * - floorplan to placement
     - tie cells split to their loads and merged again
     - +2,387
   * -
     - synthesis buffers and inverters removed
     - -1,611
   * -
     - port buffers, of which 16 on the scan ports
     - +167
   * -
     - timing repair buffers
     - +4,903
   * -
     - slew, capacitance and fanout repair buffers
     - +888
   * - clock trees
     - tree buffers 1,262, SRAM branch buffers 8, ctl_clk delay chain 14
     - +1,284
   * - repair after the trees
     - hold buffers +200, timing repair buffers -80, restructured gates +303, other repair buffers -232, logic and inverters -409, one port buffer -1
     - -219
   * - repair at global route
     - hold buffers +170, slew and capacitance buffers +225
     - +395
   * - ECO on the routed block
     - nothing violated
     - 0
   * - layout count
     - standard cells without fill (plus the eight SRAM macros)
     - 43,450
   * - fill
     - fill cells (no decap, tap or antenna cells)
     - +95,386
   * - final
     - standard cells with fill
     - 138,836

The figure of 43,407 placed cells in runs/005 is the layout count of an
earlier layout (RTL before DR-11), whose databases were not kept.

The RTL is frozen at commit 9bf1ed0, and with it the outline: a die of
2,041.44 x 1,364.58 um (2,785,708 um2). A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

Floorplan
---------

Data flows from west to east. Symbols enter on the west edge, the engines
fill the middle and the decisions leave on the east edge. Engine 1 is the
mirror image of engine 0 about the horizontal centre line.

.. code-block:: text

     y=1306 +-----------+----------------------------+---------------+-------+
            | int1   (S)| NII1 RAM (pins S)          | registers,    | keep- |
            |  channel B|                            | soft output 1 | out   |
            | nat1   (N)| engine 1                   +---------------+-------+
     sym -> |           |                            | EXT1 RAM (pins S)     |
            | load unit | - - - - centre line - - - -| crossbar, output      | -> dec
            |           |                            | EXT0 RAM (pins N)     |
            | int0   (S)| engine 0                   |                       |
            |  channel A|                            | soft output 0         |
            | nat0   (N)| NII0 RAM (pins N)          |                       |
     y=0    +-----------+----------------------------+-----------------------+
           x=0        ~440                         ~1238                   ~1958

The coordinates are estimates that follow the outline estimate.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west column (about 440 um)
     - Each engine's two symbol RAMs face each other across a channel of about 100 um, which holds their capture registers, the engine's input select and the load unit's write registers. The load unit sits between the two pairs, at the symbol pins.
   * - middle column (about 800 um)
     - Engine 0 in the south half and engine 1 in the north half, with their branch metrics, both recursions, the bit-sliced window buffers and the staging registers. Each NII RAM runs along the die edge with its pins toward its engine. Each engine's data flows from west (branch metrics) to east.
   * - east column (about 720 um)
     - The two extrinsic RAMs face each other across a channel on the centre line, which holds their capture registers, the crossbar and the output unit, so the crossbar reaches both banks and both engines equally. The soft-output unit of engine 0 sits south of EXT0, and that of engine 1 north of EXT1 beside the register block (DR-9).

The soft-output units stand in the east column because the middle column
alone would start at about 65% density and reach about 75% after the
clock tree and repair, which puts the bit slices at risk (DR-9). Their
inputs, about 210 signals of alpha, gamma and beta staging, cross from the
middle column in one register stage.

Macros keep the orientation R0 (pins on the south edge) or MX (pins on the
north edge), since their Metal2 signal pins and Metal4 supply pins are
vertical. The floorplan script places every macro and every pin group by
a query on instance and port names. Signal pins are on Metal3 on the west
and east edges and on Metal2 on the north and south edges. Signals route
on Metal2 to Metal5, and TopMetal1 carries only the grid. The control
pins sit on the north edge above the register block, between the middle
column and the keep-out, and the scan and ``core_clk`` pins on the south
edge of the east column.

The keep-out is a placement and routing blockage from Metal1 to TopMetal1
over the square, with no grid shapes in it.

Bit slices
~~~~~~~~~~

In each engine, one column per metric bit holds that bit of the
state-metric registers, of the forward-metric window buffer and of the
branch-metric window buffer. The columns run north to south, bit 0 to
bit 8 from west to east. Their pitch is set by the add-compare-select loop,
whose compare results cross all columns. Columns 0 to 7 hold
16 + 16 W registers and column 8 holds 16 + 8 W, which makes 2,320
scripted registers per engine at W = 16. Two scan flip-flops side by side
(33.6 um) give 136 rows (514 um) at W = 16, within the 575 um or so between
an NII RAM and the centre line. From W = 18 on, a column needs three
flip-flops side by side. A script places these registers by name before global
placement, and after routing the slice report counts every one outside its
column. The target is zero.

Density and redraw rule
~~~~~~~~~~~~~~~~~~~~~~~

Density is budgeted per region. Each region (the west column's channels and
load unit, each engine, each soft-output unit, the crossbar channel and the
register block) may fill at most 65% of its free area after placement and
before the clock tree and repair. The floorplan script checks it and stops
if a region is over.

The west column, the engines' datapath (about 650 um) and the east column
need a die at least about 1,800 um wide. If the first synthesis gives a
narrower die, the floorplan is redrawn before placement work goes on
(DR-10). Where the middle column is narrower than an NII RAM (784 um), the
NII RAM may run east under EXT0 or up to the keep-out.

Power grid and IR drop
----------------------

The grid has four levels and a finer Metal5 grid over the RAMs. The
block's supply pins are its TopMetal1 straps, and nothing is drawn on
TopMetal2. The chip feeds the block where its TopMetal2 straps cross the
block's TopMetal1 straps, and sign-off feeds the grid at those crossings
(``power.sources``) with the chip-strap pitch that ``integration.rst``
states, 100 um for each net.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - reach
   * - Metal1
     - horizontal
     - 0.44 um
     - every row (3.78 um)
     - the cell rails
   * - Metal4
     - vertical
     - 2.2 um
     - 50.4 um
     - between macros
   * - Metal5
     - horizontal
     - 2.2 um
     - 60.48 um
     - the whole core
   * - Metal5 over the RAMs
     - horizontal
     - 2.0 um
     - 15.12 um
     - over every RAM, joined to its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
   * - TopMetal1
     - vertical
     - 4.0 um
     - 100.8 um
     - the whole core except the keep-out, as the block's supply pins

The Metal4 and TopMetal1 pitches are multiples of the Metal4 track pitch
(0.48 um), and both Metal5 pitches are multiples of the row height
(3.78 um). The grid was derived from the plan's estimate of about 60 mW
at 1.2 V, a third of it in RAM accesses, which is 50 mA per rail or
20 mA/mm2 over the core less the keep-out. The sign-off power run on the
workload later gave 65.6 mW (runs/011), within the margin below. The derivation takes twice that
density (40 mA/mm2) for the engines and the busy RAMs.

The sheet and via resistances are the ``RESISTANCE`` values of the kit's
technology LEF, ``libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``: Metal1
0.135 ohm/sq, Metal2 to Metal5 0.103 ohm/sq, TopMetal1 0.021 ohm/sq, Via1
to Via4 20 ohm per cut and TopVia1 4 ohm per cut. Each strap segment is
taken as fed from both ends with a uniform load. A strap of width w that
collects a band p wide over a length L then drops ``J p R L^2 / (8 w)`` at
its middle, with R the sheet resistance. The drops of the levels are added,
which is pessimistic because their worst points do not coincide.

.. list-table::
   :header-rows: 1

   * - level
     - segment
     - drop (mV)
     - share of the 2% aim
     - pitch the share allows
   * - Metal1 rail and the via stack to Metal4 (6 cuts per level, 10 ohm)
     - 100.8 um between Metal4 straps
     - 0.21
     - 6 mV
     - Metal4 every 890 um
   * - Metal4 strap and Via4 (24 cuts, 0.83 ohm)
     - 60.48 um between Metal5 straps
     - 0.27
     - 6 mV
     - Metal4 every 2,250 um
   * - Metal5 strap and TopVia1 (8 cuts, 0.5 ohm)
     - 100.8 um between TopMetal1 straps
     - 0.27
     - 8 mV
     - TopMetal1 every 700 um
   * - TopMetal1 strap
     - 100 um between chip straps
     - 0.03
     - 4 mV
     - chip straps every 1,200 um
   * - total
     -
     - 0.8 (0.06% of 1.2 V)
     - 24 mV (2%)
     -

The grid aims at 2% of the supply (24 mV), shared out between the levels
as in the table, so that the 3% limit (36 mV) keeps a third in reserve.
Every share allows straps several times sparser than the ones chosen, so
the drop does not size this grid. Three other rules do:

* The RAMs' supply pins are bands on Metal4 rather than full-height
  straps. The shortest is the ``VDDARRAY!`` band of the 64x64 RAM,
  18.89 um tall. With 15.12 um between straps of one net and 2 um of width,
  every band has at least one whole Metal5 strap of its net across it.
* The TopMetal1 pitch matches the assumed chip-strap pitch, so every
  cell of about 100 um by 100 um has a feed of each net at its corners.
* The Metal4 width is set by the current in the Via4 cuts. The same file
  gives ``DCCURRENTDENSITY AVERAGE 0.4`` for Via1 to Via4 without a unit.
  Read the stricter way, as mA per square micron of cut, a 0.19 um cut may
  carry 14 uA. A crossing of a Metal4 and a Metal5 strap carries the
  current of a 100.8 um by 60.48 um patch, 0.25 mA at the design density.
  Its 24 cuts carry 10 uA each. A 2.2 um Metal4 strap would give 16 cuts
  of 15 uA, over that reading.

The table and the cut count were worked for Metal4 straps of 3.0 um at
100.8 um. The layout draws them 2.2 um wide at 50.4 um (``GRID_M4_WIDTH``
and ``GRID_M4_PITCH``), so each crossing collects a patch half as wide,
0.125 mA over 16 cuts or 8 uA a cut, and the rail segments between Metal4
straps are half as long. Every drop in the table is therefore an upper
bound for the grid as drawn.

Every metal strap carries less than a tenth of its ``DCCURRENTDENSITY``
(the largest is 0.12 mA in a Metal4 or Metal5 strap). The estimated drop of
about 0.06% leaves the limit safe even if the power were several times the
estimate. The sign-off IR run replaces this estimate, and its figure is
then named here with the run.

Verification
------------

The reference model (``model/tcd_model.py``, bit-exact to
``algorithm.rst``) comes first. It writes the test vectors into
``tests/cases/`` together with the script that generates them. Its own
test, ``model/test_model.py``, shows the decoding gain (the bit error rate
after the sixth iteration is lower than after the first, at an Es/N0 in
the waterfall region that the test names) and runs the model's assertions
of both spread bounds at every step.

The self-checking testbench is written from ``interface.rst`` and this
chapter, and the testbench and the RTL have different authors. It runs on
the RTL and on the netlists, sees only the block's ports, compares every decision with the model and checks every
register read. A control-port monitor checks the AXI handshakes and the
idle readies on every ctl_clk edge, and a core-side monitor the stream
handshakes, the reset windows and ``dec_last`` while ``dec_valid`` is low. The runs stay at twelve and take less
than 40 s together in Verilator. A run may go on to further tests after
its own (``+then=`` with the names separated by commas); each of them
starts from a fresh source, sink and watchdog and sets up the registers it
needs.

Each test runs in a process of its own, which ``run_test`` starts by name,
and every control-port access is a request to one of two driver processes,
one for writes and one for reads. Keep new tests and accesses in this
form. Verilator expands every task call where it stands, and the time of
its gate pass grows far faster than the size of one process, so the single
dispatcher of release 2.1.1 took 247 s (release 1.0) and 653 s (release
1.1) to convert on an idle machine, against 6.4 and 8.4 s now (runs/024).
``scripts/bench_build_time.py`` times the build of one commit as the
sign-off bench check makes it.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - tests after it
   * - ``test=workload``
     - back-to-back frames with the source always valid and the sink always ready. It prints ``FIGURE frame_cycles N`` and gives the activity for the power run.
     -
   * - ``test=stalls`` (seeds 1 and 2)
     - random valid and ready stalls on both streams
     -
   * - ``test=registers``
     - every register and reset value, byte strobes, unmapped addresses, read and write of one register in the same cycle, write address and data in either order, and the ``frame_done`` clear race: a frame's last beat accepted at each core_clk edge from -2 to 8 around a W1C (DR-12)
     - ``irq_edges`` (the ``irq`` edge for ``frame_done`` and for ``irq_enable`` writes), ``unmapped_writes`` (every word from 0x18 to 0xFC), ``write_halves`` (one half of a write held), ``address_bits`` (unaligned accesses and a W1C at 0x0B), ``clear_strobes`` (a W1C needs byte 0 alone), ``clear_pair`` (two W1Cs in a row with a frame ending between them), ``same_edge`` (read and write of ``SCRATCH`` and ``CTRL`` at one edge), ``write_response`` (the response edge of ordinary writes, of ``STATUS`` writes that clear nothing and of a W1C)
   * - ``test=core_reset``
     - ``core_rst_n`` alone during a load and during decoding, with a symbol in the first cycle after the release, and a W1C of ``frame_done`` accepted at seven offsets around the reset, checked for the edge of its response and for ``STATUS`` while it waits
     - ``core_reset_traffic`` (symbols and beats transferred at edges 1 to 3 after the pin falls), ``short_resets`` (each pin low across exactly three edges)
   * - ``test=ctl_reset``
     - ``ctl_rst_n`` alone while a frame decodes, with a ``STATUS`` read in the first cycle after the release
     - ``ctl_reset_half_write`` (a ctl reset with one half of a write accepted), ``ctl_reset_clear`` (a W1C of ``frame_done`` in flight at a ctl reset)
   * - ``test=last_errors``
     - misplaced and missing ``sym_last``, ``ERROR_COUNT`` and realignment
     - ``error_count_saturate`` (65,538 framing errors, ``ERROR_COUNT`` held at 0xFFFF)
   * - ``test=saturate``
     - symbols that saturate the a priori values and drive both spread bounds
     -
   * - ``test=back_to_back``
     - four frames of different content with no reset between them, the last two (frame10 and frame11) built so that their decisions depend on the crossing word ``B[0]``
     -
   * - ``test=sink_stall``
     - the sink stalled while the next frame loads, which holds the block after one loaded frame and checks when decoding may start and that ``loading`` covers the waiting frame
     - ``loading_status`` (a waiting frame, and a frame dropped by an early ``sym_last``)
   * - ``test=enable``
     - ``CTRL.enable`` cleared during a load and set again between frames, with ``irq`` on each frame's end
     - ``enable_boundary`` (``enable`` cleared and set during decoding and during output)
   * - ``test=reset_output``
     - ``core_rst_n`` alone while decisions are sent, and ``ctl_rst_n`` alone while a frame loads
     - ``scan_resets`` (each reset pin alone in scan mode)

The release 1.1 bench (in ``eco/release_1_1_bench.patch``) keeps these twelve
runs. Five of them take a test of the framing-error flag first after their
own, so that every release 1.0 test still runs and the count stays at
twelve.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 test after it
   * - ``test=registers``
     - ``error_race``: a W1C of ``sym_error`` against a one-symbol frame accepted at each core_clk edge from -2 to 8, with address and data together, address first, data first and ``s_axi_bready`` held low, each from a set and from a clear flag, checking ``ERROR_COUNT``, ``sym_error`` and ``irq``
   * - ``test=core_reset``
     - ``error_core_reset``: ``core_rst_n`` alone in a load with the flag clear and then set, a fresh frame after it (no ``sym_error``), the cut frame resumed (one framing error), a W1C in flight, an error and a W1C in the first cycle after the release, and W1Cs of ``0x01``, ``0x20`` and ``0x21`` accepted at ten offsets around a core reset, checked for the edge of the response, ``STATUS`` while they wait and a framing error just after the release
   * - ``test=ctl_reset``
     - ``error_ctl_reset``: ``ctl_rst_n`` alone with ``sym_error`` set, with a framing error just before and during the reset and with a W1C in flight at the first and second ctl_clk edge of the reset, a framing error at every core_clk edge from -9 to +3 around the pin's fall with the ``irq`` level decided at each ctl_clk edge, then an access in the first cycle after the release
   * - ``test=last_errors``
     - ``error_flag``: both kinds of framing error, errors on consecutive core_clk edges, an error on each core_clk edge around a ctl_clk edge with its ``irq`` edge and with ``ERROR_COUNT`` and ``STATUS`` read at edges k + 1 and k + 2, every combination of the two interrupt enables with each flag, and W1C writes that clear one flag, the other, both, and two in a row
   * - ``test=saturate``
     - ``error_saturate``: the saturating error and errors while ``ERROR_COUNT`` holds at 0xFFFF still set ``sym_error``, read at edge k + 2 and seen on ``irq`` at its edge

Debug runs outside this list may also compare every extrinsic write, through
a probe bound to the crossbar. The sign-off runs do not reach inside the
block.

The other checks are these:

* a short four-state simulation, in which no control output is unknown after reset
* the unit testbenches of ``tb/unit`` (``make unit-tests``)
* wrong RTL versions (``tb/faults``), each of which its named run must fail with its named message (``make bench-faults``)
* proofs that mutants which the benches leave alive change no output (``tb/proofs``, ``make proofs``), each with a bad input that must fail (``make proofs-bad``)
* a scan shift simulation of the stitched netlist through every chain, in both clocks
* gate-level simulation of the synthesized and the final netlist, from three random starts and from all ones (sign-off ``gatesim``)
* mutants in CI from the first landing whose testbench passes, and coverage from RTL freeze on
* equivalence of the last netlist of the CI flow with the RTL
* the reset-path check (``scripts/check_reset_paths.tcl``), which traces the clear-to-Q arcs and fails on any reset that reaches a functional port or the other domain through a clear pin (DR-11), on the placed netlist in CI and on the final netlist in ``make signoff``
* the floorplan checker, which holds the placed design and the flow's settings to the utilization, keep-out, pin sides, macro orientation, scan chains and routing layers of this chapter
* the slice report after routing

CI runs ``signoff run --only lock,design,bench``, the flow through global
placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply, the equivalence
check, ``signoff run --early`` on the placed design and the floorplan
checker, and the reset-path check, and then the lock, design and bench
groups and the four-state simulation of the patched release 1.1 sources.
``make signoff`` rebuilds the block from a clean checkout to GDS and runs
``signoff run signoff/madrone_tcd_scan.toml`` with the scan shift simulation,
the reset-path check, the four-state simulation and the slice report, and
then the release 1.1 ECO with ``signoff run signoff/madrone_tcd_eco_scan.toml``
and the same checks on its layout. The block has
no hierarchy of hardened parts, so no separate flat-timing check is needed.
The block is signed off when that run gives ``SIGNOFF PASS`` and these
scripts pass. Until then each miss stands in ``signoff/pending`` with its
figure.

``runs/`` records each run, and ``design_review.rst`` lists the runs
that cover each review finding and their status.

Flow
----

The flow is OpenROAD-flow-scripts with the team's own Tcl for the
floorplan, power grid, clock tree and repair as hooks. ``tools/README.rst``
says which tool runs each step. Each stage saves its database, and the
scripts find cells, macros and pins by query on their names.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - synthesis
     - registers kept as written (no merging of constant or equal registers), clock gates instantiated through their wrapper and kept, registers in their own polarity
   * - floorplan
     - outline and keep-out, macros placed by query with their orientation and halos, pins placed by query on the port prefixes to their edges and layers
   * - bit-slice placement
     - the scripted registers of both engines placed into their columns
   * - scan swap
     - every flip-flop replaced by its scan flip-flop
   * - power grid
     - the four levels above, cut around the keep-out
   * - global placement
     - with the bit-slice registers in place, then the density check per region
   * - scan stitch
     - eight chains by location, synchronizers kept as segments in D order
   * - placement repair
     - buffering and sizing, then legalization
   * - clock tree
     - both trees, capture registers on their macro's branch, and the SDC sourced again after the tree so that the clocks are propagated
   * - timing repair
     - setup at the slow corner, hold at the slow and the fast corner
   * - global route
     - signals on Metal2 to Metal5, with the keep-out blocked
   * - detailed route
     - then the slice report
   * - fill
     - filler cells and metal fill
   * - ECO
     - a script on the routed database, with any RTL or test change as a patch in ``eco/``
   * - ``scan_en`` ECO
     - the pin's buffer, and a buffer before each scan enable that is still short of hold in ``shift``, on each release's final database (``flow/scripts/eco_scan_enable.tcl``)

Release 1.1
-----------

Release 1.1 adds an interrupt for framing errors, so that firmware no
longer has to poll ``ERROR_COUNT`` to learn of a misplaced or missing
``sym_last``. It is built as a functional ECO on the routed database of
release 1.0. The chip has placed the 1.0 abstract, so the ports, pin
shapes, pin order, outline, keep-out and supply pins stay exactly as they
are, and every 1.0 cell that the change does not touch keeps its place.
``interface.rst`` gives the behaviour at the ports and registers.

Design
~~~~~~

``sym_error`` is held in the core domain beside ``ERROR_COUNT``. It is set
by the same ``load_error`` pulse that the count takes, so it counts exactly
what the count counts, also once the count has saturated, and like the
other core-held status it survives a ctl reset. The W1C handshake of
``frame_done`` is shared. Two ctl registers capture which flags the
request clears from the write data register, at the edge at which the
clear is accepted, and hold them until the next clearing write, so they
are stable while the request is up. The core clears a selected flag at the
first edge of the request, and the flag's own event wins at that edge.

.. list-table::
   :header-rows: 1

   * - register
     - domain
     - reset
     - purpose
   * - ``u_control.sym_error``
     - ``core_clk``
     - through D (it crosses to the ctl domain)
     - ``STATUS`` bit 5
   * - ``u_registers.clear_frame_done``, ``u_registers.clear_sym_error``
     - ``ctl_clk``
     - through D (they cross to the core)
     - the flags that a clearing write selects
   * - ``u_registers.error_irq_enable``
     - ``ctl_clk``
     - clear pin (it neither crosses nor drives a port)
     - ``CTRL`` bit 2

``irq`` stays a register. Its input becomes
``(frame_done & irq_enable) | (sym_error & error_irq_enable)``.

ECO
~~~

The frozen RTL and layout scripts stay as they are, so ``make`` still
rebuilds the release 1.0 database unchanged. The release 1.1 change is a
patch to the RTL, ``eco/release_1_1.patch``, and one to the testbench and
``design.json``, ``eco/release_1_1_bench.patch``, which ``make`` applies
in that order to a copy in ``build/eco/src``.
``eco/eco.mk`` holds the steps.

.. list-table::
   :header-rows: 1

   * - step
     - work
   * - patch
     - copy of the frozen sources with the patch applied, and its own ``design.json`` (``scripts/eco_design.py``)
   * - synthesis
     - the patched RTL with the release 1.0 settings (``files.synth`` of the ECO configuration)
   * - cone comparison
     - ``scripts/eco_cones.py`` compares the function of every register input and output port of the two synthesized netlists, from registers, ports and macro pins. Equal structure is taken as equal. Otherwise the two functions are compared over 65,536 random patterns and, where they have 18 sources or fewer, over every pattern. New registers and registers whose inputs changed are carried into the routed database.
   * - removal
     - the routed cells of the changed registers' old cones that no unchanged register, port or macro still needs
   * - insertion
     - the new cones' cells, their inputs joined to the routed nets of the same registers, ports and instantiated cells, after any buffer or inverter pair, on the nearest copy with room for one more load
   * - new registers
     - scan flip-flops, each clocked from the nearest leaf of an unchanged scan flip-flop that shares its clock net in the patched netlist, counted again after each (DR-16, DR-17), and spliced into the shortest chain of its clock between two flip-flops that are neither a chain's last nor a synchronizer stage (DR-18)
   * - placement
     - each new cell at the centre of the cells it connects to, then legalized with every release 1.0 cell locked
   * - repair
     - design rules, setup and hold at the slow and fast corners, with every 1.0 cell and every net that the change left alone held (DR-19)
   * - routing
     - fill removed first (DR-20), incremental global route, wires removed from each net whose pins changed, detailed route, antenna repair, fill
   * - views
     - GDS, LEF, Liberty, netlist, SPEF and SDC of the ECO database in ``build/views_1_1``

The ECO's cone, tie and repair cells are named ``eco_*`` and the new
registers keep their RTL names. The ECO has its own sign-off
configuration, ``signoff/madrone_tcd_eco.toml``, with the same locked
limits. Its ``[frozen]`` table keeps the ports, pin shapes, pin order,
outline, placement and clock tree of the release 1.0 database, with the
four new registers (new clock-tree sinks) and the 28 removed cells named
as exceptions.

The size of the change is a goal of that configuration. The bounds come
from the ECO plan (``build/eco/plan.rpt``) before the layout was changed:
84 cone cells, four registers and three ties added and 28 cells removed,
with room for 30 repair cells.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``cells_added``
     - at most 121
   * - ``cells_removed``
     - at most 28
   * - ``cells_moved``
     - 0
   * - ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most 300

The chains after the ECO are seven ``core_clk`` chains of 1,057
flip-flops, ``sym_error`` having joined the one chain of 1,056, and a
``ctl_clk`` chain of 135.

Release 2.0: 140 MHz speed grade
--------------------------------

Release 2.0 is the release 1.1 function at 140 MHz for a modem that puts
the decoder behind a 560 Msps channelizer. ``core_clk`` runs at 7.142 ns
and ``ctl_clk`` at 14.284 ns, still synchronous with aligned rising edges,
and scan shift stays at 25 MHz. The grade is built in new base layers, from
synthesis up, with the release 1.0 floorplan scripts. Its abstract keeps
the release 1.0 outline, keep-out, ports, pin shapes, pin order and supply
pins, so that one floorplan of the chip serves both grades. Its limits are
``signoff/madrone_tcd_140.limits.toml``. Corners, uncertainty, port budgets
in nanoseconds, layers, IR drop, cell count and die area are those of the
115 MHz block, and a frame must take at most 7,600 cycles, which at 140 MHz
is at least 37.7 Mb/s. Since the layers are new, they carry spare cells, so
that later fixes can be metal-only.

Budgets at 7.142 ns
~~~~~~~~~~~~~~~~~~~

The neighbours' delays do not change with the grade, so the block keeps
less of each period at its ports. The figures below are the time left for
the block's own part of each path, after the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - 115 MHz
     - 140 MHz
   * - register to register, ``core_clk``
     - 8.445 ns
     - 6.892 ns
   * - between ``core_clk`` and ``ctl_clk`` (one ``core_clk`` period, 0.35 ns uncertainty)
     - 8.345 ns
     - 6.792 ns
   * - symbol inputs and ``sym_ready`` (3.8 ns outside)
     - 4.645 ns
     - 3.092 ns
   * - decision port (3.3 ns outside)
     - 5.145 ns
     - 3.592 ns
   * - AXI4-Lite port and ``irq`` (8.3 ns outside, ``ctl_clk``)
     - 8.840 ns
     - 5.734 ns
   * - scan pins in ``func`` (30% of the period outside)
     - 5.84 ns (``core_clk``), 11.92 ns (``ctl_clk``)
     - 4.75 ns (``core_clk``), 9.75 ns (``ctl_clk``)

The scan pins are the exception to budgets in nanoseconds. Their budget is
30% of the chain's period in the limits as in the constraints, so in
``func`` the outside delay becomes 2.143 ns against ``core_clk`` and
4.285 ns against ``ctl_clk`` (2.6 ns and 5.2 ns at 115 MHz), and 12 ns in
``shift`` as before.

Most ports are registered with no logic in front. The inputs with logic
behind them are ``sym_valid`` (14 levels to the load unit's position
counter and ``sym_ready``), ``dec_ready``, ``sym_last`` (five gates to the
position counter) and ``s_axi_arvalid`` (five gates to the read index).
Read on the release 1.0 layout at the grade's periods, they keep 0.37 ns,
1.11 ns, 1.16 ns and 4.02 ns. The grade's synthesis builds the
``sym_valid`` path 0.46 ns slower at zero wire than the 1.0 netlist, so
before repair it misses by 0.774 ns in synthesis' report against the
constraints, and ``sym_valid`` to the load unit is a class of its own
below.

The SRAM read budget of the 115 MHz block (see SRAM read budget) becomes:

.. list-table::
   :header-rows: 1

   * - ns
     - 1P 512x32
     - 2P 512x32
     - 1P 64x64
   * - upper access with 5% late derate
     - 6.85
     - 7.03
     - 5.56
   * - period less setup uncertainty (7.142 - 0.25)
     - 6.892
     - 6.892
     - 6.892
   * - setup of the capture register
     - 0.36
     - 0.36
     - 0.36
   * - slack left for the wire and the clock skew
     - -0.32
     - -0.50
     - 0.97

With the real load and slew the release 1.0 layout read the symbol RAMs
with 1.54 ns and the extrinsic RAMs with 1.90 ns of slack at 8.695 ns
(timing of ``build/views`` at the slow corner), which would be -0.01 ns and
+0.35 ns at 7.142 ns. So the six 512x32 macros read ahead of their capture
registers. Their clock branch (see Clock tree) gets a second buffer for the
capture registers, and after the tree is built, buffers are added behind it
until the mean clock arrival at the capture registers is a set lead after
the macro's clock pins: 0.4 ns for the single-port and 0.6 ns for the
two-port macros. Sign-off credits about 0.9 of the measured lead, since it
takes the capture clock early and the macro's clock late, so the two-port
lead is set at 0.6 ns to cover its 0.50 ns. The macro's clock pins do not
move, so the paths into its inputs keep their slack and their hold, which
stays the tightest of the block at the fast corner (0.03 to 0.10 ns on the
release 1.0 layout). The lead is taken from the paths that start at the
capture registers, which keep 1.4 ns and more on the release 1.0 layout at
7.142 ns, and from the scan paths into the capture registers, whose hold
repair must add it at the fast corner. The 64x64 NII RAMs keep the release
1.0 branch.

Logic paths
~~~~~~~~~~~

In the release 1.0 layout (synthesized and repaired for 8.695 ns), the
worst classes of paths at the slow corner were these. The last column
subtracts the 1.553 ns by which the period shrinks.

.. list-table::
   :header-rows: 1

   * - class (start unit to end unit)
     - slack at 8.695 ns
     - same path at 7.142 ns
   * - engine 1 sequencer (``ahead_slot``) to backward branch metrics (``gamma``)
     - 1.18 ns
     - -0.37 ns
   * - state-metric loops, backward and forward
     - 1.38 to 1.64 ns
     - -0.17 to +0.08 ns
   * - branch metrics to forward state metrics
     - 1.45 ns
     - -0.10 ns
   * - symbol RAM read
     - 1.54 ns
     - -0.01 ns
   * - control (``half_index``) to backward state metrics
     - 1.55 ns
     - 0.00 ns

So every class of the 115 MHz block is within 0.4 ns of 7.142 ns before any
work. The plan closes them by the means below, in this order, and takes a
change of RTL only where a report shows that no layout means closes a
class.

.. list-table::
   :header-rows: 1

   * - means
     - classes
   * - synthesis against 7.142 ns (``constraints/madrone_tcd_140_func.sdc``), with the release 1.0 settings
     - every logic class. Against the constraints synthesis misses by 0.774 ns (``sym_valid`` to the load unit) before any sizing.
   * - timing repair at both corners behind the tree, as in release 1.0
     - the state-metric loops and the branch-metric paths, by sizing
   * - memory clock lead of 0.4 ns (single-port) and 0.6 ns (two-port)
     - the 512x32 reads
   * - global-route reserve on Metal4 lowered from 0.15 to 0.10
     - congestion in the east column beside engine 1's soft-output unit

The state-metric update stays one cycle, as in release 1.0. A pipeline
stage added elsewhere costs one cycle a half-iteration, 12 cycles a frame.
The bench measured 7,488 cycles a frame, so 112 cycles are in reserve (nine
such stages).

The first trial with the release 1.0 settings alone (synthesis at 7.142 ns
on the 1.0 floorplan, without the memory lead) had 268 endpoints below zero
at placement, before timing repair, worst -0.90 ns from engine 1's
soft-output unit to the crossbar. After the tree and repair none was below
zero with estimated wires, and 192 were within 5% of the period, the worst
being the symbol RAM reads at +0.003 ns. One vertical gcell edge beside
engine 1's soft-output unit overflowed at global route.

Spare cells
~~~~~~~~~~~

About 1% of the logic cells are spares, in clusters on a regular grid over
the standard-cell area, clear of the bit slices, the macros and their
channels, and the keep-out. Each cluster holds a NAND2, a NOR2, two
inverters, two buffers, a MUX2, an AND-OR (``a21o``) and a scan flip-flop,
with inputs tied low by the cluster's own tie cells (at most eight inputs a
tie) and outputs open. Every spare is named ``spare_*``. They are placed
and fixed after the power grid, before global placement, so that the
placer works around them. The gates are ``dont_touch``. The flip-flop is
not, because a ``dont_touch`` flip-flop stops the clock-tree builder, and
its clock pin is tied, so it is no clock sink.

Flow and sign-off
~~~~~~~~~~~~~~~~~

``grade/grade_140.mk`` holds the grade's steps. The release 1.1 patch and
any RTL patch of the grade (``grade/*.patch``, RTL files alone) are applied
to a copy in ``build/grade_140/src``. The layout runs as the flow variants
``grade_140`` (to the routed database) and ``grade_140_eco`` (the repair
of the routed database), with ``flow/config_140.mk``, which reads
``flow/config.mk`` and sets only what differs. The shared scripts take the
new settings only where these are set, so the release 1.0 and 1.1
databases rebuild unchanged. The floorplan copies every signal pin of the release 1.0 final DEF, shape
for shape, and fixes it, since the flow places unfixed pins again by
connectivity after the first global placement. The sign-off configuration
is ``signoff/madrone_tcd_140.toml``. Its ``[frozen]`` table starts from the
release 1.0 final DEF and keeps the ports, pin shapes, pin order and
outline.

Power grows with the clock. The release 1.0 block drew 65.6 mW at 115 MHz,
so about 80 mW is expected at 140 MHz, and the IR drop of 0.084% rises to
about 0.10%, far inside 3%.

Release 2.1: clock tree, hold and tie cells
-------------------------------------------

Release 2.1 is the 140 MHz grade laid out again with the same function,
the same configuration (``signoff/madrone_tcd_140.toml``), the same
``[frozen]`` table against the release 1.0 final DEF and the same 40 spare
clusters. It replaces release 2.0 as the grade's build. Its limits add two
goals to those of 2.0: at most 825,000 um2 of standard-cell area and at most
80.2 mW. Release 2.0 stays buildable from its tag.

What 2.0 paid for
~~~~~~~~~~~~~~~~~

Release 2.0 took the lead of the 512x32 memories (see Release 2.0) by
clocking their capture registers later. The trace of its final layout
(``make grade-hold-report grade-clock-tree-report`` on the 2.0 database,
runs/019) shows where that and the tree's own imbalance went:

* The tree builder's own report gave latencies of 0.93 to 2.23 ns at
  placement, with each 512x32 memory and its capture registers behind one
  branch buffer. ``core_clk`` register arrivals spread over 0.812 ns at the
  slow corner, the latest in engine 0's window buffers.
* 1,482 hold buffers, 746 of them added by the repair of the routed
  database. Most end on scan inputs of the window buffers, where a chain
  stitched by placement runs between registers of different gated
  branches, on the ``ctl_clk`` registers that capture ``core_clk`` status,
  on the memories' data inputs and on the decision outputs.
* 2,398 tie cells. Repair gives every constant input its own tie cell and
  merges some of them again. The memories' constant pins keep one each.

Clock plan
~~~~~~~~~~

``core_clk`` is one tree from its port. The engine clock gates and the
window-buffer row gates stay inside it, and the tree builder balances the
gated branches against the rest. ``ctl_clk`` is one tree behind the delay
chain at its root, which sets its mean register arrival at the mean
``core_clk`` register arrival, as in 2.0.

Every memory takes its lead at its own clock pins. Its branch buffer
drives the memory's clock pins alone, and the tree is built to it as to any
other branch. Once the tree stands, the buffer's input is moved up the
memory's own way through the tree, one net at a time, until the mean clock
arrival at the memory's capture registers is at least the lead after the
memory's clock pins (0.4 ns for the single-port 512x32, 0.6 ns for the
two-port 512x32 and 0.5 ns for the 64x64 macros, measured with estimated
wires at the slow corner). A net
is taken only if it carries the clock without inversion and its driver has
a load to spare under the fanout limit of 8. The way up ends at a clock
gate, so a memory behind a gate (the NII memories, behind their engine's
gate) stays behind it. A ``sg13g2_buf_4`` at the tapped net's driver
carries the clock on to the branch, so that the tree's own net takes one
small input and no long wire. The capture registers stay on the tree with
every other register, so no register has a planned lead.

The tree builder's own aim put a ``buf_8`` on most register leaves and drew
9.7 mW of clock power on a trial layout. The leaves are built to a slew aim
of 0.13 ns at the slow corner instead, which keeps every register's clock
edge under the stage check's 0.15 ns at the slow corner and under 0.1 ns at
the typical one (sign-off allows 0.15 ns there).

The tree and global-route repairs take no hold margin, since their
estimates padded the decision outputs with hold delay that routing did not
need. The repair of the routed database takes hold under 0.05 ns as a miss
and repairs it to 0.05 ns with its own extraction, which read hold within
0.03 ns of sign-off's on the trials.

Taking the lead at the memory moves it from the memory's outputs to its
inputs. The address, data and enable paths into the macros kept 3.59 ns
and more at the slow corner in release 2.0, so they can give up the lead.
Their hold gains it. In release 1.0 and 2.0 the 64x64 NII memories sat at
the root of a branch that also carried their 64 capture registers three
levels lower, so their read lived on a lead that nothing set (0.67 ns on
the first 2.1 trial). With 0.97 ns of margin on paper (see Release
2.0) but repair buffers on the outputs, that read needs the lead too, and
now gets a planned one of 0.5 ns. The lead has no upper bound: a
memory whose branch already lies early enough keeps it (the two-port
macros came out about 0.8 ns ahead on the first trial), which costs only
input setup.

Scan order
~~~~~~~~~~

Release 2.2 replaces the order below with an order by place (see Release
2.2, Scan order). The chains are stitched twice. The placement stitch of release 1.0 runs
after the first global placement, and once the tree and the memory taps
stand, the chains are stitched again in the order of the tree. A walk of
each clock's tree from its port, depth first, takes at each net the load
nearest to the last flip-flop listed. Neighbours in a chain then hang on one
leaf net, or on leaf nets with a common driver close above them, so their
clock arrivals differ by little and the shift path between them needs no
hold delay. The list of each clock is cut into its chains: seven
``core_clk`` chains of equal length within one flip-flop and one ``ctl_clk``
chain. The reset synchronizers stay whole, first stage ahead of the second,
and no chain ends on a first stage. Every chain ends on a register without
a clear (see Reset scheme): where the cut falls on a register with one, the
nearest register without a clear before it moves to the end of the chain.
A chain then wanders further across the block than a placement stitch
does, so its wire roughly doubles (127 mm to 274 mm on the first trial),
and the chain's ports lie far from its first and last flip-flops. Repair
buffers those nets. The scan ports keep their ``func`` budget of 2.143 ns
against ``core_clk`` and 4.285 ns against ``ctl_clk`` (Release 2.0), and
the scan inputs of the flip-flops are timed in ``func`` as well.

Tie cells
~~~~~~~~~

Once the tree stands and its repair is done, the tie cells are shared:
every load of a
``sg13g2_tiehi`` or ``sg13g2_tielo`` outside the spare clusters is grouped
with its nearest free neighbours, at most 8 to a tie (the kit's
``default_max_fanout``), while the group's box stays within 55 um of
half-perimeter. The repairs after the sharing still move registers by a
few microns, so the final layout is held to 60 um. Groups start from loads taken along a Hilbert curve over
the block. A group keeps to one placement region (the bit-slice and
soft-output fences), and its tie joins that region, since legalization
would otherwise push it out of the fence. The tie cell goes to the middle
of its loads and is legalized.
Sixty microns is about three pitches of the registers (one register per
19 um square on average), so a tie net stays in its neighbourhood, adds
about 12 fF of wire against the 0.3 pF that the tie may drive, and holds a
constant that nothing times. The shared ties and their nets are
``dont_touch``, because repair after the tree would part them again, and
sharing waits for the tree's own repair, which moves registers by up to
tens of microns.

Routed repair
~~~~~~~~~~~~~

The repair of the routed database reads the constraints from their source
once the routed parasitics are in, so that the port budgets count from the
registers' mean clock arrival on the routed tree, as sign-off does. The
tree stage's written constraints fix the reference register where it stood
then, and on a trial that register lay later than the mean after routing,
so the repair padded the decision outputs. The repair also strengthens the
weak drivers that timing repair leaves on paths within the setup margin:
the kit has the ``a221oi``, ``a22oi``, ``nand3`` and ``o21ai`` gates in
drive 1 only, and on the first 2.1 layout two of them drove about 95 fF
with edges of 1.2 to 1.9 ns on the path from ``u_control`` into engine 0's
backward state metrics, which sign-off read 0.029 ns short. Every gate on
such a path whose output edge is slower than 0.6 ns takes its next drive
strength, or a ``sg13g2_buf_4`` at its output where the kit has none. The
scan port buffers are ``dont_touch`` once the chains are restitched, since
repair moved one of them 1.3 mm toward its chain and left the pin on a
long net.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - ``core_clk`` register arrival spread at the slow corner, registers behind clock gates included
     - 0.35 ns
     - ``make grade-clock-tree-report``
   * - hold buffers
     - 600, each class explained
     - ``make grade-hold-report``
   * - hold slack of ``dec_*`` and ``sym_ready`` at the fast corner
     - at least 0 and at most 0.260 ns, the largest of release 1.0
     - ``make grade-clock-tree-report``
   * - port skew
     - as the limits
     - sign-off
   * - tie cells
     - at most 8 loads, whose pins lie within a box of 60 um; about 1,320 in all against 2,398; the longest tie net reported
     - ``make grade-ties``
   * - standard-cell area, power
     - 825,000 um2, 80.2 mW
     - sign-off

The clock gates' own clock pins are branch points of the tree: each leads
its registers by the gate's delay and the subtree below it (about 1.4 ns).
The report lists them apart and does not count them in the spread. No
register has a planned lead, so the spread is taken over every register.
Power has a margin of 0.04 mW over release 2.0 in the limits. The tree of
a better balance costs clock power, and every hold buffer and tie cell
taken out saves some, so power is read at sign-off after each layout.

Release 2.2: scan order, timing session and memory leads
--------------------------------------------------------

Release 2.2 is the 140 MHz grade laid out again with the release 1.1
function and no RTL change: the same configuration
(``signoff/madrone_tcd_140.toml``), limits and goals, the same abstract
(outline, keep-out, pins and blockages), the same ``[frozen]`` table
against the release 1.0 final DEF and the same 40 spare clusters. It
replaces release 2.1 as the grade's build; release 2.1 stays buildable
from its tag. Three things change: the order of the scan chains, the
project's port-paths timing session, and the bounds of the memories'
clock leads.

What 2.1 left
~~~~~~~~~~~~~

The release 2.1 layout, rebuilt from its tag (run 022, sign-off slack
equal to run 020's to the picosecond), shows:

* The chains, cut from one tree-ordered list per clock, cross the block:
  280,619 um of chain wire by the floorplan check's measure (centre to
  centre, ports included), and first or last flip-flops up to 2,251 um
  from their scan ports. The hold buffers on scan inputs were down to 3.
* ``make port-paths`` read ``core_clk`` setup -0.076 ns at the slow corner
  where sign-off read +0.151 ns on the same layout, and AXI input hold
  0.037 ns at the fast corner against +0.070 ns.
* The plan bounded each memory's clock lead from below only. The tree
  built 0.93 ns on the two-port macros and 0.82 ns on ``nii0`` (sign-off's
  extraction, slow corner), against 0.6 and 0.5 ns asked.

Scan order
~~~~~~~~~~

Once the tree and the memory taps stand, each clock's scan flip-flops are
ordered again by place (``flow/scripts/scan_place_order.tcl`` with
``scan_order.py``). The reset synchronizers stay one unit each, first
stage ahead of the second. The ``core_clk`` units are cut into seven
sectors of 1,057 flip-flops each, by angle as seen from the middle of the
scan ports on the south edge, keeping the flip-flops of one clock leaf in
one sector; the chain whose ports lie furthest east takes the eastern
sector. The ``ctl_clk`` chain keeps its 135 flip-flops. Each chain then
runs the shortest path through its sector from its scan-in port to its
scan-out port: a nearest-neighbour path, improved by reversing stretches
(2-opt) and by moving runs of up to three units (Or-opt).

A step's cost is its Manhattan length plus 100 um for each 0.01 ns of hold
skew over 0.05 ns at the fast corner. The skew is the capture register's
late clock arrival (the early one times 1.05 / 0.95, the constraints'
derates) less the launch register's early arrival, less what the branch
they share takes back. The arrivals are the tree's early arrivals at the
fast corner with estimated wires; a chain's first flip-flop is priced as
if the scan-in port launched 0.1 ns ahead of the mean register arrival,
where the port budgets count from. Each chain ends on a register without
a clear, as before. Nothing is padded: the repairs buffer what hold still
needs.

The order first planned, each clock leaf's flip-flops in a run of their
own and the leaves ordered along the path, gave 232,286 um of chain wire
on a trial (run 022): a leaf of the tree spans about 110 um, so a chain
that finishes one leaf before the next walks back and forth across the
rows. Pricing skew instead lets the path leave a leaf and come back where
the step's skew stays small; steps whose registers share a branch within
two levels of the leaves never exceeded the allowance on the trials.

Timing session
~~~~~~~~~~~~~~

``make port-paths`` reads the platform's cell libraries, which the layout
flow and sign-off read, and the views' parasitics, which are now extracted
by OpenROAD from the final DEF as sign-off extracts its own. On the
routed 2.1 layout (run 022), 0.198 ns of the setup gap and 33 ps of the
hold gap came from the kit's ``libs.ref`` copies of the cell libraries
(revision 0.1.4), whose input pins carry capacitance ranges of real width
(for example 2.38 to 2.69 fF where the platform's revision 0.1.3 gives
2.56 fF at both ends): the timer takes the top of a range on late paths
and the bottom on early ones. The other 43 ps of setup came from the
router's own extraction, which read about 5% more capacitance than
OpenROAD's on the median net. With both changed, the session's worst
``core_clk`` setup and hold lie within 0.7 ps of sign-off's at every
corner, on the 2.1 layout and on the 2.2 layout; the target checks 10 ps.
The timing views were rebuilt from the new parasitics.

Memory clock leads
~~~~~~~~~~~~~~~~~~

Each macro type has a window of clock lead, measured as in the memory
lead report (``make grade-memory-leads``): the mean clock arrival at the
macro's capture registers less its latest clock pin, at the slow corner.
A lead moves the macro's clock pins against its capture and write
registers, so each slack at the macro moves with it one for one (the
derates take about a tenth of that back):

* the least lead is the largest of (lead - read slack) over the type's
  macros, plus 0.1 ns in hand for the derates and the routing of a new
  layout, rounded up;
* the most lead is the smallest of (lead + write slack) at the slow
  corner and of the read data's hold at the fast corner, (fast lead +
  capture hold slack) scaled to a slow-corner lead by the ratio of the two
  leads, rounded down.

The hold of the macros' own input pins bounds the lead from below, not
from above: a later capture clock gives the data into the macro more time
after its clock. It shows in the hold buffers on memory pins, which the
report counts. The windows come from the release 2.1 layout's reports
(``doc/data/memory_leads_2_1_slow.rpt`` and ``_fast.rpt``, run 022), by
``scripts/memory_windows.py``:

.. include:: data/memory_windows.rst

The tree asks for 0.5 ns on the single-port 512x32 and the 64x64 macros
and 0.65 ns on the two-port ones (estimated wires, at the tree stage),
above the least of each window by the drift between that estimate and the
routed lead (up to 0.054 ns on the trials). The two-port macros' branches
lie about 0.95 ns ahead without any tap. A lead above 3.5, 4.9 or
4.0 ns, 0.1 ns or more under each window's top, is brought back under it:
the tap script feeds the branch from lower down the tree or through delay
stages, and stops the tree stage if neither serves. The memory lead
report fails a routed lead outside its window.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - estimated chain wire, all chains
     - at most 140,000 um
     - floorplan and scan check of the final layout (``make grade-check``, in ``grade-layout``)
   * - each ``core_clk`` chain's first and last flip-flop from its scan ports
     - at most 700 um; the ``ctl_clk`` chain is exempt, since its registers lie by the north AXI edge
     - the same
   * - chains of one clock
     - equal within one flip-flop
     - the same
   * - hold buffers on scan inputs, in all
     - at most 20, at most 250
     - ``make grade-hold-report``
   * - port-paths session against sign-off, worst ``core_clk`` setup, worst hold and AXI input hold
     - within 10 ps at every corner
     - ``make port-paths`` (``scripts/port_paths_agree.py``)
   * - memory clock leads at the slow corner
     - inside each macro's window
     - ``make grade-memory-leads``
   * - every release 2.1 target
     - as in Release 2.1
     - as in Release 2.1

Release 2.3: ``scan_en`` as data
--------------------------------

Every scan pattern switches ``scan_en`` between the last shift edge and
the capture edge, and back. Its tree runs from the south edge to the
``ctl_clk`` registers by the north edge, so a late branch or one that races
the capture edge shows as pattern mismatches on the tester. ``shift``
therefore leaves ``scan_en`` free, and times it against its 12 ns budget to
every scan enable and clock-gate test enable at setup and hold, together
with the shift and capture paths (DR-6). ``func`` still holds it low.

Timed so, each released layout had the ``scan_en`` pin wired straight to
the root of its tree and to one scan enable (releases 1.0 and 1.1) or two
(release 2.2), with no buffer at the pin, and the one in releases 1.0 and
1.1 missed hold at the fast corner. An ECO on each release's final routed
database (``flow/scripts/eco_scan_enable.tcl``, ``make scan-eco``) mends
both:

* An ``sg13g2_buf_2`` goes on the pin, 5 um inside the core, ahead of every
  load.
* With the test mode timed at both corners from the routed extraction, an
  ``sg13g2_buf_1`` goes before each scan enable whose hold slack is still
  under 0.05 ns, so that the tree stays buffers only.
* Every other cell keeps its place and size, and only the nets whose pins
  changed are routed again.

Each result has its own sign-off configuration with its release's locked
limits, a ``[frozen]`` table and goals for the size of the change. The
release 1.1 configuration keeps the functional ECO's table against the
release 1.0 block and its goals, whose allowance for repair cells covers
the pin's buffers. The grade's earlier configuration still judges its
abstract against release 1.0: ``make signoff`` runs
``signoff/madrone_tcd_140.toml`` with ``--only frozen`` on the grade's block
before this ECO.

.. list-table::
   :header-rows: 1

   * - release
     - start (flow variant)
     - result (flow variant)
     - configuration
     - goals: cells added, nets routed again
   * - 1.0
     - ``eco``
     - ``eco_scan``
     - ``signoff/madrone_tcd_scan.toml``
     - at most 2 and 3
   * - 1.1
     - ``release_1_1``
     - ``release_1_1_scan``
     - ``signoff/madrone_tcd_eco_scan.toml``
     - against release 1.0, both ECOs together: at most 121 and 300 (release 1.1's goals)
   * - 2.2 (140 MHz)
     - ``grade_140_eco``
     - ``grade_140_eco_scan``
     - ``signoff/madrone_tcd_140_scan.toml``
     - at most 3 and 4

Apart from the 28 cells that the functional ECO of release 1.1 removes,
nothing may be removed, moved or resized. For releases 1.0 and 2.2 the
goals allow the pin's buffer and one buffer for each scan enable that the
pin drives directly.
