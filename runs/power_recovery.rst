Runs T0, T and U: spare groups before placement, Vt recovery and clock gates
============================================================================

Release 1.4 keeps the outline and the floorplan, and takes back the standard-cell power that the base layers
of release 1.2 gave away. The spare groups are now placed with the design, before global placement, a Vt
recovery stage swaps SLVT cells to LVT after routing, and the clock gates were checked for a move up the
tree. The RTL is that of ef3b7bb (the alarm-seen flag in the AHB-Lite registers), synthesized to 38,537
cells and 7,012 registers.

Run T0 is ef3b7bb's flow as it stands, with the spares placed after global placement. Run T is the same
netlist with the three changes below. Both were built by make gds on 8 threads, one after the other, in an
empty build folder. Run N0 (no spares) and run P (release 1.2) were not rebuilt, and their figures are those
of runs/spares.rst, on release 1.2's RTL.

Spare groups
------------

Before global placement no register has a place, so the groups are planned on the floorplan's rows. The
floorplan fixes the macros, the sensor and the pins but not the control units, so there is no denser
group for them. The core is cut into 9 x 5 equal cells of at most 27 um a side, and each cell that holds
rows gets a group near the middle of its row length. The middle lines of all rows, outside fixed cells and
hard blockages, are then walked in steps of 0.5 um, and a place still over 29 um from every group would
get a group of its own. On this floorplan none did. The groups are locked and dont-touch from there on, so
global placement, repair and the tree work round them, and the scan stitching leaves the spare flops out.

.. image:: toliara_l1d_spares_grid.png

The placed block of run T with its 39 groups in red.

The pitch follows from the count. Tried on run T's floorplan, a 40 um pitch, fine enough for the 30 um reach
alone, gives 21 groups (19 on a 7 x 3 grid and 2 for reach), 0.78% of the standard cells and under the
plan's 1%. A 30 um pitch gives 30 groups and 1.12%, close to that floor for a netlist that is still growing.
The 27 um pitch gives 39 groups and 1.45%, in the middle of the band. Run T0 shows the trouble from the
other side. On this netlist its placement put 24 groups, 0.90% of the cells, and make spare-cells failed its
count check:

.. code-block:: text

   FAIL  count: spare share of the standard cells: 456 spare cells and 48 ties in 24 groups; 456 of 50499 standard cells, 0.90%, plan 1 to 2%

make spare-cells on run T's routed DEF:

.. code-block:: text

   PASS  mix: every planned group full: 39 full of 39 planned; none other
   PASS  count: spare share of the standard cells: 741 spare cells and 78 ties in 39 groups; 741 of 50938 standard cells, 1.45%, plan 1 to 2%
   PASS  reach: every register within 30 um of a full group: 7012 registers, 0 beyond; farthest u_load1.f_younger_data\[25\]$_DFF_P_ at 18.5 um
   PASS  ties: every spare input on a tie cell: 0 wrong
   PASS  ties: every spare output open: 0 wrong
   PASS  place: every planned spare present, fixed and in its place: 0 of 819 planned cells wrong, 0 unplanned
   spare cells: 6 of 6 checks passed

The two bad inputs of make own-checks-bad-inputs for the spares were run on the same DEF, each by its own
line of that target. With group 5 removed the check failed on mix, reach (20 registers beyond, 33.0 um at
worst) and place. With spare_g3_NAND2x1_5/A on VDD it failed on ties. make check_floorplan passed all 87
of its checks on run T, the eight chains among them (985 flops in each of chains 0 to 6, 117 in chain 7).

Vt recovery
-----------

The new stage (make vt_recovery, flow/vt_recovery.tcl) runs after detailed routing and fill cells. It
extracts the routed layout with the platform's rules and times it in three modes with six scenes: the
layout's constraints at 1.000 ns and at 1.111 ns, each at the slow and the fast corner, and shift mode at
both. The layout's constraints time scan_en as a functional input, so they cover sign-off's functional
mode. Every SLVT logic cell outside the clock network is ranked by its worst setup slack, and cells are
swapped to their LVT twins in batches from the top, with the ranking taken again after each batch. The
swap needs no new routing, since the kit's LVT and SLVT cells differ only in their threshold implant
layers (all 212 masters compared). The stage stops at the first cell whose swap would bring setup below
20 ps or hold below 5 ps in any scene, or add a slew or capacitance miss.

We took the margins from how the flow's routed timing compared with sign-off's before. Sign-off's setup at
the slow corner read 7 ps below the flow's final report in run L1 and up to 10 ps above it in run E, so 20
ps leaves 13 ps for a path that correlates worse than those. Hold at the fast corner read 1.6 ps (run E)
and 1.8 ps (run N) below the flow. The LVT cells only slow paths down, and 5 ps covers that gap. The 1.000 ns
grade binds setup everywhere, since the 1.111 ns grade has 111 ps more on every path, crossings included.

.. code-block:: text

   before   slow        setup     58.5 ps  hold    27.0 ps
   before   fast        setup    203.0 ps  hold    12.9 ps
   before   shift_fast  setup   1042.3 ps  hold     9.5 ps
   before   SLVT 1711 of 50938 cells, 3.36%
   [INFO FLW-0081] Swapped 1618 cells to LVT and stopped, since _46864_ (OA331x2_ASAP7_75t_SL, 34.8 ps) would leave slow,max at 19.8 against 20.0.
   after    slow        setup     20.1 ps  hold    27.0 ps
   after    slow_1111   setup    131.1 ps  hold    27.5 ps
   after    fast        setup    193.8 ps  hold    12.9 ps
   after    shift_fast  setup   1042.3 ps  hold     9.5 ps
   after    slew misses 0, capacitance misses 0
   after    SLVT 93 of 50938 cells, 0.18%

The stage took 2 minutes on 8 threads. Tried on run T0's routed database first, it swapped 4,965 of 5,062
SLVT cells, took the SLVT share from 10.0% to 0.2% and the standard-cell leakage at TT from 76.0 to 22.6 uW.
A first form without the ranking taken again stopped after 3,546 cells at 3.0% SLVT, on a buffer whose 150
ps of slack the earlier swaps had used up. After a comment of flow/vt_recovery.mk changed, make gds redid
the stage and finishing alone, in 2 minutes, and wrote the same DEF and netlist byte for byte.

Sign-off's timing checks ran on run T's routed layout under both configurations, each with --only timing
(electrical, parasitics, slack, corners, constrained, clocks, exceptions and sdc), and every check passed:

.. code-block:: text

   signoff run signoff/toliara_l1d_1ghz.toml --only timing --out build/so_t1000 -j 4
   figures: period_ns=1 setup_slack_ns=0.031107 hold_slack_ns=0.009326 timed_endpoints=40315 exceptions=22 excepted_endpoints=15081 max_delays_ns=16.444
   SIGNOFF PARTIAL toliara_l1d_1ghz (not signed off): 8 passed; not run: ...

   signoff run signoff/toliara_l1d.toml --only timing --out build/so_t1111 -j 4
   figures: period_ns=1.111 setup_slack_ns=0.14211 hold_slack_ns=0.009326 timed_endpoints=40315 exceptions=22 excepted_endpoints=15081 max_delays_ns=16.555
   SIGNOFF PARTIAL toliara_l1d (not signed off): 8 passed; not run: ...

Sign-off read setup 11 ps above the stage's figure at 1.000 ns and 11 ps above it at 1.111 ns, within the
range above. The worst hold in both is +9.3 ps in shift mode at the fast corner (the stage read +9.5 ps) and
+12.3 ps in the functional mode. The two runs took 39 and 35 min side by side, most of it in the constraint
audit.

Figures
-------

====================================  ==========  ==========  ==========  ==========  ==========
Figure                                N0          P           T0          T before    T
                                                                          recovery
====================================  ==========  ==========  ==========  ==========  ==========
spare groups                          none        30          24          39          39
cells (slvt-share count)              50,298      51,232      50,604      51,073      51,073
SLVT share                            5.8%        9.2%        10.0%       3.4%        0.2%
leakage at TT, standard cells         49.5 uW     76.6 uW     76.0 uW     36.4 uW     20.1 uW
leakage at TT, spares alone           --          0.77 uW     0.62 uW     1.00 uW     1.00 uW
flow setup at 1.000 ns, SS            +56.4 ps    +58.7 ps    +78.2 ps    +58.5 ps    +20.1 ps
flow hold, FF                         +15.2 ps    +13.1 ps    +13.9 ps    +12.9 ps    +14.7 ps
global-route overflow                 116         96          78          51          51
router markers                        0           0           0           0           0
design area, macros included (um2)    14,098      14,222      14,127      14,199      14,199
sign-off setup, SS, 1.000 / 1.111 ns  --          +59.0 /     --          --          +31.1 /
                                                  +170.0 ps                           +142.1 ps
sign-off hold, FF, func / shift       --          +11.3 /     --          --          +12.3 /
                                                  +9.5 ps                             +9.3 ps
====================================  ==========  ==========  ==========  ==========  ==========

Cells and SLVT are make slvt-share on each 6_final.v, and for T before recovery on a netlist written from
5_3_fillcell.odb. Leakage is make leakage on the same netlists (the sequential and combinational rows). The
flow's setup and hold are the final report's, slow corner for setup and fast for hold, except for T before
recovery, where they are the stage's own figures before its first swap. Overflow is the global router's
last count of tracks over the adjusted capacity. Run T0's final report read 78.2 ps where the stage,
tried on its database, read 84.1 ps, a difference that was not traced. Run T's two figures agree.

Run T0's flow took 6.5 min and run T's 7.5 min, the Vt stage included. At the release's goal of 55 uW of
standard-cell leakage at TT, the spares before placement are enough alone (36.4 uW), and the recovery takes
it to 20.1 uW. Against the 71 mW that the block draws at the workload, the 56 uW saved at TT is small, and
it serves the release's leakage goal rather than its power goal. The price is setup at 1.000 ns, which falls
from 58.5 to 20.1 ps in the flow (31.1 ps in sign-off). The ECO stage gives hold buffers only to pins with
50 ps of setup, so a later metal-only fix has less room at 1.0 GHz than before.

On the hit-way RTL
------------------

Run U is the first layout of release 1.4's RTL (the hit-way data read, 39,803 synthesized cells and 7,317
registers) with these stages, and run V the release run of the same layout (runs/hit_way_read.rst,
runs/release_1_4.rst). On that netlist the stock macro placer, which the flow runs after the project's
macro placement, judged the wiring dense and fenced every macro with a soft blockage of 10 um. The spare
stage then found no room for its groups (FLW-0061 at group 217). The flow gives that placer no halo since
63f798a, and the 39 grid groups placed as planned.

.. code-block:: text

   before   slow        setup     52.9 ps  hold    39.7 ps
   before   slow_1111   setup    163.5 ps  hold    39.7 ps
   before   shift_fast  setup   1044.4 ps  hold     8.2 ps
   before   SLVT 5113 of 54728 cells, 9.34%
   [INFO FLW-0081] Swapped 5013 cells to LVT and stopped, since _42709_ (OR4x2_ASAP7_75t_SL, 36.8 ps) would leave slow,max at 18.0 against 20.0.
   after    slow        setup     21.9 ps  hold    43.9 ps
   after    slow_1111   setup    132.9 ps  hold    43.9 ps
   after    SLVT 100 of 54728 cells, 0.18%

The hit-way netlist came out of repair with 9.3% SLVT against run T's 3.4%, and the stage swapped 5,013
cells. Sign-off of run U read setup +23.4 ps at 1.000 ns and +134.4 ps at 1.111 ns, 1.5 ps above the
stage's figures, and hold +8.0 ps in shift mode and +13.8 ps in the functional mode at the fast corner.

===================================  ==================
Figure (run U)                       Value
===================================  ==================
spare groups, cells and ties         39, 741 and 78
spare share of standard cells        1.35%
farthest register from a group       18.6 um
SLVT share (make slvt-share)         0.2% of 54,863
leakage at TT, standard cells        23.6 uW
leakage at TT, spares alone          1.00 uW
leakage at TT, memories included     3.010 mW
===================================  ==================

The standard cells leak 23.6 uW at TT (make leakage on run U's 6_final.v, sequential 5.0 and combinational
18.6 uW), under the release's goal of 55 uW and half of run N0's 49.5 uW. The SLVT share before the stage
was not measured in leakage on this netlist.

Clock gates
-----------

Run R's sign-off at 900 MHz read 2.43 mW of clock power of 71.35 mW. We traced core_clk's tree from its
port in run R's sign-off database and took each cell's power from that run's power table and each gate's
enable duty from its activity file:

============================================  =====  ========
Part of core_clk's tree                       Cells  Power
============================================  =====  ========
buffers ahead of the gates (trunk and tree)   101    1.256 mW
clock gates (ICGx2)                           350    0.208 mW
buffers behind the gates                      530    0.929 mW
============================================  =====  ========

The tree clocks 6,916 registers and memories, 6,391 of them behind a gate. The gates sit at depth 5 to 8,
the last level of the tree. Of the 61 last-level buffers ahead of them, 31 drive ungated registers alone
and 30 drive gates alone, 251 gates in all, one to fifteen a buffer. A gate can move up only where the
buffer above it feeds one enable, and five buffers do (the store buffer's PPN gate, the miss queue's
request gate, way 2 bank 0's memory gate, TLB entry 20 and load pipe 0's response gate). Together they draw
0.025 mW, and with their enables' duty the move would save at most 0.017 mW, 0.02% of the block's power.
No gate was moved.

The other 25 buffers feed gates with different enables. A new gate ahead of each of the 30, on the OR of
the enables below it, would save between 0.35 and 0.39 mW in all (the bounds from the enables' duties taken
as exclusive and as nested), less the new gates' own clock pins, about 0.07 mW. That is new enable logic, timed into a gate
early in the tree, rather than a move, and it is left open.

Other checks
------------

On run T's final netlist, make equiv proved it equal to the RTL (EQUIVALENT, exit 0, in 15 s), and make
scan-shift passed (every chain shifts at its length). make place_checks was clean on its placed database. The whole sign-off, the workload's power and
IR drop, DRC, LVS and sign-off's early check were not run on run T.
