Run V: release 1.4 from a clean checkout
========================================

Run V is the release run of version 1.4: the hit-way data read, the alarm-seen flag in the RTL, the spare
groups placed before global placement and the Vt recovery stage, on new base layers. It started from a
fresh clone of main at commit 95ff2db with an empty build folder (a new link to an empty folder under
/var/cache), and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   signoff lock
   make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input
   make own-checks-bad-inputs
   make hitway-bench-bad-input CI_CORES=4
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d_1ghz CORE_PERIOD=1111
   make sensor_report REPORT_RUN=build/signoff/toliara_l1d_1ghz CORE_PERIOD=1000
   make path_report REPORT_RUN=build/signoff/toliara_l1d_1ghz CORE_PERIOD=1111
   make path_report REPORT_RUN=build/signoff/toliara_l1d_1ghz CORE_PERIOD=1000
   make leakage
   make slvt-share
   make spare-cells
   make spare_pictures

The first command synthesized the RTL, built the layout to GDS with the Vt recovery stage, wrote the
sensor's views again, signed off both configurations side by side under the release bars, and ran the own
checks. The routed DEF is byte for byte run U's (sha256 2db07411...), so run U's recorded figures held.
The views, the own checks' bad inputs and the hit-way bench's bad input ran beside the sensor and path
reports, which read the 1.0 GHz run's database (the two runs share one layout).

=======================================  ===========
Step                                     Time
=======================================  ===========
synthesis, layout and GDS                about 9 min
sign-off of both grades side by side,    about 46 min
7 jobs each, and the own checks
make signoff in all                      54.6 min
views and their checks                   5.3 min
own checks' bad inputs                   36 s
hit-way bench, RTL and faulty copy       5.8 min
=======================================  ===========

Verdicts
--------

.. code-block:: text

   toliara_l1d (1.111 ns)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  coverage     3 of 3 items passed, 549 s
   PASS  bench        16 of 16 items passed, 846 s
   PASS  slack        36 of 36 items passed, 848 s
   PASS  power        4 of 4 items passed, 1421 s
   PASS  ir           2 of 2 items passed, 1776 s
   PASS  gatesim      24 of 24 items passed, 1883 s
   PASS  drc          3 of 3 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2218 s
   PASS  sdc          21 of 21 items passed, 2772 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults

   toliara_l1d_1ghz (1.000 ns)
   SIGNOFF PASS toliara_l1d_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

   goals (900 MHz): power_mw 56.327 (at most 60.6), bench_load_gbps 14.4 (at least 14.4), die_area_um2 29524
   goals (1.0 GHz): power_mw 58.918 (at most 64.3), bench_load_gbps 16 (at least 16), die_area_um2 29524

   sensor-ir: PASS on build/signoff/toliara_l1d/ir, the drop at the sensor's pins is within 1%
   sensor-ir: PASS on build/signoff/toliara_l1d_1ghz/ir, the drop at the sensor's pins is within 1%
   scan-shift: PASS on .../6_final.v, every chain shifts at its length
   reset-x: PASS, 229971 samples of the control outputs after both resets, none unknown
   slvt-share: PASS, SLVT is 0.2% of cells, at most 32%
   spare cells: 6 of 6 checks passed
   sign-off passed at both grades, own checks passed

Each configuration ran 30 checks; the lines above are a selection, and every check of both passed. Both
reports mark the run as a release run. tb/pending holds no row. Frozen, antenna, levels and faults have
nothing to judge: this release takes new base layers, the kit has no antenna rules, the block has no
hardened partition, and no fault is listed. ``signoff lock`` passed (0 of 9 locked files missing or
changed). The hit-way testbench runs under the coverage and mutants checks, which the release bars do not
credit with it; it passed its twelve runs in run U's coverage check and in make hitway-bench-bad-input
here.

Figures
-------

=========================================  ==================  ==================
Figure (sign-off unless noted)             900 MHz             1.0 GHz
=========================================  ==================  ==================
setup slack, functional, SS                +134.4 ps           +23.4 ps
hold slack, functional / shift, FF         +13.8 / +8.0 ps     +13.8 / +8.0 ps
port skew                                  37.8 ps             37.8 ps
power at the workload (goal)               56.33 mW (60.6)     58.92 mW (64.3)
static IR, VDD / VSS                       1.26% / 1.27%       1.36% / 1.37%
IR at the sensor's VDD / VSS (sensor-ir)   0.44% / 0.40%       0.46% / 0.41%
placed cells, cell_area_um2                54,863, 7,503.3     same layout
utilization after routing                  50.77%              same layout
signal wire length                         679,657 um          same layout
coverage, lines and branches               100%, 100%          100%, 100%
mutants caught, all and control            96.7%, 95.0%        96.7%, 95.0%
throughput at the workload                 14.40 GB/s          16.00 GB/s
SLVT share (slvt-share)                    0.2%                same layout
leakage at TT, standard cells (leakage)    23.6 uW             same layout
=========================================  ==================  ==================

The sensor's interface and the named paths, from make sensor_report and make path_report on the 1.0 GHz
run's database, each at the grade's period. The sensor's figures are the same at both periods.

.. code-block:: text

   ss: SENSOR SETUP  6472.5 slack (MET) SENSOR HOLD  7205.0 slack (MET) SENSOR ALARM  2077.9 slack (MET)
   tt: SENSOR SETUP  6542.3 slack (MET) SENSOR HOLD  7193.0 slack (MET) SENSOR ALARM  2121.4 slack (MET)
   ff: SENSOR SETUP  6582.3 slack (MET) SENSOR HOLD  7180.4 slack (MET) SENSOR ALARM  2144.8 slack (MET)

   1.111 ns
   NAMED PATH block           134.4 l2_req_credit to u_miss_queue.credit_count[3]$_SDFF_PP0_/D
   NAMED PATH tag             257.8 u_tag.copy0_ways23.u_macro/rdata_out[48] to u_data.way3_bank1.u_macro/ce_in
   NAMED PATH data            207.3 u_data.way3_bank3.u_macro/rd_out[22] to u_load0.resp_data[46]$_SDFF_PP0_/D
   1.000 ns
   NAMED PATH block            23.4 l2_req_credit to u_miss_queue.credit_count[3]$_SDFF_PP0_/D
   NAMED PATH tag             146.8 u_tag.copy0_ways23.u_macro/rdata_out[48] to u_data.way3_bank1.u_macro/ce_in
   NAMED PATH data             96.3 u_data.way3_bank3.u_macro/rd_out[22] to u_load0.resp_data[46]$_SDFF_PP0_/D

The hit-way read's T and F paths against release 1.3's are in runs/hit_way_read.rst.

.. image:: toliara_l1d_release_1_4.png

The placed block of run V with its 39 spare groups in red.

Views and bad inputs
--------------------

make views wrote the GDS, the abstract, the netlist, the Liberty and SPEF of each corner and the SDC of each
grade from run V's layout, each corner's model in a session of its own. make check_views passed all 17
items with each grade's SDC, and check_views_bad_inputs saw each of its five bad inputs fail on its own
item. make check_views_alarm timed the alarm from the sensor's pin on the views alone at +2077.9 ps with
either grade's SDC, and failed on an SDC without the alarm's bound.

make own-checks-bad-inputs saw every own check fail on its bad input (a cut scan link, an output without
reset, an SLVT share over the limit, a sensor drop over 1%, a spare group removed and a spare input on
VDD). make hitway-bench-bad-input passed all twelve runs of the hit-way testbench on the RTL and saw ten
of them fail on the copy whose data writes land at the old edge.

.. code-block:: text

   every own check failed on its bad input
   hit-way bench on the project's RTL: 0 runs failed
   hit-way bench on the faulty design: 10 runs failed

What was not run: the Murphi models (make model, outside CI), which ran before the release on the same
model files (Toliara-L1D specification, section Model checking). Everything else that make signoff and the
commands above hold ran and passed.
