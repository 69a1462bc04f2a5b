Run M: release 1.1 from a clean checkout
========================================

Run M is the release run of version 1.1, which adds the 1.0 GHz grade on the layout closed at 1.000 ns. It
started from a fresh clone of main at commit 3140dfa with an empty build folder (a new link to an empty
folder under /var/cache), and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d CORE_PERIOD=1111
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d_1ghz CORE_PERIOD=1000

The first command synthesized the RTL, built the layout to GDS, wrote the sensor's views again, ran the
sign-off of each grade under the release bars, one after the other, and then the own checks. The synthesized netlist and the
routed DEF are byte for byte those of run L4, which the working build had signed off at both grades.

=================================  ==========
Step                               Time
=================================  ==========
synthesis                          20 s
floorplan to GDS                   5.4 min
sign-off at 1.111 ns, -j 10        49.2 min
sign-off at 1.000 ns, -j 10        46.3 min
own checks                         about 1 min
make signoff in all                101.6 min
=================================  ==========

A CI run of 4 jobs (.ci/run on a clean clone of 3140dfa, 26.3 min, passed) shared the machine for the
first 26 minutes of the sign-off at 1.111 ns.

Verdicts
--------

.. code-block:: text

   toliara_l1d (1.111 ns)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 485 s
   PASS  crossings    13 of 13 items passed, 520 s
   PASS  routing      6 of 6 items passed, 884 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 1595 s
   PASS  sdc          21 of 21 items passed, 2947 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
   sensor-ir: PASS on build/signoff/toliara_l1d/ir, the drop at the sensor's pins is within 1%
   verdict toliara_l1d PASS

   toliara_l1d_1ghz (1.000 ns)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  crossings    13 of 13 items passed, 272 s
   PASS  slack        36 of 36 items passed, 449 s
   PASS  routing      6 of 6 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 1614 s
   PASS  sdc          21 of 21 items passed, 2771 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   sensor-ir: PASS on build/signoff/toliara_l1d_1ghz/ir, the drop at the sensor's pins is within 1%
   verdict toliara_l1d_1ghz PASS

   scan-shift: PASS on build/flow/results/asap7/toliara_l1d/base/6_final.v, every chain shifts at its length
   reset-x: PASS, 229971 samples of the control outputs after both resets, none unknown
   slvt-share: PASS, SLVT is 6.1% of cells, at most 32%
   sign-off passed at both grades, own checks passed

Both reports mark the run as a release run, with no check left out. tb/pending holds no row, and
signoff/ has no pending list. Frozen, antenna, levels and faults have nothing to judge: the configuration
freezes nothing, the kit has no antenna rules, the block has no hardened partition, and no fault is listed.

Figures
-------

================================  ======================================  =========================
Figure                            900 MHz (1.111 ns)                      1.0 GHz (1.000 ns)
================================  ======================================  =========================
setup, func, SS                   +180.0 ps                               +69.0 ps
worst setup path, func, SS        l2_fill_id[0] to                        the same
                                  u_miss_queue.fill_active
setup, func, TT and FF            +256.0 ps and +299.4 ps                 +145.0 ps and +188.4 ps
setup, shift, SS                  +939.9 ps                               +939.9 ps
hold, func, FF                    +16.0 ps                                +16.0 ps
worst hold path, func, FF         u_miss_queue.fill_line[205] to          the same
                                  u_load1.f_older_data[30] (SI)
hold, shift, FF                   +8.7 ps                                 +8.7 ps
worst hold path, shift, FF        u_sensor_if.u_capture_reset_sync.meta   the same
                                  to u_ahb_regs.ahb_hrdata[11] (SI)
port skew, core_clk, func, SS     28.0 ps                                 28.0 ps
power, workload                   71.3 mW, memories 62.3 mW               75.5 mW, memories 65.6 mW
static IR, VDD                    1.27%, 8.9 mV                           1.38%, 9.6 mV
static IR, VSS                    1.55%, 10.8 mV                          1.63%, 11.4 mV
IR at the sensor's pins           VDD 0.48%, VSS 0.44%                    VDD 0.51%, VSS 0.47%
IR at the inner corner C          VDD 0.68%, VSS 1.05%                    VDD 0.73%, VSS 1.12%
load throughput, workload run     14.4 GB/s                               16.0 GB/s
coverage, lines and branches      100%, 100%                              100%, 100%
mutants caught, all and control   96.7%, 95.0%                            93.3%, 95.0%
placed cells                      50,284 (SLVT 6.1%)                      the same layout
die area                          29,524.5 um2                            the same layout
router violations                 0                                       the same layout
DRC                               0 judged violations                     the same layout
LVS                               0 shorts, 0 of 52,351 nets open         the same layout
================================  ======================================  =========================

The worst paths by group and the inner paths at 1.000 ns are those of run L4 (runs/grade_1ghz.rst), whose
layout this is. make sensor_report on run M's database gave, at 900 MHz and at 1.0 GHz alike:

=================================  ========  ========  ========
Slack, functional mode             SS        TT        FF
=================================  ========  ========  ========
setup of valid and code            +6.51 ns  +6.56 ns  +6.60 ns
hold of code                       +7.19 ns  +7.18 ns  +7.17 ns
alarm against its 5,222 ps bound   +1.77 ns  +1.82 ns  +1.84 ns
=================================  ========  ========  ========

Hand-off views
--------------

make views wrote the GDS, the abstract LEF, the netlist, the SPEF of each corner (sign-off's extraction),
the Liberty model of each corner and an SDC for each grade (toliara_l1d.sdc at 1111 ps and
toliara_l1d_1ghz.sdc at 1000 ps) into build/views, from run M's routed database, in 5.2 minutes with their
checks. make check_views passed all 17 items with each grade's SDC, and check_views_bad_inputs saw each of
its five bad inputs fail on its own item. make check_views_alarm timed the sensor alarm on the views alone
with either SDC, and failed as it must on the sensor's Liberty without the alarm's arc:

.. code-block:: text

   PASS  views_sdc: 64 statements; set_driving_cell 0 times, 22 port delays resolved, ...; mean arrivals
         core_clk -max 251.17 ps, core_clk -min 152.81 ps, fabric_clk -max 85.98 ps, fabric_clk -min 51.27 ps
   PASS  views_sdc_standalone: 95 lines; 0 read a file, 0 paths named, 0 call the mean arrival helper,
         0 port delays not a number
   17 checks, 0 failed
   check_views failed on every bad input, each on its own item
   alarm, views alone, 900 MHz SDC:   1773.1   slack (MET)
   alarm, views alone, 1.0 GHz SDC:   1773.1   slack (MET)
   check_views_alarm failed on the sensor's Liberty without the alarm's arc

Layout
------

.. image:: toliara_l1d_routed.png

The routed block of run L4, whose DEF run M rebuilt byte for byte.

Not checked
-----------

- The memories' timing and power rest on their typical-only views and the specification's estimates, and
  IR on the assumed bump lattice, so those figures are estimates.
- With the alarm launched from clk_out in the sensor's view, the crossing check finds no crossing at the
  alarm pin. The alarm's synchronizer is held by the timing bound on its path, not by a crossing entry.
- At 1.000 ns the bench catches 28 of 30 drawn mutants (29 at 1.111 ns). The new survivor, mutant 25, is
  a stuck bit in the store buffer's forwarding to load pipe 1; the testbench is held as released for the
  grade and has no new test for it.
