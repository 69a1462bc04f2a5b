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

The block is **signed off**: the whole sign-off of run H5 on commit d95bd5a ended in SIGNOFF PASS, with
every check passed, and the project's own checks passed on the same run. Run H5 is run H4's layout (commit
856f7e2) signed off again after the bench, the RTL assertion and the records changed, none of which
changes the netlist. The commits after d95bd5a change only documents, records and the floorplan check's
list of repeaters. All figures below come from run H5 unless a row says otherwise; runs/runs.rst lists
every run and runs/power_grid.rst records runs H1 to H5.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at 1.111 ns | +56.5 ps | whole sign-off, run H5 |
| Hold, every mode and corner | slack >= 0 | +8.0 ps (shift, FF); +16.2 ps (func, FF) | whole sign-off, run H5 |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 19.7 ps (func, SS) | whole sign-off, run H5 |
| Throughput, two hitting loads a cycle | 14.4 GB/s | 14.40 GB/s | testbench run `workload` |
| Load latency, port to port | 4 cycles | 4 cycles on both pipes | testbench run `latency` |
| Cells as placed | about 48,000 | 49,544 (STB_ENTRIES = 21) | whole sign-off, run H5 |
| Utilization of the L at the floorplan | 52% | 52.5% | floorplan check, run H4 |
| SLVT share of cells | at most 32% | 4.8% | own check `slvt-share`, run H5 |
| Static IR per rail | 2.5% | VDD 1.40%, VSS 1.55% at 71.2 mW | whole sign-off, run H5 |
| Static IR at the sensor's supply pins | 1% | VDD 0.49%, VSS 0.45% | own check `sensor-ir`, run H5 |
| Slew and capacitance | Liberty and SDC limits | no pin over | whole sign-off, run H5 |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | whole sign-off, run H5 |
| Router, DRC, LVS | clean | 0 router violations, DRC and LVS pass | whole sign-off, run H5 |
| Coverage | 90% lines and branches | 100% and 100% | whole sign-off, run H5 |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 95.0% caught | whole sign-off, run H5 |
| Placed netlist equal to the RTL | proved | EQUIVALENT in 18 s | `make equiv`, run H4's placed netlist |

Closed: RTL (frozen at 41285d8), testbench and reference model, the Murphi models, constraints in both
modes, the flow to GDS with the ECO stage, the power grid, the hand-off views, the equivalence proof of the
placed netlist, and every sign-off check. Not done: the clock gates sit at the tree builder's last buffer
level, each driving its register group, and were not moved higher in the tree. Two drawn mutants survive
within the bars (doc/specification.rst, Verification). The memories' power and the bump lattice are
estimates until the memories' characterised views and the core's bump map exist.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources and testbench with mutants, the trace check, the flow through placement with its checks, equivalence of the placed netlist and a faulty copy that must fail it, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree and routing into build/flow |
| `make signoff` | `make gds`, the whole sign-off, then the own checks (about 40 minutes) |
| `make own-checks` | scan shift through every chain, X after reset, SLVT share and IR at the sensor's pins |
| `make views` | the hand-off views of the routed block into build/views (GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC); `make check_views` checks them |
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
