# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe on ASAP7, with a 32-entry flop CAM TLB, a 21-entry write-through
store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box thermal sensor. It is
built flat as one L-shaped block (`toliara_l1d`, 243.00 x 121.50 um with the neighbour's 81.00 x 60.75 um
notch) with 21 SRAM macros and the sensor. One layout is signed off at two speed grades: 900 MHz (core_clk
1.111 ns) and 1.0 GHz (1.000 ns).

![Placed block](runs/toliara_l1d_place.png)

The placed block of run L4: the notch at the north-east, the four data-way clusters, tag copy 0 north-west
and tag copy 1 south-east of the inner corner, and the sensor on the corner.

## Release 1.1

Release 1.1 is commit 3140dfa. It adds the 1.0 GHz grade: the same RTL, outline, memories and sensor,
with the layout now closed at 1.000 ns. Run M built it from a fresh clone with an empty build folder, from
synthesis to GDS, and signed it off under the release bars with both configurations, one after the other:
signoff/toliara_l1d.toml at 1.111 ns and signoff/toliara_l1d_1ghz.toml at 1.000 ns. Both gave SIGNOFF PASS with every check passed and nothing pending.
The project's own checks passed on the same run, and the hand-off views, with an SDC for each grade, were
written from run M's database and passed their checks. All figures below come from run M unless a row says
otherwise. Its netlist and layout are byte for byte those of run L4. The commits after 3140dfa add the
release records and documents, none of which changes the build. runs/grade_1ghz.rst gives the closure at
1.000 ns and runs/release_1_1.rst the release run.

| Target (requirements) | Limit | 900 MHz | 1.0 GHz | Source |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at the grade's period | +180.0 ps at 1.111 ns | +69.0 ps at 1.000 ns | release sign-off, run M |
| Hold, every mode and corner | slack >= 0 | +8.7 ps (shift, FF); +16.0 ps (func, FF) | +8.7 ps (shift, FF); +16.0 ps (func, FF) | release sign-off, run M |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 28.0 ps (func, SS) | met; port skew 28.0 ps (func, SS) | release sign-off, run M |
| Throughput, two hitting loads a cycle | 14.4 GB/s; 16.0 GB/s | 14.40 GB/s | 16.00 GB/s | testbench run `workload` at each period |
| Load latency, port to port | 4 cycles | 4 cycles | 4 cycles | testbench run `latency` |
| Cells as placed | about 48,000 | 50,284 (STB_ENTRIES = 21) | same layout | release sign-off, run M |
| Outline, fixed at RTL freeze | die area at most 29,524.5 um2 | 29,524.5 um2 | same layout | release sign-off, run M |
| Utilization of the L at the floorplan | 52% | 52.5% | same layout | floorplan check in CI on 3140dfa |
| SLVT share of cells | at most 32% | 6.1% | same layout | own check `slvt-share`, run M |
| Static IR per rail | 2.5% | VDD 1.27%, VSS 1.55% at 71.3 mW | VDD 1.38%, VSS 1.63% at 75.5 mW | release sign-off, run M |
| Static IR at the sensor's supply pins | 1% | VDD 0.48%, VSS 0.44% | VDD 0.51%, VSS 0.47% | own check `sensor-ir`, run M |
| Slew and capacitance | Liberty and SDC limits | no pin over | no pin over | release sign-off, run M |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | same layout | release sign-off, run M |
| Router, DRC, LVS | clean | 0 router violations, DRC and LVS pass | same layout | release sign-off, run M |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | release sign-off, run M |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 95.0% caught | 93.3% and 95.0% caught (the bench at 1.000 ns) | release sign-off, run M |
| Sensor alarm to its synchronizer | within its bound | +1.77 ns at SS against 5.222 ns | +1.77 ns at SS against 5.222 ns | `make sensor_report` on run M; `make check_views_alarm` on its views |

Power at the workload is 71.3 mW (memories 62.3 mW) at 900 MHz and 75.5 mW (memories 65.6 mW) at 1.0 GHz,
both estimates (see below).

Closed: RTL (frozen at 41285d8, unchanged for the 1.0 GHz grade), testbench and reference model, the Murphi
models, constraints in both modes with the period of each grade, the flow to GDS with the ECO stage, the
power grid, the hand-off views with a self-contained SDC for each grade, the equivalence proof of the placed
netlist, and every sign-off check at both grades. The layout is closed at 1.000 ns with a 40 ps setup
margin in repair; the worst path at both grades is the L2 fill id into the miss queue. runs/grade_1ghz.rst
gives the closure runs L1 to L4 with their paths.

Open or estimated:

- The memories' timing rests on their typical-only views with a 10% derate, and their power on the
  specification's estimates, so the power, the IR drop and every path through a memory are estimates.
- The IR analysis assumes a bump lattice (50 um pitch, a VDD and a VSS bump within 10 um of the inner
  corner) until the core's bump map exists.
- The sensor's view launches the alarm from clk_out, 3 ns after its rising edge, as the sensor's model does.
  With that arc the crossing check finds no crossing at the alarm pin, so the alarm's synchronizer is held
  by the timing bound on its path and not by a crossing entry.
- The clock gates sit at the tree builder's last buffer level, each driving its register group, and were
  not moved higher in the tree.
- Two drawn mutants survive within the bars at 900 MHz (Toliara-L1D specification, section Verification).
  With the bench at 1.000 ns a third survives: mutant 25, bit 4 of byte 2 of store-buffer entry 16 stuck
  at 0 in the forwarding to load pipe 1. The testbench is held as released for the grade, so it gets no
  new test here; the run still catches 28 of 30 against the bar of 26.

## Rebuilding the releases

Release 1.1, from a clean checkout of commit 3140dfa with an empty build folder, on 15 cores:

| Command | What it does | Time in run M |
|---|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | synthesis, floorplan to GDS, the sign-off of both grades one after the other under the release bars, then the own checks | 102 min (sign-off 49 and 46 min at 10 jobs) |
| `make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input` | the hand-off views into build/views, with the SDC of each grade, and their checks | 5.2 min |

Release 1.0 (900 MHz alone) stays buildable: `git checkout 9428903`, then `make signoff SIGNOFF_FLAGS=--release`
and `make views check_views check_views_bad_inputs` from an empty build folder (58 and 1.4 minutes in run K).
Its records are runs/release.rst. Its sign-off's lock check now fails for one reason alone: the
specification's locked files include the 1.0 GHz grade's limits, which 9428903 does not hold (`signoff lock`
on a checkout of 9428903: 1 of 9 locked files missing).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources and testbench with mutants, the testbench at 1.000 ns, the trace check, the flow through placement with its checks, equivalence of the placed netlist and a faulty copy that must fail it, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree and routing into build/flow |
| `make signoff` | `make gds`, the whole sign-off under each grade's configuration, then the own checks (about 100 minutes); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make sensor_report` | the sensor interface's slack at each corner from the last sign-off run, into build/reports |
| `make own-checks` | scan shift through every chain, X after reset, SLVT share and IR at the sensor's pins |
| `make views` | the hand-off views of the routed block into build/views (GDS, abstract LEF, Liberty per corner, netlist, SPEF, an SDC per grade); `make check_views` and `make check_views_alarm` check them |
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
| tb/ | the self-checking testbench, locked as released, and the list of open items |
| model/ | Python reference model, trace check and Murphi models |
| constraints/ | SDC by mode |
| flow/ | layout settings and scripts |
| signoff/ | sign-off configuration of each grade, their common settings and locked limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| scripts/, tests/ | own checks and their test inputs |
| tools/ | the tool layer |
