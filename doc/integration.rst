=============================
Toliara-L1D integration notes
=============================

``toliara_l1d`` is placed once in each of the chip's 64 cores as a flat hard
block. These notes give what the core and the chip must provide around it. The
ports and their protocols are specified in the Toliara-L1D port interface, and
the derivations of the sizes below are in the Toliara-L1D specification,
section Floorplan.

Outline
=======

The block is an L in a 243.00 x 121.50 um bounding box. The north-east notch
of 81.00 x 60.75 um belongs to the integer execution cluster, and the notch's
inner corner C lies at (162.00, 60.75) um from the block's south-west corner. The abstract
describes the L shape by its obstructions, which cover the L on every layer and
leave the notch open for the neighbour's cells. The outline was fixed at RTL
freeze (commit 41285d8).

The thermal sensor sits inside the block with its north-east corner on C,
where it sees the load muxes and the neighbour's ALUs. Its halo and routing
blockages lie inside the block.

The block routes signals on M1 to M7. M8 and M9 belong to the core's power
mesh, and no other routing may cross the block.

Pins
====

=================================  ==========================================
Edge                               Ports
=================================  ==========================================
notch, facing east (x = 160)       ld0 from 3 um above C, then store and
                                   context
notch, facing north (y = 60)       ld1 from 3 um east of C, then TLB fill
south                              L2 request, fill, invalidate, credit and
                                   store acknowledge
west                               AHB-Lite, ts_alarm, core_clk, fabric_clk,
                                   resets, scan
=================================  ==========================================

The load pins lie within about 40 um of C, so the execution cluster should
place its load-pipe registers near the corner. All outputs come from flops
beside their pins, and all inputs go straight into flops.

Clocks
======

- core_clk clocks the load, store, TLB fill and L2 interfaces at 900 MHz,
  1.0 GHz or 1.1 GHz, by speed grade. The three grades are bins of one die,
  so they use the same layout and views, and only the SDC differs
  (``toliara_l1d.sdc``, ``toliara_l1d_1ghz.sdc`` and
  ``toliara_l1d_1100mhz.sdc``). The ports behave the same at every grade.
- fabric_clk at 450 MHz clocks the AHB-Lite slave and ts_alarm. The block
  treats it as asynchronous to core_clk. If the chip makes it by dividing
  core_clk, the divided clock itself, or its phase, must reach the fabric_clk
  pin, because the AHB-Lite ports are timed against that pin.
- sensor_clk (50 MHz) comes from the sensor inside the block and needs
  nothing from outside.
- In scan shift, core_clk and fabric_clk run at 100 MHz with scan_mode and
  scan_en high. Chains 0 to 6 shift on core_clk and chain 7 on fabric_clk.
- scan_mode must be static. It selects the sensor-domain clock through a mux
  built from kit gates, which can glitch while the select changes, so it
  should change only while the clocks are stopped.

Resets
======

core_rst_n and ahb_hresetn are active low and synchronous to core_clk and
fabric_clk. Either can be asserted alone.

The core and the L2 ends of the core_clk interfaces must be reset in the same
cycles as core_rst_n. The block drops its outstanding requests in reset and
restarts with L2_CREDITS credits, so an L2 that kept old requests, credits or
fills across the block's reset would corrupt it. The L2 must therefore drop
everything in flight at its end of the link (requests, fills, credits,
acknowledgements and invalidates). Stores whose writes the L2 had not taken
are lost, committed ones included, and the core must not count on them after a
core reset. After core_rst_n rises, the block clears its tags and raises its
ready outputs 65 to 72 cycles later.

L2 rules
========

The block relies on the L2 for the following:

- Requests for one line are served in the order they were sent. A line read
  that follows a store write to the same line returns the written bytes.
  Requests for different lines may be served in any order.
- Each store write is acknowledged once by an ``l2_store_ack`` pulse when it is
  visible to all cores. Acknowledgements may come in any order, and fences in
  the core depend on them.
- A line that changes for another core is invalidated by set and way, using
  the way sent with the read. The L2 may do so while the fill for that set and
  way is still on the link, and the block then does not install the fill.
- Every read is answered by one fill of two beats in consecutive cycles, and
  each credit pulse returns one spent credit.

Power
=====

The block has VDD and VSS pins on M9 and takes the core's M8 and M9 mesh over
its area. The grid is sized for 80 mW (estimate). Until the core's bump map is
known, the analysis assumes bumps on a 50 um lattice for each rail, with a VDD
bump at (C + 5, C - 8.5) um and a VSS bump at (C - 7.5, C + 5) um, each of
whose 8 um pad feeds the M9 strap of its rail under it. The block's M9 straps
follow that lattice (VDD straps at x = 2 um and VSS straps at x = 4.5 um,
modulo 5 um), so a different bump map needs the strap offsets moved with it.
The core should keep feeds near C, because the sensor's supply pins sit there.

The block's static IR share is 2.5% a rail and 1% at the sensor's supply pins,
measured from ideal sources at the M9 feed points down to the cell pins. The
drop in the core's mesh and above adds to it and must fit in the rest of the
chip's budget.

Sign-off figures of release 1.6.1
=================================

The release run of 1.6.1 (run AH) signed off commit 6b20dd6 under the
release bars at the three grades, on one layout closed at 0.909 ns. Figures
that pass through a memory rest on its typical-only view, and power and IR
on the memories' estimated power and the assumed bump lattice, so they are
estimates.

====================================  ===========  ===========  ===========
Figure                                1.1 GHz      1.0 GHz      900 MHz
====================================  ===========  ===========  ===========
setup slack, functional, SS           +22.5 ps     +113.5 ps    +224.5 ps
setup slack, functional, TT           +93.1 ps     +184.1 ps    +295.1 ps
setup slack, functional, FF           +125.4 ps    +216.4 ps    +327.4 ps
hold slack, functional, FF            +8.6 ps      +8.6 ps      +8.6 ps
setup slack, shift, SS                +954.4 ps    +954.4 ps    +954.4 ps
hold slack, shift, FF                 +8.6 ps      +8.6 ps      +8.6 ps
port skew, core_clk                   21.5 ps      21.5 ps      21.5 ps
power at the workload                 61.61 mW     59.01 mW     56.41 mW
of which memories                     50.8 mW      49.2 mW      47.5 mW
static IR, VDD                        1.39%        1.30%        1.21%
static IR, VSS                        1.45%        1.36%        1.27%
====================================  ===========  ===========  ===========

The layout places 53,225 cells, of them 819 spares and ties, none in use, and
passes DRC and LVS. Its worst setup path at every grade is ``l2_fill_data``
into the fill register, so the L2's driver of that pin should keep its 610 ps
share. The power goals, 68.0, 64.3 and 60.6 mW, are goals of the three
sign-off configurations, and all passed. The grid was sized for 80 mW and
keeps its margin at 1.1 GHz.

Thermal sensor
==============

The sensor's views (macros/tsens_14x10.lef and the Liberty of each corner) are
written from its data sheet figures by the scripts beside them. Code and valid
change 3 ns after the rising edge of clk_out and hold until 18 ns. The data
sheet gives the alarm as an asynchronous level, so the view gives it no arc
from any clock. Its path to the two-flop synchronizer is bounded to one
fabric_clk period in the functional constraints (one shift period in shift
mode), with hold cut, and the synchronizer is listed as a crossing. Inside the
block the outputs meet the following in release 1.6.1, from make
sensor_report on the database of the release run (run AH).

=================================  ========  ========  ========
Slack, functional mode             SS        TT        FF
=================================  ========  ========  ========
setup of valid and code            +6.55 ns  +6.59 ns  +6.61 ns
hold of code                       +7.12 ns  +7.14 ns  +7.14 ns
alarm against its 2,222 ps bound   +2.05 ns  +2.10 ns  +2.13 ns
=================================  ========  ========  ========

The sensor's clocks and the fabric_clk bound do not change with the grade, so
the figures, taken with the 1.1 GHz constraints, hold at every grade.

The capture flops take code and valid on the falling edge of sensor_clk, 7 ns
after the outputs change and 8 ns before they may change again, so the margins
above are those of the data sheet's 3 ns and 15 ns less the wires and the
clock inverter. Because the alarm pin has no arc, the timer starts the bound
at the pin as an inner start point and warns that the pin is no start point of
its own (STA-1554). make sensor_report and make check_views_alarm time the path
from the pin against the bound and fail when no path is timed from it.
Sign-off's timing lists the same path from the pin under the bound, and its
crossing check verifies the synchronizer.

Static IR at the sensor's pins, from the release run (run AH) at the
workload's power of each grade:

=============  ================  ================  ================  =====
Pin            1.1 GHz,          1.0 GHz,          900 MHz,          Limit
               61.61 mW          59.01 mW          56.41 mW
=============  ================  ================  ================  =====
u_tsens/VDD    3.33 mV, 0.48%    3.18 mV, 0.45%    3.03 mV, 0.43%    1%
u_tsens/VSS    2.96 mV, 0.42%    2.84 mV, 0.41%    2.72 mV, 0.39%    1%
C, VDD         5.37 mV, 0.77%    5.01 mV, 0.72%    4.65 mV, 0.67%    --
C, VSS         7.76 mV, 1.11%    7.30 mV, 1.04%    6.84 mV, 0.98%    --
=============  ================  ================  ================  =====

The drop at C is the worst of the four supply nodes nearest the corner. Both
figures add to the drop in the core's mesh above the block.

Alarm seen
==========

SENSOR_STATUS[25] holds the sensor's over-temperature alarm from the
fabric_clk cycle after the synchronized alarm until software writes 1 to the
bit (Toliara-L1D interface note, section Alarm seen). The chip's thermal
management should poll bit 25 rather than bit 24, which shows only the
present level, and clear it with a word write (or a halfword or byte write
that includes bit 25) once it has read it. ahb_hresetn clears the bit and
returns the threshold to 0, with which the sensor raises its alarm as soon as
it holds a code, so the bit must be cleared again after the threshold is
written. core_rst_n leaves it. Release 1.3 added the bit as a metal-only
change, and release 1.4 carries it in its RTL with the same behaviour.
Release 1.2 and earlier read the bit as 0, and ts_alarm and bit 24 behave as
before. The inputs hsize[1:0], haddr[1:0] and hwdata[25], which release 1.2
left unread, reach the block's logic.

Spare cells
===========

The base layers of release 1.6.1 hold 39 groups of spare cells for fixes in
metal alone, 741 cells and 78 tie cells in all (1.40% of the standard cells,
run AH), none of them in use. The groups stand on a grid of 9 x 5 cells of
27 um over the core, placed before global placement. Their mix, grid and
reach, and how a fix should clock, reset and scan a register built from them,
are in the Toliara-L1D specification, section Spare cells. In short:

- Every spare is named ``spare_g<group>_<cell>_<index>`` (for example
  ``spare_g12_SDFHx1_16``), and each group's two ties are
  ``spare_g<group>_tie0`` and ``tie1``, with the nets ``spare_g<group>_tie0_net``
  and ``_tie1_net``.
- A group is 19 cells in three adjacent rows, 3.5 um across: INVx1, x2 and x4,
  BUFx2 and x4, two NAND2x1, two NOR2x1, AND2x2, AOI21x1, OAI21x1, AOI22x1,
  OAI22x1, XOR2x2, AO22x1, two SDFHx1 and ICGx2, all LVT.
- Every register of the block has a full group within 30 um in a straight
  line (18.3 um at worst, run AH).
- Every input is on one of the group's TIELO cells, and every output is open.
  A fix lifts the inputs it needs from the tie in metal.
- The placement stage writes ``spare_cells.tsv`` beside the layout, with each
  spare's group, master, place and orientation. ``make spare-cells`` checks a
  layout against it.

A fix in metal lists the spares it used in a table with the columns group,
instance, master and use. With ``SPARE_DEF`` set to the fixed layout and
``SPARE_USED`` to that table, ``make spare-cells`` checks that every listed
spare has an input off the ties and drives a load, and holds every other spare
and tie to the rules above. Release 1.3's metal fix and the spares it used
are recorded in runs/eco_alarm_seen.rst.

Hand-off views
==============

Release 1.6.1 is commit 6b20dd6. Its views of the standard block come from
the release run AH, which built the layout closed at 0.909 ns from a clean
checkout and signed it off at the three grades under the release bars. The
views have the same ports and outline as releases 1.2 to 1.6, and their
netlist and GDS hold every spare cell and tie by name. Release 1.6 (commit
472a805, run AD) had a layout closed at 0.909 ns before the AHB core end's
mend, release 1.5 (commit 6a588c1, runs Y and Z) and release 1.4 (commit 95ff2db, run V) had the layout
closed at 1.000 ns with two SDCs, release 1.1 (commit 3140dfa, run M) the
sensor's earlier alarm arc, and release 1.0 (commit 9428903, run K) one SDC,
at 900 MHz.

=============  ===========================================  ===================
View           Content                                      File, written by
=============  ===========================================  ===================
GDS            the routed block with its memories and the   toliara_l1d.gds,
               sensor placed                                make views
LEF            abstract with pins, M9 supply pins and       toliara_l1d.lef,
               obstructions that cover exactly the L on     make views
               every layer, the notch left open, and the
               sensor's keep-outs
Liberty        timing model of the block, one file per      toliara_l1d_ss.lib,
               corner (slow, typical, fast), each written   _tt.lib, _ff.lib,
               in a session with that corner alone          make views
netlist        gate-level Verilog of the routed block       toliara_l1d.v,
                                                            make views
SPEF           parasitics of the routed block, one file     toliara_l1d_ss.spef,
               per corner, from sign-off's extraction       _tt.spef, _ff.spef,
                                                            make views
SDC            the functional constraints without the       toliara_l1d.sdc
               input driving cell and with every port       (900 MHz),
               delay resolved to a number, one file for     toliara_l1d_1ghz.sdc
               each grade; the models were written from     (1.0 GHz),
               the 900 MHz one, and the grades differ only  toliara_l1d_1100mhz
               in the core_clk period                       .sdc (1.1 GHz),
                                                            make views
sensor views   the sensor's abstract and the Liberty of     macros/, committed;
               each corner                                  make sensor_views
                                                            writes them again
=============  ===========================================  ===================

make views writes them into build/views from the routed database, and make
check_views holds them to the outline, the ports, the order of the corners and
the functional constraints, once with each grade's SDC. make check_views_alarm
reads only the views (netlist, slow-corner SPEF and Liberty, and each grade's
SDC) in a timing session and requires the sensor alarm's path to its
synchronizer to be timed within its bound. On the
release run, check_views passed all 17 items with each of the three grades'
SDCs, check_views_bad_inputs saw each of its five bad inputs fail on its own
item, and check_views_alarm timed the alarm from the sensor's pin at
+2,053.1 ps with each SDC and failed on an SDC without the alarm's bound. The note above on the IR drop at the sensor's pins and the timing
across its interface is handed over with them. Note the following when using the views:

- The kit's technology LEF has no OVERLAP layer, so the abstract's SIZE is the
  bounding box. A placer that blocks a macro's whole box needs the notch
  opened by the top's own means.
- The timing models leave out exceptions with -to or -through. ahb_hresetn
  therefore shows a plain setup arc to core_clk, although inside the block it
  crosses through a synchronizer under a 3,222 ps bound; the top needs its own
  exception for it.
- scan_en and scan_mode have no arcs in the models, which are functional only.
  Shift-mode timing is not among the views. The block's shift constraints
  (constraints/toliara_l1d_shift.sdc) count their budgets with a helper of
  the sign-off installation and serve the block's own sign-off.
- The port budgets count from the mean clock arrival at the registers. The
  views' SDC sources nothing, so each budget is resolved against the clock
  edge at the port, with the mean arrival measured on the routed block, each
  corner in a session of its own. Every -max delay uses the slow corner's
  arrival and every -min delay the fast corner's, so a session of one corner
  reads one side of the port timing at the other corner's arrival. The
  arrivals are measured without the input driving cell, as the views' SDC
  has none.

Derivative toliara_l1d_rf
=========================

The derivative is the same block with two-port register files as data
arrays, for a chip that buys area (Toliara-L1D specification, section
Derivative toliara_l1d_rf). Its ports, protocols, clocks, resets and L2 rules
are the standard block's, so a core's logic needs no change. Its floorplan
does, because the notch is smaller and the notch-edge pins move with C. The
saving assumes that the integer execution cluster is floorplanned into the
smaller notch. It is signed off at 900 MHz only, on a layout built again in
release 1.6.1 (run AH, commit 6b20dd6).

==========================  =======================  =======================
Item                        Standard block           Derivative
==========================  =======================  =======================
bounding box                243.00 x 121.50 um       233.28 x 116.64 um
notch, north-east of C      81.00 x 60.75 um         77.76 x 58.32 um
inner corner C              (162.00, 60.75) um       (155.52, 58.32) um
core area                   (1.08, 1.08) to          (1.08, 1.08) to
                            (241.92, 120.42) um      (232.20, 115.56) um
ld0 pins, x = C             y = 63.76 to 81.18 um    y = 61.36 to 78.78 um
store pins, x = C           y = 82.04 to 100.19 um   y = 79.64 to 97.79 um
context pins, x = C         y = 101.05 to 103.21 um  y = 98.65 to 100.81 um
ld1 pins, y = C             x = 165.04 to 182.46 um  x = 158.56 to 175.98 um
TLB fill pins, y = C        x = 183.32 to 198.01 um  x = 176.84 to 191.53 um
==========================  =======================  =======================

The pin positions are those of the placed pins' lower-left corners in the
routed DEF. The pins keep their order and their distances from C. The L2
pins stay on the south edge and the AHB-Lite, clock, reset and scan pins on
the west edge, placed by the router within those edges.

The grid is the standard block's, with the assumed bump lattice placed for
this outline: a VDD bump at (C + 5, C - 6) um and a VSS bump at
(C - 2.5, C + 5) um, 13 bumps a rail over the L (55 and 61 feed points on
the M9 straps). The VSS straps lie on the same 5 um lattice as the standard
block's.

==========================================  ====================
Figure (run AH, 900 MHz)                    Derivative
==========================================  ====================
setup slack, functional, SS                 +33.4 ps
hold slack, worst (shift, FF)               +11.7 ps
power at the workload                       55.82 mW, memories
                                            47.6 mW
static IR, VDD / VSS                        1.21% / 1.24%
IR at the sensor's VDD / VSS pins           0.38% / 0.37%
IR near C, VDD / VSS                        0.52% / 0.94%
placed cells                                52,485
==========================================  ====================

make LEVEL=toliara_l1d_rf views writes the derivative's views into
build/rf/views with the file stem toliara_l1d_rf (GDS, LEF, Liberty per
corner, netlist, SPEF per corner and one SDC at 900 MHz). The cell in them
is still named toliara_l1d, as the top module is. make LEVEL=toliara_l1d_rf
check_views and check_views_alarm check them as for the standard block.
On run AH, check_views passed all 17 items on them and check_views_alarm
timed the alarm at +2,005.7 ps. make LEVEL=toliara_l1d_rf sensor_report gave
+6.53 ns setup of valid and code, +7.17 ns hold of code and +2.01 ns on the
alarm's bound at SS, and no worse at TT and FF.
