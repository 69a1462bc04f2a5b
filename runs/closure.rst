Run J: sign-off against the frozen outline, and the worst paths
=================================================================

The specification's limits gained a goal at RTL freeze: the die area at most 29,524.5 um2, the
243.00 x 121.50 um bounding box of the L. Run J is the whole sign-off (make signoff) on commit 3e7d9a2, which
adds that goal and two rebuilt entries that hold the sensor's committed LEF and Liberty to their generators.
Make found every stage of run H4's layout up to date by content, so run J signs off the layout of 856f7e2
again. It took 47 minutes of sign-off and 3 minutes of own checks, at 10 jobs.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 586 s
   PASS  ir           2 of 2 items passed, 1995 s
   PASS  goals        2 of 2 items passed, 0 s
         die_area_um2: 29524 (at most 29524)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS toliara_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
   sensor-ir: PASS on build/signoff/toliara_l1d/ir, the drop at the sensor's pins is within 1%
   own checks passed

Every figure equals run H5's: setup +56.5 ps (func, SS), hold +16.2 ps (func, FF) and +8.0 ps (shift, FF),
71.2 mW, IR 1.40% on VDD and 1.55% on VSS, 49,544 placed cells, 0 router violations.

Worst paths
-----------

The paths below come from the sign-off run's own timing report (build/signoff/toliara_l1d/timing, five
paths a group) and from make path_report, which times the same database and parasitics in OpenROAD and
lists the inner paths and each port group apart. Both give the same worst slack in every group. Times are
in ps, at SS for setup and FF for hold.

Five worst setup paths, functional mode, SS. All five are the L2 fill id into the miss queue's fill-index
registers:

===========================================  ==================================  =====
Start                                        End                                 Slack
===========================================  ==================================  =====
l2_fill_id[0]                                u_miss_queue.fill_index[1]          56.5
l2_fill_id[0]                                u_miss_queue.fill_index[0]          62.3
l2_fill_id[2]                                u_miss_queue.fill_index[3]          63.9
l2_fill_id[0]                                u_miss_queue.fill_index[2]          69.7
l2_fill_id[2]                                u_miss_queue.fill_active            72.8
===========================================  ==================================  =====

The stages of the worst:

=====================================================  ======  ======
Stage                                                  Delay   Time
=====================================================  ======  ======
clock to the register the budgets count from (late)    274.6   274.6
input budget (610 ps)                                  610.0   884.6
pin and two hold buffers (BUFx2, RVT)                  59.5    944.1
rebuffer, fan-out 7 (BUFx3, SLVT)                      33.1    977.2
id decode (OR3, rebuffer to 15 loads)                  98.3    1075.5
fill-index select (OA332, OA211, OAI21)                120.1   1195.6
hold buffer before the D pin                           36.4    1232.0
capture clock (miss queue fill gate)                   235.3   1346.3
uncertainty 30, pessimism 0, setup 27.8                -57.8   1288.5
=====================================================  ======  ======

Worst hold path in each mode, FF:

=====  ==========================================  ==========================================  =====
Mode   Start                                       End                                         Slack
=====  ==========================================  ==========================================  =====
func   u_tlb.g_entry[3].context_id[7]              u_tlb.g_entry[21].context_id[15] (SI)       16.2
shift  u_sensor_if.u_capture_reset_sync.q          u_ahb_regs.code_count[13] (SI)              8.0
=====  ==========================================  ==========================================  =====

Both run along a scan chain into the SI pin of the next flop. In shift mode the fabric_clk chain, which
also holds the sensor's capture flops, is the nearest to its bound.

Worst path of each port group, functional mode, SS:

==========  =====  ======  ==========================================================  =====
Group       Side   Budget  Path                                                        Slack
==========  =====  ======  ==========================================================  =====
load        in     450     ld1_req_va[10] to u_load1.a_va[10]                          226.8
load        out    555     u_load1.req_ready to ld1_req_ready                          166.9
store       in     450     st_req_valid to u_store_pipe.req_ready                      99.0
store       out    555     u_store_pipe.req_ready to st_req_ready                      205.6
TLB fill    in     500     tlbf_valid to u_tlb.evicted[21]                             109.3
TLB fill    out    555     u_tlb.tlbf_ready to tlbf_ready                              165.1
L2          in     610     l2_fill_id[0] to u_miss_queue.fill_index[1]                 56.5
L2          out    610     u_miss_queue.l2_req_data[53] to l2_req_data[53]             213.4
AHB-Lite    in     1000    ahb_haddr[3] to u_ahb_regs.ahb_hrdata[4] (fabric_clk)       665.2
AHB-Lite    out    1000    u_ahb_regs.ahb_hreadyout to ahb_hreadyout (fabric_clk)      1010.1
==========  =====  ======  ==========================================================  =====

Inner paths, from register or memory to register, functional mode, SS:

================================================  ====================================  =====
Path                                              End                                   Slack
================================================  ====================================  =====
miss queue set field to the store buffer's hold   u_store_buffer.send_hold              77.1
tag copy 0 (ways 0-1) through AND-OR hit and way  u_load0.f_array_data[2]               103.4
select (T stage)
PPN macro to the TLB's eviction check             u_tlb.evicted[5]                      159.8
data macro (way 3, bank 3) to load 0's F stage    u_load0.f_array_data[14]              407.9
================================================  ====================================  =====

What limits the slack
---------------------

- The block's worst path is a port path of the miss queue. The L2 fill id is decoded into the fill index
  in the cycle it arrives, and 610 ps of the period are the L2's. The block's part of the path is 347 ps,
  of which the three hold buffers take 94 ps: the input's minimum delay is 0 from the mean clock arrival,
  and the flow repairs hold to a 20 ps margin, so a short input path gets buffers that then sit on its
  setup path. The capture clock also reaches the fill-index registers through the miss queue's fill gate
  at 235.3 ps with the early derate, against 274.6 ps with the late derate at the register that the input
  budget counts from, so 39 ps of the cycle go to the clock. The miss queue sits along the south edge, next
  to the L2 pins, so wire is not the cause.
- The worst inner path is the check that holds a miss's L2 read while an unsent store-buffer entry holds
  its line: the set of a miss-queue entry is compared with all 21 store-buffer entries and the result
  reaches the store buffer's send hold, 956 ps of logic in the store buffer and miss queue south-west of
  the inner corner.
- The cycle that the requirements name as a risk (TLB match, tag read, AND-OR hit and way select) has
  +103.4 ps. The CAM search sits a cycle earlier, so the T stage starts at the tag macro: 239.8 ps clock to
  output with the 10% derate, 188.5 ps of AND-OR over the registered match lines, 78.9 ps for the way hit,
  145.1 ps of buffers that fan the way hit out to 64 bits, and 241.7 ps of way select (AO332, OR5) into
  the F-stage register beside tag copy 0, north-west of the corner.
- The 256-bit gather from the data macros into the load mux beside the sensor keeps +407.9 ps: the data
  side of T has no AND-OR, and the bank select inside each cluster is done before the long wires to the
  corner.

What would be tried next for margin, none of it run:

- A hold margin of 10 ps instead of 20 ps for the input ports alone, which drops one of the three hold
  buffers on l2_fill_id, and the fill-index registers moved off the fill gate's early branch.
- Registering l2_fill_id beside its pins before the decode. This is an RTL change, adds a cycle to every
  fill, and would need the review that a change to the frozen RTL needs.
- LVT or SLVT on the way-select gates and the way-hit fan-out of the T stage (SLVT is at 4.8% of cells
  against 32%), and on the store-hold compare.

Not checked
-----------

- The port-group and inner-path tables come from make path_report, which reads the kit's sequential
  Liberty where sign-off reads its own copy of it. The worst slacks agree to 0.1 ps; the other paths
  were not compared one by one.
- Timing at the typical corner is sign-off's alone (setup +179.6 ps); no path of it is recorded here.
