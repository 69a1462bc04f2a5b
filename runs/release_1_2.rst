Run P: release 1.2 from a clean checkout
========================================

Run P is the release run of version 1.2, which adds the spare cells, the sensor alarm's new view and the
forwarding test. It started from a fresh clone of main at commit f707e1c with an empty build folder (a new
link to an empty folder under /var/cache), and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d CORE_PERIOD=1111
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d_1ghz CORE_PERIOD=1000
   make own-checks-bad-inputs
   make leakage
   make picture spare_pictures
   make path_report

The first command synthesized the RTL, built the layout to GDS with the spare groups, wrote the sensor's
views again, ran the sign-off of each grade under the release bars, one after the other, and then the own
checks with the spare-cell check. The synthesized netlist and the routed DEF are byte for byte those of
run N, which the working build had signed off at 1.111 ns (runs/spares.rst).

=================================  ==========
Step                               Time
=================================  ==========
synthesis                          20 s
floorplan to GDS                   4.6 min
sign-off at 1.111 ns, -j 10        56.0 min
sign-off at 1.000 ns, -j 10        57.5 min
own checks                         about 1 min
make signoff in all                119.5 min
views and their checks             5.4 min
=================================  ==========

No other run shared the machine. The sign-offs took 7 and 11 minutes longer than run M's, most of it in the
constraint audit of the shift mode at SS, which runs on one thread.

Verdicts
--------

.. code-block:: text

   toliara_l1d (1.111 ns)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  crossings    14 of 14 items passed, 295 s
   PASS  slack        36 of 36 items passed, 410 s
   PASS  bench        16 of 16 items passed, 865 s
   PASS  routing      6 of 6 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  mutants      2 of 2 items passed, 1626 s
   PASS  ir           2 of 2 items passed, 1634 s
   PASS  constrained  19 of 19 items passed, 3359 s
   PASS  sdc          21 of 21 items passed, 3362 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
   sensor-ir: PASS on build/signoff/toliara_l1d/ir, the drop at the sensor's pins is within 1%
   verdict toliara_l1d PASS

   toliara_l1d_1ghz (1.000 ns)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  crossings    14 of 14 items passed, 322 s
   PASS  slack        36 of 36 items passed, 560 s
   PASS  routing      6 of 6 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1574 s
   PASS  mutants      2 of 2 items passed, 1663 s
   PASS  ir           2 of 2 items passed, 1708 s
   PASS  constrained  19 of 19 items passed, 3448 s
   PASS  sdc          21 of 21 items passed, 3451 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   sensor-ir: PASS on build/signoff/toliara_l1d_1ghz/ir, the drop at the sensor's pins is within 1%
   verdict toliara_l1d_1ghz PASS

   scan-shift: PASS on build/flow/results/asap7/toliara_l1d/base/6_final.v, every chain shifts at its length
   reset-x: PASS, 229971 samples of the control outputs after both resets, none unknown
   slvt-share: PASS, SLVT is 9.2% of cells, at most 32%
   spare cells: 6 of 6 checks passed
   sign-off passed at both grades, own checks passed

Each configuration ran 30 checks; the lines above are a selection, and every check of both passed.

Both reports mark the run as a release run, with no check left out. tb/pending holds no row, and
signoff/ has no pending list. Frozen, antenna, levels and faults have nothing to judge: the configuration
freezes nothing, the kit has no antenna rules, the block has no hardened partition, and no fault is listed.
The structure and equivalence checks took the spare cells with no setting of their own, and the
constraints check found no unclocked or unconstrained pin on them.

Figures
-------

================================  ======================================  =========================
Figure                            900 MHz (1.111 ns)                      1.0 GHz (1.000 ns)
================================  ======================================  =========================
setup, func, SS                   +170.0 ps                               +59.0 ps
worst setup path, func, SS        l2_fill_id[2] to                        the same
                                  u_miss_queue.fill_active
setup, func, TT and FF            +254.2 ps and +298.7 ps                 +143.2 ps and +187.7 ps
setup, shift, SS                  +948.2 ps                               +948.2 ps
hold, func, FF                    +11.3 ps                                +11.3 ps
worst hold path, func, FF         st_req_va[8] to u_store_pipe.a_va[8]    the same
hold, shift, FF                   +9.5 ps                                 +9.5 ps
worst hold path, shift, FF        u_ahb_regs.last_code[9] to              the same
                                  u_sensor_if.code_q[1] (SI)
port skew, core_clk, func, SS     32.4 ps                                 32.4 ps
power, workload                   71.3 mW, memories 62.3 mW               75.6 mW, memories 65.6 mW
static IR, VDD                    1.29%, 9.0 mV                           1.39%, 9.7 mV
static IR, VSS                    1.55%, 10.8 mV                          1.63%, 11.4 mV
IR at the sensor's pins           VDD 0.48%, VSS 0.45%                    VDD 0.51%, VSS 0.47%
IR at the inner corner C          VDD 0.72%, VSS 1.11%                    VDD 0.78%, VSS 1.19%
load throughput, workload run     14.4 GB/s                               16.0 GB/s
coverage, lines and branches      100%, 100%                              100%, 100%
mutants caught, all and control   96.7%, 95.0%                            96.7%, 95.0%
placed cells                      51,232 (SLVT 9.2%)                      the same layout
spare cells and ties              570 and 60 in 30 groups                 the same layout
die area                          29,524.5 um2                            the same layout
router violations                 0                                       the same layout
DRC                               0 judged violations                     the same layout
================================  ======================================  =========================

Both grades caught mutant 25 in the run that chains the sensor and forwarding tests; the survivors at both
are mutants 22 and 107, the two that the Toliara-L1D specification, section Verification, explains.

make sensor_report on run P's database gave, at 900 MHz and at 1.0 GHz alike:

=================================  ========  ========  ========
Slack, functional mode             SS        TT        FF
=================================  ========  ========  ========
setup of valid and code            +6.52 ns  +6.58 ns  +6.61 ns
hold of code                       +7.16 ns  +7.17 ns  +7.17 ns
alarm against its 2,222 ps bound   +2.02 ns  +2.09 ns  +2.12 ns
=================================  ========  ========  ========

Sign-off's own timing lists the alarm's path from the sensor's pin to the first flop of its synchronizer
under the bound (+2.02 ns at SS in the functional mode), and the crossing check verified the
synchronizer under its entry at both grades (14 of 14 items).

The spare cells
---------------

make spare-cells on run P's routed DEF passed its six checks (30 full groups, 570 spares and 60 ties,
1.12% of the standard cells, every register within 25.3 um of a full group, every input on a tie, every
output open, every planned spare in its place), and make own-checks-bad-inputs saw it fail on a DEF with
group 5 removed and on one with a spare input on VDD. make leakage gave the spares 0.77 uW of the
standard cells' 76.6 uW at TT. The cost against run M is in runs/spares.rst.

Hand-off views
--------------

make views wrote the GDS, the abstract LEF, the netlist, the SPEF of each corner (sign-off's extraction),
the Liberty model of each corner and an SDC for each grade into build/views, from run P's routed database.
make check_views passed all 17 items with each grade's SDC, and check_views_bad_inputs saw each of its five
bad inputs fail on its own item. make check_views_alarm timed the sensor alarm on the views alone with
either SDC, from the pin to the synchronizer, and failed as it must on an SDC without the alarm's bound:

.. code-block:: text

   PASS  views_sdc: 64 statements; set_driving_cell 0 times, 22 port delays resolved, ...; mean arrivals
         core_clk -max 261.26 ps, core_clk -min 159.79 ps, fabric_clk -max 81.18 ps, fabric_clk -min 48.11 ps
   17 checks, 0 failed
   check_views failed on every bad input, each on its own item
          2022.0   slack (MET)
   check_views_alarm failed on the views' SDC without the alarm's bound

The spares are in the views. The netlist holds all 630 spare and tie instances, and the GDS places as many
of each spare master as the routed DEF does (TIELOx1 69, SDFHx1 679, ICGx2 385, XOR2x2 36, spares and the
design's cells together), counted with KLayout on the GDS's top cell.

What was not run
----------------

The ECO stage was not run on run P; on run N, whose DEF is the same, make eco found nothing to repair and
make spare-cells passed on its result (runs/spares.rst). No metal fix was made with the spares.
