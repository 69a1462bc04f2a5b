Run AD: release 1.6 from a clean checkout
=========================================

Release 1.6 adds the 1.1 GHz grade on a new layout of the standard block, closed at 0.909 ns and signed
off at the three grades beside the unchanged derivative (runs/grade_1100mhz.rst). The release run started
from a fresh clone of 472a805 with an empty build folder (a new link to an empty folder under /var/cache),
and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   signoff lock
   make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input
   make LEVEL=toliara_l1d_rf views check_views check_views_alarm
   make own-checks-bad-inputs
   make hitway-bench-bad-input
   make LEVEL=toliara_l1d_rf sensor_report path_report leakage
   make sensor_report path_report leakage
   make path_report CORE_PERIOD=1111
   make check_floorplan
   make LEVEL=toliara_l1d_rf check_floorplan
   make spare_pictures

make signoff synthesized both designs at their periods, built both layouts side by side on 8 threads each,
wrote the sensor's views again, signed off the four configurations side by side under the release bars (4
jobs each), and ran the own checks on both layouts. It took 42 minutes, and the whole list 73 minutes.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS toliara_l1d_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d_rf: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off passed at every configuration, own checks passed on both layouts
   LOCK PASS

The record check compared each configuration with the rows that run AC wrote, and every figure agreed.
Both routed DEFs are the recorded ones: the standard block's sha256 769dc1ca..., that of runs AA and AC,
and the derivative's 2236dd26..., that of runs W3, Y and Z.

=================================  ===========  ===========  ===========  ===========
Figure                             1.1 GHz      1.0 GHz      900 MHz      derivative
=================================  ===========  ===========  ===========  ===========
setup, SS                          +12.1 ps     +103.1 ps    +214.1 ps    +60.3 ps
hold, FF                           +7.5 ps      +7.5 ps      +7.5 ps      +7.4 ps
power at the workload (goal)       61.38 mW     58.80 mW     56.22 mW     55.94 mW
                                   (68.0)       (64.3)       (60.6)       (60.6)
throughput                         17.6 GB/s    16.0 GB/s    14.4 GB/s    14.4 GB/s
static IR, VDD / VSS               1.38% /      1.28% /      1.20% /      1.20% /
                                   1.57%        1.46%        1.35%        1.24%
IR at the sensor's pins            0.48% /      0.46% /      0.44% /      0.39% /
                                   0.43%        0.41%        0.39%        0.37%
coverage, lines and branches       100%         100%         100%         100%
mutants, all and control           96.7%, 95%   96.7%, 95%   96.7%, 95%   96.7%, 90%
=================================  ===========  ===========  ===========  ===========

Other steps
-----------

- ``signoff lock``: LOCK PASS, 0 of 11 locked files missing or changed.
- Views of the standard block: check_views passed 17 of 17 items with each of the three SDCs (900 MHz,
  1.0 GHz, 1.1 GHz), check_views_bad_inputs saw each of its five bad inputs fail on its own item, and
  check_views_alarm timed the alarm from the sensor's pin at +2,002.1 ps with each SDC and failed on the
  SDC without the bound. The derivative's views passed 17 of 17 and timed the alarm at +2,194.7 ps.
- make own-checks-bad-inputs: every own check failed on its bad input.
- make hitway-bench-bad-input: 0 of 17 runs failed on the project's RTL, and 13, 2, 5, 3, 1, 2 and 1 runs
  failed on the seven faulty copies, each including the runs that it must fail.
- make sensor_report at SS, TT and FF: setup of valid and code +6.48, +6.54 and +6.58 ns, hold of code
  +7.19, +7.19 and +7.18 ns, the alarm against its bound +2.00, +2.07 and +2.11 ns (derivative +2.19,
  +2.20 and +2.21 ns).
- make path_report at 0.909 ns gave the paths of run AA to the tenth of a ps (block +12.1 ps), and at
  1.111 ns block +214.1 ps, T +280.9 ps, F +237.7 ps and the enables into the data macros +225.7 ps. The
  derivative's paths were release 1.5's (T +276.5, F +174.6 and write +259.3 ps).
- make leakage: 31.3 uW of TT standard-cell leakage on the standard block and 30.9 uW on the derivative,
  spares 1.0 uW of each.
- make check_floorplan: 87 checks passed on each layout, 53.31% utilization of the L at the floorplan
  and way 1 at 89.6 um against the 110 um reach limit on the standard block, 52.20% and way 3 at 101.2 um
  against 281 um on the derivative.
- make spare_pictures drew runs/toliara_l1d_release_1_6.png from the routed DEF.

What was not run
----------------

- No layout other than the two recorded ones was built, and the derivative was signed off at 900 MHz
  only, as planned.
