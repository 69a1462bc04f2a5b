Runs AA to AD: the 1.1 GHz grade
================================

Release 1.6 closes one new layout of the standard block at core_clk 0.909 ns and signs it off at 1.1 GHz,
1.0 GHz and 900 MHz. The Toliara-L1D specification, section Speed grade 1.1 GHz, gives the budgets. RTL
changes were allowed only where a report showed a path that placement and sizing could not close, and none
did, so the RTL is release 1.5's and the derivative's layout is run W3's byte for byte.

- AA: the standard block of 0822318 synthesized and built at CORE_PERIOD=909 in the working build, then
  signed off whole under the 1.1 GHz configuration of 3f1b6ab.
- AB: release 1.5's layout rebuilt from a clone of 1b539b0 (6_final.def sha256 2db07411, that of runs V
  and Z) and timed by sign-off at 0.909 ns, slack only. It is the baseline.
- AC: make signoff with --record on b2532b2 in the working build, the four configurations side by
  side at 4 threads each, then the own checks of both layouts. Its layouts are AA's and W3's byte for byte
  (6_final.def sha256 769dc1ca and 2236dd26), and all four configurations gave SIGNOFF PASS.
- AD: the release run from a fresh clone of 472a805 with an empty build folder. It gave SIGNOFF PASS at
  the four configurations under the release bars, with AC's DEFs and figures (runs/release_1_6.rst).

Baseline
--------

Run AB is the layout that releases 1.4 and 1.5 closed at 1.000 ns. At 0.909 ns sign-off's setup reads
-67.6 ps at SS, and the worst paths are the L2 inputs that have logic ahead of their first flop, the miss
queue's send hold, and the row and enables into the data macros. Its Vt recovery had left 0.2% SLVT and
23.6 uW of TT standard-cell leakage, so timing at the new period had no SLVT left to give back. Run U,
the same netlist before the recovery, had 9.34% SLVT at +52.9 ps at 1.000 ns.

The fixes prepared for it were a raw capture of the credit and the fill id, which moves the credit's use
by a cycle and would move the fill slot, and a copy of the write-data registers in each way cluster. None
was made before a layout at the new period had been read, because synthesis, repair and the clock tree
all work against the period they are given.

The layout closed at 0.909 ns
-----------------------------

Run AA builds the same RTL with the functional constraints at 909 ps from synthesis on. The flow's own
timing read -0.65 ps after detailed placement (l2_fill_id[2] into the fill register, ideal clocks),
+7.15 ps after global routing (l2_fill_valid into the fill register's clock gate), with 90 tracks of
overflow on 89 gcell edges, and 0 detailed-router violations. The Vt recovery stage read:

.. code-block:: text

   before   SLVT 6834 of 54619 cells, 12.51%
   [INFO FLW-0081] Swapped 6287 cells to LVT and stopped, since _65518_ (OR5x1_ASAP7_75t_SL, 31.0 ps) would leave slow,max at 11.9 against 11.9.
   after    SLVT 547 of 54619 cells, 1.00%

The stage keeps setup at 20 ps or at the slack it found, whichever is lower, and this layout came to it
with +11.9 ps. Sign-off then read setup +12.1 ps and hold +7.5 ps at 0.909 ns, and passed 28 checks of
the 1.1 GHz configuration. Two failed because the run was not yet a release run: rebuilt (the sensor views
were not written again in that build folder) and record (no row yet for the configuration).

Paths at SS, 0.909 ns, from make path_report on each run's sign-off database (ps):

==================================================  =======  =======
Path                                                Run AB   Run AA
==================================================  =======  =======
``l2_req_credit`` to the credit counter             -67.6    +28.6
``l2_fill_id`` to the fill register                 -65.8    +21.7
``l2_fill_valid`` to the fill register or its gate  +4.2     +12.1
L2 invalidate to the tag holding register           +18.5    +27.9
inner, register to register                         -59.6    +21.8
miss queue to the store buffer's send hold          -57.9    +26.4
T, tag macro to a data macro's enable               +55.8    +78.9
F, data macro to the response flops                 +5.3     +35.7
PPN macro to the TLB's eviction flags               +48.5    +30.6
row and enables into the data macros                -51.3    +23.7
second beat and drain word to the write data        +67.3    +131.9
==================================================  =======  =======

The worst path of AA is the fill register's clock gate enable, straight from ``l2_fill_valid``:

.. code-block:: text

   610.0  895.2 ^ input external delay
     9.6  904.8 ^ l2_fill_valid (in)
    13.5  918.3 v rebuffer10537/Y (INVx4_ASAP7_75t_SL)
    18.1  936.3 ^ rebuffer10538/Y (INVx8_ASAP7_75t_SL)
     9.0  945.3 ^ u_miss_queue.u_fill_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
     3.2 1039.7 ^ u_miss_queue.u_fill_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
   -52.4  957.4   library setup time
          12.1   slack (MET)

The gate is clocked about 155 ps ahead of the mean register arrival from which the port budget counts, and
its enable setup is 52 ps, so the pin leaves it 50 ps of wire and buffers. A raw capture of the valid
would end this path, but it would move the fill slot (review case G4) for 12 ps that are already met.

Each RTL change that the plan expected was therefore left out, with the paths above as the report: the
credit path closed at +28.6 ps, the fill id at +21.7 ps and the write path at +23.7 ps (enables) and
+131.9 ps (write data). The invalidate keeps its handshake (review case G1), no boundary flop was added
(G2), the fill slot stays at the cycle after the pins (G4), and one second beat register and one drain
word register still drive the four clusters (G5).

SLVT, leakage and power
-----------------------

=================================  ===============  ===============  ===============
Figure                             Run U / AB       Run AA           Runs AC and AD
=================================  ===============  ===============  ===============
SLVT before the Vt recovery        9.34% (U)        12.51%           12.51%
SLVT after it                      0.2%             1.00%            1.0%
TT standard-cell leakage           23.6 uW          31.3 uW          31.3 uW
setup at SS, 0.909 ns              -67.6 ps         +12.1 ps         +12.1 ps
setup at SS, 1.000 ns              +23.4 ps         --               +103.1 ps
setup at SS, 1.111 ns              +134.4 ps        --               +214.1 ps
hold at FF (shift)                 +8.0 ps          +7.5 ps          +7.5 ps
power at the workload, 1.1 GHz     --               61.38 mW         61.38 mW
power at the workload, 1.0 GHz     58.92 mW         --               58.80 mW
power at the workload, 900 MHz     56.33 mW         --               56.22 mW
static IR VDD / VSS, 1.1 GHz       --               1.38% / 1.57%    1.38% / 1.57%
placed cells                       54,863           54,754           54,754
wire length                        679,657 um       683,437 um       683,437 um
=================================  ===============  ===============  ===============

Leakage is make leakage on each layout's final netlist at TT, sequential and combinational cells together,
spares included (1.0 uW). The layout at 0.909 ns spends 7.7 uW more than release 1.5's, about 0.8 points
of SLVT at review case G3's rate of about 5.5 uW a point plus the larger cells of repair, and stays within the 55 uW
goal.

What was not run
----------------

- No layout with the raw captures or the copied registers was built, since the layout without them met
  every path.
- Run AB was timed only (slack). Its other figures are those of release 1.5.
