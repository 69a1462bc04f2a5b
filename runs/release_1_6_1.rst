Run AH: release 1.6.1 from a clean checkout
===========================================

Release 1.6.1 mends the AHB-Lite slave's core end and builds both layouts again (runs/ahb_core_reset.rst).
The release run started from a fresh clone of 6b20dd6 with an empty build folder (a new link to an empty
folder under /var/cache), and ran:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   signoff lock
   make views check_views check_views_bad_inputs check_views_alarm check_views_alarm_bad_input
   make LEVEL=toliara_l1d_rf views check_views check_views_alarm
   make own-checks-bad-inputs
   make hitway-bench-bad-input
   make ahb-bench-bad-input
   make LEVEL=toliara_l1d_rf sensor_report path_report leakage
   make sensor_report path_report leakage
   make path_report CORE_PERIOD=1111
   make check_floorplan
   make LEVEL=toliara_l1d_rf check_floorplan
   make spare_pictures

make signoff synthesized both designs at their periods, built both layouts side by side on 8 threads each,
wrote the sensor's views again, signed off the four configurations side by side under the release bars (4
jobs each), and ran the own checks on both layouts. It took 65 minutes, and the whole list
115 minutes.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS toliara_l1d_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS toliara_l1d_rf: 30 passed; not applicable: frozen, antenna, levels, faults
   sign-off passed at every configuration, own checks passed on both layouts
   LOCK PASS

The record check compared each configuration with the rows that run AG wrote, and every figure agreed. Both routed DEFs are run
AF's and AG's: the standard block's sha256 16ff5ca7... and the derivative's 02084fa5....

=================================  ===========  ===========  ===========  ===========
Figure                             1.1 GHz      1.0 GHz      900 MHz      derivative
=================================  ===========  ===========  ===========  ===========
setup, SS                          +22.5 ps     +113.5 ps    +224.5 ps    +33.4 ps
hold, FF                           +8.6 ps      +8.6 ps      +8.6 ps      +11.7 ps
power at the workload (goal)       61.61 mW     59.01 mW     56.41 mW     55.82 mW
                                   (68.0)       (64.3)       (60.6)       (60.6)
throughput                         17.6 GB/s    16.0 GB/s    14.4 GB/s    14.4 GB/s
static IR, VDD / VSS               1.39% /      1.30% /      1.21% /      1.21% /
                                   1.45%        1.36%        1.27%        1.24%
IR at the sensor's pins            0.48% /      0.45% /      0.43% /      0.38% /
                                   0.42%        0.41%        0.39%        0.37%
coverage, lines and branches       100%         100%         100%         100%
mutants, all and control           96.7%, 95%   96.7%, 95%   96.7%, 95%   96.7%, 90%
=================================  ===========  ===========  ===========  ===========

Other steps
-----------

- ``signoff lock``: LOCK PASS, 0 of 13 locked files missing or changed.
- Worst paths at SS: ``l2_fill_data`` into the fill register at every grade of the standard block, and on
  the derivative the load-hit counter of the AHB-Lite slave from ``u_load1`` (+33.4 ps). Hold at FF is
  ``l2_req_credit`` into the credit counter (+8.6 ps), and on the derivative ahb_hresetn into the sensor's
  capture synchronizer in shift mode (+11.7 ps).
- Views of the standard block: check_views passed 17 of 17 items with each of the three SDCs,
  check_views_bad_inputs saw each of its five bad inputs fail on its own item, and check_views_alarm timed
  the alarm from the sensor's pin at +2,053.1 ps with each SDC and failed on the SDC without the bound.
  The derivative's views passed 17 of 17 and timed the alarm at +2,005.7 ps.
- make own-checks-bad-inputs: every own check failed on its bad input.
- make hitway-bench-bad-input: 0 of 17 runs failed on the project's RTL, and 13, 2, 5, 3, 1, 2 and 1 runs
  failed on the seven faulty copies, each including the runs that it must fail.
- make ahb-bench-bad-input: 0 of 7 runs failed on the project's RTL, and 3 of 7 on the faulty copy of the
  core end, all three reset_read runs among them.
- make sensor_report at SS, TT and FF: setup of valid and code +6.55, +6.59 and +6.61 ns, hold of code
  +7.12, +7.14 and +7.14 ns, the alarm against its bound +2.05, +2.10 and +2.13 ns (derivative +6.53 ns,
  +7.17 ns and +2.01 ns at SS).
- make path_report at 0.909 ns: block +22.5 ps, credit +33.1, fill id +26.4, fill valid +29.7, invalidate
  +27.8, send hold +31.1, T +102.3, F +60.2, enables into the data macros +32.8 and write data +148.8 ps.
  At 1.111 ns block +224.5, T +304.3, F +262.2 and enables +234.8 ps. The derivative at 1.111 ns: T
  +227.4, F +170.1 and write +234.2 ps.
- make leakage: 30.3 uW of TT standard-cell leakage on the standard block and 15.3 uW on the derivative,
  spares 1.0 uW of each.
- make check_floorplan: 87 checks passed on each layout, 53.31% utilization of the L at the floorplan
  and way 1 at 89.6 um against the 110 um reach limit on the standard block, 52.18% and way 3 at 101.2 um
  against 281 um on the derivative.
- make spare-cells within make signoff: 39 full groups, 741 spares and 78 ties on each layout, every
  register within 18.3 um (standard) and 21.0 um (derivative) of a full group.
- make spare_pictures drew runs/toliara_l1d_release_1_6_1.png from the routed GDS.

Not run: the derivative at 1.0 and 1.1 GHz, whose limits are in signoff/ without a configuration.
