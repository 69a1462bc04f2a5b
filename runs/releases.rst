Releases
========

Every release of Toliara-L1D is rebuilt from a clean checkout of its commit with an empty build folder by
``make signoff SIGNOFF_FLAGS=--release``, then ``make views`` with the view checks that its commit holds.
Release 1.3 adds its ECO in that same command. The layout runs are listed in runs/runs.rst, and
runs/signoff.csv holds the recorded sign-off figures.

=======  =======  ======================  =====================================  =================================
Release  Commit   Run and record          What it added                          ``signoff lock`` on its checkout
=======  =======  ======================  =====================================  =================================
1.6.1    6b20dd6  AH,                     the AHB core end's mend, both layouts  passes
                  runs/release_1_6_1.rst  built again, the AHB-Lite bench
1.6      472a805  AD,                     the 1.1 GHz grade on a layout closed   fails on 2 of 13 locked files: the
                  runs/release_1_6.rst    at 0.909 ns, signed off at three       derivative's 1.0 and 1.1 GHz
                                          grades, the derivative unchanged       limits are missing
1.5      6a588c1  Y and Z,                the derivative toliara_l1d_rf, the     fails on 4 of 13: as release 1.6,
                  runs/release_1_5.rst    standard block unchanged               the 1.1 GHz limits are missing and
                                                                                 the derivative's lack its outline
1.4      95ff2db  V,                      hit-way data read, alarm-seen flag in  fails on 4 of 13, as release 1.5
                  runs/release_1_4.rst    the RTL, spares before placement, Vt
                                          recovery
1.3      7ab5123  R,                      alarm-seen flag as a metal-only ECO    fails on 6 of 13: as release 1.5,
                  runs/release_1_3.rst    on release 1.2's layout                and its tb/ lacks the alarm-seen
                                          (runs/eco_alarm_seen.rst)              test of the locked testbench
1.2      f707e1c  P,                      spare cells (runs/spares.rst), the     fails on 6 of 13, as release 1.3
                  runs/release_1_2.rst    alarm's bound, the forwarding test
1.1      3140dfa  M,                      the 1.0 GHz grade                      fails on 6 of 13, as release 1.3
                  runs/release_1_1.rst
1.0      9428903  K, runs/release.rst     the block at 900 MHz                   fails on 7 of 13: as release 1.3,
                                                                                 and it holds no 1.0 GHz limits
=======  =======  ======================  =====================================  =================================

The lock column was read again with the record of release 1.6.1, on a checkout of each commit, with the
thirteen locked files of that time.

Release 1.6.1
-------------

Release 1.6.1 (commit 6b20dd6, run AH) mends the AHB-Lite slave's core end, which served a request
again after a short core reset, so that a read cut by the reset could end OKAY with the value after it
(runs/ahb_core_reset.rst). Both layouts were built again from synthesis, and the layout constraints no
longer time scan_en from one clock's input delay into the other clock's flops. The four configurations
are signed off under the release bars (runs/release_1_6_1.rst). The commits after 6b20dd6 hold records
and documents only.

Closed in release 1.6.1:

- A read of a core-domain register cut by a core reset of 1 to 3 cycles ends OKAY with the value from
  before the reset, or with ERROR. The AHB-Lite bench checks it at 23 phases of fabric_clk and fails on
  the old core end.
- The interface and the specification state the flush among the causes of a no-allocate miss, the rise
  of st_sb_empty after back-to-back fills, ERROR and OKAY across a core reset, the credit, TLB, alarm
  and store-lookup timing, and the progress limits of stores to one line and of same-PPN fills.
- The derivative's 1.0 and 1.1 GHz limits are copied from the lock, so the lock check passes again. No
  configuration signs them off yet.

Release 1.6
-----------

Release 1.6 (commit 472a805, run AD) adds the 1.1 GHz grade. The standard block has a new layout closed
at 0.909 ns, signed off under the release bars at 1.1 GHz, 1.0 GHz and 900 MHz, and the derivative is
signed off again at 900 MHz on its unchanged layout (runs/release_1_6.rst). The commits after 472a805 hold
records and documents only.

Closed in release 1.6:

- The 1.1 GHz grade with no change of RTL or ports: the layout closed at 0.909 ns met every path that
  release 1.5's layout missed there by up to 67.6 ps, at 1.0% SLVT and 31.3 uW of TT leakage, and setup
  at 1.0 GHz rose from +23.4 to +103.1 ps (runs/grade_1100mhz.rst). Review cases G1 to G5 each have their
  run or test, and the hit-way bench gained three runs with a faulty copy each.
- Cluster reach limits derived from stage F's budget for each outline (D15), the specification's cell
  plan corrected from the measured additions (D14), and a short README with the history here (D13).

Release 1.5
-----------

Release 1.5 (commit 6a588c1, runs Y and Z) releases the standard block again unchanged, its routed DEF byte
for byte release 1.4's, beside the new derivative toliara_l1d_rf. Y gave SIGNOFF PASS under the release
bars for the three configurations (signoff/toliara_l1d.toml at 1.111 ns, signoff/toliara_l1d_1ghz.toml at
1.000 ns and signoff/toliara_l1d_rf.toml at 1.111 ns). Its logs of the own checks and the hand-off views
were lost with its machine before they were read, so run Z repeated the release on the same commit and
passed every step.

An earlier release run, X on 705120c, built the derivative at the standard block's 1000 ps and failed its
record check. Commit 6a588c1 sets the derivative's period in the Makefile. The commits after 6a588c1 hold
records, documents and, from 0822318 on, the limits of the 1.1 GHz grade.

Closed in release 1.5:

- The derivative toliara_l1d_rf, signed off under the release bars at 900 MHz beside the standard block,
  whose layout and figures did not change. Review cases Q1 to Q5 each have their run or test
  (Toliara-L1D design review): the bump offsets of each outline (13 bumps a rail), way 3 moved into the
  body after run W1's global route overflowed, the new notch and pin positions, the shared mask ties (64
  ties for 1,024 pins), and the derivative presented as a configuration with its own targets.
- The hit-way bench's install runs fail on a faulty copy of their own, and two new runs take the delayed
  data writes through an L2 invalidate or victim clear and through a core reset, each failing on its own
  faulty copy (D11, D12).
- Commit subjects are short from release 1.5's commits on, and the older ones stay as they are (D10).
