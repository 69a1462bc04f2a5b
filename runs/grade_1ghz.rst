Runs L1 to L4: the 1.0 GHz grade
================================

The 1.0 GHz grade is the same block with core_clk at 1.000 ns at SS, 0.63 V, 100 C, and every other limit as
for 900 MHz. One layout serves both grades, so from run L1 on, synthesis and the layout read the functional
constraints at 1000 ps (CORE_PERIOD in the Makefile), and sign-off judges the result under two
configurations: signoff/toliara_l1d.toml at 1.111 ns and signoff/toliara_l1d_1ghz.toml at 1.000 ns. The RTL
is the frozen one, unchanged.

The starting point
------------------

Release 1.0 (run K) was closed at 1.111 ns. Sign-off's timing of run K's database under the 1.0 GHz
configuration (signoff run --only slack, its own extraction) gives:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 694 s
         fail setup/func/SS: -0.054547 ns (at least 0), l2_fill_id[0] to u_miss_queue.fill_index[1]$_DFF_P_/D;
         55 of 16158 endpoints miss, by 0.9648 ns in all

Hold, the shift mode and the typical and fast corners pass. Among the 55 endpoints are the L2 fill-id
decode into the miss queue (-54.5 ps), the store-buffer send hold (-33.9 ps) and the T stage of load
pipe 0 (-7.6 ps).

Run L1: the layout repaired at 1.000 ns
---------------------------------------

Run L1 synthesized the RTL and built the layout with the functional constraints at 1000 ps, with the flow
otherwise as for release 1.0. Synthesis gave 38,759 cells (38,454 at 1111 ps). The flow's own timing after
routing read +20.3 ps setup at the slow corner and +15.1 ps hold at the fast one, and sign-off's timing read
+13.3 ps setup (func, SS) and +9.3 ps hold (shift, FF). Every slack item passed.

The worst path is still the L2 fill id, now into u_miss_queue.fill_set[1]. Of its 280 ps inside the block,
67 ps are two hold buffers (hold9059 at the pin, 31 ps, and hold12129 before the D pin, 36 ps), and the
capture clock reaches the miss queue's fill gate branch 35.6 ps before the register that the input budget
counts from. At the fast corner the same endpoint holds by +48.1 ps, so the buffers were not needed there:
the flow had repaired setup to a margin of 0 first, and hold repair was then free to load a path that had no
setup margin left in the flow's estimate, which reads 7 ps better than sign-off.

Run L2: setup repaired to a 40 ps margin
----------------------------------------

Run L2 repeats L1 with SETUP_SLACK_MARGIN = 40 (ps): setup repair aims at +40 ps in the flow's estimate,
and hold repair may not take a path below it. The fill-id path lost both hold buffers, and sign-off's setup
rose to +56.7 ps. Hold at FF in shift mode fell from +9.3 to +7.6 ps, and SLVT rose from 4.9% to 5.8% of
cells.

Run L3 built the same layout as L2 (byte for byte) with a first fix of the alarm's bound, an input delay on
the sensor's alarm pin. Its whole sign-off at 900 MHz passed everything but the constraints check, which
bars an input delay on an inner pin (sdc, no_help/func and no_help/shift). Run L4 gives the sensor's view
an arc on the alarm instead, which needs no input delay; synthesis then reads the alarm's path too, and the
netlist and layout differ from L2's.

Run L4: the closed layout
-------------------------

Run L4 is the layout of bb7e55e: the setup margin of L2 and the sensor's view with the alarm's arc. Synthesis
gave 38,740 cells, the flow's own timing read +66.7 ps setup and +17.1 ps hold after routing, and a clean
clone of e907b93 rebuilt its DEF byte for byte. Its whole sign-off ran under both configurations, one after
the other, each with --record:

.. code-block:: text

   toliara_l1d (1.111 ns), 49.8 min at 10 jobs
   FAIL  crossings    13 of 14 items passed, 228 s
         fail synchroniser/u_tsens/alarm: u_tsens/alarm: matches no crossing that an earlier entry has not taken
   PASS  slack        36 of 36 items passed, 420 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  sdc          21 of 21 items passed, 2978 s
   SIGNOFF FAIL toliara_l1d (not signed off): 28 passed; failed: crossings

   toliara_l1d_1ghz (1.000 ns), 46.4 min at 10 jobs
   PASS  crossings    13 of 13 items passed, 196 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  ir           2 of 2 items passed, 1418 s
   PASS  sdc          21 of 21 items passed, 2772 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS toliara_l1d_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The one failure at 1.111 ns is the crossing entry of the alarm: with the alarm launched from clk_out in the
sensor's view, the crossing check finds no crossing at the alarm pin, so the entry matched nothing.
efb0202 drops the entry, and a run of the crossing check alone on the same layout then passed 13 of 13
items. No timing session of either run warns of an invalid start or end point.

Before and after
----------------

Setup slack at SS, functional mode, 1.000 ns, in ps, from sign-off's own extraction of each layout. Run K
was timed by signoff run --only slack under the 1.0 GHz configuration. The paths come from make
path_report on each run's sign-off database: its port groups, and the named paths that it lists since
3140dfa. For runs K, L1 and L2 the same queries ran in a session of their own before they joined the
script; on run L4 the script gave every figure of its column again.

=================================================  ======  ======  ======  ======
Path                                               K       L1      L2      L4
=================================================  ======  ======  ======  ======
block, worst (L2 fill id into the miss queue)      -54.5   +13.3   +56.7   +69.0
store-hold compare (miss-queue set to send hold)   -33.9   +68.4   +84.3   +116.1
T stage, tag copy 0 through AND-OR and way select  -7.6    +83.7   +116.3  +93.7
PPN macro to the TLB's eviction check              +48.8   +105.1  +154.6  +124.7
data-macro gather into the F stage                 +296.9  +303.8  +362.6  +361.6
worst register to register                         -33.9   +29.6   +62.0   +77.3
hold, worst of both modes, FF                      +8.0    +9.3    +7.6    +8.7
SLVT share of cells                                4.8%    4.9%    5.8%    6.1%
=================================================  ======  ======  ======  ======

Worst path of each port group at 1.000 ns, functional mode, SS, in ps (run L2 and run L4):

==========  =====  ======  =======  =======
Group       Side   Budget  L2       L4
==========  =====  ======  =======  =======
load        in     450     +109.2   +138.3
load        out    555     +136.9   +165.2
store       in     450     +99.6    +124.9
store       out    555     +139.2   +176.6
TLB fill    in     500     +78.1    +102.5
TLB fill    out    555     +165.7   +180.8
L2          in     610     +56.7    +69.0
L2          out    610     +156.0   +154.2
AHB-Lite    in     1000    +619.4   +621.3
AHB-Lite    out    1000    +1005.9  +1003.4
==========  =====  ======  =======  =======

What limits the slack
---------------------

- The worst path at 1.000 ns is still the L2 fill id decoded into the miss queue in the cycle it arrives,
  with 610 ps of the period taken by the L2. Repair at a 40 ps setup margin took the hold buffers off it,
  and what is left in run L4 is 229 ps of decode and select into u_miss_queue.fill_active, and the miss
  queue's fill gate branch, which clocks that register 40 ps before the register that the input budget
  counts from (246.9 against 286.6 ps).
- The T stage keeps +93.7 ps and the store-hold compare +116.1 ps. Neither needed a change of placement.
- Hold is least on the scan chains in shift mode at FF (+8.7 ps), as in release 1.0 (+8.0 ps).

No RTL change was needed, so the design review has no new entry for the grade.

Not checked
-----------

- The group and inner-path tables come from OpenROAD sessions on sign-off's databases and parasitics
  (make path_report and the same reads), not from sign-off's own report, which lists five paths a group.
  The worst slacks of both agree to 0.1 ps.
- Runs L1 and L2 were timed by sign-off's slack check alone; their power, IR and the other checks were
  not run.
