# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe on ASAP7, with a 32-entry flop CAM TLB, a 21-entry write-through
store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box thermal sensor. It is
built flat as one L-shaped block (`toliara_l1d`, 243.00 x 121.50 um with the neighbour's 81.00 x 60.75 um
notch) with 21 SRAM macros and the sensor. One layout is signed off at two speed grades: 900 MHz (core_clk
1.111 ns) and 1.0 GHz (1.000 ns).

![Placed block with its spare groups](runs/toliara_l1d_spares_place.png)

The placed block of run P: the notch at the north-east, the four data-way clusters, tag copy 0 north-west
and tag copy 1 south-east of the inner corner, the sensor on the corner, and the 30 spare-cell groups in red.

## Release 1.3

Release 1.3 is commit 7ab5123. It adds SENSOR_STATUS[25], a sticky flag that holds an over-temperature alarm
until software clears it, as a metal-only ECO on release 1.2's routed layout: release 1.2's sources build
that layout again unchanged, make checks it against run P's DEF digest, and the ECO stage wires the flag
from the spare cells that release 1.2 placed. Run R built it from a fresh clone with an empty build folder
and signed the ECO layout off under the release bars with both configurations, side by side:
signoff/toliara_l1d_eco.toml at 1.111 ns and signoff/toliara_l1d_1ghz_eco.toml at 1.000 ns. Both gave
SIGNOFF PASS with every check passed, the frozen check among them, and nothing pending. The own checks passed
on the ECO layout, and the hand-off views were written from it and passed their checks. All figures below come
from run R unless a row says otherwise. runs/release_1_3.rst gives the release run and runs/eco_alarm_seen.rst
the ECO. The commits after 7ab5123 hold records and documents, and one added case of the ECO's testbench (below).

| Target (requirements) | Limit | 900 MHz | 1.0 GHz | Source |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at the grade's period | +171.5 ps at 1.111 ns | +60.5 ps at 1.000 ns | release sign-off, run R |
| Hold, every mode and corner | slack >= 0 | +9.6 ps (shift, FF); +11.2 ps (func, FF) | +9.6 ps (shift, FF); +11.2 ps (func, FF) | release sign-off, run R |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 32.4 ps (shift, SS) | met; port skew 32.4 ps (shift, SS) | release sign-off, run R |
| Throughput, two hitting loads a cycle | 14.4 GB/s; 16.0 GB/s | 14.40 GB/s | 16.00 GB/s | testbench run `workload` at each period, run R |
| Load latency, port to port | 4 cycles | 4 cycles | 4 cycles | testbench run `latency` |
| Cells as placed | about 48,000 | 51,232 (STB_ENTRIES = 21), 630 of them spares and ties, 24 spares in use | same layout | release sign-off, run R |
| Frozen base layers | no cell added, removed, moved or resized; ports, pins and outline kept | 0, 0, 0, 0; kept; 48 nets rerouted | same layout | release sign-off (frozen, goals), run R |
| Outline, fixed at RTL freeze | die area at most 29,524.5 um2 | 29,524.5 um2 | same layout | release sign-off, run R |
| Utilization of the L at the floorplan | 52% | 52.5% | same layout | floorplan check in CI |
| SLVT share of cells | at most 32% | 9.2% | same layout | own check `slvt-share`, run R |
| Static IR per rail | 2.5% | VDD 1.29%, VSS 1.55% at 71.35 mW | VDD 1.39%, VSS 1.63% at 75.6 mW | release sign-off, run R |
| Static IR at the sensor's supply pins | 1% | VDD 0.49%, VSS 0.45% | VDD 0.51%, VSS 0.47% | own check `sensor-ir`, run R |
| Slew and capacitance | Liberty and SDC limits | no pin over | no pin over | release sign-off, run R |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | same layout | release sign-off, run R |
| Router, DRC, LVS | clean | DRC and LVS pass | same layout | release sign-off, run R |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | release sign-off, run R |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 95.0% caught | 96.7% and 95.0% caught | release sign-off, run R |
| Sensor alarm to its synchronizer | within one fabric_clk period, 2.222 ns | +2.02 ns at SS | +2.02 ns at SS | `make sensor_report`, run R; `make check_views_alarm` on its views |

Power at the workload is 71.35 mW (memories 62.3 mW) at 900 MHz and 75.6 mW (memories 65.6 mW) at 1.0 GHz,
both estimates (see below).

### The ECO and its cost

The flag takes two spare registers and eleven spare gates of group 21, five spare buffers as the inputs'
buffers (hsize[1:0], haddr[1:0] and hwdata[25] were unread in release 1.2) and six spare buffers to hold
the new paths to the flow's 20 ps hold margin: 24 spares in six groups, all found by query. The two
registers join scan chain 7 by a metal splice (115 to 117 registers), and take their clock from the
nearest ungated fabric_clk leaf. The change is in metal and vias alone: sign-off's frozen check found no
cell added, removed, moved or resized, fill included, and the ports, pins, pin order, outline and the M8
and M9 power layers unchanged. It rerouted 48 nets, on M1 to M7 and their vias.

| Figure | Run P, release 1.2 | Run R, release 1.3 |
|---|---|---|
| setup at SS, 1.111 / 1.000 ns | +170.0 / +59.0 ps | +171.5 / +60.5 ps |
| worst hold, shift / func, FF | +9.5 / +11.3 ps | +9.6 / +11.2 ps |
| power at the workload, 900 MHz / 1.0 GHz | 71.35 / 75.60 mW | 71.35 / 75.60 mW |
| static IR, VDD / VSS, 900 MHz | 1.29% / 1.55% | 1.29% / 1.55% |
| placed cells, standard-cell area | 51,232, 7,132.5 um2 | same cells, same places |
| signal wire length | 672,861 um | 673,831 um |
| whole spare groups | 30 | 24 |

Each figure is sign-off's, from run P's and run R's reports. The new wires add 970 um (0.14%), and
the rest moved by under 2 ps or 0.01 mW.

Closed: the alarm-seen flag with its interface note, RTL and testbench patches, the ECO stage and its
sign-off at both grades under the release bars, the new test (which fails on release 1.2's RTL, make
eco-test-fails-on-1.2 in run R), coverage in CI, and CI's running time (12.0 min on 6 cores, against
28.6 min, runs/ci_time.rst; with the ECO's bench added, 7.8 min on the machine's 15 cores for f3381cf). Everything that
release 1.2 closed stays closed. After the release, the ECO's testbench gained a case for the one
hand-made fault of the ECO logic that release 1.3's test let pass (the clear ignoring hready); run S
passed sign-off's design, bench, gatesim, coverage and mutants checks of both ECO configurations with it
on run R's layout (runs/eco_alarm_seen.rst). The release figures above come from 7ab5123's testbench.

After release 1.3, rtl/ and tb/ hold the alarm-seen flag and release 1.3's testbench (with the added case)
directly, and main's build no longer applies the ECO's patches: `make signoff` on main builds and signs off
a new layout from these sources. Release 1.3 and its ECO are rebuilt from commit 7ab5123 as below.

Open or estimated:

- The memories' timing rests on their typical-only views with a 10% derate, and their power on the
  specification's estimates, so the power, the IR drop and every path through a memory are estimates.
- The IR analysis assumes a bump lattice (50 um pitch, a VDD and a VSS bump within 10 um of the inner
  corner) until the core's bump map exists.
- The sensor's view gives the alarm no arc, so the timer warns that its pin is no start point of its own
  (STA-1554) and times the bound from it as an inner pin; make sensor_report and make check_views_alarm
  time the path against the bound.
- The clock gates sit at the tree builder's last buffer level and were not moved higher in the tree.
- Two drawn mutants survive within the bars at both periods (Toliara-L1D specification, section
  Verification).
- The spare groups placed after global placement and the SLVT that this cost (release 1.2) stay as they
  were, since release 1.3 keeps release 1.2's base layers.
- After the ECO, 301 of the 7,010 registers have no whole spare group within 30 um (47.4 um at worst):
  the groups that gave buffers still hold their logic cells.

## Release 1.2

Release 1.2 is commit f707e1c, signed off by run P at both grades under the release bars
(runs/release_1_2.rst). It added the spare cells to the base layers, the sensor alarm's view and bound, and
the forwarding test. Its layout is the base of release 1.3.

## Spare cells

The base layers hold 30 groups of 19 spare cells and two TIELO cells each, in LVT: INVx1, x2 and x4,
BUFx2 and x4, two NAND2x1, two NOR2x1, AND2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, AO22x1 (the mux),
two SDFHx1 and ICGx2. 17 groups stand on a 40 um grid, 9 more in the load pipes, store buffer, miss queue,
AHB-Lite registers and TLB, and 4 where a register was still out of reach, so that every register has a
full group within 30 um (25.3 um at worst). Every input is on a tie cell and every output open, and the
cells are named `spare_g<group>_<cell>_<index>`. They are in no scan chain and no clock tree. The plan and
what a fix must do to clock, reset and scan a spare register are in the Toliara-L1D specification, section
Spare cells; doc/integration.rst lists the names for the metal fix. `make spare-cells` checks a layout
against the placement stage's list.

What the spares cost, against release 1.1 (run M, rebuilt from 3140dfa for its leakage) and against the
same commit built without them (run N0):

| Figure | Run M, release 1.1 | Run N0, no spares | Run P, release 1.2 |
|---|---|---|---|
| Standard cells | 50,284 | 50,298 | 51,232 (630 spares and ties) |
| Standard-cell area | 7,136.6 um2 | 7,141.4 um2 | 7,265.1 um2 (81.4 um2 spares and ties) |
| Utilization of the core after routing | 49.03% | 49.05% | 49.48% |
| SLVT share | 6.1% | 5.8% | 9.2% |
| Leakage at TT, standard cells | 51.6 uW | 49.5 uW | 76.6 uW (0.77 uW spares) |
| Leakage at TT, memories included | 3.038 mW | 3.036 mW | 3.063 mW |
| Setup at SS, 1.000 ns | +69.0 ps (sign-off) | +56.4 ps (flow) | +59.0 ps (sign-off) |

The spares themselves take 630 cells, 81 um2 and under 1 uW. The rest is repair: with the groups dropped
into a placement that did not plan for them, the flow's timing repair used more SLVT to reach its margin,
which raised the standard cells' leakage by about half, 27 uW against 3 mW of leakage that the memories
dominate (runs/spares.rst). The die area and the floorplan's utilization are unchanged.

## Rebuilding the releases

Release 1.3, from a clean checkout of commit 7ab5123 with an empty build folder, on 15 cores:

| Command | What it does | Time in run R |
|---|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | synthesis and release 1.2's layout to GDS, its DEF checked against run P's digest, the patched sources and their synthesis, the ECO stage, the sign-off of both ECO configurations side by side under the release bars, then the own checks on the ECO layout | 47.6 min (sign-off 42 min, both grades at 7 jobs each) |
| `make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input` | the hand-off views of the ECO layout into build/views, with the SDC of each grade, and their checks | 4.0 min |
| `make eco-own-checks-bad-inputs`, `make eco-test-fails-on-1.2` | each own check failing on its bad input with the ECO's files, and the new test failing on release 1.2's RTL | 42 s and 97 s |

Release 1.2 (f707e1c, runs/release_1_2.rst), release 1.1 (3140dfa, runs/release_1_1.rst) and release 1.0
(9428903, 900 MHz alone, runs/release.rst) stay buildable from their own commits the same way: `make signoff
SIGNOFF_FLAGS=--release`, then `make views` with the checks that each commit holds (as above for 1.2 and
1.1, `make views check_views check_views_bad_inputs` for 1.0). Their lock checks now read: `signoff lock` on a
checkout of f707e1c or of 3140dfa passes (0 of 2 locked files missing or changed), and on 9428903 fails for
one reason alone, since it does not hold the 1.0 GHz grade's limits (1 of 2 locked files missing). Release
1.2 reads SENSOR_STATUS[25] as 0. Release 1.1 has no forwarding test, and its sensor view still launches the
alarm from clk_out.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, its steps side by side: model tests, sources and testbench with coverage and mutants, the testbench at 1.000 ns, the trace check, the flow through placement with its checks, equivalence of the placed netlist and a faulty copy that must fail it, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree and routing into build/flow |
| `make signoff` | `make gds`, the whole sign-off of the layout under each grade's configuration side by side, then the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make sensor_report` | the sensor interface's slack at each corner from the last sign-off run, into build/reports |
| `make own-checks` | scan shift through every chain, X after reset, SLVT share, IR at the sensor's pins and the spare cells, on the routed layout; `make own-checks-bad-inputs` shows each of them failing on a bad input |
| `make spare-cells` | the spare groups of the routed layout (or `SPARE_DEF=...`) against the plan: mix, count, reach, ties and places; with `SPARE_USED=...`, the spares that a fix used apart from the rest |
| `make spare_pictures` | the placed and the routed layout with each spare group marked, into build/flow |
| `make leakage` | typical-corner leakage of the routed netlist (or `LEAKAGE_NETLIST=...`), in all and of the spares |
| `make views` | the hand-off views of the routed layout into build/views (GDS, abstract LEF, Liberty per corner, netlist, SPEF, an SDC per grade); `make check_views` and `make check_views_alarm` check them |
| `make path_report` | the worst paths of the last sign-off run, inner and by port group, into build/reports |
| `make eco` | the repair ECO: hold and slew repaired on the routed database with new buffers, written as 6_eco with its GDS (not part of release 1.3) |
| `make model` | the Murphi models of the L2 messages and of the pipeline (needs Debian's rumur; outside CI) |

The project needs the installed `signoff` command, which is its sign-off, and the tools named in tools/,
whose README.rst gives their versions and which one runs each step. ASAP7 and OpenROAD-flow-scripts are taken
from where they are installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | memory models, the sensor's abstract, Liberty and model, and the scripts that write its views |
| tb/ | the self-checking testbench and the list of open items |
| model/ | Python reference model, trace check and Murphi models |
| constraints/ | SDC by mode |
| flow/ | layout settings and scripts |
| signoff/ | sign-off configuration of each grade, their common settings and locked limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| scripts/, tests/ | own checks and their test inputs |
| tools/ | the tool layer |
