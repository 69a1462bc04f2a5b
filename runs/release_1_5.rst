Runs X, Y and Z: release 1.5 from a clean checkout
==================================================

Release 1.5 releases the standard block again unchanged beside the derivative toliara_l1d_rf. Each release
run started from a fresh clone of main with an empty build folder (a new link to an empty folder under
/var/cache), and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   signoff lock
   make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input
   make LEVEL=toliara_l1d_rf views check_views check_views_alarm
   make own-checks-bad-inputs
   make hitway-bench-bad-input
   make LEVEL=toliara_l1d_rf sensor_report
   make LEVEL=toliara_l1d_rf path_report
   make path_report REPORT_RUN=build/signoff/toliara_l1d_1ghz CORE_PERIOD=1111
   make leakage
   make LEVEL=toliara_l1d_rf leakage
   make LEVEL=toliara_l1d_rf spare_pictures

make signoff synthesized both designs, built both layouts side by side, wrote the sensor's views again,
signed off the three configurations side by side under the release bars (five jobs each), and ran the own
checks on both layouts.

Run X (commit 705120c)
----------------------

The standard block's routed DEF was byte for byte release 1.4's (sha256 2db07411...), and both of its
configurations gave SIGNOFF PASS with 30 checks. The derivative failed one check:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail setup_slack_ns: 0.13827, recorded as 0.060276 (within 0.0222)
           fail wire_length_um: 6.0871e+05, recorded as 6.2586e+05 (within 1.25e+04)
   SIGNOFF FAIL toliara_l1d_rf (not signed off): 29 passed; failed: record; not applicable: frozen,
   antenna, levels, faults

The derivative's layout differed from run W3's (sha256 edae8b2b... against 2236dd26...). make signoff
builds both layouts from one make, which exports the standard block's CORE_PERIOD of 1000 ps, and the
derivative's settings only defaulted it to 1111 ps, so the derivative was synthesized and laid out at
1000 ps: more setup slack, a shorter wire length and another layout than the one recorded. The derivative's
views step in the same run then rebuilt it at 1111 ps in a make of its own, and that layout was byte for
byte W3's. Commit 6a588c1 sets the derivative's period instead of defaulting it, and pins eight threads
for both flows.

Run X also ran the views, the bad inputs and the hit-way bench on the standard block, which did not change
in run Y: check_views passed 17 of 17 items with each grade's SDC, check_views_bad_inputs saw each bad input
fail on its own item, check_views_alarm timed the alarm at +2077.9 ps, every own check failed on its bad
input, and make hitway-bench-bad-input passed every judgement (0 runs failed on the project's RTL; 11, 2,
5 and 1 failed on the four faulty copies).

Run Y (commit 6a588c1)
----------------------

Y gave SIGNOFF PASS at the three configurations under the release bars, 30 checks each, with both layouts
byte for byte the recorded ones: the standard block's routed DEF was run V's (sha256 2db07411...) and the
derivative's was run W3's (sha256 2236dd26...). The machine was replaced before the logs of Y's later steps
(views, bad inputs, hit-way bench, sensor and path reports) had been read, so Y's record stops at the
sign-off verdicts and the two digests.

Run Z (commit 6a588c1)
----------------------

Z repeated Y on a fresh clone of the same commit with an empty build folder, on the new machine, and ran
every step of the list above. Its two routed DEFs are again byte for byte run V's and run W3's, so Z
signed off the same layouts as Y. make signoff took 29.1 min (both layouts side by side with eight threads
each, then the three sign-offs side by side), and the whole list 48.6 min.

.. code-block:: text

   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d_rf: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off passed at every configuration, own checks passed on both layouts
   LOCK PASS

===========================================  ================  ================  ================
Figure (run Z, sign-off under --release)     toliara_l1d       toliara_l1d_1ghz  toliara_l1d_rf
===========================================  ================  ================  ================
setup slack at SS                            +134.4 ps         +23.4 ps          +60.3 ps
hold slack (shift, FF)                       +8.0 ps           +8.0 ps           +7.4 ps
power at the workload (goal 60.6; 64.3 mW)   56.33 mW          58.92 mW          55.94 mW
static IR, worse rail                        1.27%             1.37%             1.24%
die area                                     29,524.5 um2      29,524.5 um2      27,209.8 um2
placed cells                                 54,863            54,863            52,582
cell_area_um2                                7,503.3           7,503.3           7,282.8
wire length                                  679,657 um        679,657 um        625,858 um
===========================================  ================  ================  ================

The own checks and the views of Z:

- Own checks on both layouts (make signoff): scan-shift, reset-x, slvt-share, sensor-ir and spare-cells
  passed on each, and make own-checks-bad-inputs saw every one of them fail on its bad input.
- Standard block: check_views passed 17 of 17 items with each grade's SDC, check_views_bad_inputs saw each
  bad input fail on its own item, and check_views_alarm timed the alarm at +2077.9 ps with either SDC and
  failed on the SDC without the alarm's bound.
- Derivative: make LEVEL=toliara_l1d_rf check_views passed 17 of 17 items (SIZE 233.28 x 116.64 um, the
  obstructions covering the L of 22,674.8 um2 exactly, no pin or obstruction in the notch), and
  check_views_alarm timed the alarm at +2194.7 ps.
- make hitway-bench-bad-input: 0 runs failed on the project's RTL; 11 failed with the writes at the old
  edge, 2 with the tag written with beat 0 (both install runs), 5 with the way records kept through a
  clear, and 1 with the tag-clear flag kept through a core reset.
- make LEVEL=toliara_l1d_rf sensor_report: setup of valid and code +6.55 / +6.59 / +6.61 ns, hold of code
  +7.16 / +7.17 / +7.17 ns, alarm against its bound +2.19 / +2.20 / +2.21 ns at SS / TT / FF.
- Paths at SS from make path_report: the standard block's tag +257.8 ps, data +207.3 ps and write
  +150.7 ps at 1.111 ns (+146.8, +96.3 and +39.7 ps at 1.000 ns), run V's figures; the derivative's tag
  +276.5 ps, data +174.6 ps and write +259.3 ps, block +60.3 ps (l2_fill_id into the miss queue), run
  W3's figures.
- make leakage at TT: standard cells 23.6 uW (spares 1.0 uW) for the standard block and 30.9 uW for the
  derivative, against the goal of 55 uW.

Nothing in the list failed or was skipped. CI (.ci/run on a fresh clone of 6a588c1 with an empty HOME)
passed in 12.2 min beside run Y on the old machine.
