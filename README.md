# Toliara-L1D

Toliara-L1D is the 16 KB four-way L1 data cache of a server core, with prevalidated tags: each line holds a
one-hot vector naming its TLB entry, and a hit is the AND-OR of that vector with the TLB's match lines. It
serves two load pipes and one store pipe on ASAP7, with a 32-entry flop CAM TLB, a 21-entry write-through
store buffer, an eight-entry L2 miss queue, an AHB-Lite register slave and a black-box thermal sensor. It is
built flat as one L-shaped block (`toliara_l1d`, 243.00 x 121.50 um with the neighbour's 81.00 x 60.75 um
notch) with 21 SRAM macros and the sensor. One layout is signed off at two speed grades: 900 MHz (core_clk
1.111 ns) and 1.0 GHz (1.000 ns).

![Placed block with its spare groups](runs/toliara_l1d_release_1_4.png)

The placed block of release 1.4: the notch at the north-east, the four data-way clusters, tag copy 0
north-west and tag copy 1 south-east of the inner corner, the sensor on the corner, and the 39 spare-cell
groups in red.

## Release 1.4

Release 1.4 is commit 95ff2db, signed off by run V from a fresh clone with an empty build folder. A load
now reads only its hit way's data macro, one cycle after its tag read, and every data write lands one edge
later, so that no macro is read and written at one edge; nothing changes at the ports. The alarm-seen flag
of release 1.3 is in the RTL, the spare groups are placed before global placement, and a Vt recovery stage
after routing swaps SLVT cells to LVT where both grades keep their margins. Both configurations
(signoff/toliara_l1d.toml at 1.111 ns, signoff/toliara_l1d_1ghz.toml at 1.000 ns) gave SIGNOFF PASS under
the release bars with every check and the power goals passed, and the own checks and the hand-off views
passed on the same layout. Figures come from run V (runs/release_1_4.rst) unless a row says otherwise.
The commits after 95ff2db hold its records and documents.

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

## Closed and open

Closed in release 1.4:

- The hit-way data read: 56.33 mW at 900 MHz and 58.92 mW at 1.0 GHz against the goals of 60.6 and 64.3
  mW (release 1.3: 71.35 and 75.60 mW), with no change at the ports. The locked testbench passes unchanged;
  a testbench of its own takes the review's collision cases (make hitway-bench-bad-input shows it failing
  on a copy that writes at the old edge), and the pipeline model checks the new schedule
  (runs/hit_way_read.rst).
- The alarm-seen flag in the RTL, with release 1.3's testbench, alarm-seen test included, as the locked
  testbench (`signoff lock` passes on main).
- Spare groups placed before global placement (39 groups, 18.6 um at worst) and Vt recovery after
  routing: SLVT 0.2% of cells, standard-cell leakage at TT 23.6 uW against the goal of 55 uW
  (runs/power_recovery.rst).
- The clock gates were examined for a move up the tree; no move gains more than 0.02 mW, so none was made.
- The README's length and the two measures of standard-cell area (doc/design_review.rst, D8 and D9).

Open or estimated:

- The memories' timing rests on their typical-only views with a 10% derate, and their power on the
  specification's estimates, so the power, the IR drop and every path through a memory are estimates.
- The IR analysis assumes a bump lattice (50 um pitch, a VDD and a VSS bump within 10 um of the inner
  corner) until the core's bump map exists.
- The sensor's view gives the alarm no arc, so the timer warns that its pin is no start point of its own
  (STA-1554) and times the bound from it as an inner pin; make sensor_report and make check_views_alarm
  time the path against the bound.
- The clock gates stay at the tree's last level: the only move up the tree that the design allows would
  save 0.02 mW (runs/power_recovery.rst).
- Two drawn mutants survive within the bars at both periods (Toliara-L1D specification, section
  Verification).
- The Vt recovery leaves setup at 1.0 GHz at +23.4 ps (release 1.3: +60.5 ps), so a later metal-only fix
  has less room for its hold buffers at that grade.
- A new clock gate on the OR of the enables ahead of the 30 buffers that drive only gates would save
  about 0.3 mW. It is new enable logic, not a move, and is not made.
- The hit-way testbench does not reach L2 invalidates, TLB operations in traffic, flushes, resets or
  AHB-Lite traffic, which the locked testbench covers, and its two install runs also pass on the faulty
  copy. The pipeline model holds one bank of the four (Toliara-L1D specification, section Verification).

## Releases

| Release | Commit | Run and record | What it added | `signoff lock` on its checkout now |
|---|---|---|---|---|
| 1.4 | 95ff2db | V, runs/release_1_4.rst | hit-way data read, alarm-seen flag in RTL, spares before placement, Vt recovery | passes |
| 1.3 | 7ab5123 | R, runs/release_1_3.rst | alarm-seen flag as a metal-only ECO on release 1.2's layout (runs/eco_alarm_seen.rst) | fails on 2 of 9 locked files: its tb/ lacks the alarm-seen test of the locked testbench |
| 1.2 | f707e1c | P, runs/release_1_2.rst | spare cells (runs/spares.rst), the alarm's bound, the forwarding test | fails on 2 of 9 locked files: its tb/ lacks the alarm-seen test of the locked testbench |
| 1.1 | 3140dfa | M, runs/release_1_1.rst | the 1.0 GHz grade | fails on 2 of 9 locked files: its tb/ lacks the alarm-seen test of the locked testbench |
| 1.0 | 9428903 | K, runs/release.rst | the block at 900 MHz | fails on 3 of 9: its tb/ as above, and it holds no 1.0 GHz limits |

Each release is rebuilt from a clean checkout of its commit with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release`, then `make views` with the view checks that its commit holds. Release 1.3 adds its
ECO in that same command. The runs table is runs/runs.rst, and runs/signoff.csv holds the recorded
sign-off figures.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, its steps side by side: model tests, sources, testbench and hit-way bench with coverage and mutants, the testbench at 1.000 ns, the trace check, the flow through placement with its checks, equivalence of the placed netlist and a faulty copy that must fail it, the early constraint check |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, Vt recovery and GDS into build/flow |
| `make signoff` | `make gds`, the whole sign-off of the layout under each grade's configuration side by side, then the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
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
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | memory models, the sensor's abstract, Liberty and model, and the scripts that write its views |
| tb/ | the self-checking testbench, locked as released, and its list of open items |
| model/ | Python reference model, trace check and Murphi models |
| constraints/ | SDC by mode |
| flow/ | layout settings and scripts |
| signoff/ | sign-off configuration of each grade, their common settings and locked limits |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and recorded sign-off figures |
| scripts/, tests/ | own checks, the hit-way bench and their test inputs |
| tools/ | the tool layer |
