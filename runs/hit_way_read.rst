Runs U and V: the hit-way data read
===================================

Up to release 1.3 a load clocked the four data macros of its bank at the end of stage A and kept the word
of its hit way in T. The memory views charge 1.35 pJ on each clock edge of an enabled macro, so at the
workload's two loads a cycle eight data macros ran every cycle. Release 1.4 reads only the hit way's macro,
at the end of T, and lands every data write one edge later (Toliara-L1D specification, section Hit-way
read). Run U is the first layout of that RTL with the release's flow (commit 63f798a), signed off at both
grades with --record. Run V is the release run, from a fresh clone of 95ff2db with an empty build folder
(runs/release_1_4.rst). Run R is release 1.3.

Power
-----

Power at the workload, from sign-off's power check (typical corner, the workload run of each grade's
bench). The macro figure holds the specification's fixed estimates of 29.9 mW, and the data and tag
macro rows are the views' clock-pin energy alone.

=====================================  ============  ============  ============  ============
Figure                                 R, 900 MHz    U, 900 MHz    R, 1.0 GHz    U, 1.0 GHz
=====================================  ============  ============  ============  ============
power at the workload                  71.35 mW      56.33 mW      75.60 mW      58.92 mW
goal of release 1.4                    --            60.6 mW       --            64.3 mW
memories, estimates included           62.34 mW      47.55 mW      65.61 mW      49.18 mW
data macros (16), clock pins           21.85 mW      7.06 mW       24.04 mW      7.61 mW
tag macros (4), clock pins             10.20 mW      10.20 mW      11.27 mW      11.27 mW
standard cells                         9.02 mW       8.78 mW       10.00 mW      9.74 mW
clock tree                             2.43 mW       2.47 mW       2.70 mW       2.73 mW
=====================================  ============  ============  ============  ============

The data macros draw 14.8 mW less at 900 MHz and 16.4 mW less at 1.0 GHz, a little more than the plan's
14 mW, and the block draws 21% and 22% less than release 1.3. The standard cells draw slightly less,
although the RTL has 305 flops more, because the Vt recovery and the spare groups placed before global
placement took the SLVT share from 9.2% to 0.2% (runs/power_recovery.rst).

Cost
----

=====================================  ================  ================
Figure                                 R                 U
=====================================  ================  ================
synthesized cells, registers           38,537, 7,012     39,803, 7,317
placed cells (sign-off)                51,232            54,863
cell_area_um2 (sign-off)               7,132.5           7,503.3
utilization after routing (sign-off)   49.48%            50.77%
signal wire length                     673,831 um        679,657 um
=====================================  ================  ================

The placed cells rose by 7.1%, within the release's 10%. Of the 305 new flops, 256 hold the second fill
beat and 64 the drain word, and the row, enable and select registers beside the clusters take 119. The
words that F held per pipe (128 flops) are gone. The rest of the growth is the 39 spare groups (819 cells
against 630) and repair.

T and F paths
-------------

T now ends at the data macros' clock-gate enables and F starts at the data macros' outputs. The table
gives sign-off's worst setup path from the tag macros and from the data macros at the slow corner, timed
by make path_report on each layout with the grade's period (paths from a memory pass through its
typical-only view with the 10% derate).

==========================================  ==========  ==========  ==========  ==========
Worst setup path at SS                      R, 1.111    V, 1.111    R, 1.000    V, 1.000
==========================================  ==========  ==========  ==========  ==========
from the tag macros (stage T)               +233.9 ps   +257.8 ps    +122.9 ps   +146.8 ps
from the data macros                        +481.4 ps   +207.3 ps   +370.4 ps   +96.3 ps
whole block                                 +171.5 ps   +134.4 ps   +60.5 ps    +23.4 ps
==========================================  ==========  ==========  ==========  ==========

In release 1.3 both rows ended at the word register of stage T (u_load1.f_array_data and
u_load0.f_array_data): the tag row was the way select and the data row the bank select. In release 1.4
the tag row is stage T, from tag copy 0 (ways 2 and 3) to the chip enable of way 3 bank 1, and the data row
is stage F, from way 3 bank 3 to load pipe 0's response register:

.. code-block:: text

   NAMED PATH tag             146.8 u_tag.copy0_ways23.u_macro/rdata_out[48] to u_data.way3_bank1.u_macro/ce_in
   NAMED PATH data             96.3 u_data.way3_bank3.u_macro/rd_out[22] to u_load0.resp_data[46]$_SDFF_PP0_/D
   NAMED PATH block            23.4 l2_req_credit to u_miss_queue.credit_count[3]$_SDFF_PP0_/D

F is the tighter of the two at 1.0 GHz, +96.3 ps against the plan's estimate of about 130 ps, and T kept
24 ps more than before. Neither is the block's worst path: that is an L2 input (l2_req_credit into the
credit counter, +23.4 ps at 1.000 ns), whose repair left the least after the Vt recovery stopped at its
20 ps margin.

Checks
------

Both grades of run U gave SIGNOFF PASS with 29 checks passed (record not applicable under --record), the
power goals among them:

.. code-block:: text

   toliara_l1d       goals: power_mw 56.327 (at most 60.6), bench_load_gbps 14.4, die_area_um2 29524
   toliara_l1d_1ghz  goals: power_mw 58.918 (at most 64.3), bench_load_gbps 16, die_area_um2 29524
   SIGNOFF PASS toliara_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS toliara_l1d_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The locked testbench passed unchanged at both periods, with 100% of lines and branches and 29 of 30 and 19
of 20 mutants caught (the two survivors of release 1.3). The trace check against the reference model and
the four-state reset check passed on the RTL, and the project's own checks on run U's layout. The
hit-way testbench passed its twelve runs, and ten of them fail on a copy of the RTL whose writes land at
the old edge (make hitway-bench-bad-input). The pipeline model passed with the hit-way read and gave a
counterexample with each of its three P1 switches off (Toliara-L1D specification, section Model checking).
