First whole sign-off
====================

Run E (see runs) was taken through the whole sign-off at 17:55 with 8 jobs, from the uncommitted tree of
that time, with its layout in its own build folder:

.. code-block:: text

   signoff run signoff/toliara_l1d.toml --out build/signoff_full -j 8 \
     -D flow_results=build/layout/results/asap7/toliara_l1d/base

The bench and the shift-mode SDC were changed at 18:12, while the run was under way. The checks that ran
the bench on the final netlist, and the slack check, had already read the earlier files; the exceptions
check, which ran last, read the new shift-mode SDC.

Verdict
-------

The run ended in 34 minutes (2,035 s of checks) with SIGNOFF FAIL: 21 checks passed, 5 were not
applicable, and eight failed:

.. code-block:: text

   SIGNOFF FAIL toliara_l1d (not signed off): 21 passed; failed: gatesim, structure, power, ir, slack,
   electrical, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: cell_area_um2=6360.5, wire_length_um=6.3465e+05 (595,283 vias), setup_slack_ns=0.039371,
hold_slack_ns=-0.01101, timed_endpoints=37705.

Layout and timing figures
-------------------------

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
placement, grid, macros                passed (4, 7 and 19 items)
routing                                passed: 0 violations, 0 shorts, 0 of 46,952 signal nets open
drc                                    passed: 0 violations on 58 of 288 windows; 62,990 markers
                                       in 14 rules that stock blocks break too, not judged
lvs                                    passed: 0 shorts, 0 of 46,954 nets open, 0 n-wells untapped
clocks                                 passed: port skew 21.1 ps at SS (limit 55.6), clock slew
                                       34.0 ps at TT (limit 60)
electrical                             12 of 13: slew 303 ps at SS on a clock gate's SE (limit 320)
corners, parasitics, crossings, equiv  passed
ir, power                              not measured (see below)
=====================================  ====================================================

Worst slack by mode and corner, in ns:

====  ======  ======  ======
Mode  Corner  Setup   Hold
====  ======  ======  ======
func  SS      0.0394  0.0243
func  TT      0.1726  0.0150
func  FF      0.2453  0.0085
shift SS      6.8671  -0.0110
shift TT      7.2114  -0.0102
shift FF      7.4074  -0.0104
====  ======  ======  ======

.. code-block:: text

   0.0394 | Startpoint: l2_fill_id[2] (input port clocked by core_clk) | Endpoint: u_miss_queue.fill_active$_SDFF_PP0_
   0.0085 | Startpoint: tlbf_ppn[23] (input port clocked by core_clk) | Endpoint: u_tlb.hold_ppn[23]$_DFF_P_

The flow's final report had +28.9 ps of setup at the slow corner and +10.1 ps of hold at the fast corner, so
sign-off read setup 10 ps better and hold 1.6 ps worse.

Failures
--------

- gatesim, power and ir: every bench run on the final netlist stopped at cycle 2 with 'scan_out is not 0'
  (25 errors), since the chain ends now drive scan_out. The bench stopped judging scan_out at 18:12,
  after these checks had read it, so no power or IR drop figure came out of this run.
- structure: 58 inputs that the RTL never reads are not listed under [[allow]]: ahb_hmastlock,
  ahb_haddr[1:0] and [31:8], ahb_hburst, ahb_hprot, ahb_hsize, ahb_htrans[0], ahb_hwdata[7:1] and
  [31:22], and st_req_va[2:0].
- electrical: four ports meet a flop with no buffer between, scan_in[7], scan_out[2], scan_out[5] and
  scan_out[7], where scan stitching joins the chain ends straight to the ports.
- slack: hold in shift mode misses at two endpoints, at every corner, worst -11.0 ps at SS (scan_in[7]
  to u_sensor_if.u_capture_reset_sync.meta SI) and -9.0 ps at FF (ahb_hresetn to its D). In shift mode
  the clock mux gives this flop fabric_clk one mux later than the register that the port budget counts
  from, and the functional SDC, the only one that the flow reads, cuts hold between the two clocks.
- exceptions: 3 of 21 exceptions have no reason and 6 of 29 match no path, all in the shift-mode SDC as
  changed at 18:12.
- record: runs/signoff.csv has no row for the block; it is written by a sign-off run with --record.

Fixes and checks run again
--------------------------

Two of the failures lay in the layout, and the clock tree step now mends both; runs F and F2 restart from
run E's placement at the clock tree:

- Every port that meets a flop directly gets a BUFx4f of its own (an output's buffer drives the port
  alone). The flow found 15 such ports after the tree, where 4 were still bare in the final layout.
- The inputs of the capture flops behind the sensor's clock mux that come straight from ports get two
  BUFx2 each (two pins: meta SI from scan_in[7] and meta D from ahb_hresetn).

In run F timing repair removed all of these buffers again, and the re-check of slack and electrical
(build/signoff_fix_timing) still failed: scan_in[7] bare, and shift hold -14.9 ps at SS. Run F2 marks them
dont-touch. Its re-check (build/signoff_fix) ran slack, electrical, placement, routing, lvs, drc,
gatesim, power and ir with the bench and shift SDC of 18:12:

- electrical, slack, placement, routing, lvs, drc: passed (0 router and deck violations; 62,712 stock
  markers not judged).
- gatesim: passed, 24 of 24 items, with the bench of 18:12.
- power and ir: no figure. The workload ran on the final netlist, but the extracted parasitics named the
  new output port buffers (scan_out[0]_port_buffer) apart from the netlist, so the power step stopped
  ('instance scan_out\[0\]_port_buffer:Y not found'). Run F3 names them without brackets.

Run F3 was checked again for power, ir, slack, electrical, routing, lvs and drc (build/signoff_fix3):
slack (36 of 36), electrical (13 of 13), routing, lvs and drc passed again, and power came out, while the
drop on both rails is twice the limit:

.. code-block:: text

   power    104.7 mW on the run test=workload, mode func, corner TT (macros 96.2 mW, internal 67.5,
            switching 4.3, leakage 3.0, clock 2.6); 100 % of 198,737 pins annotated
   fail drop/VDD: 5.3024 % (at most 2.5), 37.1 mV at u_tlb.u_ppn.u_macro (83.4, 9.648)
   fail drop/VSS: 5.1754 % (at most 2.5), 36.2 mV at u_tlb.u_ppn.u_macro (83.4, 8.88)
   figures: power_mw=104.68 setup_slack_ns=0.082681 hold_slack_ns=0.003051

Both also failed on their pending rows of 'no figure yet', which have since been replaced by the drop
figures.

====================================  =================  =================
Check                                 Run E (18:00)      Run F2 (18:35)
====================================  =================  =================
electrical, port_buffers              4 ports bare       passed, 13 of 13
slack, hold/shift/SS                  -11.0 ps           +14.5 ps
slack, hold/shift/FF                  -10.4 ps           +3.1 ps
slack, setup/func/SS                  +39.4 ps           +82.7 ps
slack, hold/func/FF                   +8.5 ps            +9.7 ps
====================================  =================  =================

The shift-mode SDC also changed between the two runs, so the shift figures are not from the same
constraints. The worst shift-mode hold in run F2 is scan_en into the store buffer's lane registers
(+3.1 ps at FF), a margin the flow does not see, since it never reads the shift-mode SDC.

Open
----

- IR drop is twice the 2.5% limit at the PPN macro, with the macros' Liberty power at 96 mW, well above
  the 30 mW that the limits file estimates for them; the grid and the macro power figures are open.
- structure, exceptions and record failed in run E and were not run again; the RTL, the shift-mode SDC and
  a recorded sign-off own them. See signoff/pending.
- Run F3 has not been through the whole sign-off: gatesim and placement passed on run F2, whose layout
  differs only in the names of the port buffers and gave the same flow figures; the remaining checks ran
  on run E only.
