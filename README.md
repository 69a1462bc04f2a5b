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

## Release 1.2

Release 1.2 is commit f707e1c. It adds spare cells to the base layers, so that a functional fix can be made
in metal alone, gives the sensor's alarm the view that its figures support, and adds a forwarding test to
the testbench. Run P built it from a fresh clone with an empty build folder, from synthesis to GDS, and
signed it off under the release bars with both configurations, one after the other:
signoff/toliara_l1d.toml at 1.111 ns and signoff/toliara_l1d_1ghz.toml at 1.000 ns. Both gave SIGNOFF PASS with every check passed and nothing pending.
The project's own checks, the spare-cell check among them, passed on the same run, and the hand-off views,
with an SDC for each grade and the spares in their netlist and GDS, were written from run P's database and
passed their checks. All figures below come from run P unless a row says otherwise. runs/release_1_2.rst
gives the release run and runs/spares.rst the spare-cell runs N0 and N.

| Target (requirements) | Limit | 900 MHz | 1.0 GHz | Source |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at the grade's period | +170.0 ps at 1.111 ns | +59.0 ps at 1.000 ns | release sign-off, run P |
| Hold, every mode and corner | slack >= 0 | +9.5 ps (shift, FF); +11.3 ps (func, FF) | +9.5 ps (shift, FF); +11.3 ps (func, FF) | release sign-off, run P |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 32.4 ps (func, SS) | met; port skew 32.4 ps (func, SS) | release sign-off, run P |
| Throughput, two hitting loads a cycle | 14.4 GB/s; 16.0 GB/s | 14.40 GB/s | 16.00 GB/s | testbench run `workload` at each period, run P |
| Load latency, port to port | 4 cycles | 4 cycles | 4 cycles | testbench run `latency` |
| Cells as placed | about 48,000 | 51,232 (STB_ENTRIES = 21), 630 of them spares and ties | same layout | release sign-off, run P |
| Spare cells | 1% to 2% of the standard cells; a full group within 30 um of every register | 1.12%; 25.3 um at worst | same layout | own check `spare-cells`, run P |
| Outline, fixed at RTL freeze | die area at most 29,524.5 um2 | 29,524.5 um2 | same layout | release sign-off, run P |
| Utilization of the L at the floorplan | 52% | 52.5% | same layout | floorplan check in CI |
| SLVT share of cells | at most 32% | 9.2% | same layout | own check `slvt-share`, run P |
| Static IR per rail | 2.5% | VDD 1.29%, VSS 1.55% at 71.3 mW | VDD 1.39%, VSS 1.63% at 75.6 mW | release sign-off, run P |
| Static IR at the sensor's supply pins | 1% | VDD 0.48%, VSS 0.45% | VDD 0.51%, VSS 0.47% | own check `sensor-ir`, run P |
| Slew and capacitance | Liberty and SDC limits | no pin over | no pin over | release sign-off, run P |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | same layout | release sign-off, run P |
| Router, DRC, LVS | clean | 0 router violations, DRC and LVS pass | same layout | release sign-off, run P |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | release sign-off, run P |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 95.0% caught | 96.7% and 95.0% caught | release sign-off, run P |
| Sensor alarm to its synchronizer | within one fabric_clk period, 2.222 ns | +2.02 ns at SS | +2.02 ns at SS | release sign-off and `make sensor_report`, run P; `make check_views_alarm` on its views |

Power at the workload is 71.3 mW (memories 62.3 mW) at 900 MHz and 75.6 mW (memories 65.6 mW) at 1.0 GHz,
both estimates (see below).

Closed: RTL (frozen at 41285d8, unchanged since), testbench and reference model with the forwarding test,
the Murphi models, constraints in both modes with the period of each grade, the flow to GDS with the spare
groups and the ECO stage, the power grid, the hand-off views with a self-contained SDC for each grade, the
equivalence proof of the placed netlist, and every sign-off check at both grades. The sensor's view gives
the alarm no arc, as its figures give none; the alarm's path to its synchronizer is bounded by the
constraints, timed by sign-off, make sensor_report and make check_views_alarm, and the synchronizer is
back under a crossing entry. Mutant 25 is now caught at both periods.

Open or estimated:

- The memories' timing rests on their typical-only views with a 10% derate, and their power on the
  specification's estimates, so the power, the IR drop and every path through a memory are estimates.
- The IR analysis assumes a bump lattice (50 um pitch, a VDD and a VSS bump within 10 um of the inner
  corner) until the core's bump map exists.
- The spare groups are placed after global placement, and repair then used more SLVT than in a layout
  without them (9.2% against 5.8%). Placing them before global placement is not done.
- The alarm's timer warning stays: with no arc, the timer names the sensor's alarm pin no start point of its
  own (STA-1554) and times the bound from it as an inner pin. Sign-off's timing, make sensor_report and
  make check_views_alarm all time the path.
- The clock gates sit at the tree builder's last buffer level, each driving its register group, and were
  not moved higher in the tree.
- Two drawn mutants survive within the bars at both periods (Toliara-L1D specification, section
  Verification).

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

Release 1.2, from a clean checkout of commit f707e1c with an empty build folder, on 15 cores:

| Command | What it does | Time in run P |
|---|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | synthesis, floorplan to GDS with the spare groups, the sign-off of both grades one after the other under the release bars, then the own checks | 120 min (sign-off 56 and 58 min at 10 jobs) |
| `make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input` | the hand-off views into build/views, with the SDC of each grade, and their checks | 5.4 min |

Release 1.1 (3140dfa, records in runs/release_1_1.rst) and release 1.0 (9428903, 900 MHz alone, records in
runs/release.rst) stay buildable the same way: `make signoff SIGNOFF_FLAGS=--release`, then `make views` with
the checks that each commit holds (`make views check_views check_views_bad_inputs check_views_alarm
check_views_alarm_bad_input` for 1.1, `make views check_views check_views_bad_inputs` for 1.0). Their lock
checks now read: `signoff lock` on a checkout of 3140dfa passes (0 of 2 locked files missing or changed),
and on 9428903 fails for one reason alone, since it does not hold the 1.0 GHz grade's limits (1 of 2 locked
files missing). Release 1.1 has no forwarding test, and its sensor view still launches the alarm from clk_out.
For the spares' cost, make gds on a clean checkout of 3140dfa built release 1.1's layout again and gave run
M's cells, area and overflow; release 1.0 was not rebuilt for release 1.2.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources and testbench with mutants, the testbench at 1.000 ns, the trace check, the flow through placement with its checks, equivalence of the placed netlist and a faulty copy that must fail it, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree and routing into build/flow |
| `make signoff` | `make gds`, the whole sign-off under each grade's configuration, then the own checks (about 100 minutes); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make sensor_report` | the sensor interface's slack at each corner from the last sign-off run, into build/reports |
| `make own-checks` | scan shift through every chain, X after reset, SLVT share, IR at the sensor's pins and the spare cells; `make own-checks-bad-inputs` shows each of them failing on a bad input |
| `make spare-cells` | the spare groups of the routed layout (or `SPARE_DEF=...`) against the plan: mix, count, reach, ties and places |
| `make spare_pictures` | the placed and the routed layout with each spare group marked, into build/flow |
| `make leakage` | typical-corner leakage of the routed netlist (or `LEAKAGE_NETLIST=...`), in all and of the spares |
| `make views` | the hand-off views of the routed block into build/views (GDS, abstract LEF, Liberty per corner, netlist, SPEF, an SDC per grade); `make check_views` and `make check_views_alarm` check them |
| `make path_report` | the worst paths of the last sign-off run, inner and by port group, into build/reports |
| `make eco` | the ECO stage: hold and slew repaired on the routed database, written as 6_eco with its GDS; the spares stay in place |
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
