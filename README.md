# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe on ASAP7, with a 32-entry flop CAM TLB, a 21-entry write-through
store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box thermal sensor. It is
built flat as one L-shaped block (`toliara_l1d`, 243.00 x 121.50 um with the neighbour's 81.00 x 60.75 um
notch) with 21 SRAM macros and the sensor. One layout is signed off at two speed grades: 900 MHz (core_clk
1.111 ns) and 1.0 GHz (1.000 ns). A derivative with register-file data arrays in a smaller L
(`toliara_l1d_rf`) is built from the same RTL with one other wrapper file (section Derivative).

![Placed block with its spare groups](runs/toliara_l1d_release_1_4.png)

The routed block of releases 1.4 and 1.5: the notch at the north-east, the four data-way clusters, tag copy 0
north-west and tag copy 1 south-east of the inner corner, the sensor on the corner, and the 39 spare-cell
groups in red.

## Release 1.5

Release 1.5 is commit 6a588c1, signed off by runs Y and Z, each from a fresh clone with an empty build folder. It releases
the standard block again unchanged, its routed DEF byte for byte release 1.4's, beside the new derivative
toliara_l1d_rf. One `make signoff SIGNOFF_FLAGS=--release` built both layouts and gave SIGNOFF PASS under
the release bars for the three configurations (signoff/toliara_l1d.toml at 1.111 ns,
signoff/toliara_l1d_1ghz.toml at 1.000 ns, signoff/toliara_l1d_rf.toml at 1.111 ns), and the own checks
and the hand-off views passed on both layouts (run Z; Y's logs of those steps were lost with its machine
before they were read, runs/release_1_5.rst). An earlier release run (X, on 705120c)
built the derivative at the standard block's 1000 ps and failed its record check; 6a588c1 fixes the
derivative's period in the Makefile. The commits after 6a588c1 hold records and documents.

The standard block's figures below are those of runs V, X, Y and Z, which signed off the same layout.

| Target (requirements, or goal of release 1.4) | Limit | 900 MHz | 1.0 GHz | Source |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | slack >= 0 at the grade's period | +134.4 ps at 1.111 ns | +23.4 ps at 1.000 ns | release sign-off |
| Hold, every mode and corner | slack >= 0 | +8.0 ps (shift, FF); +13.8 ps (func, FF) | same layout, same figures | release sign-off |
| Port budgets (load 450/555 ps, TLB fill 500, L2 610, AHB-Lite 1,000) | met from the mean clock arrival | met; port skew 37.8 ps | met; port skew 37.8 ps | release sign-off |
| Power at the workload (goal) | at most 60.6 mW; 64.3 mW | 56.33 mW | 58.92 mW | release sign-off (goals) |
| Throughput, two hitting loads a cycle | 14.4 GB/s; 16.0 GB/s | 14.40 GB/s | 16.00 GB/s | testbench run `workload` at each period |
| Load latency, port to port | 4 cycles | 4 cycles | 4 cycles | testbench run `latency` |
| Cells as placed (goal: within 10% of release 1.3's 51,232) | about 48,000 | 54,863 (+7.1%), 819 of them spares and ties | same layout | release sign-off |
| Outline, fixed at RTL freeze | die area at most 29,524.5 um2 | 29,524.5 um2 | same layout | release sign-off |
| Utilization of the L at the floorplan | 52% | 53.3% | same layout | `make check_floorplan` |
| SLVT share of cells | at most 32% | 0.2% | same layout | own check `slvt-share` |
| Standard-cell leakage at TT (goal) | at most 55 uW | 23.6 uW, spares 1.0 uW | same layout | `make leakage` |
| Static IR per rail | 2.5% | VDD 1.26%, VSS 1.27% | VDD 1.36%, VSS 1.37% | release sign-off |
| Static IR at the sensor's supply pins | 1% | VDD 0.44%, VSS 0.40% | VDD 0.46%, VSS 0.41% | own check `sensor-ir` |
| Slew and capacitance | Liberty and SDC limits | no pin over | no pin over | release sign-off |
| Signal routing M1 to M7 | no signal above M7 | none above M7 | same layout | release sign-off |
| Router, DRC, LVS | clean | DRC and LVS pass | same layout | release sign-off |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | release sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 95.0% caught | 96.7% and 95.0% caught | release sign-off |
| Sensor alarm to its synchronizer | within one fabric_clk period, 2.222 ns | +2.08 ns at SS | +2.08 ns at SS | `make sensor_report`; `make check_views_alarm` on the views |

Power, the IR drop and every path through a memory rest on the memories' estimated views (see Open).

## Derivative toliara_l1d_rf

The derivative is a configuration of the same RTL for a chip that buys area: the sixteen data macros are the
kit's two-port register files of the same organization (fakeregfile_128x64, 8.36 x 33.60 um), behind a
wrapper of the same name and ports (rtl/regfile/l1d_sram_data.sv), in the outline that 52% of the L gives
with them, 233.28 x 116.64 um with a 77.76 x 58.32 um notch. Its ports behave exactly as the standard
block's, and the locked testbench drives it unchanged; the notch and the notch-edge pins move (doc/integration.rst).
The way clusters are rows of two pairs, way 3 stands in the body and tag copy 1 alone in the leg
(Toliara-L1D specification, section Derivative toliara_l1d_rf). `make LEVEL=toliara_l1d_rf` builds it in
build/rf. It is signed off at 900 MHz only, by runs Y and Z at commit 6a588c1, whose layout is run W3's; the figures are run Z's
(runs/derivative_rf.rst, runs/release_1_5.rst).

![Routed derivative with its spare groups](runs/toliara_l1d_rf_release_1_5.png)

| Target of the derivative | Limit | Result | Source |
|---|---|---|---|
| core_clk setup, SS | slack >= 0 at 1.111 ns | +60.3 ps | release sign-off |
| Hold, every mode and corner | slack >= 0 | +7.4 ps (shift, FF) | release sign-off |
| Port budgets, slew, capacitance, fanout | as the standard block | met | release sign-off |
| Die area (goal) | at most 27,209.8 um2, the derived outline | 27,209.8 um2 | release sign-off (goals) |
| Utilization of the L at the floorplan | 52% | 52.2% | `make LEVEL=toliara_l1d_rf check_floorplan` |
| Power at the workload (goal) | at most 60.6 mW | 55.94 mW | release sign-off (goals) |
| Throughput, latency | 14.4 GB/s, 4 cycles | 14.40 GB/s, 4 cycles | locked testbench |
| Placed cells | within 10% of 54,863 | 52,582 (-4.2%) | release sign-off |
| SLVT share of cells | at most 32% | 2.8% | own check `slvt-share` |
| Standard-cell leakage at TT (goal) | at most 55 uW | 30.9 uW | `make leakage` |
| Static IR per rail, feed points | 2.5% | VDD 1.20%, VSS 1.24%; 13 bumps a rail | release sign-off |
| Static IR at the sensor's supply pins | 1% | VDD 0.39%, VSS 0.37% | own check `sensor-ir` |
| Signal routing, DRC, LVS | M1 to M7, clean | pass | release sign-off |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 96.7% and 90.0% | release sign-off |
| Scan, reset | every chain, no unknown output | pass | own checks `scan-shift`, `reset-x` |

## Closed and open

Closed in release 1.5:

- The derivative toliara_l1d_rf, signed off under the release bars at 900 MHz beside the standard block,
  whose layout and figures did not change. Review cases Q1 to Q5 each have their run or test
  (doc/design_review.rst): the bump offsets of each outline (13 bumps a rail), way 3 moved into the body
  after run W1's global route overflowed, the new notch and pin positions, the shared mask ties (64 ties
  for 1,024 pins), and the derivative presented as a configuration with its own targets.
- The hit-way bench's install runs now fail on a faulty copy of their own, and two new runs take the delayed
  data writes through an L2 invalidate or victim clear and through a core reset, each failing on its own
  faulty copy (D11, D12).
- Commit subjects are short from release 1.5's commits on; the older ones stay as they are (D10).

Open or estimated:

- The memories' timing rests on their typical-only views with a 10% derate, and their power on the
  specification's estimates, so the power, the IR drop and every path through a memory are estimates.
- The IR analysis assumes a bump lattice (50 um pitch, a VDD and a VSS bump within 10 um of the inner
  corner) until the core's bump map exists.
- The sensor's view gives the alarm no arc, so the timer warns that its pin is no start point of its own
  (STA-1554) and times the bound from it as an inner pin; make sensor_report and make check_views_alarm
  time the path against the bound.
- Two drawn mutants survive within the bars (Toliara-L1D specification, section Verification).
- The standard block's setup at 1.0 GHz is +23.4 ps after the Vt recovery (release 1.3: +60.5 ps), so a
  later metal-only fix has less room for its hold buffers at that grade.
- A new clock gate on the OR of the enables ahead of the 30 buffers that drive only gates would save
  about 0.3 mW. It is new enable logic, not a move, and is not made.
- The hit-way bench does not reach TLB operations in traffic, flushes or AHB-Lite traffic, which the locked
  testbench covers. A TLB sweep cannot meet a drain, and a delayed write kept through a core reset shows
  nothing at the ports, so neither has a run. The pipeline model holds one bank of the four.
- The derivative's floorplan check allows a cluster reach of 105 um (way 3 at 101 um, way 1 at 98 um),
  against 90 um for the standard block; its stage F still keeps +174.6 ps at 900 MHz.
- The derivative is not signed off at 1.0 GHz.

## Releases

| Release | Commit | Run and record | What it added | `signoff lock` on its checkout now |
|---|---|---|---|---|
| 1.5 | 6a588c1 | Y and Z, runs/release_1_5.rst | the derivative toliara_l1d_rf; the standard block unchanged | passes |
| 1.4 | 95ff2db | V, runs/release_1_4.rst | hit-way data read, alarm-seen flag in RTL, spares before placement, Vt recovery | fails on 1 of 10 locked files: it has no limits of the derivative |
| 1.3 | 7ab5123 | R, runs/release_1_3.rst | alarm-seen flag as a metal-only ECO on release 1.2's layout (runs/eco_alarm_seen.rst) | fails on 3 of 10: the derivative's limits, and its tb/ lacks the alarm-seen test of the locked testbench |
| 1.2 | f707e1c | P, runs/release_1_2.rst | spare cells (runs/spares.rst), the alarm's bound, the forwarding test | fails on 3 of 10, as release 1.3 |
| 1.1 | 3140dfa | M, runs/release_1_1.rst | the 1.0 GHz grade | fails on 3 of 10, as release 1.3 |
| 1.0 | 9428903 | K, runs/release.rst | the block at 900 MHz | fails on 4 of 10: as release 1.3, and it holds no 1.0 GHz limits |

Each release is rebuilt from a clean checkout of its commit with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release`, then `make views` with the view checks that its commit holds. Release 1.3 adds its
ECO in that same command. The runs table is runs/runs.rst, and runs/signoff.csv holds the recorded
sign-off figures.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, its steps side by side: model tests, sources, testbench and hit-way bench with coverage and mutants, the testbench at 1.000 ns and on the derivative's sources, the trace check, both layouts through placement with their checks, equivalence of each placed netlist, a faulty copy of the standard block's that must fail it, the early constraint checks |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, Vt recovery and GDS into build/flow; with `LEVEL=toliara_l1d_rf` the derivative into build/rf, and so for the other targets below |
| `make signoff` | both layouts side by side, the whole sign-off of the standard block under each grade's configuration and of the derivative, the three side by side, then the own checks on both layouts; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | scan shift through every chain, X after reset, SLVT share, IR at the sensor's pins and the spare cells; `make own-checks-bad-inputs` shows each of them failing on a bad input |
| `make hitway-bench-bad-input` | the hit-way bench run on four faulty copies of the RTL, after it passes on the project's RTL: data writes at the old edge (some run must fail), the tag written with fill beat 0 (install must fail), way records kept through a clear (clear_drain must fail) and the tag-clear flag kept through a core reset (reset_write must fail) |
| `make views` | the hand-off views into build/views (GDS, abstract LEF, Liberty per corner, netlist, SPEF, an SDC per grade); `make check_views` and `make check_views_alarm` check them |
| `make path_report`, `make sensor_report` | the worst paths of the last sign-off run, and the sensor interface's slack at each corner, into build/reports |
| `make leakage`, `make spare_pictures` | typical-corner leakage of the routed netlist; the placed and routed layout with each spare group marked |
| `make eco` | the repair ECO on the routed database, written as 6_eco (not part of a release) |
| `make model` | the Murphi models of the L2 messages and of the pipeline (needs Debian's rumur; outside CI) |

The project needs the installed `signoff` command, which is its sign-off, and the tools named in tools/,
whose README.rst gives their versions and which one runs each step. ASAP7 and OpenROAD-flow-scripts are taken
from where they are installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/regfile/ holds the derivative's data-macro wrapper |
| macros/ | memory models, the sensor's abstract, Liberty and model, and the scripts that write its views |
| tb/ | the self-checking testbench, locked as released, and its list of open items |
| model/ | Python reference model, trace check and Murphi models |
| constraints/ | SDC by mode |
| flow/ | layout settings and scripts |
| signoff/ | sign-off configuration of each grade and of the derivative, their common settings, each layout's files and the locked limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| scripts/, tests/ | own checks, the hit-way bench and their test inputs |
| tools/ | the tool layer |
