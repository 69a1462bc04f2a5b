Runs CR1 to CR3: the cluster reach from stage F's budget
========================================================

The floorplan check held each data-way cluster within a reach of C that came from the layouts: 90 um for
the standard block, and 105 um for the derivative because its way 3 stands 101 um from C. Neither was
derived from what stage F can afford, and the standard block's layout is now to be closed at 0.909 ns. The
Toliara-L1D specification, section Cluster reach, now derives the limit of each outline from F's budget.
The earlier records give F's worst slack but not its parts, and no delay per um of a repeated wire, so run
CR1 measured both.

All three runs used 4 threads on 0822318 with uncommitted edits. For CR1 the edits were documents only, so
its layout is that commit's at CORE_PERIOD=909. CR2 and CR3 add the reach limits to the flow settings and
the check reading them (CLUSTER_REACH_UM of 110 and 281 um).

Run CR1: F measured at 0.909 ns
-------------------------------

``make CORE_PERIOD=909 route`` built the standard block from synthesis through detailed routing and the Vt
recovery stage. That stage read +12.0 ps of setup at SS (+11.9 ps before its swaps), +9.5 ps of hold at FF
and +7.4 ps in shift mode, with no slew or capacitance miss, and left 547 SLVT cells of 54,619. The detailed
router ended with no violation.

The F paths were then timed at SS in a timing session of the router on the routed database, with the Vt
stage's extraction, the layout's constraints at 909 ps and propagated clocks. These queries are not in the
repository. The worst path from each way's data macros into each pipe's response flops:

=====  ====  =======  ===============  ==========================================================
Way    Pipe  Slack    Reach (CR2)      Start and end
=====  ====  =======  ===============  ==========================================================
0      0     +99.6    48.4 um          u_data.way0_bank0.u_macro/rd_out[39], u_load0.resp_data[23]
0      1     +78.8                     u_data.way0_bank1.u_macro/rd_out[39], u_load1.resp_data[7]
1      0     +76.4    89.6 um          u_data.way1_bank1.u_macro/rd_out[39], u_load0.resp_data[23]
1      1     +81.5                     u_data.way1_bank0.u_macro/rd_out[47], u_load1.resp_data[7]
2      0     +93.7    31.6 um          u_data.way2_bank3.u_macro/rd_out[18], u_load0.resp_data[42]
2      1     +118.2                    u_data.way2_bank0.u_macro/rd_out[51], u_load1.resp_data[59]
3      0     +28.2    41.2 um          u_data.way3_bank2.u_macro/rd_out[24], u_load0.resp_data[40]
3      1     +24.7                     u_data.way3_bank1.u_macro/rd_out[51], u_load1.resp_data[59]
=====  ====  =======  ===============  ==========================================================

Slack does not follow reach. The path of way 2 into pipe 1 keeps its select gates within about 27 um of
each other, and gives the fixed parts of F:

.. code-block:: text

                30.0    6.4  290.5 ^ u_data.way2_bank0.u_macro/clk (fakeram7_128x64)
     2    9.3   10.9  239.8  530.3 v u_data.way2_bank0.u_macro/rd_out[51] (fakeram7_128x64)
     1    0.7   18.1   49.4  579.7 v _49494_/Y (AO32x1_ASAP7_75t_R)
     1    1.9   31.9   58.9  638.6 v _49495_/Y (AO221x1_ASAP7_75t_R)
     1    2.3   37.2   62.8  701.5 v _49501_/Y (OR5x1_ASAP7_75t_L)
     2   23.8   84.3   38.3  739.7 ^ rebuffer7501/Y (INVx4_ASAP7_75t_L)
     8   11.3  112.3   74.0  813.8 v rebuffer16440/Y (INVx1_ASAP7_75t_L)
     1    0.7   22.3   89.3  903.0 v _54030_/Y (AO332x1_ASAP7_75t_R)
     1    2.3   37.4   62.0  965.1 v _54031_/Y (AO221x1_ASAP7_75t_R)
     1    1.5   24.4   45.7 1010.8 v _54032_/Y (AO221x1_ASAP7_75t_L)
                24.4    0.2 1011.0 v u_load1.resp_data[59]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                      -16.1 1129.1   library setup time
                             118.2   slack (MET)

The clock-to-out is 239.8 ps, the cluster select (AO32, AO221) 108.3 ps, and the way select, the fan-out
to the byte lanes, the bypass, rotate and sign select and the setup 388.4 ps. Way 3's path into the same
pipe runs through the same gates from the OR5 on, and takes 75.8 ps longer from its clock pin for 137 um
more wire between its macro and the OR5.

For the repeated wire, every buffer or inverter that the flow's timing repair inserted to rebuffer a net, and
that drives one load, was timed from its input to its load's pin, against the Manhattan distance between
the two:

===============  ======  ============  ===============
Stage length     Stages  Median delay  Median per um
===============  ======  ============  ===============
10 to 20 um      233     77.7 ps       5.19 ps
20 to 30 um      218     78.5 ps       3.05 ps
30 to 40 um      144     78.9 ps       2.25 ps
40 to 60 um      211     82.4 ps       1.85 ps
60 to 100 um     219     106.3 ps      1.22 ps
100 um or more   35      104.8 ps      1.03 ps
===============  ======  ============  ===============

Repair sizes the repeater to its length, so a stage takes about 80 to 105 ps at any length. The
specification takes the median over the 254 stages of 60 um or more, 1.181 ps/um (quartiles 1.027 and
1.479), the length at which the flow repeats a long wire.

Runs CR2 and CR3: the check on both layouts
-------------------------------------------

CR2 placed the standard block at 0.909 ns and CR3 the derivative at 1.111 ns, each with its limit in the
flow settings:

.. code-block:: text

   make CORE_PERIOD=909 place ORFS_ARGS='NUM_CORES=4'
   make CORE_PERIOD=909 check_floorplan
   PASS  placed: way 1 cluster west of the corner, within 110 um: nearest point 89.6 um from the corner
   87 checks, 0 failed

   make LEVEL=toliara_l1d_rf place ORFS_ARGS='NUM_CORES=4'
   make LEVEL=toliara_l1d_rf check_floorplan
   PASS  placed: way 3 cluster west of the corner, within 281 um: nearest point 101.2 um from the corner
   87 checks, 0 failed

The other clusters read 48.4, 31.6 and 41.2 um on CR2 and 51.3, 98.0 and 35.9 um on CR3, at the floorplan
and after placement alike. The utilization of the L at the floorplan is 53.31% and 52.20%.

On CR2 the check was run again with a settings file that sets 85 um, below way 1's reach, read after the
flow's, and then with a copy of the flow settings without the limit. It failed both times:

.. code-block:: text

   make CORE_PERIOD=909 check_floorplan CHECK_CONFIGS="--config flow/config.mk --config build/measure/reach_85.mk"
   FAIL  floorplan: way 1 cluster west of the corner, within 85 um: nearest point 89.6 um from the corner
   FAIL  placed: way 1 cluster west of the corner, within 85 um: nearest point 89.6 um from the corner
   87 checks, 2 failed
   make: *** [Makefile:134: check_floorplan] Error 1

   FAIL  check_floorplan could not run: KeyError('CLUSTER_REACH_UM')

=====================================  =========================  =========================
Figure                                 Before                     After
=====================================  =========================  =========================
limit, standard outline                90 um, from no budget      110 um at 0.909 ns
limit, derivative                      105 um, from its layout    281 um at 1.111 ns
limit when the setting is missing      90 um, the script's own    the check cannot run
=====================================  =========================  =========================

Not run
-------

- No sign-off of CR1. Its slacks are the flow's extraction and the router's timer, and sign-off has read
  setup from 7 ps below to 11 ps above the flow before (runs/power_recovery.rst).
- The derivative was placed but not routed, so its fixed parts and wire are CR1's. The data macro's view
  and the select logic are the same, and run W3 keeps +174.6 ps on F at 1.111 ns.
- The repeater stages are those of one layout, and the median hides a spread of 1.03 to 1.48 ps/um between
  the quartiles.
