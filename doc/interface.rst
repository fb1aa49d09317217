Interface
=========

This chapter gives what is seen at the ports and registers of
``madrone_tcd``, fully enough to verify the block from it. A transfer on a
valid/ready interface takes place at a rising clock edge at which both are
high. All outputs come from registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - south
     - core reset, active low, asynchronous at the pin
   * - ``ctl_clk``
     - in
     - 1
     -
     - north
     - control clock, 57.5 MHz, rising edges aligned with every second ``core_clk`` edge
   * - ``ctl_rst_n``
     - in
     - 1
     - ctl_clk
     - north
     - control reset, active low, asynchronous at the pin
   * - ``sym_valid``
     - in
     - 1
     - core_clk
     - west
     - symbol stream valid
   * - ``sym_ready``
     - out
     - 1
     - core_clk
     - west
     - symbol stream ready
   * - ``sym_data``
     - in
     - 32
     - core_clk
     - west
     - eight 4-bit distance metrics, ``D[k]`` in bits ``4k+3`` to ``4k``
   * - ``sym_last``
     - in
     - 1
     - core_clk
     - west
     - marks the 1,024th symbol of a frame
   * - ``dec_valid``
     - out
     - 1
     - core_clk
     - east
     - decision stream valid
   * - ``dec_ready``
     - in
     - 1
     - core_clk
     - east
     - decision stream ready
   * - ``dec_data``
     - out
     - 16
     - core_clk
     - east
     - decisions of eight symbols, symbol ``8b + i`` of beat ``b`` in bits ``2i+1`` to ``2i``
   * - ``dec_last``
     - out
     - 1
     - core_clk
     - east
     - marks the 128th beat of a frame
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     -
     - ctl_clk
     - north
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ctl_clk
     - north
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ctl_clk
     - north
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     -
     - ctl_clk
     - north
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ctl_clk
     - north
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - ctl_clk
     - north
     - interrupt, active high, level
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - 1 in every test mode; selects the reset pins in place of the synchronized resets
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - chain's clock
     - south
     - scan chains 0 to 6 on core_clk, chain 7 on ctl_clk

In the RTL ``scan_out`` is tied low and ``scan_in`` is not read. The flow
stitches the chains. In functional use ``scan_mode`` and ``scan_en`` must
be low.

Symbol input
------------

A frame is 1,024 symbols, sent in order, with ``sym_last`` on the last one.
The block accepts one symbol per cycle while it loads. ``sym_ready`` is
high from the start of a frame to its last symbol, whether or not symbols
are offered, and it stays low while the symbol RAMs hold a frame that is not yet decoded, while
``CTRL.enable`` is clear between frames, and while the core domain is in
reset. A frame starts with its first accepted symbol. Until then
``sym_ready`` follows ``CTRL.enable``. The source may stall at any time.

The load unit counts the symbols of a frame from 0.

* ``sym_last`` on symbol 1023: normal end of frame.
* Symbol 1023 without ``sym_last``: ``ERROR_COUNT`` is incremented, and the
  frame is decoded as usual. The next symbol starts a new frame.
* ``sym_last`` on symbol ``k < 1023``: ``ERROR_COUNT`` is incremented, the
  ``k + 1`` symbols received are dropped, and the next symbol starts a new
  frame.

``CTRL.enable`` is sampled only between frames: clearing it during a load
stops the load after the frame in progress.

Decision output
---------------

After the twelfth half-iteration the block sends 128 beats of 16 bits,
``dec_last`` on the last one. ``dec_data`` and ``dec_last`` hold while
``dec_valid`` is high and ``dec_ready`` low. ``dec_valid``, once high, stays
high until its beat is accepted or a core reset drops it. ``dec_last`` is low in every
cycle in which ``dec_valid`` is low. The sink may stall at any
time. The next frame's symbols load while the output is stalled, but its
decoding starts only after the last beat of the previous frame has been
accepted, so a stalled sink stops the block after at most one loaded frame.

Throughput
----------

With the source always valid and the sink always ready, the interval
between the first accepted symbols of consecutive frames is 1,024 load
cycles plus 12 half-iterations of ``512 + W + 13`` cycles plus the frame
sequencing, at most 7,600 core_clk cycles (31 Mb/s at 115 MHz). The
testbench's workload run measures it.

Registers
---------

The registers are on ctl_clk. Addresses are byte addresses, and the two
lowest address bits are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D54_4344
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: accept frames; bit 1 ``irq_enable``; bit 2 ``error_irq_enable`` (release 1.1)
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``frame_done`` (W1C, core-held), bit 1 ``busy``, bit 2 ``loading``, bit 3 ``decoding``, bit 4 ``sending``, bit 5 ``sym_error`` (W1C, core-held, release 1.1)
   * - 0x0C
     - ``FRAME_COUNT``
     - RO
     - 0
     - bits 15:0, frames whose last beat was accepted, wrapping (core-held)
   * - 0x10
     - ``ERROR_COUNT``
     - RO
     - 0
     - bits 15:0, misplaced or missing ``sym_last``, saturating at 0xFFFF (core-held)
   * - 0x14
     - ``SCRATCH``
     - RW
     - 0
     - bits 31:0, no effect on the block

Bits not listed read as zero and ignore writes. ``s_axi_wstrb`` selects the
bytes written. A read returns each field as it stands just before the
ctl_clk edge at which ``s_axi_rvalid`` rises, the first after the read is
accepted. A read or write of an address of 0x18 or above gets ``SLVERR``
(``2'b10``), reads return zero, and writes have no effect. Every other
access gets ``OKAY``.

``busy`` is set while the core loads, decodes or sends a frame, and is the
OR of ``loading``, ``decoding`` and ``sending``. ``loading`` is set from the first accepted symbol of a frame until its decoding starts, so it includes a loaded frame that waits for the previous frame's output, and it clears when an early ``sym_last`` drops the frame. ``frame_done`` is set when
the last beat of a frame is accepted. ``FRAME_COUNT`` counts, and
``sending`` clears, at the edge that sets ``frame_done``. ``loading`` rises
at the edge that accepts a frame's first symbol. ``loading`` hands over to
``decoding``, and ``decoding`` to ``sending``, at one core_clk edge. ``sym_error`` is set on every framing
error that ``ERROR_COUNT`` counts, also while the count is saturated. ``irq``
is high while ``frame_done`` and ``irq_enable`` are both set, or while
``sym_error`` and ``error_irq_enable`` are both set. Release 1.0 has neither
``sym_error`` nor ``error_irq_enable``. Its ``STATUS`` bit 5 and ``CTRL``
bit 2 read zero, and its ``irq`` follows ``frame_done`` alone.

``frame_done`` and ``sym_error`` are held in the core domain. A write to
``STATUS`` with byte 0 enabled and bit 0 or bit 5 set starts a level
handshake with the core. In release 1.0 only bit 0 starts the handshake.
The core clears ``frame_done`` if bit 0 was written
as 1 and ``sym_error`` if bit 5 was, and leaves a flag whose bit was 0 as it
is. The write response comes only after the core has cleared the flags. A
read accepted after that response returns a cleared flag as 0 unless its
event has happened again since. Every other write, a write to ``STATUS``
with neither bit set among them, is answered at the first ctl_clk edge
after the later of its address and data is accepted.

The core clears the flags once for each write, at the first core_clk edge
at which it sees the request. A frame that ends at that edge keeps
``frame_done`` set, and a framing error at that edge keeps ``sym_error``
set, so no event is lost to a clear. The handshake of a W1C has ended
before the next write can be accepted, so the table holds for every W1C.
Counted from the ctl_clk edge at which the later of the write's address
and data is accepted (edge 0):

.. list-table::
   :header-rows: 1

   * - core_clk edge
     - event
   * - 5
     - the core clears the selected flags and raises its acknowledge
   * - 6
     - ``s_axi_bvalid`` rises
   * - k + 1
     - ``frame_done`` is set for a last beat accepted at edge k
   * - k + 2
     - ``ERROR_COUNT`` counts and ``sym_error`` is set for a faulty symbol accepted at edge k

A frame whose last decision beat is accepted at core_clk edge 4 or later
therefore leaves ``frame_done`` set (and ``irq`` high if enabled), and one
whose last beat is accepted at edge 3 or earlier is cleared by the write.
Likewise a faulty symbol accepted at edge 3 or later leaves ``sym_error``
set, and one accepted at edge 2 or earlier is cleared. The clear does not
wait for ``s_axi_bready``. A response held by a low ``s_axi_bready`` leaves
these edges unchanged, and a read of ``STATUS`` accepted while it is held
returns a cleared flag as 0 unless its event has happened at or after those
edges.

``irq`` is a register on ctl_clk. It follows a flag at the first ctl_clk
edge after the flag changes, so for a faulty symbol accepted at core_clk
edge k (edge 0 on a ctl_clk edge) it rises at edge k + 4 for even k and at
edge k + 3 for odd k when ``error_irq_enable`` is set.

Concurrent requests
-------------------

* Read and write in one cycle: the read and write channels are independent.
  A read accepted at the same edge as a write to the same register returns
  the value from before the write.
* Write address and write data may arrive in either order; the write takes
  place when both have been accepted. The block accepts one write and one
  read at a time: ``s_axi_awready`` and ``s_axi_wready`` stay low until
  ``s_axi_bvalid`` has been accepted, and ``s_axi_arready`` stays low until
  ``s_axi_rvalid`` has been accepted. While no transfer is in progress the
  three readies are high.
* ``CTRL`` written while the core decodes: ``enable`` acts at the next frame
  boundary, ``irq_enable`` at once. A write takes effect at the ctl_clk edge
  at which ``s_axi_bvalid`` rises. ``irq`` follows an enable as it follows a
  flag, and outside a frame ``sym_ready`` follows ``enable`` at the next
  core_clk edge. ``SCRATCH`` can be written at any time.

Resets
------

Each reset pin is asserted and released through a two-stage synchronizer
of its own clock, so each domain enters and leaves reset on its own clock
edges. The registers that drive a port or the other domain take the reset
through their D inputs at the third rising edge after the pin changes.
Every other register is cleared through its clear pin just after that
same edge and released one edge later than the ports, so a port never
offers a transfer to logic that is already in reset. Both clocks
must run during reset, and a reset pin must stay low across at least three
rising edges of its own clock, because a shorter pulse may be missed.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` low alone
     - the frame in progress is dropped; ``sym_ready``, ``dec_valid`` and ``dec_last`` are low from the third core_clk edge after the pin falls until the third core_clk edge after it rises, the first at which they leave their reset values; a symbol or decision beat transferred at the third edge after the pin falls belongs to the dropped frame; ``STATUS`` reads ``busy = 0``, ``frame_done = 0``, ``sym_error = 0``; ``FRAME_COUNT`` and ``ERROR_COUNT`` read zero. The reset never sets ``sym_error``. If the source goes on with the rest of the dropped frame after the release, those symbols are a new frame whose ``sym_last`` is misplaced, which counts as a framing error and sets ``sym_error``. The control domain and its registers are unaffected. A W1C of ``frame_done`` or ``sym_error`` accepted during the reset, or in progress and not yet taken by the core when the reset comes, waits for the core. The core takes it at the third core_clk edge after the pin rises, the first at which it leaves reset, or at edge 5 of the table above if that is later, and ``s_axi_bvalid`` rises at the first ctl_clk edge after that. The reset has already cleared both flags, and an event after the release is kept or cleared by the edges of the table above. A read of ``STATUS`` accepted while the write waits returns the flags as the core holds them, which is 0 for both from the third core_clk edge after the pin falls until an event after the release sets one.
   * - ``ctl_rst_n`` low alone
     - every AXI ready and valid and ``irq`` is low from the third ctl_clk edge after the pin falls until the third ctl_clk edge after it rises; ``CTRL`` and ``SCRATCH`` return to zero, so the core finishes the frame in progress (load, decode and output) and then accepts no new frame; ``frame_done``, ``sym_error``, ``FRAME_COUNT``, ``ERROR_COUNT`` and the ``busy`` bits are held by the core and survive, and a framing error during the reset sets ``sym_error`` as usual; ``irq`` stays low after release because ``irq_enable`` and ``error_irq_enable`` are clear. An AXI transaction in flight when the reset is asserted is dropped without a response. A W1C in flight is then dropped too, and the core has cleared its flags only if the request reached it before the reset (core_clk edge 5 of the table above).
   * - request at a release
     - a symbol or an AXI request offered from the cycle in which the pin rises waits for its ready, which rises at the third edge after the pin rises, and is then handled as in any other cycle.

In scan mode (``scan_mode = 1``) the reset pins bypass the synchronizers.
A low pin then clears the registers of its domain at once and resets the
registers that drive a port or the other domain at the next rising edge of
their clock.
