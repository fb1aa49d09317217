Release 2.2.1: the testbench's conversion time
==============================================

From release 2.1.1 on, Verilator took minutes to convert the testbench and
the RTL, where it had taken 9 s, and CI took 24 minutes against the aim of
20. This record traces the cost to its construct, fixes it in the bench's
structure and closes the proof gaps listed with release 2.1.1. No RTL and
no layout changed.

Trace
-----

Each build below is the sign-off bench check's own Verilator command (the
options and file order of its ``bench/build.log.cmd``, with the memory
models and probe of a sign-off design check), timed by
``scripts/bench_build_time.py`` on the sources of the commit named, with
release 1.1 patched as ``eco/eco.mk`` patches it. Conversion runs on one
thread. The builds of the first table ran side by side, ten to thirteen at
a time on the 15 cores, with no other job (load average 13 to 16), so
their times are a few percent above those of an idle machine; the
before-and-after table below was measured with nothing else running.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - release 1.0 (s)
     - release 1.1 (s)
   * - aea8084
     - release 1.1 RTL patch, bench unchanged
     -
     - 10.0
   * - 3605413
     - release 1.1 bench runs added to the patch
     -
     - 197.6
   * - 53699e6
     - release 1.1 bench hunks in a patch of their own
     -
     - 200.4
   * - a4a38f4
     - interface text
     - 9.7
     - 202.5
   * - 951abd1
     - ``bench-faults`` target
     - 9.6
     - 204.6
   * - a4b3a32
     - tests for the second draw's survivors and the listed weaknesses
     - 302.1
     - 730.7
   * - 3866381
     - tests for the third draw
     - 320.0
     - 755.7
   * - b4a9007
     - main before this change
     - 315.5
     - 758.3

The time moved twice, at the same construct. Release 1.1 moved at
3605413, when its error tests joined the bench, and both releases moved at
a4b3a32, when 16 tests and their checks were added. Neither commit changed
how the bench runs its tests.

Verilator's own statistics (``--stats``, ``Vbench__stats.txt``) put the
cost in one pass::

  a4a38f4, release 1.0:  Stage, Elapsed time (sec), 059_gate     3.771188   of TOTAL   9.183044
  b4a9007, release 1.0:  Stage, Elapsed time (sec), 059_gate   288.864564   of TOTAL 313.038171

Between the two commits the converted design grew about fourfold
(``Node count, ASSIGN`` 36,907 to 139,997, ``FORK`` 195 to 938, 32-bit
variables 4,410 to 19,906), while the gate pass took 77 times as long.
Halving the process (below) cut the pass from 289 to 43 s, so its time
grows with roughly the 2.8th power of the size of one process.
Verilator expands every task call where it stands (a task that reads module
variables cannot be kept as a function, which its ``IMPURE`` error says),
and ``run_test`` held every test in one ``case`` and was called twice from
one ``initial`` block: once for ``+test=`` and once for each name of
``+then=``. The whole bench was therefore one process.

Cut-down benches, each made from b4a9007's bench by
``scripts/bench_build_time.py --variant``, show the cost coming and going
with that construct alone:

.. list-table::
   :header-rows: 1

   * - bench (release 1.0, b4a9007)
     - conversion (s)
     - gate pass (s)
   * - as committed: every test in one process, ``run_test`` called twice
     - 313.0
     - 288.9
   * - ``--variant called-once``: the same tests, ``run_test`` called once in a loop
     - 53.9
     - 42.7
   * - ``--variant only=NAME``: one test left in ``run_test``, for each of the 27
     - 1.9 to 8.8 (``registers`` the largest)
     - 0.02 to 2.85
   * - ``--variant only=none``: no test
     - 2.1
     - 0.03
   * - every test in a process of its own (the fix's first step)
     - 10.2
     - not in the top three stages

Release 1.1's bench called once came to 208 s (gate pass 187 s) against
758 s. No single test carries the cost: the 27 tests alone take 1.9 to
8.8 s each, and only their sum in one process makes minutes.

Fix
---

``run_test`` now checks the name and starts the test in a process of its
own. Each test has one ``initial`` block (the ``TEST_PROCESS`` macro) that
waits on the ``test_request`` event, runs its test when its name is asked
and signals ``test_end``. A first version waited with ``wait`` on an
expression; its C++ did not compile, because Verilator put the string
literal of the name unescaped into the trigger's description, and the
runs took 2 to 3 times as long, so events replaced it.

That left most of the generated C++ in the control-port accesses: about
200 calls, each expanding the full handshake with its three forked
channels. ``axi_write`` and ``axi_read`` are now requests to one write and
one read driver process, which hold the handshake code once
(``drive_write``, ``drive_read``). No test makes two writes or two reads at
once; the bench fails if one does. The release 1.1 patch
(``eco/release_1_1_bench.patch``) adds its five tests in the same form.

No test, run, plusarg, check or message changed. Every bench line of every
run is the same as in the release 2.2 run (runs/023) in all three
configurations, compared by ``scripts/bench_logs_compare.py``, which skips
only Verilator's own lines (its ``$finish`` place, times and memory)::

  bench_logs_compare: run.test=registers,then=irq_edges,...: 302 lines equal
  bench_logs_compare: PASS, 12 runs      (release 1.0, 1.1 and the 140 MHz grade)

On a copy of one log with one cycle number changed, and with a run's log
removed, the comparison fails::

  bench_logs_compare: run.test=saturate.log: missing in /tmp/badlogs
  bench_logs_compare: run.test=workload.log: differs at bench line 19 (25 and 25 lines)
  bench_logs_compare: FAIL, 12 runs

Mutant draws
------------

Every draw is ``signoff run CONFIG --only design,bench,coverage,mutants``
on a clean clone of commit 58ba2a9 (the bench change), three at a time with
``-j 4``. The default draw is the one that runs/021 and the README call
seed 1, and ``--seed 1`` is a draw of its own, which had not been run
before.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.0, all / control
     - release 1.1, all / control
     - survivors (release 1.0 numbers), against runs/021
   * - default
     - 30 / 18
     - 30 / 18
     - 93 and 99, as before
   * - ``--seed 2``
     - 29 / 17
     - 29 / 17
     - 11, 95, 103 and 108 (1.1: 11, 96, 104, 109), as before
   * - ``--seed 3``
     - 27 / 17
     - 27 / 17
     - 0, 9, 17, 96, 100 and 104 (1.1: 0, 10, 17, 99, 103, 108), as before
   * - ``--seed 1``
     - 29 / 19
     - 29 / 19
     - 0 and 100 (1.1: 0 and 101), new; the bench of b4a9007 leaves the same two

Every draw catches the mutants that runs/021 recorded as caught, and
coverage is unchanged: 99.739% of lines and 99.672% of branches (release
1.0) and 99.744% and 99.678% (release 1.1). The runs simulate in 14.5 to
17.3 s together (``rtl_simulation_s``, under load), against 13.3 and 13.9 s
in runs/021; the bound is 40 s.

The two ``--seed 1`` survivors change no output::

  0 (all): rtl/tcd_window_sequencer.sv:118: bit 6 of a constant inverted in 'read_offset != 9'd511', in the logic of u_engine0.u_sequencer.apriori_read
  100 (control): rtl/tcd_window_sequencer.sv:217: bit 3 of a constant inverted in 'next_top + 10'(WINDOW)', in the logic of u_engine1.u_sequencer.next_top

Engine 0's request then ends after offset 447, but the crossbar ORs both
engines' equal requests. Engine 1's window top then steps by 24, so its
offsets differ from the second window on, but the crossbar takes the write
offset from engine 0 whenever engine 0 writes, and the engines write in
step: engine 1's offsets reach only the write address pins of an idle
RAM. A wrong RTL version with that change, run in the simulator, stops on
the crossbar's own assertion that both engines' write offsets agree, which
the sign-off mutant check removes; the bench itself passes. Both are
answered by proofs (below).

Before and after
----------------

The build times are from ``make bench-build-time`` with
``BENCH_TIME_COMMIT=b4a9007`` (the bench before this change) and the same
script on commit 3606875 (the bench after it, which ee9a663 leaves
unchanged), run one build at a time on an otherwise idle machine, 21:05 to
21:51 on 2026-12-21. Conversion is Verilator's own ``Walltime`` on one
thread; the C++ build is the bench check's (``make -j 4``, ``-O1``).

.. list-table::
   :header-rows: 1

   * - figure
     - before (b4a9007)
     - after (3606875 and ee9a663)
   * - conversion, release 1.0
     - 246.6 s
     - 6.4 s
   * - conversion, release 1.1
     - 652.9 s
     - 8.4 s
   * - conversion in the release run's bench checks (``bench/build.log``), 1.0 / 1.1 / 140 MHz
     - not recorded in runs/023; about 5 and 15 minutes in CI (runs/021)
     - 5.2 / 5.2 / 8.5 s (ee9a663)
   * - generated C++, release 1.0
     - 41.9 MB in 47 files
     - 12.8 MB in 27 files
   * - generated C++, release 1.1
     - 63.3 MB in 60 files
     - 16.6 MB in 31 files
   * - C++ build on four jobs, release 1.0
     - 460.8 s
     - 50.9 s
   * - C++ build on four jobs, release 1.1
     - 1,280.1 s
     - 67.5 s
   * - C++ build on one job, release 1.0 / 1.1
     - not run
     - 178.2 s / 253.0 s
   * - CI (``.ci/run``, clean clone, empty HOME, nothing else running)
     - 23 min 48 s on 3303580 (runs/023); 1,446 s on 9db508a, 1,081 s of it in the three source checks (runs/021)
     - 512 s (8 min 32 s) on the tagged release commit 4f92fa9, 227 s of it in the three source checks (below)
   * - release run (``make signoff RELEASE=--release``, clean clone)
     - 165 min on the release 2.2 commit (runs/023)
     - 132 min on b568143, 128 min on ee9a663 (below)
   * - release run: bench check done, seconds into each sign-off run, 1.0 / 1.1 / 140 MHz
     - 689 / 1,200 / 1,500 s (runs/023)
     - 80 / 105 / 123 s (ee9a663)
   * - release run: mutant check done, 1.0 / 1.1 / 140 MHz
     - 1,150 / 1,516 / 1,662 s (runs/023)
     - 562 / 415 / 378 s (ee9a663)
   * - ``make bench-faults``
     - 45 of 45 caught
     - 45 of 45 caught, each with the same bench line
   * - mutant draws (default, ``--seed 2``, ``--seed 3``), all / control, both releases
     - 30, 29, 27 of 30 / 18, 17, 17 of 20 (runs/021)
     - the same, with the same survivors; ``--seed 1``: 29 of 30 / 19 of 20
   * - coverage of lines / branches, release 1.0
     - 99.739% / 99.672%
     - 99.739% / 99.672%
   * - coverage of lines / branches, release 1.1
     - 99.744% / 99.678%
     - 99.744% / 99.678%
   * - ``make proofs`` / ``make proofs-bad``
     - pass in 394 s / every bad input fails, 179 s (release run, runs/021)
     - 23 proofs pass in 1,273 s / all 23 bad inputs fail, 271 s (release run of ee9a663)

The C++ build is not what moved: on one job the bench of a4a38f4, before
release 2.1.1, took 189.5 s to compile for release 1.0 (11.4 MB of C++,
conversion 9.5 s), against 178.2 s now. The RTL alone, converted with the
same options and ``madrone_tcd`` as the top, makes 2.3 MB of C++ in 1.1 s
and compiles on one job in 30.9 s, so most of the single-job compile is
the bench's: its tests are ``--timing`` coroutines, and every statement
after a wait becomes a resumable state in C++. Counted with its C++ on one
job, the build takes 184 s (release 1.0) and 261 s (release 1.1), above
60 s; on the bench check's four jobs it takes 57 s and 76 s. This stays
listed below.

Proof gaps
----------

The three proofs that compared control outputs only now keep the whole
engine and compare its data while it is used (``tb/proofs/README.rst``,
DR-60). The normalizer induction is checked in its recursion part and stays
written in its normalizer part (DR-61). The ``--seed 1`` survivors are
proved on the crossbar (DR-62).

.. list-table::
   :header-rows: 1

   * - proof
     - claim
     - result
     - bad input, counterexample
   * - ``engine_helpers.sby busy`` (seed 2, 103)
     - control claims as before, plus the extrinsic data, NII write data and recursion end vectors equal whenever used
     - pass, k-induction depth 1, 467 s
     - busy mutant that also bypasses the window top's staging register, step 29
   * - ``engine_helpers.sby gamma_valid`` (seed 2, 108)
     - as above
     - pass, 381 s
     - the forward metrics claimed equal at every step, step 1
   * - ``engine_gate.sby gate_data`` (seed 3, 100)
     - the ``gate`` claims and the data claims, with each clock gate as a clock enable
     - pass, 357 s
     - the extrinsic data claimed equal at every step, step 17
   * - ``normalizer.sby step`` (seed 2, 11; seed 3, 17)
     - a common offset in every recursion vector and the stored word stays one, and the staging outputs are equal
     - pass, depth 1, 129 s
     - a stored lane allowed to wrap, step 1
   * - ``normalizer.sby loop_first`` and three more
     - the same with the normalizers and the stores in one model
     - undecided at the 1,800 s time-out in five versions, listed as open (``make proofs-open``)
     - the lane-5 mutant in the loop model, step 1
   * - ``apriori_early.sby apriori_early`` (``--seed 1``, 0)
     - the crossbar with the mutant's request drives the same RAM read pins and returns the same words
     - pass, depth 12, 4 s
     - the requests claimed equal, on a mutant that ends after offset 7, step 23
   * - ``offset_pair.sby top_step`` (``--seed 1``, 100)
     - the same RAM write enables, and the same write address and data whenever a write is enabled
     - pass, depth 12, 4 s
     - the mutant's ``extrinsic_offset`` claimed equal, step 45
   * - ``offset_pair.sby top_odd`` (release 1.1 default draw in the release run of b568143, 31)
     - as ``top_step``, for ``next_top`` with bit 0 stuck at 1
     - pass, depth 12, 5 s
     - none of its own: ``next_top`` is loaded with 15 and steps by 16, so bit 0 is always 1 and the mutant equals the original at the register; the claim of ``bad_top_offset`` on it found no counterexample in 66 steps (540 s time-out)
   * - ``apriori_cone.ys``, ``offset_cone.ys``
     - neither mutated register reaches another engine output
     - pass
     - the cone from ``ahead_slot``, which reaches more outputs

The times of the first four rows come from the run of ``make -f
tb/proofs/proofs.mk proofs`` on b568143's RTL with the new proofs (26 min 44 s
for all), those of the ``--seed 1`` proofs from single runs. In the
release run of ee9a663 (below), ``make proofs`` passed all 23 proofs in
1,273 s, ``busy`` in 322 s, ``gamma_valid`` in 278 s, ``gate_data`` in
262 s, ``step`` in 88 s and ``top_odd`` in 5 s (``status`` files of each
task), and ``make proofs-bad`` saw all 23 bad inputs fail in 271 s.

Release run
-----------

``make signoff RELEASE=--release`` ran on a clean clone of commit ee9a663
(the proofs above; the bench, RTL and layout scripts as in b568143), in
``/var/cache/madrone_tcd/rel221``, 22:13:10 on 2026-12-21 to 00:20:47 on
2026-12-22 (128 minutes), with nothing else running. Every one of its 38
steps passed (``ci: 38 passed, 0 failed``). An earlier release run on
b568143, 18:32 to 20:44 on 2026-12-21 (132 minutes), gave the same
verdicts, DEFs and figures, except for the survivor below.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF (sha256, first 16)
   * - ``signoff/madrone_tcd.toml`` (release 1.0)
     - SIGNOFF PASS madrone_tcd: 30 passed
     - b7ce25e07763f163, unchanged
   * - ``signoff/madrone_tcd_eco.toml`` (release 1.1)
     - SIGNOFF PASS madrone_tcd-eco: 31 passed
     - 499442d82e02d469, unchanged
   * - ``signoff/madrone_tcd_140.toml`` (release 2.2)
     - SIGNOFF PASS madrone_tcd_140: 31 passed
     - 72e8c5b7aa73d4eb, unchanged

From the run's logs::

  signoff-run (release 1.0), 970 s
  PASS  bench        16 of 16 items passed, 80 s
  PASS  gatesim      24 of 24 items passed, 343 s
  PASS  mutants      2 of 2 items passed, 562 s
  figures: ... power_mw=65.601 period_ns=8.695 setup_slack_ns=1.1926 hold_slack_ns=0.026104 ...
  SIGNOFF PASS madrone_tcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

  eco-signoff-run (release 1.1), 1,048 s
  PASS  bench        16 of 16 items passed, 105 s
  PASS  gatesim      24 of 24 items passed, 338 s
  PASS  mutants      2 of 2 items passed, 415 s
  figures: ... power_mw=65.629 period_ns=8.695 setup_slack_ns=1.1929 hold_slack_ns=0.026104 ...
  SIGNOFF PASS madrone_tcd-eco: 31 passed; not applicable: rebuilt, levels, faults

  grade-signoff-run (release 2.2, 140 MHz), 1,065 s
  PASS  bench        16 of 16 items passed, 123 s
  PASS  gatesim      24 of 24 items passed, 339 s
  PASS  mutants      2 of 2 items passed, 378 s
  figures: ... power_mw=79.277 period_ns=7.142 setup_slack_ns=0.098461 hold_slack_ns=0.071561 ...
  SIGNOFF PASS madrone_tcd_140: 31 passed; not applicable: rebuilt, levels, faults

  port paths agree: PASS, release 2.2 within 0.01 ns of sign-off at every corner

The default draw of each configuration caught 30 of 30 (two proved
equivalent by the sign-off command, 21 and 31, and one set aside by rule,
5) and 18 of 20 in control logic, the survivors being 93 and 99 of
runs/006. In the release run of b568143, the release 1.1 draw left 31
(``next_top[0]`` stuck at 1 in engine 1) undecided, so that draw read 29
of 30; ``offset_pair.sby top_odd`` proves it.

The step times of this run: ``proofs`` 1,273 s, ``proofs-bad`` 271 s,
``signoff-run`` 970 s, ``eco-signoff-run`` 1,048 s, ``grade-layout``
711 s, ``grade-signoff-run`` 1,065 s, ``port-paths`` 439 s, the other 31
steps 1,880 s together.

CI
--

``.ci/run`` on a clean clone of the tagged release commit 4f92fa9
(``v2.2.1``), with an empty HOME and nothing else running, 00:22:28 to
00:31:00 on 2026-12-22, gave ``ci: 13 passed, 0 failed`` in 512 s
(8 minutes 32 seconds), against 23 minutes 48 seconds on the release 2.2
commit (runs/023). The steps, from the lines of ``scripts/run_steps.sh``:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ``model-test``
     - 22
   * - ``unit-tests``
     - 51
   * - ``bench-faults``
     - 42
   * - ``signoff-function``, ``eco-function`` and ``grade-function``, side by side
     - 227 (1,081 on 9db508a, runs/021)
   * - ``synth``
     - 7
   * - ``equiv``
     - 12
   * - ``flow-ci``
     - 37
   * - ``equiv-flow``
     - 19
   * - ``scan-shift``
     - 10
   * - ``reset-paths``
     - 25
   * - ``early``
     - 55
   * - ``xcheck``, ``eco-xcheck``
     - 1 each

The remaining 3 s went to installing pytest and to make.

What stays open
---------------

* The C++ build of the bench on one job takes 178.2 s (release 1.0) and
  253.0 s (release 1.1), so the whole build on one thread is above 60 s;
  the RTL's own C++ takes 30.9 s of it. The bench check compiles on four
  jobs (57 s and 76 s with conversion). The compile was as long before
  release 2.1.1 (189.5 s at a4a38f4); shrinking the coroutine code of the
  tests was not attempted.
* The normalizer's part of the induction step stays written: the four
  ``loop`` tasks that would check it in one model with the recursions
  stayed undecided at the 1,800 s time-out in five versions
  (``make proofs-open``).
* The data proofs take the shared data inputs of both designs (symbol, a
  priori, start and NII read words) as equal and start both from zero,
  which ``tb/proofs/README.rst`` argues rather than proves.
* Under the load of three sign-off runs side by side, the sign-off
  command's own proof can leave a mutant undecided that it decides in an
  ordinary draw (survivor 31 of release 1.1 in the release run of
  b568143), so the survivor list of a release run can differ from that of
  an ordinary draw; each such survivor needs its proof in ``tb/proofs``.
* ``make proofs`` and ``make proofs-bad`` now take about 30 minutes
  together on one clean clone (29.5 minutes on 3606875), most of it in the
  three data proofs.
* The ``ctl_clk`` scan chain's end on ``u_registers.s_axi_rdata[1]`` and
  the two sets of cell libraries (synthesis on the kit's ``libs.ref``, the
  layout and sign-off on the platform's) stay as listed with release 2.2;
  both wait for the next layout of the grade.
