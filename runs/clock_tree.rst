Clock tree with a trunk and clocked memories
============================================

Run of 17:34 on the uncommitted tree, from a fresh placement through the clock tree and global routing.
The placement came from the trial's netlist with the floorplan scripts as they stood at 17:30, the macro
and notch fixes of the global_route record among them.

Cause
-----

The trial's tree reached the registers at 318 to 350 ps. Hold repair after it started from a worst slack
of -364.5 ps over 1,952 endpoints and stopped at its buffer limit of 9,185 buffers, which crowded the
memories' channels. The tree builder had no bound on skew, which lets it trade skew for setup slack, it
was free to clock the memories apart from the registers, and the estimates used the platform's clock wire
resistance of 51 ohm/um, well above M5's.

Fix
---

- The memories are clocked with the registers. A first try took their clock pins off core_clk and hung each
  on the nearest leaf of free-running registers after the tree. Most registers sit behind clock gates, so
  only 28 such leaves were found, some far from their memory, and hold at the memory inputs fell to
  -398.9 ps. That run was stopped. Each memory now gets a BUFx4f of its own at its clock pins before the
  tree, which the tree builder balances like any other sink.
- core_clk comes in at the west edge (0, 73.2 um); two BUFx12f trunk buffers carry it 68 um to the
  centre of its sinks, where the tree starts.
- Clock estimates use M5's resistance, the tree is built from BUFx12f, BUFx8 and BUFx4f (LVT), and skew is
  bounded at 30 ps, the sign-off's window for port registers round the mean arrival.
- Timing repair runs after the tree with the functional SDC read again and a hold margin of 10 ps.

.. code-block:: text

   [INFO FLW-0050] Gave 21 memories a clock buffer of their own.
   [INFO FLW-0051] core_clk trunk: 2 buffers over 68.3 um, ending at (68.3, 74.0) um.
   [INFO RSZ-0046] Found 1045 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1663 hold buffers.

The tree reached the registers of core_clk at 267.7 to 292.8 ps, with 25.1 ps of skew, 45.1 ps of slew at
the worst register and 30.5 mm of wire.

===============================================  ====================  ===================
After the tree                                   Trial                 This run
===============================================  ====================  ===================
core_clk latency, skew                           317.7-349.5, 31.7 ps  267.7-292.8, 25.1 ps
Worst hold / TNS before repair                   -364.5 / -295,235 ps  -60.5 / -7,233 ps
Hold endpoints before repair                     1,952                 1,045
Hold buffers at the tree                         9,185 (limit)         1,663
Worst hold after repair                          -124.5 ps             +10.0 ps
Standard cells after the tree (taps aside)       50,667                43,688
===============================================  ====================  ===================

All four changes went in together, so their shares were not measured apart. The worst hold before repair
is on scan inputs (u_miss_queue.l2_req_pa[0] SI), as it was in the trial. On the final layout (run E) the
memories' clock pins are reached at 288 to 300 ps at the slow corner, within the registers' 268 to 293 ps
plus their own buffer.
The sensor's clock net, with one sink, got one buffer from the tree builder, and no clock drove a
register straight from its source, so the post-tree check inserted nothing. scan_en reaches all 6,817 scan
enable pins (scan flops and clock gates) of the final layout through a tree of 387 buffers and inverters,
14 levels deep, built by repair in placement.

Not done: the clock gates were left where the placer put them, and the tree reaches them 139.5 ps before
its last register; moving them up the tree was not tried. How far the router's own estimates of the trunk
follow the M5 setting was not checked.
