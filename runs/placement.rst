First placement on the designed floorplan
=========================================

This run took the synthesized netlist of the RTL at commit 049c090 (36,241 cells, 6,533 flops, 284 clock
gates) through the floorplan, pins, macros, grid, scan swap, global placement with scan stitching, and
detailed placement, with 8 threads. It decided the outline and showed where routing will be tight.

Outline
-------

The cells were measured at the floorplan, after the scan swap and the flow's sizing.

=====================================================  ==============
Quantity                                               Value
=====================================================  ==============
Standard cells at the floorplan                        5,565.7 um2
Data macros, 16 x 16.72 x 21.60                        5,778.4 um2
Tag macros, 4 x 8.36 x 28.00                           936.3 um2
PPN macro, 6.08 x 16.80                                102.1 um2
Sensor, 14.00 x 10.00                                  140.0 um2
Cells and macros                                       12,522.6 um2
L area needed at 52%                                   24,081.9 um2
H from the L area (5/6 of 2H x H)                      120.20 um
H on the row and site grid (74 steps of 1.62 um)       119.88 um
W = 2H                                                 239.76 um
Inner corner C = (2W/3, H/2)                           (159.84, 59.94) um
L area                                                 23,952.0 um2
Utilization of the L at the floorplan                  52.28%
Utilization of the L after placement                   53.93%
=====================================================  ==============

The step of 1.62 um keeps H/2 on whole rows and W a whole number of sites, and puts C on the M5 track grid.
The neighbouring steps give 53.72% and 50.90%.

Results
-------

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Placed cells, taps aside               41,348
Taps and end caps                      4,422
Setup WNS, core_clk, slow corner       +69.1 ps (ideal clocks)
Setup WNS, fabric_clk                  +734.6 ps
TNS                                    0
Scan chains                            7 x 916 or 917 on core_clk, 115 on fabric_clk
=====================================  ===========================

The floorplan check passed all of its items on this layout, and the placed netlist was proved equivalent to
the RTL with scan_en held at 0.

Routability
-----------

A global route of this placement, before the clock tree, left 2,477 tracks of overflow (M6 1,485, M4 613,
M2 347), with 2.3% of the die over capacity. All of it lies in the column from x = 170 to 180 um along tag
copy 1's west edge, where every net bound for the leg passes. The worst spot, at (174.4, 54.7) um, is at
112%. Synthesis merges way 3's bank select into the way select near C, so all 128 of way 3's output bits
cross into the west part; that is the main load on the passage. The clock tree and routing work starts from
this finding (see the records of the later runs).

Not run
-------

No clock tree, routing or sign-off was run on this layout. The static IR figures that the flow's own grid
analysis gave on it rest on a guessed activity, so they are not quoted.
