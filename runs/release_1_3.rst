Run R: release 1.3 from a clean checkout
========================================

Run R is the release run of version 1.3, which adds the alarm-seen flag (SENSOR_STATUS[25]) as a metal-only
ECO on release 1.2's layout. It started from a fresh clone of main at commit 7ab5123 with an empty build
folder (a new link to an empty folder under /var/cache), and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   signoff lock
   make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input
   make eco-own-checks-bad-inputs
   make eco-test-fails-on-1.2
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d_eco CORE_PERIOD=1111
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d_1ghz_eco CORE_PERIOD=1000
   make leakage
   make eco-picture
   make path_report

The first command synthesized release 1.2's RTL, built its layout to GDS, checked the routed DEF against
run P's digest (``6_final.def: OK``), applied the patches to copies, synthesized the patched RTL, ran the
ECO stage, wrote the sensor's views again, signed off both ECO configurations side by side under the
release bars, and ran the own checks on the ECO layout. The rebuilt netlist and DEF of release 1.2 are
byte for byte run P's, and the ECO's DEF and netlist byte for byte run Q's. The views, the bad inputs and
the test on release 1.2's RTL ran beside the sensor reports.

=======================================  ===========
Step                                     Time
=======================================  ===========
synthesis, layout, ECO and own checks    about 5 min
sign-off of both grades side by side,    42 min
7 jobs each
make signoff in all                      47.6 min
views and their checks                   4.0 min
own checks' bad inputs                   42 s
new test on release 1.2's RTL            97 s
=======================================  ===========

Verdicts
--------

.. code-block:: text

   toliara_l1d-eco (1.111 ns)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        36 of 36 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  coverage     3 of 3 items passed, 871 s
   PASS  rtl          6 of 6 items passed, 1182 s
   PASS  bench        16 of 16 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  gatesim      24 of 24 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 1900 s
   PASS  mutants      2 of 2 items passed, 2027 s
   PASS  sdc          21 of 21 items passed, 2504 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d-eco: 31 passed; not applicable: antenna, levels, faults

   toliara_l1d_1ghz-eco (1.000 ns)
   PASS  frozen       10 of 10 items passed, 291 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  bench        16 of 16 items passed, 867 s
   PASS  gatesim      24 of 24 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d_1ghz-eco: 31 passed; not applicable: antenna, levels, faults

   sensor-ir: PASS on build/signoff/toliara_l1d_eco/ir, the drop at the sensor's pins is within 1%
   sensor-ir: PASS on build/signoff/toliara_l1d_1ghz_eco/ir, the drop at the sensor's pins is within 1%
   scan-shift: PASS on .../6_alarm_seen.v, every chain shifts at its length
   reset-x: rtl/l1d_ahb_regs.sv taken from .../build/eco/src/rtl/l1d_ahb_regs.sv
   reset-x: PASS, 229971 samples of the control outputs after both resets, none unknown
   slvt-share: PASS, SLVT is 9.2% of cells, at most 32%
   spare cells: 9 of 9 checks passed
   sign-off passed at both grades, own checks passed

Each configuration ran 31 checks, the frozen check among them; the lines above are a selection, and every
check of both passed. Both reports mark the run as a release run. tb/pending holds no row, and signoff/ has
no pending list. Antenna, levels and faults have nothing to judge: the kit has no antenna rules, the block
has no hardened partition, and no fault is listed. ``signoff lock`` passed (0 of 2 locked files missing or
changed).

Figures
-------

================================  ======================================  =========================
Figure                            900 MHz (1.111 ns)                      1.0 GHz (1.000 ns)
================================  ======================================  =========================
setup, func, SS                   +171.5 ps                               +60.5 ps
worst setup path, func, SS        l2_fill_id[2] to                        the same
                                  u_miss_queue.fill_active
setup, func, TT and FF            +253.5 ps and +298.6 ps                 +142.5 ps and +187.6 ps
setup, shift, SS                  +948.2 ps                               +948.2 ps
hold, func, FF                    +11.2 ps                                +11.2 ps
worst hold path, func, FF         st_req_va[8] to u_store_pipe.a_va[8]    the same
hold, shift, FF                   +9.6 ps                                 +9.6 ps
worst hold path, shift, FF        u_ahb_regs.last_code[9] to              the same
                                  u_sensor_if.code_q[1] (SI)
port skew, shift, SS              32.4 ps                                 32.4 ps
power, workload                   71.35 mW, memories 62.3 mW              75.60 mW, memories 65.6 mW
static IR, VDD                    1.29%, 9.0 mV                           1.39%, 9.7 mV
static IR, VSS                    1.55%, 10.8 mV                          1.63%, 11.4 mV
IR at the sensor's pins           VDD 0.49%, VSS 0.45%                    VDD 0.51%, VSS 0.47%
IR at the inner corner C          VDD 0.72%, VSS 1.11%                    VDD 0.78%, VSS 1.19%
load throughput, workload run     14.4 GB/s                               16.0 GB/s
coverage, lines and branches      100% (936), 100% (359)                  the same
mutants caught, all and control   96.7%, 95.0%                            96.7%, 95.0%
placed cells                      51,232 (SLVT 9.2%)                      the same layout
frozen figures                    0 cells added, removed, moved or        the same layout
                                  resized; 48 nets rerouted
spares in use                     24 in 6 groups, 24 groups whole         the same layout
die area                          29,524.5 um2                            the same layout
leakage at TT                     3.063 mW, spares 0.76 uW                the same layout
================================  ======================================  =========================

Every figure above but the leakage is sign-off's or an own check's, and each equals run Q's. The leakage is
make leakage on the ECO netlist (3.063 mW with the memories, as run P's). The survivors among the drawn
mutants are again 22 and 107.

make sensor_report on run R's database gave, at 900 MHz and at 1.0 GHz alike, the same slacks as run P:
the setup of valid and code +6.52, +6.58 and +6.61 ns at SS, TT and FF, the hold of code +7.16, +7.17 and
+7.17 ns, and the alarm against its 2,222 ps bound +2.02, +2.09 and +2.12 ns.

Hand-off views
--------------

make views wrote the views of the ECO layout, and check_views passed all 17 items with each grade's SDC.
check_views_bad_inputs saw each of its five bad inputs fail on its own item, and check_views_alarm timed
the alarm from the sensor's pin at +2.02 ns with either SDC and failed on an SDC without the alarm's bound.

Bad inputs and the new test
---------------------------

make eco-own-checks-bad-inputs ran every own check on its bad input with the ECO's netlist, chains, patched
RTL and used-spare table, and every one failed (the four spare-cell cases gave 6, 8, 7 and 8 of 9 items).
make eco-test-fails-on-1.2 ran the patched bench on release 1.2's RTL: the run holding the new test failed
on bit 25 and the other eleven passed, so the new test fails on release 1.2.
