Release 2.1.1: mutant survivors and weaknesses of the testbench closed
=====================================================================

The testbench had carried known gaps since release 1.1: five survivors of
the second mutant draw (``--seed 2``), all in release 1.0 logic, and four
listed weaknesses of the release 1.1 bench. This run record covers the
bench changes that close them, a reading of the interface beside both
benches, a third draw (``--seed 3``) and its survivors. No RTL and no
layout changed. The benches are ``tb/madrone_tcd_tb.sv`` (release 1.0) and
that file patched by ``eco/release_1_1_bench.patch`` (release 1.1), which
now holds the testbench hunks that ``eco/release_1_1.patch`` held before;
the RTL hunks are unchanged.

Draws before and after
----------------------

Every draw below is ``signoff run CONFIG --only design,bench,coverage,mutants``
with the seed named, in a clean export of the commit named. The bars are 26
of 30 over all modules and 14 of 20 in control logic. The 140 MHz grade's
RTL and bench are release 1.1's with other clock periods, so its draws rest
on release 1.1's; its default draw runs in the release run.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.0, all / control
     - release 1.1, all / control
     - survivors (release 1.0 numbers)
   * - seed 1, before (a4a38f4)
     - 30 / 18
     - 30 / 18
     - 93 ``ahead_run`` never reset, 99 ``!ahead_odd`` inverted (runs/006)
   * - seed 2, before (a4a38f4)
     - 29 / 16
     - 29 / 16
     - 11 normalizer, 95 ``half_end``, 103 ``busy``, 105 metric crossing, 108 ``gamma_valid``
   * - seed 3, before (a4a38f4)
     - **25** / 17 (fails the bar)
     - 26 / 16
     - 0 ``apriori_read``, 7 ``error_count[14]``, 8 ``dec_last``, 9 ``interleaved_write``, 17 normalizer, 96 and 104 ``ahead_offset``, 100 clock-gate enable; release 1.1 also 97 ``write_clears`` and not 7
   * - seed 3, improved bench (a4b3a32), recorded as it came
     - 26 / 17
     - 26 / 16
     - 0, 8, 9, 17, 96, 100, 104; release 1.1 also 97
   * - seed 1, after (release run, f400fcf)
     - 30 / 18
     - 30 / 18
     - 93 and 99, as before (runs/006)
   * - seed 2, after (f400fcf)
     - 29 / 17
     - 29 / 17
     - 11, 95, 103, 108, each proved (below)
   * - seed 3, after (f400fcf)
     - 27 / 17
     - 27 / 17
     - 0, 9, 17, 96, 100, 104, each proved (below); release 1.1 the same six (its 0, 10, 17, 99, 103, 108); 8 and 97 caught

The sign-off command's own proof does not finish on the full design, so it
keeps listing a mutant that changes no output as a survivor. Its verdicts
on the release 1.0 draws after the change::

  seed 2: survivor 11 (all): rtl/tcd_metric_normalizer.sv:26: u_engine0.u_normalizer.half_max[9] stuck at 1
  seed 2: survivor 95 (control): rtl/tcd_control.sv:41: 'decoding & half_done[0]' stuck at 1 in 'decoding & half_done[0] & half_done[1]'
  seed 2: survivor 103 (control): rtl/tcd_window_sequencer.sv:102: u_engine1.u_soft_output.done stuck at 0 as the condition of 'busy <= 1'b0;'
  seed 2: survivor 108 (control): rtl/tcd_window_sequencer.sv:124: u_engine1.u_sequencer.gamma_valid is never reset
  seed 3: survivor 0 (all): rtl/tcd_window_sequencer.sv:118: 'read_offset != 9'd511' inverted in 'apriori_read & (read_offset != 9'd511)'
  seed 3: survivor 9 (all): rtl/tcd_load.sv:116: u_load.interleaved_write is never reset
  seed 3: survivor 17 (all): rtl/tcd_metric_normalizer.sv:13: u_engine1.u_backward.window_end[49] stuck at 1 in 'difference[8] ? b : a'
  seed 3: survivor 96 (control): rtl/tcd_window_sequencer.sv:212: u_engine1.u_sequencer.ahead_offset[8] stuck at 0
  seed 3: survivor 100 (control): rtl/tcd_engine.sv:88: u_engine0.u_sequencer.rst_n stuck at 0 in '~rst_n'
  seed 3: survivor 104 (control): rtl/tcd_window_sequencer.sv:206: u_engine0.u_sequencer.ahead_offset is never reset

The same draws list the mutants that the new tests catch::

  105,control,caught,test=back_to_back (seed 2)
  7,all,caught,"test=last_errors,then=error_count_saturate" (seed 3)
  8,all,caught,test=saturate (seed 3)
  97,control,caught,"test=registers,then=error_race,...,write_response" (seed 3, release 1.1) Each such
survivor is answered by a proof of its unit in ``tb/proofs`` (``make
proofs``), in the manner of runs/006, with a bad input that must fail
(``make proofs-bad``). The proofs model the clock gate and the reset
bypass, cut the NII RAM to free read data, and are described in
``tb/proofs/README.rst``.

Survivors of the second draw
----------------------------

.. list-table::
   :header-rows: 1

   * - mutant (seed 2)
     - what it changes
     - answer
   * - 105, ``tcd_metric_crossing.sv:41``, bit 33 of the ``backward_word`` write select inverted
     - bit 1 of state 4 in ``B[0]`` takes ``B[1]``'s value, which moves engine 0's last-window start and changes ``dec_data`` once the stored metrics spread
     - caught: frame11 (built like frame10, with a 0.0 dB stretch on positions 480 to 511 found by a seed search with the fault in the model) in ``test=back_to_back``, which now sends frames 04, 05, 10 and 11; the mutant fails at frame11 beat 7 (``dec_data 74cd, expected 74fd``) and the draw lists ``105,control,caught,test=back_to_back``
   * - 11, ``tcd_metric_normalizer.sv:26``, ``half_max[9]`` stuck at 1
     - every lane of the normalized word moves by one common offset of 0 or 1, which the recursions' modulo differences absorb
     - proved: ``normalizer.sby`` tasks ``first``, ``second``, ``shift`` and ``acs``; the step from these to unchanged outputs is an induction over cycles written in ``tb/proofs/README.rst``, not checked by a tool
   * - 95, ``tcd_control.sv:41``, ``decoding & half_done[0]`` stuck at 1 in ``half_end``
     - none: both engines' ``half_done`` are equal and rise only while ``decoding``
     - proved: ``done_pair.ys`` (induction), ``half_end.sby mutant`` (pdr) and ``half_end_reach.ys``, which shows ``half_end`` rising 14 times in the proof model
   * - 103, ``tcd_window_sequencer.sv:102``, engine 1's ``busy`` never cleared
     - engine 1's clock gate stays open between half-iterations
     - proved on the third attempt: a two-clock pdr miter (1,800 s) and a one-clock pdr model (540 s) stayed undecided; k-induction with helper assertions (``engine_helpers.sby busy``) passes in 3 s. The proofs compare engine 1's control outputs; that its data registers hold while only the mutant's gate is open is argued in the README
   * - 108, ``tcd_window_sequencer.sv:124``, ``gamma_valid`` never reset
     - one forward load before the first edge after reset, reloaded before use
     - proved: ``engine_clock_enable.sby gamma_valid`` (pdr, 86 s) and ``engine_helpers.sby gamma_valid`` (k-induction, 3 s); the first attempt stayed undecided after 1,800 s

The one-clock models replace each clock gate by a clock enable (Yosys
``formalff -declockgate``), which is exact for the gate's cell model, and
fail if a latch is left.

Survivors of the third draw
---------------------------

The draw on the improved bench was recorded before any test was written
for it. Mutant 7 (``error_count[14]`` stuck at 0) was already caught there
by ``error_count_saturate``. The answers below were written after that draw:

.. list-table::
   :header-rows: 1

   * - mutant (seed 3)
     - what it changes
     - answer, written after the draw
   * - 8, ``tcd_output.sv:179``, constant inverted in the ``dec_ready`` branch
     - ``dec_last`` high in every idle cycle with a ready sink while ``dec_valid`` is low
     - caught: the interface now states that ``dec_last`` is low while ``dec_valid`` is low, and the core-side monitor checks it in every run; the mutant's own run fails at core cycle 18 (``dec_last high while dec_valid is low (dec_ready 1)``)
   * - 97 (release 1.1), ``tcd_registers.sv:120``, ``write_data[0] | write_data[5]`` stuck at 1
     - every ``STATUS`` write with byte 0 waits for the core's clear handshake, so its response comes at edge 6 rather than at the next ctl_clk edge; no flag changes
     - caught: the interface now gives the response edge of an ordinary write, and ``test=write_response`` checks it for ``SCRATCH``, ``CTRL``, ``ID``, two ``STATUS`` writes that clear nothing and a W1C; faults ``r10_status_write_handshake`` and ``r11_status_write_handshake`` fail with ``write of 0 to STATUS: response 00 taken at core edge 8 from the write, expected OKAY at 4``
   * - 0, ``tcd_window_sequencer.sv:118``, engine 0's ``apriori_read`` condition inverted
     - none: the crossbar ORs both engines' equal requests at equal offsets
     - proved: ``apriori_pair.sby apriori_read`` (6 s)
   * - 9, ``tcd_load.sv:116``, ``interleaved_write`` never reset
     - one stray interleaved write during a core reset in traffic, rewritten before any engine reads it
     - proved: ``symbol_write.sby interleaved_kept`` (2 s), on one freely chosen RAM word shadowed in both designs; one of its bad inputs fails on the stale-word check rather than on a read, which needs more than 2,000 steps
   * - 17, ``tcd_metric_normalizer.sv:13``, engine 1 ``half_max_next`` pin B bit 4 stuck at 1
     - a common offset of 0 to 16 in engine 1's normalized words
     - proved: ``normalizer.sby common`` (63 s), with the same written induction as mutant 11
   * - 96, ``tcd_window_sequencer.sv:212``, engine 1 ``ahead_offset[8]`` stuck at 0 at ``load_start``
     - none: that bit is 0 whenever ``load_start`` loads
     - proved: ``engine_steps.sby ahead_offset`` (3 s)
   * - 104, ``tcd_window_sequencer.sv:206``, engine 0 ``ahead_offset`` never reset
     - a stale offset after reset reaches only idle offsets
     - proved: ``engine_steps.sby offset_kept`` (3 s)
   * - 100, ``tcd_engine.sv:88``, engine 1's clock-gate enable with ``rst_n`` stuck at 0
     - engine 1's gate stays open; only the extrinsic RAM's write-data pins differ while no write is enabled
     - proved: ``engine_gate.sby gate`` (3 s), control outputs only, the data registers argued as for mutant 103

Weaknesses of the release 1.1 bench
-----------------------------------

Each changed check failed on a wrong RTL version made for it, which the
bench before this change passed (``make bench-faults``, lines from the
release run's log):

.. list-table::
   :header-rows: 1

   * - weakness
     - what the bench does now
     - wrong version and its failing line
   * - a clear that wins over an error at the same edge, caught only at one offset
     - ``error_race`` runs every offset from -2 to 8 in all four write orders from a set and from a clear flag (88 cases); the clear-wins version can show only where the error's k + 2 edge meets the clear's edge 5, which now happens in eight cases
     - ``r11_clear_wins_when_set``: ``sym_error clear race, address and data together, framing error at core edge 3, sym_error 1 before: irq 0 after core edge 349689, expected 1``
   * - the k + 2 edge after a saturating ``ERROR_COUNT`` seen only through reads
     - ``error_irq_edge`` reads ``ERROR_COUNT`` or ``STATUS`` timed to sample just after edge k + 1 or k + 2, in ``error_flag`` and at and after saturation in ``error_saturate``
     - ``r11_count_late``: ``ERROR_COUNT sampled at edge k + 2: read 00000002, expected 00000003``; ``r11_saturated_error_late``: ``STATUS sampled at edge k + 2: read 00000000, expected 00000020``
   * - a W1C accepted during a core reset neither specified nor tested
     - specified in the interface's reset table; ``error_core_reset`` checks W1Cs of 0x01, 0x20 and 0x21 at ten offsets and ``core_reset`` the W1C of ``frame_done`` at seven, for the response edge, ``STATUS`` while the write waits and an error just after the release
     - ``r11_reset_clear_late`` and ``r10_reset_clear_late``: ``W1C of frame_done accepted at core edge -2 from the core_rst_n fall, pin low 12 edges: s_axi_bvalid rose at core edge 18 from the fall, expected 16``
   * - the ``irq`` level check of the ``ctl_rst_n`` pulse test skipped near an error
     - ``hold_ctl_reset`` computes ``irq`` at each ctl_clk edge of the reset from the logged flag events, and ``error_ctl_reset`` sweeps a framing error over every core_clk edge from -9 to +3 around the pin's fall
     - ``r11_irq_held_in_ctl_reset``: ``ctl reset: irq 0 at ctl_clk edge 2 after the pin fell, expected 1``

The first wording of the new reset paragraph said that the core takes such
a write at the third core_clk edge after the pin rises. A write accepted
less than five edges before that cannot be taken then, and the released RTL
takes it at edge 5 of the write. The interface now says so; the RTL was not
changed and matches it at every offset tested.

Reading of the interface beside the benches
-------------------------------------------

The control-port, interrupt and reset sections of ``doc/interface.rst``
were read beside both benches of commit a4a38f4, and eleven scratch
mutants were run through both. Twenty stated behaviours were not observed,
or only in part. Each is a row DR-37 to DR-55 of ``doc/design_review.rst``
with its test and its wrong version. Sixteen new tests run after existing
runs (``+then=`` now takes a list), the control-port monitor checks the
idle readies on every edge, and ``sink_stall`` expects ``loading`` set while
a frame waits. ``FRAME_COUNT`` wrapping stays checked in the control unit's
own bench only (DR-45), which now runs in ``make ci``.

Wrong RTL versions
------------------

``tb/faults`` holds 45 wrong versions: the ten of runs/015 rebuilt from
their descriptions, the six made for the weaknesses, 27 for the new tests
and checks, and two for the third draw's caught survivors. ``make
bench-faults`` builds each with its release's patches, runs the run named
in its first line and passes only if that run fails with the named text.
The release run's log (``build/signoff/logs/bench-faults.log``, with the
run names and times cut)::

  bench_faults: 45 faults, 4 at a time, work in build/bench_faults
  caught  r10_arready_gap: test same_edge: arready low with no read in progress
  caught  r10_awready_reopens: test write_halves: awready high while a write address waits for its response
  caught  r10_clear_all_strobes: test clear_strobes: STATUS 00000001 after a W1C with wstrb 0001, expected frame_done clear
  caught  r10_clear_aligned_only: test address_bits: STATUS 00000001 read at 09 after a W1C at 0B, expected frame_done clear
  caught  r10_clear_any_strobe: test clear_strobes: STATUS 00000000 after a W1C with wstrb 0010, expected frame_done kept
  caught  r10_clear_request_early: test ctl_reset_clear: W1C of frame_done with ctl_rst_n falling after its acceptance: s_axi_bvalid for a write drop...
  caught  r10_ctrl_read_bypass: test same_edge: CTRL: read at the same edge as a write of 00000003 returned 00000003, expected the old value 00000001
  caught  r10_core_scan_bypass_lost: test scan_resets: scan mode, core_rst_n alone: sym_ready 1 dec_valid 1 dec_last 0 at the first edge
  caught  r10_core_skips_repeated_clear: test clear_pair: two W1C in a row: STATUS 00000001 after the second response, expected frame_done 0
  caught  r10_clear_ignores_data: test clear_pair: irq 0, expected 1 (frame_done 1, irq_enable 1 for 8 ctl cycles)
  caught  r10_dec_last_idle: test workload: dec_last high while dec_valid is low (dec_ready 1)
  caught  r10_enable_write_lost_decoding: test enable_boundary: symbols accepted after CTRL.enable was cleared while the previous frame decoded
  caught  r10_enable_write_lost_sending: test enable_boundary: no symbol within 32 cycles after CTRL.enable was set while a frame was sent
  caught  r10_irq_cleared_at_once: test scan_resets: scan mode, ctl_rst_n alone: irq 0 bvalid 1 rvalid 1 before a ctl_clk edge, expected high
  caught  r10_error_count_wraps: test error_count_saturate: three errors after saturation, ERROR_COUNT: read 00000002 from 10, expected 0000ffff
  caught  r10_irq_enable_kept: test irq_edges: last beat on a ctl_clk edge, irq_enable written 0 at core edge 8565: irq 1, 0 changes from core edge 8...
  caught  r10_load_reset_unsynchronized: test core_reset_traffic: sym_ready low inside a frame, before symbol 302
  caught  r10_irq_late: test irq_edges: last beat on a ctl_clk edge at core edge 8555: irq 1, 1 changes from core edge 8547 to 8563, last at 8559, ex...
  caught  r10_loading_waiting: test loading_status: second frame loaded behind a held output: STATUS 00000012, expected frame_done 0 busy 1 loading 1...
  caught  r10_output_reset_unsynchronized: test core_reset_traffic: dec_valid dropped without a transfer
  caught  r10_loading_after_drop: test loading_status: after sym_last on symbol 500: STATUS 00000007, expected frame_done 1 busy 0 loading 0 decoding...
  caught  r10_scratch_on_address: test write_halves: address first: SCRATCH with one half of the write accepted: read 00000001 from 14, expected 1111...
  caught  r10_repeated_clear_dropped: test clear_pair: two W1C in a row: second s_axi_bvalid at core edge 2 from its write, expected 6
  caught  r10_reset_clear_filtered: tcd_window_sequencer.sv:353: Assertion failed in madrone_tcd_tb.dut.u_engine0.u_sequencer: 'assert' failed.
  caught  r10_status_write_handshake: test write_response: write of 0 to STATUS: response 00 taken at core edge 8 from the write, expected OKAY at 4
  caught  r10_wready_late: test same_edge: awready 1 wready 0 with no write in progress, expected high
  caught  r10_write_address_kept: test ctl_reset_half_write: write address alone across a ctl reset: s_axi_bvalid for one half of a write after the r...
  caught  r10_unmapped_alias: test unmapped_writes: CTRL after ffffffff written to unmapped 25: read 00000003 from 04, expected 00000002
  caught  r10_reset_clear_late: test core_reset: W1C of frame_done accepted at core edge -2 from the core_rst_n fall, pin low 12 edges: s_axi_bvalid ...
  caught  r11_clear_both: test error_flag: STATUS 00000000: sym_error 0, expected 1 (last framing error at core edge 34080, read at 34125)
  caught  r11_enable_no_strobe: test registers: CTRL with byte 0 not strobed: read 00000004 from 04, expected 00000000
  caught  r11_count_late: test error_flag: framing error at core edge 1 after a ctl_clk edge, ERROR_COUNT sampled at edge k + 2: read 00000002, expec...
  caught  r11_error_bit6: test error_flag: STATUS 00000040: unlisted bits set
  caught  r11_error_late: test error_flag: framing error at core edge 1 after a ctl_clk edge, ERROR_COUNT sampled at edge k + 2: irq 0 after core edg...
  caught  r11_irq_held_in_ctl_reset: test error_ctl_reset: ctl reset: irq 0 at ctl_clk edge 2 after the pin fell, expected 1 (last framing error at c...
  caught  r11_irq_no_error: test error_flag: framing error at core edge 0 after a ctl_clk edge, ERROR_COUNT sampled at edge k + 1: irq 0 after core e...
  caught  r11_no_error_saturated: test error_saturate: irq 0, expected 1 (frame_done 0, irq_enable 0, sym_error 1, error_irq_enable 1 for 8 ctl cycles)
  caught  r11_reset_clear_late: test core_reset: W1C of frame_done accepted at core edge -2 from the core_rst_n fall, pin low 12 edges: s_axi_bvalid ...
  caught  r11_reset_keeps_error: test core_reset: STATUS 00000020: sym_error 1, expected 0 (last framing error at core edge 134, read at 9207)
  caught  r11_select_bit0: test error_flag: STATUS 00000020: sym_error 1, expected 0 (last framing error at core edge 33643, read at 33681)
  caught  r11_saturated_error_late: test error_saturate: framing error while ERROR_COUNT is saturated at core edge 1 after a ctl_clk edge, STATUS sam...
  caught  r11_start_bit0: test error_flag: framing error at core edge 0 after a ctl_clk edge, ERROR_COUNT sampled at edge k + 1, after the W1C: STATU...
  caught  r11_clear_wins: test error_race: sym_error clear race, address and data together, framing error at core edge 3, sym_error 0 before: irq 0 a...
  caught  r11_clear_wins_when_set: test error_race: sym_error clear race, address and data together, framing error at core edge 3, sym_error 1 before...
  caught  r11_status_write_handshake: test write_response: write of 0 to STATUS: response 00 taken at core edge 8 from the write, expected OKAY at 4
  bench_faults: 45 of 45 caught
  bench_faults: PASS

A patch that changes only a comment (``tests/bench_faults/comment_only.patch``)
is reported as not caught and fails the target::

  NOT caught  comment_only: +test=enable: expected 'irq', got: BENCH PASS
  bench_faults: 0 of 1 caught
  bench_faults: FAIL

``r10_reset_clear_filtered`` (a core clear that needs more than three
edges) stops its run on the window sequencer's own assertion in the
simulator before the ``STATUS`` check of ``short_resets`` is reached, so
that check was seen to fail only in an earlier direct build. Several checks
fail only behind an earlier one on every version made: the second ``irq``
rise and the W1C fall of ``irq_edges``, the ``SCRATCH`` and ``STATUS`` parts
of ``unmapped_writes``, the ready-high-while-waiting checks, the unaligned
``SCRATCH``, ``CTRL`` and ``FRAME_COUNT`` accesses, the write of 0 in
``clear_pair``, the flag kept by a W1C that did not reach the core in
``ctl_reset_clear``, two steps of ``enable_boundary`` and the ctl side of
``short_resets``.

Coverage and time
-----------------

Coverage stays at 99.739% of lines and 99.672% of branches (release 1.0,
release run) and 99.744% and 99.678% (release 1.1). The two lines not reached are still the
sequencer's branch for window lengths that do not divide 512 (runs/006).
The twelve runs simulate in 13.3 s (release 1.0) and 13.9 s
(release 1.1) in Verilator, as sign-off's ``rtl_simulation_s`` gives it,
against about 9.1 and 10.4 s before; the bound is 40 s.

Building the bench costs more than running it. Verilator's conversion of
the bench and RTL took 9 s before and now takes 175 to 450 s, single
threaded, depending on the load (``bench/build.log`` of the draws); the
construct that costs it was not traced. Each configuration builds the
bench once for its ``bench`` check and once for its mutants, so CI, which
builds it for the three configurations one after another, came to about
30 minutes. CI now runs the three source checks side by side (commit
9db508a, the only change after f400fcf outside the documents), which
leaves the checks as they were but still takes 24 minutes (below).

Release run
-----------

``make signoff RELEASE=--release`` in a clean clone of commit f400fcf,
06:08 to 08:09 (121 minutes), with the draws after the change running beside it. The
release 1.0, 1.1 and 2.1 final DEFs are unchanged (SHA-256 prefixes
``b7ce25e07763f163``, ``499442d82e02d469`` and ``ceb37082554e56a6``), and
their figures equal runs/020's::

  signoff-run (release 1.0)
  PASS  bench        16 of 16 items passed, 698 s
  PASS  coverage     3 of 3 items passed, 874 s
  PASS  gatesim      24 of 24 items passed, 938 s
  PASS  mutants      2 of 2 items passed, 1044 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

  eco-signoff-run (release 1.1)
  PASS  bench        16 of 16 items passed, 1147 s
  PASS  gatesim      24 of 24 items passed, 1150 s
  PASS  mutants      2 of 2 items passed, 1473 s
  SIGNOFF PASS madrone_tcd-eco: 31 passed; not applicable: rebuilt, levels, faults

  grade-signoff-run (release 2.1, 140 MHz)
  PASS  gatesim      24 of 24 items passed, 1061 s
  PASS  bench        16 of 16 items passed, 1214 s
  PASS  mutants      2 of 2 items passed, 1232 s
  SIGNOFF PASS madrone_tcd_140: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.1
   * - setup slack, slow (ns)
     - +1.193
     - +1.193
     - +0.151
   * - hold slack, fast (ns)
     - +0.026
     - +0.026
     - +0.070
   * - power (mW)
     - 65.60
     - 65.63
     - 79.24
   * - default draw, all / control
     - 30 / 18
     - 30 / 18
     - 30 / 18
   * - lines / branches covered
     - 99.739% / 99.672%
     - 99.744% / 99.678%
     - 99.744% / 99.678%

All 37 steps passed, among them the new ``unit-tests`` (69 s),
``bench-faults`` (55 s, 45 of 45 caught), ``proofs`` (394 s) and
``proofs-bad`` (179 s), and every own check on the three layouts as in
runs/020. CI (``.ci/run`` in a clean clone of 9db508a with an empty HOME,
08:12 to 08:36) gave ``ci: 13 passed, 0 failed`` in 1,446 s, of which
1,081 s went to the three source checks side by side. That misses the aim
of 20 minutes, and the release 1.1 bench's conversion alone took about
15 minutes there.

What stays open
---------------

* The proofs of the busy, gamma_valid and clock-gate mutants compare
  control outputs; the data registers behind the gate are argued, not
  proved. The normalizer proofs end in a written induction.
* The metric-crossing test catches bit 33 of ``backward_word``; another
  bit of the same word may need another frame.
* The irq model of ``hold_ctl_reset`` keeps eight recent framing errors,
  does not model a W1C queued behind another during a ctl reset, and fails
  a ``CTRL`` write in flight as undecided; the bench has none of these.
* The W1C-across-core-reset check cannot place a frame end just after the
  release, since a frame takes about 7,500 cycles; only ``sym_error`` is
  shown not to be cleared by the waiting write.
* The transfer at the third edge after a core reset's fall is shown to
  belong to the dropped frame only by the next frame decoding bit-exact.
* The faults run in the project's simulator, not in the sign-off command's
  bench build; the sign-off bench runs the same runs without faults.
* The bench takes 5 (release 1.0) to 15 (release 1.1) minutes in
  Verilator's conversion, against 9 s before, and the cause was not
  traced, so CI takes 24 minutes against the aim of 20.
