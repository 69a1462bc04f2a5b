# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, built on ASAP7 as one flat L-shaped block
(`toliara_l1d`, 243.00 x 121.50 um less the neighbour's 81.00 x 60.75 um notch). Its tags are prevalidated:
a line holds a one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's
match lines. It serves two load pipes and a store pipe, with a 32-entry CAM TLB, a 21-entry write-through
store buffer, an 8-entry miss queue, an AHB-Lite slave, 21 SRAM macros and a black-box thermal sensor. One
layout, closed at core_clk 0.909 ns, is signed off at three speed grades: 1.1 GHz, 1.0 GHz and 900 MHz.

![Routed block with its spare groups](runs/toliara_l1d_release_1_6_1.png)

The routed block of release 1.6.1, with the notch at the north-east and the spare groups in red.

## Release 1.6.1

Release 1.6.1 is commit 6b20dd6, signed off by run AH from a fresh clone (runs/release_1_6_1.rst). It mends
the AHB-Lite slave's core end, which served a request again after a short core reset (runs/ahb_core_reset.rst),
so both layouts were built again at the periods of release 1.6. Every figure below is run AH's at SS, 0.63 V
and 100 C unless named.

| Target | Limit | 1.1 GHz | 1.0 GHz | 900 MHz | Source |
|---|---|---|---|---|---|
| core_clk setup, SS | >= 0 (1.0 GHz goal +80 ps) | +22.5 ps | +113.5 ps | +224.5 ps | sign-off |
| Hold, FF | >= 0 | +8.6 ps | same | same | sign-off |
| Port budgets; port skew | met; 5% of the period | met; 21.5 ps | same | same | sign-off |
| Power at the workload (goal) | 68.0; 64.3; 60.6 mW | 61.61 mW | 59.01 mW | 56.41 mW | sign-off |
| Throughput (two hits a cycle); latency | 17.6; 16.0; 14.4 GB/s; 4 cycles | 17.6 GB/s; 4 | 16.0 GB/s; 4 | 14.4 GB/s; 4 | testbench |
| Placed cells (specification's plan) | about 55,300; within 10% of 54,863 | 53,225 (-3.8%; -3.0%) | same | same | sign-off |
| Die area, fixed at RTL freeze | 29,524.5 um2 | 29,524.5 um2 | same | same | sign-off |
| Utilization of the L at floorplan | 52% | 53.3% | same | same | `check_floorplan` |
| SLVT share | 32% | 0.8% | same | same | `slvt-share` |
| Cell leakage at TT (goal) | 55 uW | 30.3 uW, spares 1.0 | same | same | `leakage` |
| Static IR, VDD / VSS | 2.5% | 1.39% / 1.45% | 1.30% / 1.36% | 1.21% / 1.27% | sign-off |
| IR at the sensor's pins | 1% | 0.48% / 0.42% | 0.45% / 0.41% | 0.43% / 0.39% | `sensor-ir` |
| Slew, capacitance, M1 to M7, DRC, LVS | met | pass | same | same | sign-off |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 | 100%; 96.7%, 95.0% | same | same | sign-off |
| Alarm to its synchronizer | 2.222 ns | +2.05 ns at SS | same | same | `sensor_report` |

The cell row compares the placed count with the specification's corrected plan (section Placed size) and
with release 1.5. Power, IR and memory paths rest on estimated memory views.

## Derivative toliara_l1d_rf

The same RTL with two-port register files as data arrays, in a 233.28 x 116.64 um L. Its ports behave as
the standard block's, and its notch and pins move (doc/integration.rst). `make LEVEL=toliara_l1d_rf` builds
it in build/rf. Run AH signs off its new layout at 900 MHz.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, SS; hold, FF | >= 0 at 1.111 ns | +33.4 ps; +11.7 ps | sign-off |
| Ports, slew, routing, DRC, LVS, scan, reset | as the standard block | met | sign-off, own checks |
| Die area; utilization | 27,209.8 um2; 52% | 27,209.8 um2; 52.2% | sign-off; `check_floorplan` |
| Power at the workload (goal) | 60.6 mW | 55.82 mW | sign-off |
| Throughput, latency | 14.4 GB/s, 4 cycles | 14.40 GB/s, 4 cycles | locked testbench |
| Placed cells | within 10% of 54,863 | 52,485 (-4.3%) | sign-off |
| SLVT; cell leakage at TT (goal) | 32%; 55 uW | 0.1%; 15.3 uW | `slvt-share`; `leakage` |
| Static IR; at the sensor's pins | 2.5%; 1% | 1.21% / 1.24%; 0.38% / 0.37% | sign-off; `sensor-ir` |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 | 100%; 96.7%, 90.0% | sign-off |

## Closed and open

Release 1.6.1 closed the AHB-Lite read across a short core reset: a core-domain read cut by a core reset
of 1 to 3 cycles now ends OKAY with the value from before the reset, or with ERROR, and the AHB-Lite
bench fails on the old core end. The interface states what was open or false at the ports, and the
derivative's 1.0 and 1.1 GHz limits are copied from the lock. Every release and what it added are in
runs/releases.rst. Open:

- The memories have typical-only views (10% derate) and estimated power, and IR assumes a bump lattice.
- The alarm pin has no arc, so the timer warns (STA-1554). `make sensor_report` times the bound.
- Setup at 1.1 GHz is +22.5 ps, so a later metal fix has about 22 ps of room at that grade.
- Two drawn mutants survive within the bars. The hit-way bench leaves TLB operations and most AHB-Lite
  traffic to the locked bench, and a fill beat taken by the fill register in a core reset shows nothing at
  the ports, so no run can see it. The AHB-Lite bench reads one counter and does not write, so a flush
  write cut by a core reset is not tested.
- A clock gate ahead of 30 buffers would save about 0.3 mW. It is not made.
- The cluster reach limits rest on run CR1's routed timing, where way 3's F path kept +24.7 ps at 0.909 ns.
- The derivative is a 900 MHz part. Its 1.0 and 1.1 GHz limits are in signoff/, and no configuration
  signs them off yet.
- The derivative's floorplan leaves two pairs of macros 8 and 16 nm apart, and the router's own report
  flags their obstructions' spacing (6 markers). Sign-off's routing check passes with none, so the gaps
  are not closed.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, the three benches with coverage and mutants, both layouts placed and checked |
| `make gds` | synthesis to GDS into build/flow (`LEVEL=toliara_l1d_rf`: build/rf, here and below) |
| `make signoff` | both layouts, the four sign-offs and the own checks; `SIGNOFF_FLAGS=--release` for a release |
| `make own-checks`, `own-checks-bad-inputs` | scan shift, reset X, SLVT, sensor IR, spares; each on its bad input |
| `make hitway-bench-bad-input` | the hit-way bench on the RTL and on seven faulty copies |
| `make ahb-bench-bad-input` | the AHB-Lite bench on the RTL and on a faulty copy of the slave's core end |
| `make views`, `check_views` | hand-off views into build/views, and their checks |
| `make path_report`, `sensor_report`, `leakage` | worst paths, the sensor's slacks, leakage at TT |
| `make eco`, `model` | the repair ECO (6_eco, not released); the Murphi models (needs rumur) |

The project needs the installed `signoff` command, which is its sign-off, and only SIGNOFF PASS is signed
off. ASAP7 and OpenROAD-flow-scripts are taken where installed, and the tool-specific parts are in tools/
(versions in tools/README.rst).

Folders: rtl/ (rtl/regfile/ the derivative's wrapper), macros/ (memory models, the sensor's views and their
scripts), tb/ (the locked testbench and its open items), model/ (reference model, trace check, Murphi
models), constraints/ (SDC by mode), flow/ (layout settings and scripts), signoff/ (configurations, common
settings, layout files, locked limits), doc/ (specification, interface, review, integration), runs/ (run
table, records, signoff.csv), scripts/ and tests/ (own checks, hit-way and AHB-Lite benches, their inputs) and tools/.
