Runs H1 to H5: memory clock gates, scan_en in the layout, and the power grid
==============================================================================

Run G's whole sign-off left three kinds of miss: static IR at twice the limit, hold from scan_en in shift
mode with 69 slew misses on its tree, and one functional hold endpoint at FF. Runs H1 to H4 take all three
from the same RTL, built from synthesis each time.

Causes
------

- Power. Of run G's 105.3 mW, 96.3 mW were the memories' (the Liberty views plus the estimates that the
  specification gives for IR). The views charge 1.35 pJ on every edge of every clock pin, enabled or not,
  so each data macro drew 2.43 mW and each register file 4.84 mW while idle. The memory clocks were not
  gated.
- IR. The worst drop sat on the memories, and at the PPN macro it was 24 mV more than in the rows around
  it. A memory's current reached the mesh only where the core's M6 straps (10.8 um apart) crossed its own M5
  straps, and the core's M7 straps miss a narrow register file altogether. The VDD and VSS bumps of one
  lattice point also stood 2.5 um apart, which no bump pitch allows, and each was fed at one point.
- scan_en. The functional SDC holds scan_en at 0, so the flow's repair never saw its tree: no slew repair
  and no hold repair from it.
- The functional hold miss at FF (-2.9 ps) was inside the 10 ps margin of the flow's own estimate.

Fixes
-----

- RTL: each memory wrapper gates its macro's clock pins with the access enable (read and write pins apart
  on the register files), 26 new clock gates (f3d3525).
- Layout constraints: the flow reads the functional SDC followed by a part that frees scan_en, gives it the
  functional input budget at both clocks and cuts it from sensor_clk; hold margin 20 ps (91f29bc).
- Grid: every memory has its own M5, M6 and M7 straps up to the M8 mesh, the sensor its own M6 and M7
  straps, M8 and M9 straps 1.5 um wide; the VDD and VSS lattices stand 18 um apart, both with a bump within
  10 um of the inner corner, and each bump feeds its strap at five points over the 6 um of its pad
  (856f7e2).

Runs
----

- H1: the first build with all of the above but the grid's M7 memory straps and with 2 um M8 and M9 straps.
  Its flow report showed -773 ps from scan_en to the sensor-domain clock gate: freed in the layout SDC,
  scan_en was timed against sensor_clk, which it never meets in either mode. The cut was added.
- H2: as H1 with the cut. Timing was met (+18.5 ps at SS in the flow), but the router left 140 markers, all
  Metal Spacing between VDD and VSS on M8 and M9: straps of 1 um and wider need 1 um of spacing, and at a
  5 um pitch per rail 2 um straps leave 0.5 um. The straps became 1.5 um wide.
- H3: routed with 0 markers. A sign-off run of power, IR, slack, electrical, clocks and routing passed hold
  in both modes and slew, and showed the effect of the clock gates (71.2 mW), but IR read 6.29% on VDD and
  6.05% on VSS, all of it at tag copy 1's ways 0-1 macro:

  .. code-block:: text

     fail drop/VDD: 6.288 % (at most 2.5), 44 mV at u_tag.copy1_ways01.u_macro (180.82, 35.904)
     fail drop/VSS: 6.0547 % (at most 2.5), 42.4 mV at u_tag.copy1_ways01.u_macro (180.82, 35.904)

  The rows of cells dropped at most 9.7 mV, and every other memory 6 to 20 mV. An odb count of the supply
  shapes over each macro found no M7 strap and no M7 via over that tag macro, while its twin 15 um east had
  seven. The memory grid got its own M7 straps every 5.4 um with vias to M8.
- H4: the whole sign-off, below.

Whole sign-off of run H4
------------------------

``make signoff`` on commit 856f7e2 (41 minutes), every check passed but record, whose recorded figures were
still run G's (power 105.3 mW against 71.2 mW); runs/signoff.csv now holds run H4's.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 463 s
   PASS  electrical   13 of 13 items passed, 461 s
   PASS  ir           2 of 2 items passed, 1380 s
         pass drop/VDD: 1.3994 % (at most 2.5), 9.8 mV at clkbuf_0__08599_ (133.758, 117.99)
         pass drop/VSS: 1.5491 % (at most 2.5), 10.8 mV at u_data.way3_bank3.u_macro (233.56, 33.216)
   PASS  clocks       16 of 16 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  routing      6 of 6 items passed, 913 s
   FAIL  record       16 of 19 items passed, 0 s
   SIGNOFF FAIL toliara_l1d (not signed off): 28 passed; failed: record

The own checks passed on the same run:

.. code-block:: text

   scan-shift: PASS on .../6_final.v, every chain shifts at its length
   reset-x: PASS, 229971 samples of the control outputs after both resets, none unknown
   slvt-share: PASS, SLVT is 4.8% of cells, at most 32%
     VDD  u_tsens/VDD at (154.492, 55.75): 3.393 mV, 0.485%, within the limit
     VDD  C: worst of the 4 nearest nodes (3.26 to 3.48 um away) is 4.754 mV, 0.679%
     VSS  u_tsens/VSS at (155.452, 55.75): 3.119 mV, 0.446%, within the limit
     VSS  C: worst of the 4 nearest nodes (3.36 to 3.53 um away) is 7.477 mV, 1.068%

=====================================  ==============  ==============
Figure                                 Run G           Run H4
=====================================  ==============  ==============
placed cells (sign-off)                47,585          49,544
clock gates                            329             355
power, workload, TT                    105.3 mW        71.2 mW
memories' share of it                  96.3 mW         62.3 mW
IR drop VDD, VSS                       5.38%, 4.76%    1.40%, 1.55%
drop at the sensor's VDD, VSS          0.39%, 1.17%    0.49%, 0.45%
setup slack, func, SS                  +61.0 ps        +56.5 ps
hold slack, func, FF                   -2.9 ps         +16.2 ps
hold slack, shift, FF                  -13.0 ps        +8.0 ps
pins over the slew limit               69              0
port skew, core_clk, func, SS          22.9 ps         19.7 ps
router violations, DRC, LVS            0, pass, pass   0, pass, pass
SLVT share                             4.2%            4.8%
=====================================  ==============  ==============

The 1,959 more cells are the 26 memory clock gates, scan_en's buffer tree and the hold buffers of the 20 ps
margin.

Whole sign-off of run H5
------------------------

``make signoff`` on commit d95bd5a (41 minutes) found the layout up to date, since neither the RTL's new
assertion nor the bench changes the netlist, and signed off run H4's layout again with the updated record
and the tightened review case R5:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1550 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed

Its figures equal run H4's. Mutants 22 (store buffer) and 107 (TLB protection timer reset) survive both
runs, within the bars; doc/specification.rst gives the reasons under Verification.

Not covered
-----------

- The memories' power is an estimate: Liberty's clock-pin energy plus the specification's IR figure for
  each macro, which sign-off adds. The workload is two loads a cycle, so the data macros run half the
  cycles and the tag macros' read clocks every cycle.
- The bump lattice and the 8 um pads are assumptions until the core gives its bump map; the M9 straps
  follow the lattice.
- The ECO stage (make eco) was not needed on run H4. It was shown on run G's database, where it cleared
  all seven hold misses and the 69 slew misses with 12 buffers (sign-off's slack, electrical and routing
  checks on its output); a whole sign-off of an ECO output has not been run.
