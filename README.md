# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe at 900 MHz (1.111 ns) on ASAP7, with a 32-entry flop CAM TLB, a
21-entry write-through store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box
thermal sensor. It is built flat as one L-shaped block (`toliara_l1d`, 243.00 x 121.50 um with the
neighbour's 81.00 x 60.75 um notch) with 21 SRAM macros and the sensor.

![Placed block](runs/toliara_l1d_place.png)

The placed block of run G: the notch at the north-east, the four data-way clusters, tag copy 0 north-west
and tag copy 1 south-east of the inner corner, and the sensor on the corner.

## Status

The block is **not signed off**. It reaches GDS with no router, DRC or LVS violation and meets setup at the
slow corner, but static IR drop is twice the limit, and hold and slew miss on a few endpoints (listed in
signoff/pending with their figures). The RTL is not frozen yet. All figures below come from commit 43bfae1
(run G), with the testbench of commit 4d7a229; runs/runs.rst lists every run and runs/stb_entries.rst
records this one.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at 1.111 ns | +61.0 ps | whole sign-off, run G |
| Hold, every mode and corner | slack >= 0 | -2.9 ps (func, FF, 1 endpoint); -13.0 ps (shift, 6 endpoints) | whole sign-off, run G (open) |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 22.9 ps | whole sign-off, run G |
| Throughput, two hitting loads a cycle | 14.4 GB/s | 14.40 GB/s | testbench run `workload` |
| Load latency, port to port | 4 cycles | 4 cycles on both pipes | testbench run `latency` |
| Cells as placed | about 48,000 | 47,585 (STB_ENTRIES = 21) | whole sign-off, run G |
| Utilization of the L at the floorplan | 52% | 52.5% | floorplan check, run G |
| SLVT share of cells | at most 32% | 4.2% | own check `slvt-share`, run G |
| Static IR per rail | 2.5% | VDD 5.38%, VSS 4.76% at 105.3 mW | whole sign-off, run G (open) |
| Static IR at the sensor's supply pins | 1% | VDD 0.39%, VSS 1.17% | own check `sensor-ir`, run G (open) |
| Slew and capacitance | Liberty and SDC limits | 69 pins over slew on scan_en's tree, worst 0.353 ns against 0.32 | whole sign-off, run G (open) |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | whole sign-off, run G |
| Router, DRC, LVS | clean | 0 router violations, DRC and LVS pass | whole sign-off, run G |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, run G's testbench |
| Mutants | 26 of 30, 14 of 20 in control | pass | sign-off, run G's testbench |

Closed: RTL, testbench and reference model, the Murphi models, constraints in both modes, the flow to GDS,
sign-off's equivalence and RTL checks, crossings, coverage and mutants. Open: the power grid's IR drop, hold
and slew on scan_en in shift mode, one functional hold endpoint, the CI proof of the placed netlist against
the RTL (the checker reaches no answer at 21 store-buffer entries), the hand-off views (abstract LEF, Liberty
per corner) and RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources and testbench with mutants, the trace check, the flow through placement with its checks, equivalence of the placed netlist, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree and routing into build/flow |
| `make signoff` | `make gds`, the whole sign-off, then the own checks (about 40 minutes) |
| `make own-checks` | scan shift through every chain, X after reset, SLVT share and IR at the sensor's pins |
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
