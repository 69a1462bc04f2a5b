Runs Q and R: the alarm-seen flag as a metal-only ECO
=====================================================

The chip's thermal management polls SENSOR_STATUS, and an alarm shorter than its poll interval was lost,
because bit 24 shows only the synchronized level. Release 1.3 adds SENSOR_STATUS[25], a sticky flag that
the synchronized alarm sets and a write of 1 clears (Toliara-L1D interface note, section Alarm seen). The
base masks of release 1.2 are taken as out, so the flag is made in metal alone from release 1.2's spare
cells, on release 1.2's routed layout.

Release 1.2's sources stay as they are and build its layout again. The RTL and testbench changes stand as
patches in eco/, which make applies to copies under build/eco/src. The reference model holds no AHB-Lite
register, so it has no patch. make eco-alarm-seen first checks that the rebuilt 6_final.def has the digest of
run P's (eco/release_1_2.sha256), then runs the ECO stage (eco/alarm_seen.tcl) on 6_final.odb and writes
6_alarm_seen.odb, .def, .v and .gds, the new scan chains and the table of used spares beside it.

Run Q is the ECO in the working build on top of a rebuilt release 1.2 layout whose DEF matched run P's
digest, signed off with --record at both grades. Run R is release 1.3 from a fresh clone (see
runs/release_1_3.rst). The ECO stage wrote byte-identical DEFs in both.

The change
----------

The patched RTL adds two registers to the AHB-Lite slave: ``status_write``, the data phase of a write to
SENSOR_STATUS whose byte lanes include bit 25, and ``alarm_seen``. A read of SENSOR_STATUS returns the flag
less a clear in the same cycle. The stage finds every net that it needs by query from named registers and
ports: the next value of ``ahb_hrdata[25]`` (a NOR2 of the read-select complement and ``response[25]``),
the AO32 of ``ahb_hrdata[24]``, whose inputs are the fabric read select, the SENSOR_STATUS offset decode
and the synchronized alarm, the NAND2 of the first two, the transfer term after the hsel, hready and
htrans[1] buffers, and hwrite and ahb_hresetn past their input buffers. It checks each cell type on the
way and stops if the layout differs from the one it was written for.

The nearest group that holds every cell the logic needs is group 21, 10.2 um from the logic. It gives:

=======================  =================================================================
Spare                    Use
=======================  =================================================================
SDFHx1_16                alarm_seen, D = NAND of the next value and ahb_hresetn (an OAI21)
SDFHx1_17                status_write, stored inverted so that QN gives it
NOR2x1_7, INVx2_1        hsize[0] or haddr[0]
AOI21x1_10               lane 3 not included: not (haddr[1] and that, or hsize[1])
NOR2x1_8                 SENSOR_STATUS offset and lane 3
AO22x1_15                transfer and hwrite (the B inputs stay on their tie)
NAND2x1_5                next status_write, inverted
NAND2x1_6                clear, inverted: status_write and hwdata[25]
AND2x2_9                 flag kept: alarm_seen and not clear
OAI21x1_11               next alarm_seen, inverted, with the reset
INVx1_0                  flag for the read, inverted
OAI22x1_13               next ahb_hrdata[25]: the old term or the SENSOR_STATUS read of it
=======================  =================================================================

Both registers take their clock from clknet_leaf_2_fabric_clk, the ungated fabric_clk leaf whose buffer is
7.3 um from the group. They join chain 7 (fabric_clk) between ``u_ahb_regs.last_code[3]`` and
``last_code[4]``, with the chain's scan_en net on SE, so the chain grows from 115 to 117 registers. The old
NOR2 of bit 25 keeps its inputs and drives nothing.

Sign-off wants a buffer between every input port and its logic. Each of the five inputs that the fix now
reads (hsize[1:0], haddr[1:0], hwdata[25]) gets the spare buffer nearest its pin. Then the stage times the
six new or changed endpoints with the platform's extraction, and puts a spare buffer in front of each one
short of the flow's hold margin of 20 ps, taking buffers first from groups already in use:

=======================================  =============  =============  =============  =============
Endpoint                                 Round 1        Round 2        Round 3        Routed
=======================================  =============  =============  =============  =============
alarm_seen D                             +7.5 ps        +21.0 ps       +21.0 ps       +21.0 ps
status_write D                           +12.7 ps       +22.2 ps       +22.2 ps       +22.2 ps
ahb_hrdata[25] D                         +21.5 ps       +21.5 ps       +21.5 ps       +21.5 ps
status_write SI                          +31.0 ps       +31.0 ps       +31.0 ps       +31.0 ps
alarm_seen SI                            +16.1 ps       +27.6 ps       +27.6 ps       +27.6 ps
last_code[4] SI                          -0.9 ps        +10.1 ps       +19.4 ps       +32.6 ps
=======================================  =============  =============  =============  =============

Setup at these endpoints stays above 820 ps. The fix uses 24 spares in six groups: 15 of group 21, the
five input buffers (groups 17, 26, 12 and 0) and six hold buffers (groups 21, 12, 0, 26 and 6). Groups 0,
6, 12, 17, 21 and 26 are no longer whole, and the other 24 are. The spare-cell check, given the table of
used spares, passed all nine items on the ECO layout: each used spare is off its ties and drives a load,
and every other spare keeps the plan. Over the 24 whole groups alone, 301 of the 7,010 registers are more
than 30 um from one (47.4 um at worst, ``u_miss_queue.l2_req_pa[0]``). The check reports that figure and
does not judge it, since the groups 0, 6, 12, 17 and 26 lack only their buffers.

Each round reroutes only the nets whose pins changed: their wires are destroyed, and the router routes
them again from an incremental global route. 48 nets were rerouted in all, and no cell was added, removed,
moved or resized, fill included. A first try that held the changed nets to M2 to M4 in global routing did
not keep M5 to M7 out (the detailed router still used them), and with the detailed router's own top layer
at M4 it marked every older wire above M4 (432,635 markers), so the change routes on the flow's layers.

Layers
------

A frozen check with every layer listed, run on run R's layout from a copy of the 900 MHz configuration
(build/layers.toml, not committed), gives the layers that the change uses. Each count is the nets with a
wire or via changed on that layer:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ==========
M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7     V7 to M9
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ==========
45     45     48     46     46     30     30     23     23     9      9      5      5      0
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ==========

So the fix needs new masks for M1 to M7 and V1 to V6. M7 carries five nets, four of them from an input
buffer near the west edge to group 21 (up to 50 um away) and the fifth a hold buffer's output on the scan
chain. Most of the other nets stay on M1 to M4.

.. image:: toliara_l1d_alarm_seen.png

The routed layout of run R with every spare group in red and the 24 spares that the fix used in blue.

Sign-off
--------

signoff/toliara_l1d_eco.toml and signoff/toliara_l1d_1ghz_eco.toml include their grade's locked limits and
the common settings, and name the patched design file, the synthesis of the patched RTL and the ECO's DEF
and GDS. Their [frozen] table starts from the rebuilt 6_final.def and keeps the ports, the placement, the
base layers, the pins, their order and the outline. Its ``layers`` key names the layers that must stay
unchanged, since the check fails every listed layer that differs from the start: a first try listed the
changed layers M1 to M7 and V1 to V6, and each of them failed with its changes. The tables list V7, M8, V8
and M9, the power layers that the change leaves alone. Four goals of each configuration hold
cells_added, cells_removed, cells_moved and cells_resized at 0.

Run Q signed off both configurations with --record, and run R under the release bars. The frozen check of
run Q:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 372 s
     ports 0 changes, placement 0 changes, base_layers 0 changes, pins 0 changes, pin_order 0 changes,
     outline 0 changes, layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
   figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 48
   PASS  equiv        6 of 6 items passed   (final netlist against the synthesis of the patched RTL)
   PASS  rtl          6 of 6 items passed   (final netlist against the patched RTL)
   PASS  electrical   13 of 13 items passed (after run Q0's port_buffers failure)

======================================  ==================  ==================  ==================
Figure (sign-off)                       Run P, 900 MHz      Run Q, 900 MHz      Run Q, 1.0 GHz
======================================  ==================  ==================  ==================
setup slack, functional, SS             +170.0 ps           +171.5 ps           +60.5 ps
hold slack, shift, FF                   +9.5 ps             +9.6 ps             +9.6 ps
hold slack, functional, FF              +11.3 ps            +11.2 ps            +11.2 ps
port skew, fabric_clk, SS               --                  20.1 ps             20.1 ps
power at the workload                   71.35 mW            71.35 mW            75.60 mW
static IR, VDD / VSS                    1.29% / 1.55%       1.29% / 1.55%       1.39% / 1.63%
placed cells, cell_area_um2             51,232, 7,132.5     51,232, 7,132.5     same
signal wire length                      672,861 um          673,831 um          same
coverage, lines and branches            100%, 100%          100%, 100%          100%, 100%
mutants caught, all and control         96.7%, 95.0%        96.7%, 95.0%        96.7%, 95.0%
======================================  ==================  ==================  ==================

The register farthest from the mean fabric_clk arrival at the ports is now the new alarm_seen register,
20.1 ps early, within the 111 ps that sign-off allows. The mutants drawn are those of release 1.2, and the
same two survive (Toliara-L1D specification, section Verification).

Tests
-----

The testbench patch adds the test ``alarm_seen`` and a monitor that predicts bit 25 on every read of
SENSOR_STATUS in every test. The test drives a one-cycle alarm by two SENSOR_CTRL writes, checks that the
flag holds 200 cycles later, clears it with each lane and size that includes bit 25 and leaves it with
each that does not (and with writes to every other register), meets the clear with the alarm at
distances 0 to 5, mixes random alarms, writes and reads, and resets each domain alone in load and store
traffic with a read in the first fabric_clk cycle after each reset. It rides in the run
``+test=sensor+forwarding+alarm_seen``, because the bench may hold at most 12 runs (run Q0 had 13, and the
design check failed). The monitor made the sensor test ignore bit 25 in its own compare, which read the
whole word and failed on the sticky bit in run Q0.

make eco-test-fails-on-1.2 runs the patched bench against release 1.2's RTL under a configuration that
differs from the 900 MHz ECO configuration in its design file alone. In run R the run holding the new test
failed and the other eleven passed:

.. code-block:: text

   fail run/test=sensor+forwarding+alarm_seen: BENCH FAIL 25 errors, after: ERROR cycle 1285:
     SENSOR_STATUS reads 010102bc, bit 25 (alarm seen) expected 1

On the patched RTL and on the ECO's netlist (sign-off's bench and gatesim, runs Q and R) every run passed,
the chained one included. Sign-off's equiv and rtl checks prove the ECO's netlist equal to the patched RTL
and its synthesis, register by register.

Own checks
----------

On the ECO layout of run R: scan-shift flushed every chain at its length (chain 7 at 117), reset-x ran the
patched RTL with no control output unknown after either reset, slvt-share counted 9.2% SLVT, sensor-ir
held the drop at the sensor's pins within 1% at both grades, and spare-cells passed its nine items with
the table of used spares. make eco-own-checks-bad-inputs saw every check fail on its bad input, the spare
check's two used-spare cases among them (a used table against release 1.2's layout, where the spares are
still on their ties, and the ECO layout with an unused spare of group 21 lifted off its tie).

Weaknesses and what was not checked
-----------------------------------

- Of 17 hand-made faults of the ECO logic (not part of sign-off's mutants), the testbench of release 1.3
  caught 16. The one that passed makes the clear ignore hready: it clears the flag on a write of 0 to
  SENSOR_STATUS whose address phase waits behind a core-domain access while hwdata[25] is 1, and no case
  wrote 0 there. After the release the test gained that case (a write of 0 behind a read of
  LOAD_REPLAYS, with hwdata[25] held at 1 in the idle data cycles). In a scratch simulation of
  ``+test=alarm_seen`` the fault then failed on it (``SENSOR_STATUS reads 000102bc after a write of 0
  that waited behind a core-domain read``) and the patched RTL passed. Run S ran sign-off's design,
  bench, gatesim, coverage and mutants checks of both ECO configurations with the extended testbench on
  run R's ECO layout; the figures of release 1.3 above come from the testbench of 7ab5123.
- The status_write register has no reset: a clear that it carries out of reset meets a flag that reset
  has already cleared. reset-x and the bench's reset cases pass.
- Lanes of misaligned transfers and hsize[1:0] = 3 are not defined by the interface note, and the bench
  does not judge them.
- After ahb_hresetn the threshold is 0, and the flag sets again as soon as the sensor holds a code; the
  interface note tells software to clear it after writing the threshold.
- The hold buffers were judged with the platform's extraction in the ECO stage, and sign-off's extraction
  then read every new endpoint above the block's worst hold (+9.6 ps).
