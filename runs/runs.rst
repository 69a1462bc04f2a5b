Layout runs
===========

The Commit column gives the commit whose checkout builds the run's layout. A run made on edits that were not
yet committed shows the last commit before it, marked "+ edits". Runs trial to F3 share one synthesized
netlist (build/synth of 16:42) and the functional SDC, and ran flow scripts that were still being written:
those of A to E landed in 8df5df1, those of F to F3 in a83e866. From run G on, every run was built from
synthesis by the flow of its commit. Runs H1 to H3 ran the edits that landed in f3d3525, 91f29bc and
856f7e2; run H4 is the layout of 856f7e2, and H5 and J sign off that same layout on d95bd5a and 3e7d9a2.

Timing is the flow's own at the stage reached, slow corner for setup and both corners for hold, except
where a row names sign-off. Overflow is the global router's final figure, and DRC the detailed router's
marker count. Area is the flow's design area, which counts the macros (6,957 um2); cells are standard
cells without taps and fill.

=====  ================  ===============  ============  =====  =====  =====  =====  =====  ======  ======
Run    Date              Commit           Reached       WNS    TNS    Hold   Ovfl   DRC    Area    Cells
=====  ================  ===============  ============  =====  =====  =====  =====  =====  ======  ======
trial  2026-12-20 16:46  9d8e3b7 + edits  fill cells    -12.7  -281   -0.8   939    498    14,165  52,694
A      2026-12-20 17:34  049c090 + edits  global route  0      0      +10.1  2,826  --     13,442  --
B      2026-12-20 17:38  049c090 + edits  global route  0      0      +10.5  56     --     13,446  44,887
D      2026-12-20 17:47  049c090 + edits  global route  0      0      +10.5  73     --     13,500  --
E      2026-12-20 17:53  8df5df1 + edits  GDS           0      0      +10.1  56     0      13,446  44,887
F      2026-12-20 18:12  3c9f3ab + edits  GDS           0      0      +10.1  54     0      13,422  --
F2     2026-12-20 18:27  92dc3de + edits  GDS           0      0      +9.9   45     0      13,435  44,947
F3     2026-12-20 18:54  92dc3de + edits  GDS           0      0      +9.9   45     0      13,435  44,947
G      2026-12-20 19:13  43bfae1          sign-off      0      0      -13.0  171    0      13,864  47,585
H1     2026-12-20 21:19  f5ce247 + edits  GDS           -773   --     +14.8  --     --     14,126  --
H2     2026-12-20 21:27  f5ce247 + edits  GDS           0      0      +11.5  --     140    14,006  --
H3     2026-12-20 21:35  f5ce247 + edits  sign-off      0      0      +5.1   --     0      14,003  --
H4     2026-12-20 21:56  856f7e2          sign-off      0      0      +8.0   85     0      14,039  49,544
H5     2026-12-20 23:13  d95bd5a          sign-off      0      0      +8.0   85     0      14,039  49,544
J      2026-12-21 02:46  3e7d9a2          sign-off      0      0      +8.0   85     0      14,039  49,544
K      2026-12-21 03:05  9428903          release       0      0      +8.0   85     0      14,039  49,544
L1     2026-12-21 04:39  a195e50          sign-off      0      0      +9.3   --     0      --      --
L2     2026-12-21 05:14  d3d21a8 + edits  sign-off      0      0      +7.6   116    0      14,098  --
L3     2026-12-21 05:53  2187a54 + edits  sign-off      0      0      +7.6   116    0      14,098  50,298
L4     2026-12-21 06:58  bb7e55e + edits  sign-off      0      0      +8.7   122    0      14,094  50,284
M      2026-12-21 08:46  3140dfa          release       0      0      +8.7   122    0      14,094  50,284
N0     2026-12-21 12:24  f34b877          GDS           0      0      +15.2  116    0      14,098  50,298
N      2026-12-21 12:16  1a6bbf9          sign-off      0      0      +9.5   96     0      14,222  51,232
P      2026-12-21 14:18  f707e1c          release       0      0      +9.5   96     0      14,222  51,232
Q0     2026-12-21 18:24  1b4f107 + edits  ECO sign-off  0      0      +9.5   --     0      14,222  51,232
Q      2026-12-21 19:42  c5aa1dd + edits  ECO sign-off  0      0      +9.6   --     0      14,222  51,232
R      2026-12-21 20:38  7ab5123          release       0      0      +9.6   --     0      14,222  51,232
T0     2026-12-21 23:06  ef3b7bb          GDS           0      0      +13.9  78     0      14,127  50,604
T      2026-12-21 23:23  ef3b7bb + edits  sign-off      0      0      +9.3   51     0      14,199  51,073
U      2026-12-22 01:10  63f798a          sign-off      0      0      +8.0   80     0      14,593  54,863
V      2026-12-22 01:58  95ff2db          release       0      0      +8.0   80     0      14,593  54,863
W1     2026-12-22 04:13  4a3b52a + edits  global route  --     --     --     9,256  --     --      --
W2     2026-12-22 04:18  4a3b52a + edits  detail route  0      0      --     13     2,305  --      --
W3     2026-12-22 04:47  8bcaa50          sign-off      0      0      +7.4   13     0      13,107  52,582
X      2026-12-22 06:16  705120c          release       0      0      +6.5   --     0      --      53,079
Y      2026-12-22 07:36  6a588c1          release       0      0      +7.4   13     0      13,107  52,582
Z      2026-12-22 09:35  6a588c1          release       0      0      +7.4   13     0      13,107  52,582
CR1    2026-12-22 15:09  0822318 + edits  detail route  0      0      +7.4   72     0      14,564  54,619
CR2    2026-12-22 15:23  0822318 + edits  placement     --     --     --     --     --     --      --
CR3    2026-12-22 15:24  0822318 + edits  placement     --     --     --     --     --     --      --
AA     2026-12-22 15:13  0822318 + edits  sign-off      0      0      +7.5   90     0      14,564  54,754
AB     2026-12-22 15:40  1b539b0          slack only    -67.6  --     +8.0   80     0      14,593  54,863
AC     2026-12-22 16:25  b2532b2          sign-off      0      0      +7.5   90     0      14,564  54,754
AD     2026-12-22 17:10  472a805          release       0      0      +7.5   90     0      14,564  54,754
AE     2026-12-23 02:50  3a7fa65 + edits  Vt recovery   -23.1  --     +0.7   --     --     --      --
AF     2026-12-23 03:00  d9c393a          fill cells    0      0      +7.3   117    0      14,451  53,225
AG     2026-12-23 04:33  d9c393a          sign-off      0      0      +8.6   117    0      14,451  53,225
AH     2026-12-23 06:28  6b20dd6          release       0      0      +8.6   117    0      14,451  53,225
=====  ================  ===============  ============  =====  =====  =====  =====  =====  ======  ======

Times are in ps and areas in um2. Cells of run A were counted only after the tree (43,688), and those of
runs D and F not at all. Worst setup slack, where WNS is 0: A +87.5 ps, B +18.7 ps, D +39.3 ps, E +28.9 ps,
F +79.9 ps, F2 and F3 +74.9 ps. From E on, the final report reads each corner's own parasitics; the hold column
is then the fast corner's.

Run G has 21 store-buffer entries and the 243.00 x 121.50 um outline, and was built from synthesis by
the committed flow; its timing and hold columns are the whole sign-off's (setup +61.0 ps at SS, hold -2.9 ps
at FF in the functional mode and -13.0 ps in shift), its overflow the global router's last incremental
figure, and its cells sign-off's placed_cells.

Runs H1 to H4 were built from synthesis with the memory clock gates of f3d3525 and the layout SDC of
91f29bc. H1's WNS is the flow's, from scan_en to a sensor-domain clock gate, and TNS was not read; H2's DRC
column is the router's 140 supply spacing markers on M8 and M9; H3's timing and hold are a sign-off run of
some checks, H4's the whole sign-off's (setup +80.2 ps and +56.5 ps at SS). Overflow was kept for H4 only.
Run H5 is H4's layout, which make found up to date, signed off again on d95bd5a: SIGNOFF PASS. Run J signs
off the same layout once more on 3e7d9a2, with the outline goal on die area and the sensor's views rebuilt:
SIGNOFF PASS, every figure equal to run H5's. Run K is release 1.0: a fresh clone of 9428903 with an empty
build folder, built from synthesis to GDS and signed off under the release bars, SIGNOFF PASS. Its netlist
and layout are byte for byte run H4's.

Runs L1 to L4 close the same RTL at 1.000 ns for the 1.0 GHz grade; their timing and hold columns are
sign-off's at 1.000 ns (setup +13.3, +56.7, +56.7 and +69.0 ps at SS), and at 1.111 ns run L3 read
+167.7 ps and run L4 +180.0 ps. L1 and L2 ran sign-off's slack check alone, L3 and L4 the whole sign-off.
L2 set the setup margin on make's command line, which 2187a54 then committed; L3 is L2's layout, byte for
byte, with a first form of the alarm's bound that sign-off's constraint check refused; L4's edits against
bb7e55e were one comment line of the functional SDC, and a clean clone of e907b93 rebuilt its DEF byte for
byte. Overflow and area of L1 were not kept.

Run M is release 1.1: a fresh clone of 3140dfa with an empty build folder, built from synthesis to GDS and
signed off under the release bars at both grades, one after the other. Its netlist and layout are byte for
byte run L4's, and so are its figures; the timing and hold columns are those at 1.000 ns (+180.0 ps setup at
1.111 ns).

Run N0 is the layout without spare cells, built by make with the spare hook emptied on its command line,
and run N the layout with them (runs/spares.rst). N's timing and hold columns are its sign-off's at
1.111 ns (setup +170.0 ps at SS), where every check but the record passed; N0's hold is the flow's at the
fast corner. Run P is release 1.2: a fresh clone of f707e1c with an empty build folder, built from
synthesis to GDS and signed off under the release bars at both grades. Its netlist and layout are byte for
byte run N's; its timing and hold columns are those at 1.000 ns (+59.0 ps setup at SS, +170.0 ps at
1.111 ns).

Runs Q0, Q and R are the alarm-seen ECO on release 1.2's routed layout, which make rebuilt each time with
run P's DEF digest; they route no layout of their own, so the overflow column is empty, and the DRC column
is the detailed router's markers after the ECO's last round. Their timing and hold columns are sign-off's at
1.111 ns (setup +170.8, +171.5 and +171.5 ps at SS; +60.5 ps at 1.000 ns for Q and R). Q0 was the first
whole sign-off of the ECO, at 1.111 ns only, with the testbench not yet patched: it failed on the five new
inputs without a buffer and on the bench, and passed the frozen check and every layout and timing check.
Q signed off both grades with --record on the ECO stage of c5aa1dd and the testbench patch of 0977d07, and R
is release 1.3 from a fresh clone; the ECO stage wrote the same DEF in both (runs/eco_alarm_seen.rst,
runs/release_1_3.rst). Run S, after the release, ran only the design, bench, gatesim, coverage and mutants
checks of both ECO configurations on run R's layout, with the testbench's added case: all passed.

Runs T0 and T are built from ef3b7bb's RTL, with the alarm-seen flag in the AHB-Lite registers. T0 is that
commit's flow, which places the spare groups after global placement. T places them before it and adds the
Vt recovery stage after routing (runs/power_recovery.rst). T0's hold is the flow's at the fast corner. T's
timing and hold columns are those of sign-off's timing checks at 1.000 ns (setup +31.1 ps at SS, and
+142.1 ps at 1.111 ns), and its other checks were not run.

Runs U and V are release 1.4's RTL, with the hit-way data read, and its flow. U is make signoff with
--record on 63f798a in the working build, and V the release run from a fresh clone of 95ff2db; the two
routed DEFs are byte for byte the same. Their timing and hold columns are sign-off's at 1.000 ns (setup
+23.4 ps at SS, and +134.4 ps at 1.111 ns), and the overflow is the global router's last count of tracks
over the adjusted capacity (runs/hit_way_read.rst, runs/release_1_4.rst).

Runs W1 to W3 are the derivative toliara_l1d_rf, whose design area counts its own macros (5,673 um2): W1
placed way 3 in the leg and failed global routing, W2 moved it into the body and failed detailed routing at
the register files' pin edges, and W3 kept the M5 tracks off those pins and was signed off (29 checks
passed, record not yet written). Its timing and hold columns are sign-off's at 1.111 ns (setup +60.3 ps).
Runs X and Y are the release runs of 1.5, each from a fresh clone. X (705120c) signed off the standard
block at both grades but built the derivative at 1000 ps, which failed its record check (its row gives that
layout's derivative figures); Y (6a588c1) signed off all three configurations, the derivative on W3's
layout. Z repeated Y on the same commit on a new machine, with the same two DEFs, and ran the views and
own checks whose logs Y lost with its machine (runs/derivative_rf.rst, runs/release_1_5.rst). The rows of
X, Y and Z give the derivative's figures.

Runs CR1 to CR3 measure stage F and hold both layouts to the reach limits derived from it. CR1 is the
standard block at 0.909 ns through detailed routing and the Vt recovery stage, whose figures its row gives
(setup +12.0 ps at SS, hold +7.4 ps in shift mode at FF, and its count of 54,619 cells, which read 54,728 on
run U where sign-off read 54,863). CR2 and CR3 are the standard block at 0.909 ns and the derivative placed
with the limits in their flow settings (runs/cluster_reach.rst).

Runs AA to AD are the 1.1 GHz grade. AA is the standard block built at CORE_PERIOD=909 from 0822318's
sources, AB release 1.5's layout rebuilt from 1b539b0 and timed at 0.909 ns (slack only), AC make signoff
with --record on b2532b2 at the four configurations, and AD the release run of 1.6 from a fresh clone. AA,
AC and AD have the same routed DEF, and CR1 is that layout built on 4 threads. Their timing and hold
columns are sign-off's at 0.909 ns (setup +12.1 ps at SS, +103.1 ps at 1.000 ns and +214.1 ps at 1.111 ns),
and their cells are the count of make slvt-share, which is sign-off's (runs/grade_1100mhz.rst,
runs/release_1_6.rst).

Runs AE to AH build both layouts again for the AHB core end's mend. AE is the standard block of the mended
sources at 0.909 ns before the layout constraints cut scan_en's cross-clock pairs, read at the Vt recovery
stage (its overflow, router markers and area were not read before AF overwrote its logs), AF the same with
the cut, AG make signoff with --record on AF's sources at the four configurations, and AH the release run
of 1.6.1 from a fresh clone. AF, AG and AH have the same routed DEFs (standard 16ff5ca7, derivative
02084fa5). AF's timing is the flow's after the Vt recovery (+20.2 ps at SS), AG's and AH's sign-off's at
0.909 ns (+22.5 ps), and the derivative's, given in runs/ahb_core_reset.rst, is +33.4 ps at 1.111 ns.

Records: ahb_core_reset (runs AE to AH, the AHB core end and the new layouts), release_1_6_1 (run AH,
release 1.6.1), release_1_6 (run AD, release 1.6), grade_1100mhz (runs AA to AD, the 1.1 GHz grade), releases
(the releases and their commits), cluster_reach (runs CR1 to CR3, the cluster reach),
release_1_5 (runs X, Y and Z, release 1.5), derivative_rf (runs W1 to W3, the derivative), release_1_4 (run V, release 1.4), hit_way_read (runs U and V, the hit-way data read),
power_recovery (runs T0, T and U, the spares before placement, Vt recovery and clock gates),
release_1_3 (run R, release 1.3), eco_alarm_seen (runs Q0, Q and R, the ECO), ci_time (runs CI1 to
CI4, the running time of make ci), release_1_2 (run P, release 1.2), spares (runs N0 and N, the spare cells), release_1_1 (run M, release 1.1), grade_1ghz (runs K to L4 at 1.000 ns), release (run K, release 1.0), closure (run J and its worst paths), power_grid (runs H1 to H5 and their whole sign-offs), stb_entries (run G and its whole sign-off), trial_stock (the trial), clock_tree (run A), global_route (runs A, B and D), signoff_first
(run E through the whole sign-off, and runs F to F3, which mend its port and shift-mode failures). Run E
is run B rebuilt from the floorplan once the tag shift of run D was taken back; its global routing matched
run B's exactly. Runs F to F3 restart from run E's placement at the clock tree; F3 differs from F2 only in
the names of the new port buffers.
