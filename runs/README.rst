Runs
====

Each row is a run that decided something. The record beside it gives the
failing paths or report lines, the diagnosis and the fix. Slack figures are
at the slow corner (setup) and the fast corner (hold) unless a record says
otherwise; an empty cell was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `001 <001_first_synthesis.rst>`_
     - 7e91321
     - synthesis
     - -0.406 (ideal clocks)
     - -1.977
     -
     -
     -
     - 637,471
   * - `002 <002_first_placement.rst>`_
     - 7e91321
     - placement repair
     - -0.322
     - -0.322
     - -0.65 (before the tree)
     - 0.0956 (placement)
     -
     -
   * - `003 <003_clock_tree.rst>`_
     - 7e91321
     - clock tree
     - +1.54 (estimate)
     - 0
     - +0.10
     -
     -
     -
   * - `004 <004_global_route.rst>`_
     - 7e91321
     - detailed route
     - +1.51 (estimate)
     - 0
     - +0.02
     - 0 (448 before)
     - 0 (132 before)
     - 815,335
   * - `005 <005_first_signoff.rst>`_
     - d3ab1bd
     - whole sign-off
     - +1.010
     - 0
     - +0.013
     - 0
     - 0
     - 815,335
   * - `006 <006_mutant_part_select.rst>`_
     - 9bf1ed0
     - sign-off mutants
     -
     -
     -
     -
     -
     -
   * - `007 <007_signoff_pass.rst>`_
     - 5af82a1
     - whole sign-off, PASS
     - +1.010
     - 0
     - +0.013
     - 0
     - 0
     - 815,335
   * - `008 <008_own_checks_on_bad_inputs.rst>`_
     - d3ab1bd and earlier
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
   * - `009 <009_signoff_confirmation.rst>`_
     - 9cdf8ec
     - whole sign-off, PASS
     - +1.010
     - 0
     - +0.013
     - 0
     - 0
     - 815,335
   * - `010 <010_reset_paths_and_clock_skew.rst>`_
     - 9cdf8ec, then fbdd620
     - reset paths and slack on the old layout, then the rebuilt layout
     - +1.193
     - 0
     - +0.026
     - 0
     - 0
     - 814,965
   * - `011 <011_signoff_after_review.rst>`_
     - 0d06956
     - whole sign-off, PASS
     - +1.193
     - 0
     - +0.026
     - 0
     - 0
     - 814,965
   * - `012 <012_signoff_confirmation.rst>`_
     - 5a2451d
     - whole sign-off, PASS
     - +1.193
     - 0
     - +0.026
     - 0
     - 0
     - 814,965
   * - `013 <013_release_signoff.rst>`_
     - 3014c60
     - whole sign-off, release bars, PASS
     - +1.193
     - 0
     - +0.026
     - 0
     - 0 (main rules; extra rules in an ordinary run)
     - 814,965
   * - `014 <014_release_confirmation.rst>`_
     - f7d9459 (v1.0)
     - whole sign-off, release bars, PASS
     - +1.193
     - 0
     - +0.026
     - 0
     - 0 (main rules)
     - 814,965
   * - `015 <015_release_1_1_eco.rst>`_
     - a62675a to 2246a57
     - release 1.1 ECO, whole sign-off of the ECO configuration in two runs, PASS but the record
     - +1.193
     - 0
     - +0.026
     - 0
     - 0 (main and extra rules)
     - 815,749
   * - `016 <016_release_1_1_signoff.rst>`_
     - 2246a57
     - whole sign-off of release 1.0 and of the release 1.1 ECO, release bars, PASS for both
     - +1.193
     - 0
     - +0.026
     - 0
     - 0 (main rules)
     - 815,749 (1.1)
   * - `017 <017_grade_140_closure.rst>`_
     - 1de622f to 4bad626
     - 140 MHz grade, synthesis to the routed repair, five layouts
     - +0.103 (flow's extraction)
     - 0
     - +0.105
     - 0
     -
     -
   * - `018 <018_release_2_0_signoff.rst>`_
     - a7efd87
     - whole sign-off of the 140 MHz grade (ordinary run), then of releases 1.0, 1.1 and 2.0 with the release bars, PASS for all three
     - +0.115 (2.0)
     - 0
     - +0.096 (2.0)
     - 0
     - 0 (main and extra rules)
     - 839,196 (2.0)
   * - `019 <019_release_2_1_closure.rst>`_
     - 6a1c2c7 to af85865
     - trace of release 2.0, then 14 layouts of the 140 MHz grade to the routed repair; sign-off of 6b475a9 failed setup by 0.029 ns
     - +0.151 (af85865, sign-off)
     - 0
     - +0.070
     - 0
     -
     - 816,525 (af85865)
   * - `020 <020_release_2_1_signoff.rst>`_
     - af85865 (2abe571 for the grade's record)
     - release-bar sign-off of releases 1.0, 1.1 and 2.1 from a fresh clone, PASS for all three; extra DRC rules on the 2.1 layout
     - +0.151 (2.1)
     - 0
     - +0.070 (2.1)
     - 0
     - 0 (main and extra rules)
     - 816,525 (2.1)
   * - `021 <021_testbench_survivors_and_weaknesses.rst>`_
     - f400fcf
     - testbench survivors, weaknesses and unobserved behaviours closed, mutant draws of seeds 1 to 3 before and after; release-bar sign-off of releases 1.0, 1.1 and 2.1 from a fresh clone with unchanged DEFs, PASS for all three
     - +0.151 (2.1)
     - 0
     - +0.070 (2.1)
     - 0
     - 0 (main rules)
     - 816,525 (2.1)
   * - `022 <022_release_2_2_layout.rst>`_
     - 1f8b0bf to 3bdbe87, c3ba18b
     - trace of release 2.1 rebuilt from its tag; scan order trials g22a to g22e (three failed), the 2.2 candidate to the routed repair and its whole sign-off, PASS; port-paths trace; memory lead windows; bad inputs for each new check
     - +0.098 (candidate, sign-off)
     - 0
     - +0.072
     - 0
     - 0 (main and extra rules)
     - 815,371 (candidate)
   * - `023 <023_release_2_2_signoff.rst>`_
     - 050dc4a
     - release-bar sign-off of releases 1.0, 1.1 and 2.2 from a fresh clone, PASS for all three; 1.0 and 1.1 DEFs unchanged, the 2.2 DEF that of run 022
     - +0.098 (2.2)
     - 0
     - +0.072 (2.2)
     - 0
     - 0 (main rules)
     - 815,371 (2.2)
   * - `024 <024_testbench_conversion_time.rst>`_
     - ee9a663
     - testbench conversion traced to one process holding every test and fixed (246.6 and 652.9 s to 6.4 and 8.4 s); proof gaps of 2.1.1 closed or listed; release-bar sign-off of releases 1.0, 1.1 and 2.2 from a fresh clone, PASS for all three, DEFs unchanged
     - +0.098 (2.2)
     - 0
     - +0.072 (2.2)
     - 0
     - 0 (main rules)
     - 815,371 (2.2)
   * - `025 <025_scan_enable_timing.rst>`_
     - 0952dc6
     - ``scan_en`` freed in shift: no path from it under the earlier constraints, then a pin with no buffer on all three layouts and -0.047 ns of fast hold (1.0, 1.1); port buffer ECO on the three routed databases; whole runs and the release-bar run from a clean clone of 76fcfe7 PASS for all three
     - +0.098 (2.2)
     - 0
     - +0.057 (2.2)
     - 0
     - 0
     - 815,380 (2.2)
