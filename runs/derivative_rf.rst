Runs W1 to W3: the derivative toliara_l1d_rf
============================================

The derivative replaces the sixteen single-port data macros with the kit's two-port register files
(fakeregfile_128x64, 8.36 x 33.60 um) and takes the outline that 52% of the L gives with them. Its RTL
differs from the standard block's in the data-macro wrapper alone (rtl/regfile/l1d_sram_data.sv), and
``make LEVEL=toliara_l1d_rf`` builds it in build/rf from design_rf.json and flow/config_rf.mk. The three
runs below were made in the working build; the release runs Y and Z rebuilt the last of them byte for byte from a
fresh clone (runs/release_1_5.rst).

Outline
-------

The first floorplan (run W1) measured the cells as make check_floorplan does for the standard block:
6,163.7 um2 of standard cells after the scan swap and the shared mask ties, and 5,672.8 um2 of macros.
That asks for 22,762 um2 of L at 52%, so H = 116.9 um, and on the 1.62 um steps 116.64 um gives 52.20%
(118.26 um would give 50.8%). The outline is therefore 233.28 x 116.64 um, 27,209.8 um2, with C at
(155.52, 58.32) um. The plan had estimated 27,200 um2 from the standard block's cells.

We also worked the bump lattice through by hand, not in a run, for the next smaller steps. On every outline the VSS straps on M9 lie 2.5 um from
the VDD straps modulo 5 um, and at 115.02 um or 113.40 um no pair of offsets keeps both lattices whole on
the die with a bump of each rail within 10 um of C and the two 8 um pads apart. At 116.64 um the offsets
of the specification, section Derivative power grid, give 13 bumps a rail (FLW-0041).

Floorplan: three runs
---------------------

W1 placed way 3 as a row of two pairs in the leg's far corner with tag copy 1 against its west side, as
the plan proposed. Tag copy 1 then started 2.8 um east of C and closed M2 to M4 over 28 um of the leg's
57 um entrance. Global routing failed:

.. code-block:: text

   [WARNING GRT-1285] 1753 nets must cross the edge of the area from (0.0, 0.0) to (158.5, 116.6) um, but at
   these settings the router counts 1682 tracks across it, so the route can't finish.
   [INFO GRT-9038] Overflow: 9256 tracks on 6865 gcell edges, 2235 edges short of tracks.

W2 moved way 3 into the body, back to back with way 0 along the north edge, and tag copy 1 to 18 um east
of C, alone in the leg. Global routing ended with 13 tracks of overflow and +47 ps of setup, but detailed
routing kept 2,305 violations, 1,086 of them M4 spacing, all at the pin edges of way 1 banks 1 to 3 and
way 3 banks 0 and 1:

.. code-block:: text

   27 at ( 12.50 92.26 ) - ( 12.56 93.58 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 2305 violations are left after 7 rounds; this layout does not close.

The register file's signal pins are 24 nm squares at its pin edge, and its M4 supply stripes end 48 nm
inside that edge. The markers were corner and end-of-line spacings between a pin's wire and a stripe end.
The memory grid's straps stood alike at every macro, so we compared the macros by where the M5 tracks
(48 nm pitch, first at 12 nm) cross the pins. At every failing macro an M5 track crosses the pins 4 or
12 nm from the pin edge; at ways 0 and 2 no track crosses them. A router that takes such a pin from above
puts the V4 enclosure within corner spacing of the stripe end.

W3 moves each row of register files west by less than a track, so that its first pin edge lies three
quarters of an M5 pitch past a track; with these widths every pin edge of the row then stays clear of the
tracks, and the macro script stops (FLW-0022) if one does not. Detailed routing converged with no
violation.

=====  ===================================  =============  ==========  ==========  ============
Run    Floorplan                            Overflow       Router DRC  Setup       Result
=====  ===================================  =============  ==========  ==========  ============
W1     way 3 and tag copy 1 in the leg      9,256 tracks   --          --          global route
                                                                                   failed
W2     way 3 in the body, tag copy 1 alone  13 tracks      2,305       +47 ps at   detailed
       in the leg                                                      global      route failed
                                                                       route
W3     W2 with the rows clear of M5 tracks  13 tracks      0           +59.5 ps    GDS, sign-off
                                                                       (flow)
=====  ===================================  =============  ==========  ==========  ============

.. image:: toliara_l1d_rf_release_1_5.png

The routed derivative of run W3, the layout that release 1.5 signs off, with its spare groups in red.

Sign-off of run W3
------------------

``signoff run signoff/toliara_l1d_rf.toml`` on W3's layout passed 29 checks and failed only record,
since runs/signoff.csv had no row for the derivative yet. The row was then written by the command with
--record on the same layout.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=27210 core_area_um2=26459 cell_area_um2=7282.8 power_mw=55.943
   period_ns=1.111 setup_slack_ns=0.060276 hold_slack_ns=0.007364 ...
   SIGNOFF FAIL toliara_l1d_rf (not signed off): 29 passed; failed: record; not applicable: frozen,
   antenna, levels, faults

========================================  ===================  ===================
Figure                                    standard, run V      derivative, W3
                                          (900 MHz)
========================================  ===================  ===================
die area                                  29,524.5 um2         27,209.8 um2
setup slack, functional, SS               +134.4 ps            +60.3 ps
hold slack, worst (shift, FF)             +8.0 ps              +7.4 ps
power at the workload                     56.33 mW             55.94 mW
static IR, VDD / VSS                      1.26% / 1.27%        1.20% / 1.24%
IR at the sensor's VDD / VSS pins         0.44% / 0.40%        0.39% / 0.37%
placed cells                              54,863               52,582 (-4.2%)
cell area (sign-off)                      7,503.3 um2          7,282.8 um2
SLVT share                                0.2%                 2.8%
standard-cell leakage at TT               23.6 uW              30.9 uW
mutants, all and control                  96.7%, 95.0%         96.7%, 90.0%
========================================  ===================  ===================

The standard block's layout is closed at 1.000 ns and read here at 1.111 ns, while the derivative's is
closed at 1.111 ns, so the derivative's setup slack is smaller by design. Its power differs from the
standard block's by 0.4 mW: the register files have the same clock-pin energy and leakage, and the
workload clocks them as often.

Paths at SS
-----------

make path_report on W3's sign-off database (the flow's func SDC at 1.111 ns):

.. code-block:: text

   NAMED PATH block            60.3 l2_fill_id[1] to u_miss_queue.fill_index[3]$_DFF_P_/D
   NAMED PATH tag             276.5 u_tag.copy1_ways01.u_macro/rdata_out[20] to u_data.way0_bank0.u_read_clock_gate.u_icg/ENA
   NAMED PATH data            174.6 u_data.way2_bank1.u_macro/rdata_out[7] to u_load1.resp_data[18]$_SDFF_PP0_/D
   NAMED PATH write           259.3 u_data.g_cluster[2].fill_bit$_SDFF_PP0_/QN to u_data.way2_bank3.u_macro/wdata_in[29]

Stage T (tag macro to the data macros' clock-gate enables) keeps +276.5 ps, against +257.8 ps in the
standard block at 1.111 ns; its worst path runs from tag copy 1 in the leg to way 0 on the north edge.
Stage F (data macro to the response flops) keeps +174.6 ps, against +207.3 ps; way 3's move into the body
is not the worst F path. The write path to the register files' write port keeps +259.3 ps.
