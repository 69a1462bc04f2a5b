Run G: 21 store-buffer entries and the outline that follows
===========================================================

Run E routed 44,887 cells with 16 store-buffer entries, 6% short of the planned 48,000. We measured the
cost of an entry and set STB_ENTRIES from it, then sized the outline again for 52% of the L.

Derivation
----------

==========================================================  =========
Figure                                                      Value
==========================================================  =========
synthesized cells, 16 entries (run E's netlist)             36,241
synthesized cells, 20 entries (trial synthesis)             38,097
synthesized cells per entry                                 464
routed cells per synthesized cell, run E                    1.24
routed cells per entry                                      575
entries to add for 48,000                                   5.4
==========================================================  =========

Twenty-one entries were expected to give about 47,760 routed cells and 22 about 48,340, so we took 21. With
21 entries the cells take 5,955 um2 at the floorplan; with the macros that is 12,912 um2, and 52% of the L
asks for H = 122.1 um. On the 1.62 um step of H that keeps rows and sites whole, 121.50 um gives 52.5% and
123.12 um 51.1%, so the outline became 243.00 x 121.50 um.

A first trial at the new outline put way 0's upper banks 0.2 um past the core's top edge, because placement
snaps a macro's pins onto the tracks and moved the cluster up. Way 0 now stands one M4 pitch below the top
edge, as tag copy 0 already did. Run G was then built from synthesis by the committed flow (43bfae1).

Results
-------

=====================================  ==============  ==============
Figure                                 Run E, 16       Run G, 21
=====================================  ==============  ==============
synthesized cells                      36,241          38,583
placed cells (sign-off)                44,887          47,585
utilization of the L at floorplan      52.3%           52.5%
setup slack, func, SS                  +39.4 ps        +61.0 ps
hold slack, func, FF                   +8.5 ps         -2.9 ps
hold slack, shift, FF                  -11.0 ps        -13.0 ps
router violations                      0               0
DRC, LVS                               pass, pass      pass, pass
power, workload, TT                    --              105.3 mW
IR drop VDD, VSS                       --              5.38%, 4.76%
=====================================  ==============  ==============

Run E's power and IR did not run (its workload stopped on a bench check of scan_out, since changed).

Whole sign-off of run G
-----------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 69 pins over; worst index_busy[25]$_SDFF_PP0_/SE 0.3528 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.00294 ns, st_req_data[55] to u_store_pipe.a_data[55]$_DFF_P_/D
           fail hold/shift/FF: -0.012985 ns, scan_en to u_ahb_regs.response[15]$_DFF_P_/SE
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 5.3781 % (at most 2.5), 37.6 mV at u_tlb.u_ppn.u_macro (85.56, 9.648)
           fail drop/VSS: 4.76 % (at most 2.5), 33.3 mV at u_tlb.u_ppn.u_macro (85.56, 8.88)
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

The bench, coverage, mutant and gate-level checks of this run read a testbench that still bounded the
store-buffer occupancy field of CACHE_STATUS by 16, so five random runs failed on it. With the bound at 21
(4d7a229) those checks were run again alone and pass. The structure, exceptions and record items failed
only on pending rows that the run showed to be mended; those rows are gone.

Cause and next step
-------------------

- Shift-mode hold and the slew misses are both on scan_en. The functional constraints hold scan_en at 0, so
  the flow neither repairs its buffer tree nor fixes hold into the SE pins. The next run repairs scan_en's
  tree against the shift constraints after the clock tree.
- The functional hold miss is one endpoint by 2.9 ps, which a scripted ECO on the routed database can mend.
- IR is twice the limit. 96.3 of the 105.3 mW come from the memories' Liberty power, and the worst drop sits
  at the PPN macro on the south edge, 5 um above the lowest row of bumps. The grid needs wider M8/M9 straps
  or straps that run to the south edge between bump rows. The sensor's own check reads 1.17% on VSS
  against 1%, with 0.39% on VDD.
