Runs N0 and N: spare cells in the base layers
==============================================

Release 1.1 had no spare cell, so any fix after tape-out would have needed new base masks. Run N builds the
block with the spare-cell groups of the Toliara-L1D specification, section Spare cells: 30 groups of 19
cells and two TIELO cells each, placed by the placement stage after global placement and locked from there
on. Run N0 is the same commit built with the spare hook emptied (``PRE_RESIZE_TCL=`` on make's command
line), so that the two differ in the spares alone. Run M is release 1.1, rebuilt from a clean checkout of
3140dfa for the leakage figure; its netlist gave the release's 50,284 cells and 6.1% SLVT again.

Both N and N0 were built from synthesis on 8 and 4 threads. Run N is commit 1a6bbf9, run N0 commit f34b877;
the commits between them change the testbench, a report script and documents, not the layout.

Placement
---------

.. image:: toliara_l1d_spares_place.png

The placed block of run N with each group marked in red. The grid puts 17 groups on a 40 um pitch over the
placed logic, the control units add 9 (load pipes, store buffer, miss queue, AHB-Lite registers and TLB),
and 4 more fill the places where a register was still over 30 um from a full group. A group is 3.5 um
across and three rows high.

.. image:: toliara_l1d_spares_routed.png

The routed block of run N with the same groups. Their inputs are on their own TIELO cells, and nothing is
routed to an output.

Figures
-------

=================================  ==============  ==============  ==============
Figure                             M (release)     N0 (no spares)  N (spares)
=================================  ==============  ==============  ==============
standard cells (slvt-share count)  50,284          50,298          51,232
spare cells and ties               --              --              570 and 60
SLVT share                         6.1%            5.8%            9.2%
design area, macros included       14,093.5 um2    14,098.3 um2    14,221.9 um2
standard-cell area (flow)          7,136.6 um2     7,141.4 um2     7,265.1 um2
utilization of the core            49.03%          49.05%          49.48%
flow setup slack at 1.000 ns, SS   +66.7 ps        +56.4 ps        +58.7 ps
flow hold slack, FF                +17.1 ps        +15.2 ps        +13.1 ps
global-route overflow              122             116             96
router markers                     0               0               0
leakage at TT, standard cells      51.6 uW         49.5 uW         76.6 uW
leakage at TT, spares alone        --              --              0.77 uW
leakage at TT, with the memories   3.038 mW        3.036 mW        3.063 mW
=================================  ==============  ==============  ==============

Areas, utilization, slack and overflow are the flow's final report. Its standard-cell area is the design
area less the macros' and differs from sign-off's cell_area_um2, which reads 7,132.5 um2 for run P's
layout (runs/release_1_2.rst); the records from release 1.4 on give sign-off's figure and name it. Cells and SLVT share are make slvt-share
on each 6_final.v. Leakage is make leakage on each netlist, which reads the typical corner's Liberty with
no activity (leakage needs none). The spares and ties take 81.4 um2 (the sum of their masters' sizes).

The spares cost 948 cells and 128 um2 against run M, of which 630 cells and 81 um2 are the spares and
ties. The rest is repair: run N's timing repair placed 586 more SLVT buffers and swapped more gates to SLVT
than run N0, so the SLVT share rose from 5.8% to 9.2%, and with it the standard cells' leakage by 55%.
The groups are dropped into a placement that did not plan for them, and the detailed placer pushes the
logic at each group aside, which lengthens some of the paths that repair then closes to the flow's 40 ps
margin at 1.000 ns. In the block's power this is small: 27 uW more leakage at TT than run N0, against 3.04 mW of
leakage that the memories dominate and about 71 mW at the workload. Placing the groups before global
placement, so that the placer plans round them, would recover most of it and is left open.

Checks
------

make spare-cells on run N's routed DEF:

.. code-block:: text

   PASS  mix: every planned group full: 30 full of 30 planned; none other
   PASS  count: spare share of the standard cells: 570 spare cells and 60 ties in 30 groups; 570 of 51115 standard cells, 1.12%, plan 1 to 2%
   PASS  reach: every register within 30 um of a full group: 7010 registers, 0 beyond; farthest u_load0.f_older_data\[8\]$_DFF_P_ at 25.3 um
   PASS  ties: every spare input on a tie cell: 0 wrong
   PASS  ties: every spare output open: 0 wrong
   PASS  place: every planned spare present, fixed and in its place: 0 of 630 planned cells wrong, 0 unplanned
   spare cells: 6 of 6 checks passed

make own-checks-bad-inputs on the same layout, where the two spare-cell inputs must fail:

.. code-block:: text

   FAIL  mix: every planned group full: 29 full of 30 planned; none other
   FAIL  reach: every register within 30 um of a full group: 7010 registers, 10 beyond; farthest u_tlb.g_entry\[22\].vpn\[24\]$_DFF_P_ at 32.8 um
   FAIL  place: every planned spare present, fixed and in its place: 21 of 630 planned cells wrong, 0 unplanned, such as spare_g5_SDFHx1_16 missing; ...
   spare cells: 3 of 6 checks passed
   FAIL  ties: every spare input on a tie cell: 1 wrong, such as spare_g3_NAND2x1_5/A on the rail VDD
   spare cells: 5 of 6 checks passed
   every own check failed on its bad input

The ECO stage keeps the spares too. make eco on run N, with the parasitics of its sign-off at 1.111 ns,
found nothing to repair (hold +11.3 ps at the fast corner, no slew or capacitance miss) and routed again;
make spare-cells on its 6_eco.def passed all six checks, with every planned spare in its place.

Sign-off
--------

Run N's sign-off at 1.111 ns passed 29 of its 30 checks, the spares' structure, equivalence, constraints,
crossings, LVS and DRC among them. The record check failed on two figures that the alarm's new bound had
moved. The cell area stood 1.8% over run M's recorded figure, within the 2% that the check allows:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 15089, recorded as 15085 (within 0.02)
           fail max_delays_ns: 16.555, recorded as 34.777 (within 0.696)

Sign-off's record was renewed on run N's layout at both grades (placement, slack and exceptions, with
--record) and committed in f707e1c. The release run P rebuilt run N's netlist and DEF byte for byte and
signed them off at both grades (runs/release_1_2.rst).
