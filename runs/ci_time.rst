Runs CI1 to CI4: the running time of make ci
============================================

make ci is the test command that .ci/run gives every landing on a clean checkout. Release 1.2 ran its steps
one after another, and the read of release 1.2 timed it at 31.2 min on e59092a with 4 jobs, against an aim
of 20 min. It also found that the function checks left out coverage, which the requirements ask of every
landing from RTL freeze on.

Every run below started from a fresh clone with an empty build folder and an empty HOME, and ran the steps
of .ci/run with ``env -i``, as CI does. Each recipe line was timed by a shell that was given to make on its
command line and wrote its start and end to a file outside the checkout. The runs were made on
2026-12-21.

=====  ==========================================  ======================================  ======
Run    Checkout                                    Cores                                   Result
=====  ==========================================  ======================================  ======
CI1    e59092a (release 1.2), one step at a time   ``CI_CORES=4 ORFS_ARGS=NUM_CORES=4``    passed
CI2    steps side by side, first order of the      ``CI_CORES=6``                          passed
       layout's checks
CI3    as CI2                                      ``CI_CORES=4``                          passed
CI4    steps side by side, longest checks first    ``CI_CORES=4``                          passed
=====  ==========================================  ======================================  ======

Cause
-----

In CI1 the steps added up to 28.6 min. Three of them took three quarters of it:

- The function checks took 7.1 min at ``-j 4``, most of it in the mutants.
- The trace check took 9.2 min, of which 8.8 min was the build of its bench. Verilator compiles at
  ``-Os`` by default, and its largest generated file alone takes several minutes at that level. Sign-off
  built the testbench of the same RTL at ``-O1`` with its output split in 61 s.
- The early constraint check on the placed layout took 5.4 min.

The layout did not start until the function checks, the bench at 1.000 ns and the trace check had ended,
17.6 min into the run, although it needs only the sources.

Fix
---

make ci now starts its steps side by side under ``make -j`` and keeps going past a failing step, so that
one failure does not hide the others. The steps form three groups:

- the function checks at 1.111 ns, now with coverage, and then the bench at 1.000 ns, on half the cores;
- synthesis, floorplan and placement on the other half, followed by every check of the placed layout,
  with the early check and the faulty copy's equivalence run listed first because they are the longest;
- the model tests, the trace check and the reset X check, which need only the sources.

CI_CORES is the whole budget, the machine's core count by default (15 on CI), and .ci/run is unchanged.
The function checks get half of it, rounded up, and the flow and the early check get the rest. The trace
check, the equivalence checker and the simulator keep the thread counts that their own targets give them,
so short peaks go over the budget.

Two hazards of running make in parallel were found on the way, and both are avoided in ci.mk:

- The flow's own makefile names some stage outputs (2_1_floorplan.sdc) as inputs of later stages with no
  rule that makes them, so under ``-j`` it stopped with "No rule to make target" in the first try of CI2.
  The flow runs with ``-j1``, as it did before.
- Every make that checks the stage stamps writes the same temporary file beside them. The placed layout
  and its DEF files are therefore built by one make at a time, and the checks that follow name no layout
  file as a prerequisite.

The trace check's bench is compiled at ``-O1``, through ``OPT_FAST`` and ``OPT_GLOBAL`` on the make line
of ci-trace. A build at ``-O1`` gave run logs equal to those of CI1's ``-Os`` build line for line, except
for Verilator's closing lines of wall time and memory. No check was left out, and none was given other
inputs or limits.

Step times
----------

Times are in seconds. In CI1 they add up, and in CI2 to CI4 the steps overlap.

===================================  ======  ======  ======  ======
Step                                 CI1     CI2     CI3     CI4
===================================  ======  ======  ======  ======
packages (apt and pip)               8       8       8       11
model tests                          1       1       1       2
function checks at 1.111 ns          426     597     718     715
bench at 1.000 ns                    75      98      127     104
trace check                          554     405     393     392
reset X                              1       1       1       2
synthesis                            20      21      23      31
floorplan and placement              134     150     150     158
DEF files                            1       2       2       1
placement checks                     1       1       1       1
floorplan check                      15      19      14      11
spare cells                          3       7       5       4
equivalence                          18      33      23      19
equivalence with a fault             132     177     148     139
scan shift                           4       17      8       4
SLVT share                           <1      <1      <1      <1
early constraint check               321     517     640     515
make ci                              1709    711     865     821
.ci/run in all                       1717    719     873     832
.ci/run in all, minutes              28.6    12.0    14.6    13.9
===================================  ======  ======  ======  ======

The function checks of CI1 left out coverage. In CI2 to CI4 they include it, and it passed with 929 of
929 lines and 357 of 357 branches. The rest of the function checks gave what they gave in CI1: 29 of 30
mutants caught over all modules and 19 of 20 in control logic.

In CI2 the layout chain ran from 0 s to 710 s, the function chain to 695 s and the trace check to 405 s.
In CI3 they ended at 863 s, 845 s and 393 s. The layout's checks were then listed with the early check
last, and it waited 18 s in CI2 and 47 s in CI3 for a job slot. CI4 lists it first, and it started 28 s
after the placed layout was written, once make had checked the layout's prerequisites. In CI4 the layout
chain ended at 736 s, the function chain at 819 s and the trace check at 392 s.

Other sign-off runs of the block shared the machine during the later part of CI1 and through the whole of
CI2 to CI4, with load averages of up to 16 on the 15 cores, so these are not the times of a quiet machine.
The early check took 517 s on 3 cores in CI2, 640 s on 2 in CI3 and 515 s on 2 in CI4, against 321 s on
4 in CI1.

The layout
----------

3_place.odb and 3_place.def of CI1 to CI4 are byte for byte those of run P, the release 1.2 build, although
the flow ran on 4, 3, 2 and 2 threads against run P's 8. The placed netlist is the same in every CI run.

Not checked
-----------

- make ci on CI's own 15 cores was not timed, because these runs were held to 6 cores or fewer.
- A failing step was tried only with the reset X check on its bad input and the model tests
  (``make ci CI_STEPS="reset-x ci-model"`` with the patched AHB registers): make ci ended with exit 2,
  and the model tests still ran to their end. A failure of the function checks or the layout in a full
  run was not tried.
- The ECO configuration's design and bench joined CI as the step ci-eco, after ci-function-1ghz on the
  function cores. On 1d79bdd, .ci/run with that step passed in 569 s (9.5 min) with ``CI_CORES=8``, on a
  fresh clone with an empty HOME, while the release run of version 1.3 ran its views and reports beside it.
  On f3381cf, with CI's default of all 15 cores and no other job running, it passed in 465 s (7.8 min).
  Its steps were not timed one by one.
