Runs AE to AH: AHB-Lite read across a short core reset (release 1.6.1)
======================================================================

The fault
---------

A read of a core-domain register could end OKAY with the value after a core reset instead of the value
before it. Example on release 1.6's RTL: core_clk 0.909 ns, fabric_clk 2.222 ns, LOAD_HITS at 5, a read
of 0x18 waiting in the fabric, and core_rst_n low at one core_clk edge about 9 core cycles after the
address phase. The read ended OKAY with hrdata 0.

The core end of the request/acknowledge handshake had served the read and raised its acknowledge when the
reset came. The reset cleared the acknowledge but not the synchronized request, which still showed the
fabric's level. In the first cycle after the reset the core end served the same request again, loaded
``response`` with the cleared counter and raised the acknowledge again. The fabric sees the stretched reset
two fabric edges later, so it completed the read with OKAY from a register that had just changed. The
crossing's rule, read data held until the next request, did not hold across a core reset.

The fix (8aac2db)
-----------------

The core end keeps ``request_cleared``, set once the synchronized request is low and cleared by either
reset, and it serves and acknowledges only while it is set. ``response`` is now loaded once for each
request. A read that the fabric completes before it sees the reset returns the value loaded before the
reset, and a read still waiting when the fabric sees the reset ends with ERROR, because the fabric sees the
stretched reset before an acknowledge raised after it.

We looked for the same pattern at every other handshake end that acts on a level from the other domain:

- The fabric end of the same handshake raises its request only while it sees the acknowledge low, and
  drops it at completion, so it never acts on an acknowledge held from before its own reset.
- The sensor's code crossing masks the code toggle with a ready flag from the capture side. The capture
  side clears the toggle only while that flag is already low, so the fabric side never counts the clear,
  whichever side was reset.
- The reset crossings are levels into plain synchronizers, with no handshake.

So only the core end changed. tests/cases/ahb_serve_after_reset.patch restores the old core end as a
faulty copy.

The AHB-Lite bench (01d0abb)
----------------------------

The new bench drives the top's ports alone (specification, section Testbench). make ahb-bench-bad-input
gave, on the final RTL and on the faulty copy:

.. code-block:: text

   AHB-Lite bench on the project's RTL: 0 of 7 runs failed
   fails: test=reset_read,seed=1,period_ns=0.909.log: ERROR 649.215 ns reset_read phase=37ps length=1 start=5: OKAY with 00000000, expected the value before the reset 00000002 (completion 2.74 fabric cycles after the reset)
   AHB-Lite bench on the faulty copy: 3 of 7 runs failed

Run without its stop after 20 errors, reset_read found 192 of 1,380 trials at 0.909 ns that ended OKAY with 0
on the faulty copy (171 at 1.000 ns, 138 at 1.111 ns), with reset starts 5 to 11 core cycles after the
address phase, at all 23 phases. On the final RTL each reset_read run ended with about 430 to 550 OKAY
reads completed before the reset, 410 to 490 OKAY reads completed up to 2.99 fabric cycles after it with
the value from before it, and 410 to 460 ERROR responses, the soonest 4.00 fabric cycles after the reset.

Layouts
-------

The mend changes RTL that both layouts share, so both were built again from synthesis.

- AE: both layouts of the mended sources (3a7fa65 with the RTL edit). The standard block at 0.909 ns read
  -23.1 ps at SS after routing, with the miss queue's send hold (-23.1 ps) and ``l2_fill_id`` into the
  fill register (-16.0 ps) worst. The Vt recovery could swap nothing and left 9.3% SLVT. The derivative
  read +21.6 ps at 1.111 ns. Its logs were overwritten by AF's in the same folder.
- Diagnosis: repair after global routing had stopped at -51.2 ps on ``scan_en`` into
  ``u_ahb_regs.ahb_hreadyout``'s SE pin. The layout constraints free scan_en and give it an input delay at
  both clocks. Paired with the other clock's flops, that delay falls under the crossing's maximum delay,
  which drops the capture clock's latency but keeps the launch latency inside the input delay, so the
  scan_en tree had about 310 ps less there than at its own clock. Repair goes by the worst endpoint and
  does not work at higher cost while the miss is over 4% of the period, so the core paths were left
  open. In run AA the fabric flops had happened to sit close enough to the port.
- AF (d9c393a): the layout constraints cut scan_en's cross-clock pairs. Each clock still times scan_en
  from its own input delay, and sign-off's constraints, which hold scan_en at 0 in functional mode, are
  unchanged. The standard block came to the Vt recovery with +22.3 ps at SS and left it at +20.2 ps and
  0.85% SLVT. The derivative came with +70.4 ps and left at +21.4 ps and 0.06% SLVT. The derivative's
  router ended with 6 markers, each a spacing between two macros' obstructions on M1 to M3 where the
  floorplan places them 8 or 16 nm apart (way 0 bank 0 and way 3 bank 3, way 0 bank 3 and tag copy 0).
  The floorplan scripts have not changed since release 1.6, whose build gave run W3's DEF, so the macros
  stand where W3 had them. Sign-off's routing check, which runs the router's checker afresh on the whole
  block, passed with 0 markers.
- AG: make signoff with --record on d9c393a's sources, the four configurations side by side on 3
  threads each, then the own checks. SIGNOFF PASS at every configuration, 90 minutes in all.
- AH: the release run of 1.6.1 from a fresh clone of 6b20dd6 (runs/release_1_6_1.rst).

Sign-off figures, run AG, against release 1.6 (run AD):

=====================================  ===========  ===========
Figure                                 Run AD       Run AG
=====================================  ===========  ===========
setup, SS, 0.909 ns                    +12.1 ps     +22.5 ps
setup, SS, 1.000 ns                    +103.1 ps    +113.5 ps
setup, SS, 1.111 ns                    +214.1 ps    +224.5 ps
hold, FF                               +7.5 ps      +8.6 ps
port skew                              20.2 ps      21.5 ps
power, 1.1 / 1.0 GHz / 900 MHz         61.38 /      61.61 /
                                       58.80 /      59.01 /
                                       56.22 mW     56.41 mW
static IR at 1.1 GHz, VDD / VSS        1.38 /       1.39 /
                                       1.57%        1.45%
placed cells                           54,754       53,225
SLVT                                   1.0%         0.8%
wire length                            --           686,869 um
derivative setup / hold, 1.111 ns      +60.3 /      +33.4 /
                                       +7.4 ps      +11.7 ps
derivative power                       55.94 mW     55.82 mW
derivative placed cells                52,582       52,485
=====================================  ===========  ===========

Not checked
-----------

- Writes across a core reset (a CACHE_CTRL flush cut by one) and counters other than LOAD_REPLAYS are not
  in the AHB-Lite bench. A copy whose fabric-end request ignores ahb_hresetn made no run fail, and we did
  not find whether that can be seen at the ports.
- The simulation has no delays, so a word caught in transition, which the old core end allowed, is shown
  only by reasoning about the crossing's bound.
- No metal-only ECO was tried: both layouts were built again, so release 1.6's spare groups stay unused
  and no ECO script was written.
