=========================
Toliara-L1D design review
=========================

The plan was reviewed from the requirements and the plan alone, in three
independent reads: ordinary operation (O), limits, errors and mode changes
(L), and the budgets (B). Each read worked concrete cases through the plan and
reported faults with their failing case. A second review of the fixed plan
gave R1 to R5, and the message model later found I1. A read of the signed-off
block's constraints, flow, views and records gave C1 to C4. The reads of
releases 1.0 to 1.5 gave, in turn, D1 to D3, D4 and D5, D6 and D7, D8 and D9,
D10 to D12, and D13 to D15. The plan of release 1.4 (the hit-way
data read) had a review of its own, from the requirements and that plan alone,
which gave P1 and P2, and so did the plan of the derivative toliara_l1d_rf,
which gave Q1 to Q5. The spare-cell plan had a review of its own, from the
requirements and that plan alone, which gave S1 to S5. The plan of the
1.1 GHz grade was reviewed from the requirements, the plan, the specification
and the port interface, which gave G1 to G5. Every fix below is part of the
Toliara-L1D specification.

The column "Covered by" names the case of the testbench's review run (review
O1 is its case O1), other testbench runs, the model run that gives a
counterexample with the fix turned off, and for the budget findings the check
that covers them. All are described in the Toliara-L1D specification, section
Verification. The review run passes, and each model run gives its expected
result. A check marked planned has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With no credits, a first byte store to a word drains slowly while a
       second byte store to the same word opens a new entry. Its lookup reads
       the old word from the array and its L1 write then undoes the first
       byte. The L1 and the L2 disagree.
     - serious
     - The lookup reads the old word through ld1 with forwarding from all
       older entries, draining ones included. An entry is freed only after
       its L1 write.
     - review O1, ``FIX_FORWARD_DRAINING`` (message model)
   * - O2
     - A store to an absent line and a load miss to it, in either order. The
       L2 read overtakes the store's write, and the fill installs the line
       without the store, so later loads hit stale bytes.
     - serious
     - A store landing after the read is sent marks the miss no-allocate, the
       read waits for unsent stores of its line, and the L2 serves one line's
       requests in order.
     - review O2, ``FIX_STORE_HOLD`` and ``FIX_L2_LINE_ORDER`` (message
       model)
   * - O3
     - A TLB fill takes entry 7 while a store that matched entry 7 is between
       the CAM and the store buffer. The busy check misses it, entry 7 gets a
       new page, and the store drains into that page.
     - serious
     - After the valid bit is cleared, wait until all accesses that matched
       have left F, then until no queue entry holds the index. Misses in
       flight through it become no-allocate.
     - review O3, ``FIX_EVICT_DRAIN`` (pipeline model)
   * - O4
     - Two ASIDs map one physical page. The walker cannot fill the second
       mapping without a duplicate PPN, so its loads replay without end, and
       a repeated fill of a present VPN raises two match lines.
     - serious
     - The fill removes the entry with the same VPN and ASID and the one
       with the same PPN (32 PPNs read from the macro). Invalidate
       operations are added to the fill port.
     - review O4
   * - O5
     - The store lookup borrowed from ld1 loses its bank to ld0 or to a fill
       beat and never reads the old word. Holding off fills by ready came a
       cycle late.
     - serious
     - The lookup wins its bank over ld0 and is retried after a fill beat or
       drain write. An entry does not drain before its old word is merged,
       and a load that meets a fill-beat write replays.
     - review O5, ``FIX_SLOT_PRIORITY`` (pipeline model)
   * - L1
     - As O1 and O2, and a drain can write an old line's word into a new line
       between the two beats of a fill when the way record is cleared only
       at the fill.
     - serious
     - The way record is cleared when its set and way are chosen as a victim,
       invalidated or swept.
     - review L1, ``FIX_WAY_STATUS_AT_VICTIM`` (message model)
   * - L2
     - As O3, with the miss allocated in F. A miss allocated after the check
       reads the old PPN and installs a line for the new page.
     - serious
     - As O3.
     - review L2, ``FIX_EVICT_DRAIN`` (pipeline model)
   * - L3
     - Five misses to one set (a column walk with a 4 KB stride). The fifth
       takes a way with a fill pending, two fills land in one set and way,
       and the L2's record of the L1 is wrong, which leaves a stale line.
     - serious
     - A miss that finds every way of its set pending replays with conflict,
       and the queue never holds two entries for one set and way.
     - review L3, ``FIX_VICTIM_PENDING`` (message model)
   * - L4
     - core_rst_n alone with reads outstanding. A transfer completes in the
       first reset cycle, credits restart while the L2 still holds requests,
       and an old fill with a reused id lands under a new tag.
     - serious
     - The L2 and core ends are reset in the same cycle (integration rule).
       Outputs are low from the first reset edge, fills, credits and
       invalidates are ignored in reset, and credits restart.
     - review L4, run resets, ``FIX_RESET_BOTH_ENDS`` (message model)
   * - L5
     - core_rst_n held during an AHB counter read stalls the bus, and
       ahb_hresetn during a control write leaves the core side sampling a
       changing address and data.
     - serious
     - Each reset is synchronized into the other domain, both ends of each
       handshake are held in reset while either is asserted, and
       core-domain registers answer ERROR while the core is in reset.
     - review L5, run resets
   * - B1
     - Rotate, sign select and bypass straight to the pins take about 430 ps
       at SS against about 470 ps inside a 555 ps output budget.
     - serious
     - All outputs come from a flop beside the pin, and the load latency is 4
       cycles.
     - output flops, with the 4-cycle latency checked by run latency;
       output paths meet their budgets at SS in run H4's sign-off and in
       the release run K (worst output +165.1 ps, record of run J)
   * - B2
     - The 80 x 60 um leg cannot hold two 2 x 2 data clusters with tag copy 1
       (about 91 um needed with channels and halos).
     - serious
     - Way 2 moves west of the corner, and the leg holds way 3, tag copy 1
       and the ld1 and TLB fill registers. The floorplan is drawn to scale.
     - floorplan check of the placed block (CI, run H4)
   * - B3
     - The T-stage budget left out the CAM search, giving 758 to 798 ps with
       pipe 1's match lines 60 to 85 um long.
     - moderate
     - The CAM search moves to A, with match lines registered beside each
       tag copy. T is about 610 ps.
     - routed timing through the match registers, met at SS in run H4's
       sign-off and in the release run K (T stage +103.4 ps, block +56.5 ps)
   * - B4
     - Power density reaches 3.3 W/mm2, the tag macros 6.8 W/mm2 round the
       sensor, and no feed lies near the corner, against 1% at the sensor's
       pins.
     - moderate
     - The grid is sized for 80 mW, a VDD and a VSS feed lie within 10 um of
       the corner, and the drop at the corner is reported.
     - static IR with the feed points and own check of the drop at the
       sensor's pins: run H4 reads 1.40% on VDD and 1.55% on VSS, 0.49% and
       0.45% at the sensor's pins, and 0.68% and 1.07% at the corner, after
       the memory clocks were gated and the grid reworked (run G had read
       5.38% and 1.17% at the sensor's VSS pin); the release run K reads
       the same figures
   * - B5
     - With its north-east corner on the inner corner, the sensor's north and
       east sides face rows of the block, and the halo covered two sides.
     - moderate
     - Halo on all four sides, and load pins and registers start 3 um from
       the corner.
     - floorplan check of the placed block (CI, run H4)
   * - R1
     - A miss is allocated, and a store to its line enters the buffer before
       the read is sent. The read is not held (the store is younger) and the
       store does not mark the miss (the read is unsent), so the fill installs
       the line without the store.
     - serious
     - The read is held while any unsent entry of its line exists, whatever
       its age. An entry created in the cycle the read is sent or later marks
       the miss no-allocate.
     - review R1, ``FIX_STORE_HOLD`` (message model)
   * - R2
     - A fill of VPN A to page P2 while A maps P1 and another VPN maps P2.
       Taking a single victim leaves two valid entries with PPN P2, so one
       physical line can sit in two L1 places.
     - serious
     - A fill always runs both searches, and every entry found is cleared,
       drained and swept before the new entry is written.
     - review R2, ``FIX_BOTH_SEARCHES`` (pipeline model)
   * - R3
     - A fence passes while a store is still in the pipe, or sent to the L2
       but not yet visible to other cores.
     - serious
     - New input l2_store_ack. st_sb_empty counts the pipe, the buffer and
       unacknowledged writes, and is low in the cycle after an accepted
       store.
     - review R3, ``FIX_FENCE_ACK`` (message model)
   * - R4
     - A store lookup hits set S way W, and before it records the way a miss
       picks S/W as its victim. The lookup then records W, and its drain
       writes the old line's word into the new line.
     - serious
     - A victim choice, invalidate or sweep that names the set and way (or
       index) of a lookup in flight makes it record no way, and the store
       goes to the L2 only.
     - review R4, ``FIX_LOOKUP_KILL`` (pipeline model)
   * - R5
     - Two VAs of one PA used in turn. Each fill evicts the other entry
       through the same-PPN search before the waiting load is retried, so
       neither load ever hits.
     - serious
     - An entry written by a fill is protected from another fill's same-PPN
       search until a load hits through it or 512 cycles pass, and that fill
       waits.
     - review R5 (not modelled)
   * - I1
     - A miss sends its read for set S way W, and the L2 records the line
       in S/W and then invalidates S/W. The invalidate arrives between the
       fill beats, and the second beat installs a line that the L2 no longer
       records.
     - serious
     - An invalidate marks every outstanding miss to its set and way
       no-allocate, even one whose read is still held.
     - review I1, ``FIX_INV_NO_ALLOCATE`` (message model)
   * - C1
     - The run records keep the sign-off verdicts but no path, so nobody can
       tell which unit or part of the floorplan limits the slack, or how much
       margin each port group has against its budget.
     - moderate
     - The record of run J lists the five worst setup paths at SS with the
       stages of the worst, the worst hold path of each mode at FF, the worst
       path of each port group and the worst inner paths, with the cause of
       each and what would be tried next. make path_report writes them from
       the last sign-off run.
     - record of run J, section Worst paths
   * - C2
     - The views' SDC sources a helper of the sign-off installation by its
       absolute path, so an integrator without that installation cannot read
       it.
     - moderate
     - make views resolves every port delay to a number from the mean clock
       arrival measured on the routed block, slow corner for -max and fast
       for -min. The views' SDC reads and names no file.
     - check_views item views_sdc_standalone, seen to fail on a views' SDC
       that sources a file (make check_views_bad_inputs)
   * - C3
     - The sensor's LEF and Liberty are committed beside their generators,
       but nothing holds them equal, so an edit to either side drifts
       silently.
     - moderate
     - make sensor_views writes them again under build/macros before the
       sign-off, and the sign-off configuration compares each committed view
       with the rebuilt one.
     - sign-off check rebuilt, run J (4 of 4 views equal)
   * - C4
     - The run table said that every run started from one synthesized
       netlist on uncommitted edits, which is untrue of runs G to H5.
     - minor
     - The table gives each run its commit, or the last commit before it
       with its edits, and says which runs shared one netlist.
     - table of the layout runs
   * - D1
     - The sensor's Liberty gave the alarm pin no timing arc, so the timer
       warned in both modes that the pin is no valid start point for the
       bound on its path to the synchronizer (STA-1554). Sign-off's sessions
       of release 1.0 still list that path as starting at an inner pin, but
       the bound rested on a form that the timer flags, and a timing session
       on the hand-off views had the same warning.
     - moderate
     - The sensor's view launches the alarm 3 ns after the rising edge of
       clk_out, as the sensor's model changes it with the held code. The
       constraints bound the path through the pin to 3 ns and one fabric_clk
       period (one shift period in shift mode) and cut hold there.
     - sign-off timing at both grades (run L4); make check_views_alarm,
       which times the alarm on the hand-off views alone with each grade's
       constraints and fails on the sensor's Liberty without the arc (make
       check_views_alarm_bad_input)
   * - D2
     - The README called release 1.0 tagged and told the reader to rebuild
       from the tag, which the landed repository does not hold.
     - minor
     - The README and the integration notes name the commit, 9428903.
     - README, section Release 1.0
   * - D3
     - A sentence after the run table was garbled by an edit.
     - minor
     - Mended.
     - table of the layout runs
   * - D4
     - The fix of D1 gave the sensor's alarm an arc 3 ns after the rising
       edge of clk_out, a figure that the sensor's data does not give: the
       sensor gives the alarm as an asynchronous level, and the comparison
       of the held code with the threshold is the project's own model. A
       top-level team reading that view would time the alarm as synchronous
       to sensor_clk. The arc also took the crossing check's hold on the
       alarm's synchronizer, whose entry was dropped.
     - moderate
     - The view gives the alarm no arc again. The constraints bound the path
       from the pin to one fabric_clk period (one shift period in shift
       mode) and cut hold there, the form that the constraints check
       accepted in release 1.0. The timer warns that the pin is no start
       point of its own and takes it as an inner one. The synchronizer is
       back under a crossing entry. What D1 traded for its fix was a figure
       outside the sensor's data and that crossing entry.
     - crossing check with the entry (14 of 14 at both grades, run P);
       make sensor_report and make check_views_alarm, which time the path
       from the pin and fail on an SDC without the bound
       (make check_views_alarm_bad_input)
   * - D5
     - Mutant 25 (bit 4 of byte 2 of store-buffer entry 16 stuck at 0 in
       the forwarding to load pipe 1) survived the bench at 1.000 ns and not
       at 1.111 ns. Forwarding was reached only where random and review
       traffic happened to meet an entry, so which faults were caught
       followed the phase of fabric_clk against core_clk.
     - moderate
     - The bench gains a forwarding test that rests on core_clk alone: with
       the L2 credits withheld the stores stay in the buffer, every entry
       forwards every bit of every lane to both pipes in both directions,
       and the run fails unless it saw all of them. The drawn mutants are
       unchanged.
     - bench run sensor+forwarding, which catches mutant 25 in the mutant
       check of both grades' sign-off (release run P)
   * - D6
     - CI ran lock, design, bench and mutants but not coverage, which the
       requirements ask of every landing from RTL freeze on. A change that
       leaves a line or branch of the RTL unreached by every bench run
       passed CI, and would have shown only in the whole sign-off of the
       next release.
     - moderate
     - CI's function run takes the coverage check with the others.
     - CI runs CI2 to CI4, where coverage passed with 929 of 929 lines and
       357 of 357 branches (record of runs CI1 to CI4)
   * - D7
     - CI took 31.2 min on e59092a with 4 jobs, against an aim of 20 min
       (28.6 min in run CI1). Every step waited for the one before it, so
       the layout started 17.6 min into the run, and the trace check spent
       8.8 min building its bench at Verilator's default of -Os.
     - minor
     - make ci runs its steps side by side under make -j, with half the
       cores for the function checks and half for the layout, and starts
       the layout's checks once the placed layout is written. The trace
       check's bench is compiled at -O1, as sign-off compiles it. No check
       is left out or given other inputs.
     - runs CI2 (12.0 min on 6 cores) and CI4 (13.9 min on 4 cores), with
       the placed layout byte for byte run P's (record of runs CI1 to CI4)
   * - P1
     - Load L is in A in cycle k and wins bank 2 while beat 0 of a fill to
       way 3 is on the pins. In k+1 L hits way 3 and clocks macro (way 3,
       bank 2) at the end of k+1, the edge at which the registered beat
       writes way 3 in all four banks: a read and a write at one edge of a
       single-port macro, so L returns wrong data or the beat is lost. A
       store lookup in T and a drain write collide the same way.
     - serious
     - Every data write lands one edge later, at the T edge of the loads
       that it made replay in A. The fill path holds a second beat
       register, the write's row goes through the cluster's row register,
       and the tag write stays with the second beat. The replay rule of A
       then covers every collision, and the ports show no change.
     - FIX_WRITE_AT_T_EDGE, FIX_LOOKUP_AT_T_EDGE and
       FIX_SECOND_BEAT_REGISTER (pipeline model); hit-way bench runs
       fill_collision (loads at -3 to +3 cycles of each beat, every bank and
       way, both pipes), lookup_fill, store_collision and install (loads 0
       to 6 cycles after the second beat), which fail on a copy whose writes
       land at the old edge (make hitway-bench-bad-input); the locked
       testbench
   * - P2
     - The plan locked the released testbench unchanged and also added the
       alarm-seen test to it, which one bench cannot do.
     - moderate
     - The locked testbench is release 1.3's, with the alarm-seen test and
       its monitor already in it. The tests of the hit-way read stand in a
       bench of their own beside it.
     - signoff lock on ef3b7bb; the hit-way bench under sign-off's
       coverage and mutants checks, in CI
   * - D8
     - The README had grown to 15.7 kB with the history of four releases,
       the ECO's cost and the spare tables, against a short README.
     - minor
     - The README opens with the design, the picture and the targets table
       of the current release. Release history, the ECO's cost and the spare
       tables stand in the run records, to which it points.
     - README of release 1.4
   * - D9
     - Release 1.2's standard-cell area read 7,132.5 um2 in the ECO's
       record and 7,265.1 um2 in the README's spare table.
     - minor
     - The two are different measures: sign-off's cell_area_um2 and the
       flow's design area less the macros. Each table now names its measure,
       and the records from release 1.4 on give sign-off's.
     - records of the spares and of the ECO
   * - D10
     - 16 of the 61 commits after release 1.0 had subjects over 200
       characters, up to 809, with the figures in the subject line.
     - minor
     - Listed, not rewritten, since the history of released commits stays
       as it is. Commits from the derivative's on have a short subject and
       the figures in the body.
     - git log from 4a3b52a on
   * - D11
     - The hit-way bench's two install runs passed on the faulty copy whose
       data writes land at the old edge, so nothing showed that they could
       fail.
     - moderate
     - install now requires a load to the new line 0 or 1 cycles after the
       second beat to hit or replay with line miss, never conflict. A faulty
       copy of its own writes the tag with beat 0, and both install runs
       fail on it. A wrong data word cannot show this fault, because the load
       that reads the new tag has lost its bank to beat 1.
     - make hitway-bench-bad-input (tests/cases/hitway_tag_first_beat.patch)
   * - D12
     - The specification works the delayed data writes through L2
       invalidate, victim clear, TLB sweep and core reset, but no bench run
       drove a drain granted right after a clear of its set and way, or a
       core reset right after a fill beat or a drain took its bank.
     - moderate
     - clear_drain places the drain's bank slot from 2 cycles before to 3
       after an L2 invalidate or a victim clear, then refills the way and
       reads it back. reset_write resets the core in the cycle after fill
       beat 0, beat 1 or a drain takes its bank. Left out: a TLB sweep of
       the drain's entry, which waits until no store-buffer entry holds the
       entry and so cannot meet a drain, and a delayed write kept through a
       reset, which shows nothing at the ports because the tags are cleared
       and a line is installed again only by both beats.
     - hit-way bench runs clear_drain and reset_write, failing on
       hitway_drain_after_clear.patch and hitway_reset_keeps_init.patch
       (make hitway-bench-bad-input)
   * - D13
     - The README had grown to 14.2 kB with the table of releases and
       their lock status, the notes of release 1.5's three runs, a long
       command table and a second picture, against the short README of the
       requirements.
     - minor
     - The README keeps the design, one picture, the targets tables of the
       block and the derivative, the current release with its commit and
       runs, what is closed and open, and the commands. The releases, their
       lock status and release 1.5's notes moved to the record of the
       releases, and the derivative's picture to its own record.
     - README at 6.1 kB; record of the releases
   * - D14
     - The specification still planned about 48,000 placed cells, the aim
       of STB_ENTRIES, while release 1.4's layout places 54,863 (+14.3%).
       The README compared that count with release 1.3's 51,232 (+7.1%)
       instead.
     - minor
     - The specification lists what each run added since run G: clock
       gates, scan_en's tree and hold buffers (+1,959), repair at 1.000 ns
       (+740), other changes (-30), 39 spare groups with their ties (+819)
       and the hit-way registers with their repair (+3,790). The plan is
       about 55,300 cells, and the README compares the placed count with it
       (-0.8%).
     - specification, section Placed size, from the placed counts of runs
       G, H4, L4, T and U
   * - D15
     - The floorplan check's cluster reach came from the layouts, 90 um for
       the standard block and 105 um for the derivative, set above its way 3
       at 101 um. Neither limit said what stage F can afford, and none was
       known for the standard layout at 0.909 ns.
     - moderate
     - The specification derives each outline's limit from F's budget, with
       the fixed parts of F and the delay per um of a repeated wire measured
       in run CR1: 110 um for the standard outline at 0.909 ns and 281 um for
       the derivative at 1.111 ns. The check takes the limit from each
       configuration's flow settings and cannot run without it.
     - make check_floorplan on runs CR2 (way 1 at 89.6 um) and CR3 (way 3 at
       101.2 um), and on CR2 with an 85 um limit, where way 1 fails at the
       floorplan and after placement (record of runs CR1 to CR3)
   * - Q1
     - The feed points sit on a 50 um lattice at fixed offsets from C. With
       C at (155.52, 58.32) um, the southmost VDD row falls at y = -0.18 um
       and the westmost VSS column at x = -1.98 um, off the die: 8 VDD and
       10 VSS bumps instead of 13, and no VDD bump within 50 um of the south
       edge.
     - serious
     - Each outline has its own offsets (FEED_VDD_OFFSET, FEED_VSS_OFFSET).
       The derivative's are 5.0 east and 6.0 south for VDD and 2.5 west and
       5.0 north for VSS, 13 bumps a rail. The feed script now fails on a
       lattice row or column that lies partly off the die and on a rail
       with no bump within 10 um of C.
     - derivative's sign-off ir (VDD 1.20%, VSS 1.24%, 55 and 61 feed
       points) and make sensor-ir (0.39% and 0.37% at the sensor's pins),
       run W3
   * - Q2
     - A 2 x 2 cluster of register files is about 69 um high, more than the
       leg; a row of two pairs with tag copy 1 takes about 74 of the leg's
       78 um.
     - moderate
     - Tried in run W1: tag copy 1 then stood at the leg's entrance and
       global routing overflowed by 9,256 tracks (1,753 nets across a line
       of 1,682 tracks). Way 3 moved into the body, back to back with way 0,
       and tag copy 1 stands alone in the leg, 18 um east of C.
     - runs W1 to W3; make check_floorplan; the T, F and write paths of the
       derivative's record
   * - Q3
     - The notch shrinks to about 77.8 x 58.3 um and the load and TLB fill
       pins move with C, so a core built round the standard block needs a
       new floorplan.
     - moderate
     - The claim of no change is limited to behaviour. The integration
       notes give the derivative's notch and pin positions and say that the
       saving assumes the neighbour fits the smaller notch.
     - integration notes, section Derivative toliara_l1d_rf
   * - Q4
     - Tie repair would add 1,024 tie cells for the sixteen write masks,
       1.9% of the cells.
     - moderate
     - The floorplan joins each macro's mask pins onto one tie for every 16
       pins: 64 ties kept and 960 removed. The derivative places 52,582
       cells, 4.2% fewer than the standard block.
     - flow log (FLW-0050); the derivative's sign-off cell count and
       electrical check
   * - Q5
     - The requirements name sixteen single-port data macros and one
       design; a second layout with two-port macros departs from both.
     - moderate
     - The standard block stays the released design at both grades. The
       derivative is a configuration of the same RTL with one wrapper file
       and its own layout, with its own targets table, in a section of its
       own in the README and the specification.
     - README; specification, section Derivative toliara_l1d_rf; the
       standard block's release sign-off
   * - S1
     - A fix that needs a new gated register in the miss queue taps a leaf
       net of the tree nearby. Every miss-queue entry and stage register is
       behind its own clock gate, so that leaf clocks only when an unrelated
       enable is high, and the plan did not say that the tap must be of the
       register's own clock domain.
     - serious
     - The plan names the tap: an ungated net of the register's own clock
       that feeds the design's clock gates, with the group's clock gate
       between it and the spare flops, so that they sit at the depth of the
       design's gated registers.
     - plan only, for the metal fix to follow; its sign-off times the
       register
   * - S2
     - A two-bit register with synchronous reset behind the group's AND2:
       the kit's scan flop has only QN, so the bit reads 1 in reset, the
       second bit has no AND2, and behind a clock gate whose enable is low
       in reset neither bit resets.
     - moderate
     - The recipe is a NAND2 of the next value and core_rst_n on each bit's
       D (QN then gives the value, 0 in reset), and the gate's enable is the
       next-value enable or the inverted reset, from a NOR2 and two
       inverters. The group's two NAND2 serve two bits.
     - plan only; the metal fix's bench and equivalence check
   * - S3
     - The groups are kept from sizing and removal before the tree is
       built, and a spare flop kept so can stop the tree builder.
     - none
     - No fix. The spare flops' clock pins are on their group's tie, so the
       tree builder never meets them. The flow built the tree and routed
       with every spare kept (run N), and make spare-cells found every
       planned spare in its place.
     - runs N and P; make spare-cells
   * - S4
     - A register built from spares is not scanned, and the plan left the
       splice into a chain unstated, with the clock gate's SE tied low.
     - moderate
     - The plan keeps the spares out of the chains, as the block's owner
       asked, and states the splice a fix may make (SI, QN, SE and the
       gate's SE) and its cost: one more flop in that chain and new
       patterns.
     - plan only
   * - S5
     - Reach is measured centre to centre. A register beside a tag macro
       and a group 12 um away across it pass, but M1 to M4 are blocked over
       the macro, so the route goes round its end, 41 um or more.
     - minor
     - Not fixed in the check, which bounds the straight line at 30 um. The
       plan says that a fix beside a macro or the sensor may take the group
       on its own side. The worst straight-line reach is 25.3 um (runs N and P).
     - make spare-cells (straight line only)
   * - G1
     - The plan registered every L2 input, the invalidate among them. With
       l2_inv_ready from internal state, invalidate A accepted in n is seen
       in n+1 while ready is still high, B is accepted in n+1, and if a
       fill's tag write holds the tag port in n+2, B is overwritten in the
       boundary register and lost. With a skid entry instead, a load
       accepted in n+2 keeps its hit against the interface's rule.
     - serious
     - The invalidate gets no new stage, and the next state of
       l2_inv_ready stays taken from the pin handshake. The layout closed
       at 0.909 ns met the invalidate's input paths (+27.9 ps in run AA), so
       no L2 input was registered.
     - locked testbench (invalidates in random traffic); hit-way bench run
       inv_back_to_back, which fails on hitway_inv_ready_early.patch
       (make hitway-bench-bad-input)
   * - G2
     - A new boundary credit or fill-valid flop captures a pulse on the pins
       during a one-cycle core reset. After the reset the counter, just set
       to 4, counts it and reaches 5 against the L2's 4 buffers, and a
       captured fill beat reaches a miss entry that the reset cleared.
     - serious
     - Every new boundary valid flop is cleared at each edge at which
       core_rst_n is low. No such flop was added, because the credit and
       fill paths closed by placement and sizing (+28.6 and +12.1 ps in run
       AA), and the present logic ignores both pulses in reset.
     - hit-way bench runs reset_credit and reset_fill, which fail on
       hitway_reset_counts_credit.patch and hitway_reset_takes_fill.patch
   * - G3
     - The closure baseline was release 1.3's layout. Release 1.4's
       netlist left 9.34% SLVT at +52.9 ps at 1.000 ns, about -38 ps at
       0.909 ns, and leakage rose about 5.5 uW a point of SLVT, so the SLVT
       ceiling and the 55 uW leakage goal cannot both be spent.
     - serious
     - Release 1.5's layout timed at 0.909 ns is the baseline (run AB).
       Fixes go RTL and placement first, sizing next and SLVT last, and the
       Vt recovery runs as before.
     - SLVT share and leakage of each run in the closure record of the
       1.1 GHz grade; make slvt-share and make leakage on the release
       layout
   * - G4
     - A raw capture of the fill id moves a beat's bank slot from m+1 to m+2
       after it is on the pins, which changes which loads around a fill hit
       and replay at the ports.
     - moderate
     - The slot is kept. The fill register is unchanged, because the fill
       id's path closed at 0.909 ns (+21.7 ps in run AA), so the ports
       behave exactly as in release 1.5 at every grade.
     - locked testbench at the three periods and on the derivative;
       hit-way bench runs fill_collision and lookup_fill against the
       interface's windows
   * - G5
     - One second beat register and one drain word register drive the
       write data of all four clusters, up to about 200 um apart, and the
       write path read -51.3 ps at 0.909 ns on release 1.4's layout.
     - moderate
     - Copies per cluster were the prepared fix. The layout closed at
       0.909 ns met the enables into the data macros at +23.7 ps and the
       write data at +131.9 ps, so no register was copied and the pipeline
       model's proof stands unchanged.
     - write paths at SS in the closure record (runs AB and AA);
       make path_report on the release layout
