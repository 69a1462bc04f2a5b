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

- core_clk at 900 MHz clocks the load, store, TLB fill and L2 interfaces.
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

Sign-off figures of release 1.0
===============================

The release run (run K) signed off commit 9428903 under the release bars.
Figures that pass through a memory rest on its typical-only view, and power
and IR on the memories' estimated power and the assumed bump lattice, so they
are estimates.

=========================================  ===================================
Figure                                     Release run
=========================================  ===================================
setup slack, functional, SS / TT / FF      +56.5 / +179.6 / +242.9 ps
hold slack, functional, FF                 +16.2 ps
setup slack, shift, SS                     +912.4 ps
hold slack, shift, FF                      +8.0 ps
port skew, core_clk, functional, SS        19.7 ps
mean clock arrival at the registers,       238.7 ps (SS), 144.7 ps (FF)
core_clk, no driving cell
mean clock arrival at the registers,       83.3 ps (SS), 50.1 ps (FF)
fabric_clk, no driving cell
power at the workload                      71.2 mW, memories 62.3 mW
static IR, VDD / VSS                       1.40% (9.8 mV) / 1.55% (10.8 mV)
placed cells                               49,544
router, DRC, LVS                           0 violations, pass, pass
=========================================  ===================================

Thermal sensor
==============

The sensor's views (macros/tsens_14x10.lef and the Liberty of each corner) are
written from its data sheet figures by the scripts beside them. Inside the
block its outputs meet the following in release 1.0, from make sensor_report
on the database of the release run (run K).

=================================  ========  ========  ========
Slack, functional mode             SS        TT        FF
=================================  ========  ========  ========
setup of valid and code            +6.49 ns  +6.55 ns  +6.58 ns
hold of code                       +7.20 ns  +7.19 ns  +7.18 ns
alarm against its 2,222 ps bound   +2.00 ns  +2.07 ns  +2.11 ns
=================================  ========  ========  ========

The capture flops take code and valid on the falling edge of sensor_clk, 7 ns
after the outputs change and 8 ns before they may change again, so the margins
above are those of the data sheet's 3 ns and 15 ns less the wires and the
clock inverter.

The alarm pin has no timing arc in the sensor's Liberty, because the alarm is
an asynchronous level. Static timing therefore drops the functional SDC's
2,222 ps bound on it with a warning, and sign-off does not time this path.
make sensor_report launches the alarm at the fabric_clk edge and holds it to
the same bound, which gives the alarm row above.

Static IR at the sensor's pins, from the release run at the workload's
71.2 mW:

=============  ==========  ===========  ==========
Pin            Drop (mV)   Drop         Limit
=============  ==========  ===========  ==========
u_tsens/VDD    3.39        0.49%        1%
u_tsens/VSS    3.12        0.45%        1%
C, VDD         4.75        0.68%        --
C, VSS         7.48        1.07%        --
=============  ==========  ===========  ==========

The drop at C is the worst of the four supply nodes nearest the corner. Both
figures add to the drop in the core's mesh above the block.

Hand-off views
==============

Release 1.0 is commit 9428903. Its views come from the release
run (run K), which built the block from a clean checkout and signed it off
under the release bars.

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
SDC            the functional constraints without the       toliara_l1d.sdc,
               input driving cell and with every port       make views
               delay resolved to a number, from which the
               models were written
sensor views   the sensor's abstract and the Liberty of     macros/, committed;
               each corner                                  make sensor_views
                                                            writes them again
=============  ===========================================  ===================

make views writes them into build/views from the routed database, and make
check_views holds them to the outline, the ports, the order of the corners and
the functional constraints. On the release run it passed all 17 items, and
make check_views_bad_inputs saw each of its four bad inputs fail on its own
item. The note above on the IR drop at the sensor's pins and the timing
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
