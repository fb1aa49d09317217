Mutant runs failed with no mutant on
====================================

Run: ``signoff run signoff/madrone_tcd.toml --only design,bench,coverage,mutants``
on the RTL of 7e91321.

::

  error run: with no mutant on, run test=workload of madrone_tcd_tb does not pass on the RTL
  as Yosys reads it: BENCH FAIL at 65397.703 ns, core cycle 7521, test workload: frame 0 (frame00)
  beat 0: dec_data 4000, expected 63d4

The RTL passes every run as written, so the difference lay in the form that
the mutant check simulates. A signal-by-signal comparison of that form with
the RTL found the first difference in ``u_output.pack_data`` at the first
beat; everything before it, engines and crossbar included, matched at every
step. The statement ``pack_data[2 * pack_index +: 2] <= output_decision;``
becomes a shifted select that is written back as a 16-bit select of a 2-bit
vector at a negative offset, which the simulator places at bit 0 whatever
the offset (its SELRANGE warning). So every field but the first was written
with zero.

The RTL now decodes ``pack_index`` in a loop of constant part-selects. An
equivalence proof of the old and new ``tcd_output`` passed (and failed on a
planted error), the bench and coverage are unchanged (lines 99.73%,
branches 99.66%), and the mutant check passed.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 29 of 30
     - 26
   * - control logic
     - 18 of 20
     - 14

Survivors: ``u_crossing.backward_word[13]`` stuck at 0, ``ahead_run`` of
engine 1's window sequencer never reset, and ``!ahead_odd`` inverted in its
``ahead_row`` logic.

The first moves engine 0's last-window start for state 1 by 32 only once
the stored metrics grow, which in the existing frames happens after
decoding has converged. A new frame (frame10) sends positions 512 to 543
with hard metrics, so that the backward metrics passed through ``B[0]``
spread wide, and positions 488 to 511 at 1.0 dB Es/N0, so that engine 0's
last window leans on ``B[0]``. The model with the fault changes 11 of its
decisions, and ``test=back_to_back`` now runs it after frame04 and frame05;
the mutant then fails at frame10 beat 15.

The other two change nothing at the ports at W = 16, and no test can show
them:

* ``ahead_run`` is held still by the engine's clock gate outside a
  half-iteration, and ``load_start`` reloads it, with the slot and row
  state, before any output depends on it. A bounded proof of engine 1's
  sequencer with the clock gate, the reset synchronizer and the done
  pipeline modelled found the two equal (167 s); without the clock gate
  the proof fails at step 31.
* ``ahead_odd`` is always the inverse of ``ahead_slot[0]``, so the mutated
  branch (``ahead_odd`` while entering the last window, slot 31) is never
  taken when the window count is even and the last window is full. It
  matters only for window lengths that do not divide 512. A proof of the
  sequencer against its mutant with every input free found them equal.
  These two lines are also the only RTL lines that coverage does not reach.

.. list-table::
   :header-rows: 1

   * - draw
     - caught, after frame10
     - bar
   * - all modules
     - 30 of 30
     - 26
   * - control logic
     - 18 of 20 (the two above)
     - 14

The sign-off command's own proof of these two runs out of time on the full
design, so it keeps listing them as survivors; the bars pass.
