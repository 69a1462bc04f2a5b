# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe at 900 MHz (1.111 ns) on ASAP7, with a 32-entry flop CAM TLB, a
21-entry write-through store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box
thermal sensor. It is built flat as one L-shaped block (`toliara_l1d`, 243.00 x 121.50 um with the
neighbour's 81.00 x 60.75 um notch) with 21 SRAM macros and the sensor.

![Placed block](runs/toliara_l1d_place.png)

The placed block of run L4: the notch at the north-east, the four data-way clusters, tag copy 0 north-west
and tag copy 1 south-east of the inner corner, and the sensor on the corner.

## Release 1.0

Release 1.0 is commit 9428903. Run K built it from a fresh clone with an empty build folder,
from synthesis to GDS, and signed it off under the release bars: SIGNOFF PASS with every check passed and
nothing pending, and the project's own checks passed on the same run. The hand-off views were written from
run K's database and passed their checks. All figures below come from run K unless a row says otherwise.
Its netlist and layout are byte for byte those of run H4, which runs H5 and J had signed off. The commits
after 9428903 add the release records and documents and two report scripts, none of which changes the
build. The run table under runs/ lists every run, and the records of runs J and K there give the worst
paths and the release figures.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at 1.111 ns | +56.5 ps | release sign-off, run K |
| Hold, every mode and corner | slack >= 0 | +8.0 ps (shift, FF); +16.2 ps (func, FF) | release sign-off, run K |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 19.7 ps (func, SS) | release sign-off, run K |
| Throughput, two hitting loads a cycle | 14.4 GB/s | 14.40 GB/s | testbench run `workload` |
| Load latency, port to port | 4 cycles | 4 cycles on both pipes | testbench run `latency` |
| Cells as placed | about 48,000 | 49,544 (STB_ENTRIES = 21) | release sign-off, run K |
| Outline, fixed at RTL freeze | die area at most 29,524.5 um2 | 29,524.5 um2 (243.00 x 121.50 um) | release sign-off, run K |
| Utilization of the L at the floorplan | 52% | 52.5% | floorplan check, run H4 |
| SLVT share of cells | at most 32% | 4.8% | own check `slvt-share`, run K |
| Static IR per rail | 2.5% | VDD 1.40%, VSS 1.55% at 71.2 mW | release sign-off, run K |
| Static IR at the sensor's supply pins | 1% | VDD 0.49%, VSS 0.45% | own check `sensor-ir`, run K |
| Slew and capacitance | Liberty and SDC limits | no pin over | release sign-off, run K |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | release sign-off, run K |
| Router, DRC, LVS | clean | 0 router violations, DRC and LVS pass | release sign-off, run K |
| Coverage | 90% lines and branches | 100% and 100% | release sign-off, run K |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 95.0% caught | release sign-off, run K |
| Placed netlist equal to the RTL | proved | EQUIVALENT in 18 s | `make equiv`, run H4's placed netlist |

Closed: RTL (frozen at 41285d8), testbench and reference model, the Murphi models, constraints in both
modes, the flow to GDS with the ECO stage, the power grid, the hand-off views with a self-contained SDC,
the equivalence proof of the placed netlist, and every sign-off check. The worst setup path is the L2 fill
id into the miss queue (+56.5 ps at SS), and the T stage of the load pipes keeps +103.4 ps (run J).

Open or estimated:

- The memories' timing rests on their typical-only views with a 10% derate, and their power on the
  specification's estimates, so the power, the IR drop and every path through a memory are estimates.
- The IR analysis assumes a bump lattice (50 um pitch, a VDD and a VSS bump within 10 um of the inner
  corner) until the core's bump map exists.
- The sensor alarm pin has no timing arc in the sensor's Liberty, so sign-off's timing drops its bound;
  make sensor_report times that path (+2.00 ns at SS, run K).
- The clock gates sit at the tree builder's last buffer level, each driving its register group, and were
  not moved higher in the tree. Two drawn mutants survive within the bars (Toliara-L1D specification,
  section Verification).

## Rebuilding the release

From a clean checkout of commit 9428903 (`git checkout 9428903`) with an empty build folder, on 15 cores:

| Command | What it does | Time in run K |
|---|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | synthesis (25 s), floorplan to GDS (5.5 min), the sign-off under the release bars (51 min at 10 jobs), then the own checks (20 s) | 58 min |
| `make views check_views check_views_bad_inputs` | the hand-off views into build/views and their checks | 1.4 min |
| `make path_report`, `make sensor_report` | the worst paths and the sensor interface's slack of the last sign-off run; these targets landed after 9428903 and were run from main on run K's database | about 3 min |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources and testbench with mutants, the trace check, the flow through placement with its checks, equivalence of the placed netlist and a faulty copy that must fail it, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree and routing into build/flow |
| `make signoff` | `make gds`, the whole sign-off, then the own checks (about 50 minutes); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make sensor_report` | the sensor interface's slack at each corner from the last sign-off run, into build/reports |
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
