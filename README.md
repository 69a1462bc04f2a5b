# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe at 900 MHz (1.111 ns) on ASAP7, with a 32-entry flop CAM TLB, a
write-through store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box thermal
sensor. It is built flat as one L-shaped block (`toliara_l1d`) with 21 SRAM macros and the sensor.

![Placed block](runs/toliara_l1d_place.png)

The picture shows the placed block of the run of 2026-12-20 (runs/placement.rst): the neighbour's notch at the
north-east, the four data-way clusters, the two tag copies round the inner corner and the sensor on it.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow through placement are in place
and pass CI; the clock tree, routing, GDS and the first whole sign-off run are the open work. Figures below
come from the runs named in the table, on the commits named in runs/runs.rst.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.111 ns, setup WNS >= 0 | +69 ps after detailed placement, ideal clocks | placement |
| Throughput, two hitting loads a cycle | 14.4 GB/s | 14.40 GB/s | testbench run `workload` |
| Load latency, port to port | 4 cycles | 4 cycles on both pipes | testbench run `latency` |
| Utilization of the L at the floorplan | 52% | 52.3% | placement |
| SLVT share of cells | at most 32% | 2.8% | own check `slvt-share` on the placed netlist |
| Placed cells | about 48,000 | 41,330 after placement, before the clock tree | placement |
| Port budgets, crossings, exceptions | limits file | constraints pass the early check | CI `ci-early` |
| Static IR per rail, at the sensor's pins | 2.5%, 1% | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |
| Hold at the fast corner | 8 ps uncertainty | not measured yet | |

Open items are listed in signoff/pending with their figures.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources and testbench with mutants, the flow through placement with its checks, equivalence of the placed netlist, the early constraint check |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make model` | the Murphi models of the L2 messages and of the pipeline (needs Debian's rumur; outside CI) |
| `make own-checks` | scan shift, X after reset, SLVT share and IR at the sensor's pins |

The project needs the installed `signoff` command, which is its sign-off, and the tools named in tools/,
whose README.rst gives their versions and which one runs each step. ASAP7 and OpenROAD-flow-scripts are taken
from where they are installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | memory models, the sensor's abstract, Liberty and model |
| tb/ | the self-checking testbench |
| model/ | Python reference model, trace check and Murphi models |
| constraints/ | SDC by mode |
| flow/ | layout settings and scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and run records |
| scripts/, tests/ | own checks and their test inputs |
| tools/ | the tool layer |
