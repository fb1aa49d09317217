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
``ahead_row`` logic. No test for them has been added yet.
