# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe at 900 MHz (1.111 ns) on ASAP7, with a 32-entry flop CAM TLB, a
21-entry write-through store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box
thermal sensor. It is built flat as one L-shaped block (`toliara_l1d`, 243.00 x 121.50 um with the
neighbour's 81.00 x 60.75 um notch) with 21 SRAM macros and the sensor.

![Placed block](runs/toliara_l1d_place.png)

The placed block of run H4: the notch at the north-east, the four data-way clusters, tag copy 0 north-west
and tag copy 1 south-east of the inner corner, and the sensor on the corner.

## Status

The block is **signed off**: the whole sign-off of run J on commit 3e7d9a2 ended in SIGNOFF PASS, with
every check passed, the outline goal on die area (243.00 x 121.50 um) included, and the project's own
checks passed on the same run. Run J signs off run H4's layout (commit 856f7e2), which make found up to
date. The commits after 3e7d9a2 change the hand-off views' SDC and its check, the path report, the records
and the documents, none of which changes the layout. All figures below come from run J unless a row says
otherwise. The run table under runs/ lists every run, and the record of run J there gives its worst paths.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at 1.111 ns | +56.5 ps | whole sign-off, run J |
| Hold, every mode and corner | slack >= 0 | +8.0 ps (shift, FF); +16.2 ps (func, FF) | whole sign-off, run J |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 19.7 ps (func, SS) | whole sign-off, run J |
| Throughput, two hitting loads a cycle | 14.4 GB/s | 14.40 GB/s | testbench run `workload` |
| Load latency, port to port | 4 cycles | 4 cycles on both pipes | testbench run `latency` |
| Cells as placed | about 48,000 | 49,544 (STB_ENTRIES = 21) | whole sign-off, run J |
| Outline, fixed at RTL freeze | die area at most 29,524.5 um2 | 29,524.5 um2 (243.00 x 121.50 um) | whole sign-off, run J |
| Utilization of the L at the floorplan | 52% | 52.5% | floorplan check, run H4 |
| SLVT share of cells | at most 32% | 4.8% | own check `slvt-share`, run J |
| Static IR per rail | 2.5% | VDD 1.40%, VSS 1.55% at 71.2 mW | whole sign-off, run J |
| Static IR at the sensor's supply pins | 1% | VDD 0.49%, VSS 0.45% | own check `sensor-ir`, run J |
| Slew and capacitance | Liberty and SDC limits | no pin over | whole sign-off, run J |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | whole sign-off, run J |
| Router, DRC, LVS | clean | 0 router violations, DRC and LVS pass | whole sign-off, run J |
| Coverage | 90% lines and branches | 100% and 100% | whole sign-off, run J |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 95.0% caught | whole sign-off, run J |
| Placed netlist equal to the RTL | proved | EQUIVALENT in 18 s | `make equiv`, run H4's placed netlist |

Closed: RTL (frozen at 41285d8), testbench and reference model, the Murphi models, constraints in both
modes, the flow to GDS with the ECO stage, the power grid, the hand-off views with a self-contained SDC,
the equivalence proof of the placed netlist, and every sign-off check. The worst setup path is the L2 fill
id into the miss queue (+56.5 ps at SS), and the T stage of the load pipes keeps +103.4 ps. Not done: the clock gates sit at the tree builder's last buffer
level, each driving its register group, and were not moved higher in the tree. Two drawn mutants survive
within the bars (doc/specification.rst, Verification). The memories' power and the bump lattice are
estimates until the memories' characterised views and the core's bump map exist.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources and testbench with mutants, the trace check, the flow through placement with its checks, equivalence of the placed netlist and a faulty copy that must fail it, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree and routing into build/flow |
| `make signoff` | `make gds`, the whole sign-off, then the own checks (about 50 minutes); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | scan shift through every chain, X after reset, SLVT share and IR at the sensor's pins |
| `make views` | the hand-off views of the routed block into build/views (GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC); `make check_views` checks them |
| `make path_report` | the worst paths of the last sign-off run, inner and by port group, into build/reports |
| `make eco` | the ECO stage: hold and slew repaired on the routed database, written as 6_eco with its GDS |
| `make model` | the Murphi models of the L2 messages and of the pipeline (needs Debian's rumur; outside CI) |

The project needs the installed `signoff` command, which is its sign-off, and the tools named in tools/,
whose README.rst gives their versions and which one runs each step. ASAP7 and OpenROAD-flow-scripts are taken
from where they are installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | memory models, the sensor's abstract, Liberty and model, and the scripts that write its views |
| tb/ | the self-checking testbench |
| model/ | Python reference model, trace check and Murphi models |
| constraints/ | SDC by mode |
| flow/ | layout settings and scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| scripts/, tests/ | own checks and their test inputs |
| tools/ | the tool layer |
