Run K: release 1.0 from a clean checkout
=========================================

Run K is the release run of version 1.0. It started from a fresh clone of main at commit 9428903 with an
empty build folder (a new link to an empty folder under /var/cache), and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make views check_views check_views_bad_inputs

The first command synthesized the RTL, built the layout to GDS, wrote the sensor's views again, ran the
sign-off under the release bars and then the own checks. The synthesized netlist and the routed netlist and
DEF are byte for byte those of run H4, which runs H5 and J signed off in the working build.

=================================  ==========
Step                               Time
=================================  ==========
synthesis                          25 s
floorplan to GDS                   5.5 min
sign-off, release bars, -j 10      51.3 min
own checks                         20 s
make signoff in all                57.6 min
views and their checks             1.4 min
=================================  ==========

A CI run of 4 jobs shared the machine for the first 32 minutes of the sign-off, so the sign-off took about
4 minutes longer than run J's.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 689 s
   PASS  routing      6 of 6 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 2027 s
   PASS  ir           2 of 2 items passed, 2076 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
   scan-shift: PASS on build/flow/results/asap7/toliara_l1d/base/6_final.v, every chain shifts at its length
   reset-x: PASS, 229971 samples of the control outputs after both resets, none unknown
   slvt-share: PASS, SLVT is 4.8% of cells, at most 32%
   sensor-ir: PASS on build/signoff/toliara_l1d/ir, the drop at the sensor's pins is within 1%
   own checks passed
   verdict PASS

The report marks the run as a release run, with no check left out. signoff/pending holds no row and tb/
has no pending list. Frozen, antenna, levels and faults have nothing to judge: the configuration freezes
nothing, the kit has no antenna rules, the block has no hardened partition, and no fault is listed.

Figures
-------

=======================================  ======================================================
Figure                                   Run K
=======================================  ======================================================
setup, func, SS                          +56.5 ps, l2_fill_id[0] to u_miss_queue.fill_index[1]
setup, shift, SS                         +912.4 ps, u_tsens/valid to u_sensor_if.code_toggle
                                         under its bound (core_clk: +7,409.6 ps, scan_en to a
                                         TLB clock gate)
hold, func, FF                           +16.2 ps, u_tlb.g_entry[3].context_id[7] to
                                         u_tlb.g_entry[21].context_id[15] (SI)
hold, shift, FF                          +8.0 ps, u_sensor_if.u_capture_reset_sync.q to
                                         u_ahb_regs.code_count[13] (SI)
setup, func, TT and FF                   +179.6 ps and +242.9 ps
port skew, core_clk, func, SS            19.7 ps (at most 55.6 ps)
power, workload                          71.2 mW, of which memories 62.3 mW (estimates)
static IR, VDD                           1.40%, 9.8 mV at clkbuf_0__08599_ (133.8, 118.0)
static IR, VSS                           1.55%, 10.8 mV at u_data.way3_bank3.u_macro (233.6, 33.2)
IR at the sensor's pins                  VDD 0.49% (3.39 mV), VSS 0.45% (3.12 mV)
IR at the inner corner C                 VDD 0.68% (4.75 mV), VSS 1.07% (7.48 mV)
placed cells                             49,544 (SLVT 4.8%, LVT 11.6%, RVT 83.5%)
die area                                 29,524.5 um2 (243.00 x 121.50 um)
router violations                        0
DRC                                      0 violations (the deck's 69,462 markers in the 14 rules
                                         that stock blocks break too are not judged)
LVS                                      0 shorts, 0 of 51,610 nets open, 0 of 1,023 ports
                                         without their label
coverage                                 100% lines, 100% branches
mutants                                  96.7% of all, 95.0% in control logic
load throughput                          14.4 GB/s (workload run)
=======================================  ======================================================

The worst paths are those of run J, whose record gives them with their stages, the port groups and the
inner paths; make path_report on run K's database gave the same slacks.

Hand-off views
--------------

make views wrote the GDS, the abstract LEF, the netlist, the SPEF of each corner (sign-off's extraction),
the Liberty model of each corner and the SDC into build/views, from run K's routed database. make
check_views passed all 17 items, among them:

.. code-block:: text

   PASS  views_sdc: 63 statements; set_driving_cell 0 times, 22 port delays resolved, ...; mean arrivals
         core_clk -max 238.65 ps, core_clk -min 144.67 ps, fabric_clk -max 83.33 ps, fabric_clk -min 50.11 ps
   PASS  views_sdc_standalone: 92 lines; 0 read a file, 0 paths named, 0 call the mean arrival helper,
         0 port delays not a number
   17 checks, 0 failed
   check_views failed on every bad input, each on its own item

Sensor interface
----------------

make sensor_report on run K's database (the script landed after 9428903 and reads that run's files):

=================================  ========  ========  ========
Slack, functional mode             SS        TT        FF
=================================  ========  ========  ========
setup of valid and code            +6.49 ns  +6.55 ns  +6.58 ns
hold of code                       +7.20 ns  +7.19 ns  +7.18 ns
alarm against its 2,222 ps bound   +2.00 ns  +2.07 ns  +2.11 ns
=================================  ========  ========  ========

Layout
------

.. image:: toliara_l1d_routed.png

The routed block. make routed_picture on run K's DEF wrote a picture byte for byte equal to the committed
one, which run H4 gave.

Not checked
-----------

- The memories' timing and power rest on their typical-only views and the specification's estimates, and
  IR on the assumed bump lattice, so those figures are estimates.
- The sensor alarm pin has no timing arc in the sensor's Liberty, so sign-off's timing drops the alarm's
  bound with a warning. Only the sensor report above times that path.
