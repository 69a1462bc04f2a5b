=========================
Toliara-L1D specification
=========================

Toliara-L1D is the 16 KB four-way L1 data cache of the server core, built flat
as one L-shaped block (``toliara_l1d``) on ASAP7 at 900 MHz, and signed off on
the same layout at 1.0 GHz as a second speed grade. It is planned at about
55,300 placed cells (section Placed size), with 21 memory macros and the
thermal sensor as a black box. The tags are prevalidated as in "The Spider and
the Mountain", section "Intel and HP Caches in Their Chip". Each line stores a
one-hot vector naming its TLB entry instead of a physical tag, so a hit is an
AND-OR of that vector with the TLB's match lines. What the ports and registers
do is specified in the Toliara-L1D port interface, and this document describes
how the block does it.

Organization
============

- 4 ways of 4 KB and 64 sets of 64-byte lines. A way is no larger than a page,
  so all arrays are indexed by the virtual address.
- Set = VA[11:6], word = VA[5:3], bank = VA[4:3], data row = {VA[11:6], VA[5]}
  and PA = {PPN[29:0], VA[11:0]}.
- Accesses are naturally aligned, and a misaligned one faults.
- Write-through without write allocation, so an evicted line needs no
  write-back.
- The TLB never holds two valid entries with one PPN, or two with one VPN and
  ASID, so a physical line has at most one copy in the L1. The L2
  back-invalidates by set and way and serves the requests for one line in the
  order they were sent. Requests of different lines may be served in any
  order.

Units
=====

Each unit is one module in one file. The plan's estimates of synthesized cells
stand beside the counts of the trial synthesis of the RTL as of 16:13 on
20 December 2026, at the slow corner, with the hierarchy kept. Both are before
scan and repair.

=====================  ======  =========  ===================================
Unit                   Plan    Synthesis  Contents
=====================  ======  =========  ===================================
``l1d_tlb``            11,500  13,545     32-entry flop CAM (valid, VPN,
                                          ASID, global, read and write
                                          permission), three search ports
                                          (ld0, ld1, store) with registered
                                          match lines, replacement,
                                          invalidation, eviction and sweep
                                          sequencer, PPN macro and its read
                                          arbiter
``l1d_tag``            1,500   707        2 copies of 2 tag macros (ways 0-1
                                          and 2-3, 32 bits a way), one copy
                                          per load pipe, shared write port,
                                          AND-OR hit per pipe
``l1d_data``           4,500   3,198      16 data macros in four way
                                          clusters, bank arbitration, row,
                                          enable and write registers, bank
                                          select per pipe in each cluster
``l1d_load_pipe`` x 2  6,000   1,679 and  request register, stage control,
                               1,539      replay causes, way select, byte
                                          rotate, sign extension, bypass
``l1d_store_pipe``     none    346        store request register, stages
                                          up to the store buffer,
                                          translation check
``l1d_store_buffer``   9,000   10,129     STB_ENTRIES entries of word, byte
                                          mask, TLB index, VA[11:3] and L1
                                          way status, merge, forwarding,
                                          drain
``l1d_miss_queue``     3,000   4,067      8 entries, victim choice, L2
                                          requests, credit counter, fill
                                          sequencing
``l1d_replacement``    800     1,622      tree pseudo-LRU, 64 x 3 flops, two
                                          updates a cycle
``l1d_ahb_regs``       2,000   737        AHB-Lite slave, registers,
                                          counters, crossings, ts_alarm
                                          output flop
``l1d_sensor_if``      100     (above)    sensor capture, toggle handshake,
                                          alarm synchronizer
top level              none    252        glue between the units
total                  38,400  37,821
=====================  ======  =========  ===================================

The TLB count includes its PPN macro. It exceeds the plan because of the fill's
extra compare and the protection stamps. The run does not list the AHB
registers and the sensor interface apart, and 737 is the rest of the total. The
store pipe is a unit that the plan did not list.

The flat synthesis of the whole block in the same run gives 35,934 instances,
which are 35,912 cells and 22 macros (the 21 memories and the sensor). Of the
cells 6,534 are flops (all LVT DFFHQNx1 to x3) and 284 are clock gates. The
area is 11,698 um2 with the macros. Scan, the clock tree and hold and repair
buffers were expected to add 20 to 25%, which on the flat count gives 43,100
to 44,900 placed cells instead of the planned 46,000 to 48,000. Memories,
clock gates, synchronizers and the sensor's clock mux sit behind wrappers. The
sensor instance (``u_tsens``) connects its seven signal pins in the RTL and
has no supply pins there.

Placed size
-----------

STB_ENTRIES was set for about 48,000 placed cells (section STB_ENTRIES), and
run G placed 47,585. Every cell added since then is measured as the difference
between the placed counts of two runs, taps and fill aside, and the plan adds
these differences to the 48,000:

========  =======  ===================================================
Runs      Cells    Addition since STB_ENTRIES was set
========  =======  ===================================================
G to H4   +1,959   26 memory clock gates, scan_en's buffer tree, hold
                   buffers at the 20 ps margin
H4 to L4  +740     repair at 1.000 ns for the 1.0 GHz grade
L4 to T   -30      other changes up to run T (the alarm's bound, the
                   alarm-seen flag in the RTL, spares placed before
                   global placement), the spares aside
T         +819     39 spare groups, 741 cells and 78 ties
T to U    +3,790   hit-way registers (305 flops, 1,266 synthesized
                   cells) and their repair
plan      55,278   48,000 and the additions above
========  =======  ===================================================

The counts are sign-off's placed cells, and run T's is make slvt-share on its
final netlist, the measure that gives sign-off's count on runs M and U. The
plan is therefore about 55,300 placed cells. Release 1.4's layout (runs U and
V) places 54,863, 0.8% below it, because run G came out 415 cells short of
48,000.

Load pipeline
=============

A load takes 4 cycles from pin to pin. A request on the pins in cycle 0 gives
its response on the pins in cycle 4, driven from flops.

=====  =====  ===============================================================
Stage  Cycle  Work
=====  =====  ===============================================================
R      0      Request sampled into flops beside the notch-edge pins.
A      1      CAM search of the registered VA on the pipe's own search port,
              with the match lines registered beside the pipe's tag copy.
              Tag macro read. Bank arbitration, with each bank's row and
              the banks each pipe won registered beside the way clusters.
              Store-buffer word compare.
T      2      Tag vectors AND-OR the registered match lines into four way
              hits, which enable the data macro of the hit way in the won
              bank. That macro is read at the end of the cycle.
              Store-buffer index compare and data select, miss-queue and
              fill compares.
F      3      Bank select inside each way cluster and way select by the
              registered way hits. Byte-wise priority of the younger
              store-buffer entry, the draining head, the fill register and
              the array, then byte rotate by VA[2:0], size and sign
              extension, into the response flops beside the pins.
=====  =====  ===============================================================

The CAM search sits in A, one cycle ahead of the tag read. This splits the
cycle that would otherwise hold the TLB read, tag read, AND-OR hit and way
select at the match-line registers.

The store-buffer data are selected in T, where the plan had them in F. With
the select in F, a store merging at the end of T could tear a load of the same
cycle and break the rule that a store accepted in the same cycle is not seen.
To keep T short, the word compare runs in A, with a bypass for the entry that
is allocated in that cycle.

A data bank has one user a cycle in stage A, in this order: fill-beat write,
store-buffer write, store lookup, pipe 0, pipe 1. Two loads on one bank and one
row share the bank. The macro accesses follow one edge later, as described
under Hit-way read below. The tag write port serves, in order, the fill's tag
write, an L2 invalidate, the victim clear of a new miss, a TLB sweep and a
flush. Sweeps and flushes therefore never make a load replay. An L2 invalidate
waits in its holding register while a fill writes its tag. The replay causes
and their priority are given in the port interface, section Replay causes.

Two hitting loads a cycle on different banks move 16 bytes a cycle, which is
14.4 GB/s at 1.111 ns and 16.0 GB/s at 1.000 ns.

Hit-way read
------------

A load reads only the data macro of its hit way. Release 1.3 and earlier
clocked all four macros of the load's bank at the end of stage A and chose the
way in T, so three of every four words read were thrown away. The bank is
still arbitrated in stage A, with the same order and the same replay
decisions, but no data macro is clocked at the end of A. The row of each bank
and the banks that each pipe won are registered beside the way clusters
instead.

- In stage T each way hit is ANDed with the pipe's registered bank and
  enables the macro of that way and bank through the clock gate in its
  wrapper. The macro is read at the end of T at the registered row.
- Two loads on one bank and one row enable the union of their hit ways. A
  load that hit no way, or that lost its bank, enables no macro.
- The store lookup in pipe 1's slot reads the old word of its hit way in the
  same way.
- In stage F each cluster selects each pipe's bank, and each pipe selects its
  hit way by the way hits registered at the end of T. Both selects are AND-OR
  gates driven by one-hot flops.

Every write into the data arrays lands at the end of the cycle after the one
in which it takes its bank in stage A, one edge later than in release 1.3.
That edge is the stage-T edge of the loads that lost the bank to the write,
and these loads read nothing, so no macro is read and written at one edge.
The replay rule of stage A therefore stays as it was. A load also sees the
same array contents as before, because every write that took its bank before
the load's stage A has landed by the load's read, and no later write has.

The table gives the schedule for a load in stage A in cycle k, a fill whose
beat 0 is on the pins in cycle p, and a drain write granted in cycle w. An
edge is named by the cycle that it ends.

=================================  ===========  ==============  ===============
Access                             Bank taken   Data macro      Tag macro
=================================  ===========  ==============  ===============
load or store lookup               k            read at k+1     read at k
fill beat 0, on the pins in p      p+1          written at p+2
fill beat 1, on the pins in p+1    p+2          written at p+3  written at p+2
drain                              w            written at w+1
=================================  ===========  ==============  ===============

We worked through each case as follows.

- Fill beats. Loads in stage A in cycles p+1 and p+2 lose their bank to the
  beats and read nothing at the edges of the writes. A load in A in cycle p
  reads at the end of p+1, before beat 0 lands. The fill bypass still
  compares the fill register with the loads in stage T, so the loads that
  take bytes from the fill register, and the bytes they take, are as before.
- Tag write. The tag vector is still written with beat 1 in the fill
  register, at the end of p+2. A load that reads the new tag is in stage A in
  p+3 or later and reads its data at the end of p+4 or later, after beat 1 has
  landed. The load in A in p+2 reads the tag at the edge that writes it, but
  it has lost its bank to beat 1.
- Drain. The entry is released at the end of w at the earliest, or later if
  its L2 write is still waiting, and its word lands at the end of w+1. A load
  or lookup in stage A in cycle k < w is in stage T no later than w, while the
  entry is still held, and forwards from it. Its read at the end of k+1 sees
  the old word. One in A in w loses the bank if it reads the drained word.
  One in A in k > w reads at the end of k+1, after the word has landed. No
  write to a load's macro can land between its tag read and its data read,
  since such a write would have taken the load's bank.
- Store lookup. It is treated as a load and forwards from the draining head
  only. A lookup that loses its bank to a fill beat or a drain is retried as
  before.
- L2 invalidate, victim clear and TLB sweep. These write tags only. Way
  records still see a clear one cycle late, so a drain granted in the cycle
  after the clear now lands two edges after it, in a line that is invalid.
  The first beat of a new fill of that set and way lands no earlier than five
  edges after that (read sent four cycles after the allocation at the
  earliest, beat 0 on the pins one cycle after the read).
- Core reset. The write enables, the banks won and the bank selects are
  reset at the first edge with core_rst_n low, so no data macro is clocked at
  a later edge of the reset, except through the test enable of its clock
  gate. A write that took its bank in the cycle before still lands at that
  first edge. The tags are cleared after the reset, so the contents of the
  data arrays do not matter.

=====================  =======  ===========  ================================
Register               Flops    Loaded       Content
=====================  =======  ===========  ================================
bank row               4 x 7    end of A     drain row, else the winning
                                             read's row
fill beat and row      256 + 7  end of A     the beat in the fill register
drain word             64       end of A     the granted drain's word
write enables, each    4 x 5    every cycle  fill into the way, drain into
cluster                                      each bank
banks won, each        4 x 8    every cycle  banks won in A by pipe 0 and
cluster                                      pipe 1, for T
bank selects, each     4 x 8    every cycle  the same bits a cycle later,
cluster                                      for F
way hits, each pipe    2 x 4    end of T     the four way hits, for F
=====================  =======  ===========  ================================

A fill beat has a row register of its own because a drain into another way
may take one of the beat's banks in the same cycle. The cluster registers are
copied into each cluster, so that every enable and select comes from a flop
beside its macros. The flops that held each pipe's selected word for F (2 x
64), the stage-T bank selects (2 x 4) and the way-hit flag and way number (2 x
3) are gone, which leaves 305 flops more than release 1.3. ``make synth``
counts 7,317 registers and 39,803 cells, against 7,012 and 38,537 for
release 1.3's RTL with the same script.

The stage-A enable rule reads the bank alone, so a misaligned load or one
without read permission that hits a way still reads its macro. This costs
power only, and keeps the fault conditions off the enable path.

What the ports show does not change: which loads hit, replay and with which
cause, the bank order, the latency of 4 cycles, two hitting loads a cycle, and
every rule of the Toliara-L1D port interface, section Ordering. The reference
model and its trace checker model the ports alone, so they are unchanged. The
pipeline model and a testbench of its own check this read (section
Verification).

Store pipe and store buffer
===========================

A store passes R and A like a load and uses the CAM's third search port. A TLB
miss or a write fault replays it. All other stores are committed.

- A store merges into an entry that holds its word and has not begun to drain,
  or else takes a new entry. The memory model is weak, and a merged store can
  become visible before an older store to another word.
- The buffer writes whole words, because the data macros have no byte mask. A
  new entry therefore borrows one slot of load pipe 1 (ld1 is not ready in
  that cycle) to read the tag and, on a hit, the old word. The slot wins its
  bank over ld0 and is retried when a fill beat or a drain write takes the
  bank. Bytes that were not stored come from the youngest older entry for that
  word, draining ones included, else from the array. An entry does not drain
  before its old word is merged. Two lookup slots never fall in consecutive
  cycles.
- The entry records the way that the lookup hit. When a miss chooses that set
  and way as its victim, or an L2 invalidate or a TLB sweep names it, the
  record is cleared and the store goes to the L2 only.
- The same holds for a lookup in flight, between its tag read and the
  recording of its way. A victim choice, an L2 invalidate or a sweep that
  names the set and way (or the TLB index) that the lookup hit makes the
  lookup record no way. That store then goes to the L2 only, with its own
  bytes, and never writes the L1. A flush counts as naming every set and way.
- Way records and lookups in flight see a tag clear one cycle late, which
  keeps the victim choice off long paths. A drain write in that cycle can only
  reach a line that is already invalid and not yet refilled. The no-allocate
  mark of a miss is not delayed.
- Forwarding compares a load's TLB index and VA[11:3] with all entries, and
  each byte takes the youngest matching entry, else the array.
- Draining goes oldest first, one entry at a time, which sustains about one
  store every 5 cycles. Only the head drains, so a lookup or a load forwards
  from at most the head and one younger entry for its word.
- A draining entry reads its PPN, sends an L2 write with the merged byte mask
  when a credit is free, and writes the whole word into its way if it still
  has one. The L2 write may go first. The entry is released in the cycle in
  which its L1 write takes its bank, or later while the L2 write waits, and
  the word lands in the array at the end of the next cycle. Every load or
  lookup that reads the array before that edge is in stage T while the entry
  is held, so it forwards from the entry (section Hit-way read).
- ``st_req_ready`` is high when the free entries, less the stores accepted in
  that cycle or in A or T, number at least 2.

Fences use ``st_sb_empty``. It is high only when no accepted store is in the
pipe, in the buffer, or sent to the L2 and not yet acknowledged. Each
``l2_store_ack`` pulse acknowledges one write, in any order, and a counter of
unacknowledged writes feeds the flag. The flag comes from a flop that sees the
store handshake, so it is low in the cycle after an accepted store. It is 1
in reset.

STB_ENTRIES
-----------

STB_ENTRIES may be set from 12 to 24, and is chosen so that the routed block
comes nearest to 48,000 placed cells (taps and fill aside, as sign-off counts
them). We set it from measured figures:

=========================================================  ==========
Figure                                                     Value
=========================================================  ==========
synthesized cells at 16 entries                            36,241
synthesized cells at 20 entries                            38,097
synthesized cells per entry, (38,097 - 36,241) / 4         464
routed cells at 16 entries (first whole sign-off)          44,887
routed cells per synthesized cell, 44,887 / 36,241         1.24
routed cells per entry, 464 x 1.24                         575
entries to add, (48,000 - 44,887) / 575                    5.4
=========================================================  ==========

Sixteen plus five gives STB_ENTRIES = 21 (about 47,760 cells expected), which is
nearer than 22 (about 48,340). A trial layout at 21 entries routed 47,585
cells. STB_ENTRIES is 21 in the RTL, and the testbench runs with it. The
cells added since are listed in section Placed size.

Misses, fills and invalidates
=============================

- A load miss allocates a miss-queue entry unless its line is already
  pending. One miss is allocated a cycle, and pipe 0 goes first. The queue is
  searched for the pending line and ways while the load is in T, and the
  registered result is corrected for the miss allocated in that cycle. An
  entry freed in between still counts as pending, which can cost one replay.
- The victim is the set's pseudo-LRU way among the ways with no fill pending.
  The queue never holds two entries for one set and way, and a miss that finds
  all ways pending replays with conflict. The victim's tag is cleared at
  allocation, so the way can be overwritten safely.
- Pseudo-LRU updates land one cycle after the access, to keep the miss
  allocation off the row enables. The victim choice excludes pending ways by
  itself, so a stale row costs no correctness. Pseudo-LRU does not prefer
  invalid ways, so after a flush or an invalidate a miss may evict a valid
  line.
- The entry reads its PPN and sends the L2 read when a credit is free. Credits
  start at L2_CREDITS after reset, and reads and writes share them, taking
  turns when both wait. The PPN requester and the read candidate are chosen a
  cycle ahead, from the entries that will be waiting.
- A miss's L2 read is held while any unsent store-buffer entry matches its
  line, or a store is entering the buffer for it in that cycle, whatever the
  entry's age. The fill then carries the store, because the L2 serves one
  line's requests in order. The hold is registered, and a store landing in the
  candidate's cycle is matched by set alone, which may delay a read by one
  cycle. A held read blocks the other ready reads until its store drains. This
  costs performance only and does not deadlock.
- A store that lands in an entry for the line (new or merged) in the cycle the
  read is sent or later, up to and including fill beat 0, marks the miss
  no-allocate. Its fill ends the miss but is neither installed nor forwarded,
  because the store may already have drained and the fill's bytes are older
  than it.
- Fill beats are registered, take all four banks in the next cycle, and are
  written into the four banks of the victim way at the end of the cycle after
  that, from a second beat register. The tag vector (the one-hot TLB index) is
  written into both copies in the cycle in which the second beat takes the
  banks, one edge before that beat's data land, unless the miss was marked
  no-allocate (also by an L2 invalidate of its set and way, by a flush that
  clears its set, or by the eviction of its TLB entry).
- A miss entry stays two cycles after its fill's tag write, so loads that
  read the old tag replay with line miss instead of allocating a duplicate.
- ``l2_inv`` writes a zero vector into both tag copies at its set and way,
  clears the matching store-buffer way records and lookups, and marks every
  outstanding miss to that set and way no-allocate, even one whose read is
  still held. The L2 may invalidate a way whose fill is still in flight, and
  without the mark that fill would install a line the L2 no longer records.
- A flush writes zero vectors into all 64 sets of both copies through the
  tag write port at the lowest priority.

TLB fill and sweep
==================

The TLB takes an operation into a holding register while ``tlbf_ready`` is
high. The steps are:

1. Find the entries to remove. A fill always runs both searches: every valid
   entry with the same VPN and a matching ASID (global entries included, and
   every ASID when the fill is global), and each valid entry with the same PPN,
   which reads the 32 PPNs through the macro's read port in 32 cycles. The
   round-robin victim is removed only when neither search named an entry and
   all 32 entries are valid. The invalidate operations name their entries by
   VPN and ASID (ignoring tlbf_global), by ASID, or all, and never read PPNs.
2. Clear each named entry's valid bit at once, so no new access matches it.
3. Wait DRAIN_CYCLES = 4 cycles, counted once after the operation's last
   clear, until all accesses that matched before the clear have left F. Then
   wait until ``index_busy`` is low for the index. It covers loads and stores
   in T and F, every store-buffer entry from its creation (its lookup
   included) and the miss-queue entries. These drain while the PPN is still in
   the macro. ``evict_pending`` marks the misses in flight through the index
   no-allocate.
4. If the entry is marked as referenced by a tag, sweep it. 64 masked writes
   through the tag write port clear its bit in all four ways of both copies,
   with no read. A vector that becomes zero is an invalid line. Referenced
   entries are swept one at a time, lowest index first, and the others retire
   as soon as their index is free.
5. For a fill, write the CAM fields and the PPN macro into the first invalid
   entry, set valid, clear the referenced mark, and raise tlbf_ready.

An entry written by a fill is protected against removal by another fill's
same-PPN search until a load has hit through it, or PROTECT_CYCLES = 512
cycles have passed. A fill that finds a protected entry waits before clearing
it, and the protected entry stays valid, so its own loads can still hit and end
the protection. The VPN search, the invalidates and the round-robin victim
ignore protection. Without it, two VAs of one PA that the walker fills in turn
could evict each other before either load hits, and the pair would livelock.
A hit through the entry by any load ends its protection, so the pair
progresses, but a load whose line fills more slowly than other loads through
the same page can lose its entry at each same-PPN fill while those loads go
on.

We know of one weakness. A ``tag_ref_set`` that arrives after the entry's
index has left ``index_busy`` would be lost, and the entry would retire
without a sweep. The design relies on the miss queue marking misses in flight
no-allocate from ``evict_pending``, so no such fill writes its tag.

Memories
========

=================  =====  =============  ==========  =======================
Macro              Count  Size (um)      IR power    Use
=================  =====  =============  ==========  =======================
fakeram7_128x64    16     16.72 x 21.60  1.4 mW      data, way w bank b
fakeregfile_64x64  4      8.36 x 28.00   1.6 mW      tags, 2 copies x 2
fakeregfile_32x46  1      6.08 x 16.80   0.8 mW      PPN[29:0], attributes
tsens_14x10        1      14 x 10        0.4 mA      thermal sensor
=================  =====  =============  ==========  =======================

The power figures are estimates. The memories have only a typical timing view,
so they carry a 10% derate. The kit ships no usable behavioural model of them,
so the project's models are written from the LEF pins. A read returns data
after the clock edge and holds them until the next read. A two-port read and
write of one address in one cycle returns the old word, and the design never
relies on it. Pins are on M4 along the west edge of each macro and need about
50 ps of hold buffering (estimate).

Each memory's clock pins sit behind a clock gate in its wrapper, enabled by
the access (read and write pins apart on the register files). The Liberty
views charge 1.35 pJ on every clock edge whether the macro is enabled or not,
which made 66 of the 105 mW of the first routed block (run G). Gated, the PPN
macro runs almost never. In release 1.3 a load clocked the four macros of its
bank, so at the workload's two loads a cycle each data macro ran half the
cycles. Since release 1.4 a load clocks only its hit way's macro (section
Hit-way read), two data macros a cycle instead of eight. We expect this to
save about 14 mW at the workload at 900 MHz, which no layout of this RTL has
measured yet.

Clocks, resets and crossings
============================

===========  ==========  ====================================================
Clock        Period      Source
===========  ==========  ====================================================
core_clk     1.111 ns    port, 900 MHz at SS, 0.63 V, 100 C; 1.000 ns
                         (1.0 GHz) for the faster speed grade
fabric_clk   2.222 ns    port, 450 MHz, AHB-Lite
sensor_clk   20 ns       the sensor's clk_out pin, 50 MHz
===========  ==========  ====================================================

The three clocks are asynchronous to each other. Setup uncertainty is 30 ps,
hold uncertainty 8 ps, and derates are 5% early and late. In scan shift all
scan clocks run at 100 MHz, and sensor_clk clocks nothing.

Both resets are synchronous and active low, because ASAP7 has no scan flop with
an asynchronous reset. core_rst_n resets all core_clk logic, and chip
integration resets the L2 and core ends of the core_clk interfaces in the same
cycle. Everything in flight at the L2 end (requests, fills, credits,
acknowledgements and invalidates) is then dropped, and stores that the L2 had
not taken are lost. The message model shows that an L2 keeping its end across
the block's reset breaks the credit count. After the reset both tag copies are
cleared (64 cycles) before any ready output rises, and the TLB starts empty.
ahb_hresetn resets the fabric_clk logic. Each reset is synchronized into the
other domain, and both ends of each fabric and core handshake are held in
reset while either reset is asserted. core_rst_n is stretched by two core_clk
cycles before its synchronizer into fabric_clk, because a one-cycle core reset
was otherwise missed.

The fabric end of the AHB handshake raises request only while it sees the
acknowledge low. After a reset of its own, the core end serves a request only
once it has seen request low, because a request still held from before the
reset may already have been served. Its response register is therefore
loaded once for each request, and a read that the fabric completes before it
sees a core reset returns the value loaded before that reset. The fabric end
sees the stretched core reset before an acknowledge raised after it, so a
read waiting across the reset otherwise ends with ERROR.

The sensor's code and valid change 3 ns after the rising edge of sensor_clk and
hold for 15 ns. They are captured on the falling edge (flops on the inverted
clk_out), which leaves 7 ns of setup and 8 ns of hold margin. The next rising
edge would miss them. The inverter is one kit cell (INVx2_ASAP7_75t_L). In scan
mode a clock mux gives these flops fabric_clk. ASAP7 has no mux cell, so the
mux is an INVx1 and an AO22x2 kit cell. It can glitch while its select
changes, so scan_mode must be static. A ready flag in the sensor domain masks
code_valid around either reset.

The sensor's timing view is in ps and fF. Code and valid have a rising-edge arc
of 3000 ps from clk_out and a falling-edge arc of 8000 ps, which marks the end
of the hold window at 18 ns. Leakage is 0.252, 0.280 and 0.308 mW at the three
corners (0.4 mA times the supply). Its abstract has the outputs on M4 along the
west edge, the inputs on M5 along the south edge, M5 supply stripes for M6
straps, and obstructions on M1 to M3 over the body and on M4 except the west
pin strip.

==========================  =================  ==============================
Crossing                    Scheme             Bound
==========================  =================  ==============================
sensor code, sensor to      toggle through     code held for a sensor period
fabric                      two flops, code    (20 ns), toggle path bounded
                            sampled on the     to one fabric_clk period
                            toggle edge
sensor alarm to fabric      two-flop           one fabric_clk period from
                            synchronizer       the sensor's alarm pin
SENSOR_CTRL to the sensor   static, written    none, changed with the sensor
                            by software        disabled
AHB request, fabric to      four-phase level   address and data held until
core                        request through    the acknowledge, paths bounded
                            two flops, bus     to one core_clk period
                            held (qualified)
AHB acknowledge, core to    four-phase level   read data held until the next
fabric                      acknowledge        request, paths bounded to one
                            through two        fabric_clk period
                            flops, bus held
                            (qualified)
core_rst_n to fabric        stretched by two   one fabric_clk period
                            core_clk cycles,
                            two-flop
                            synchronizer
ahb_hresetn to core         two-flop           one core_clk period
                            synchronizer
==========================  =================  ==============================

Each crossing has a bounded delay in the constraints (a maximum delay that
ignores clock latency, with no hold check). Flush start and counter reads go
through the AHB handshake. ``ts_alarm`` leaves from its output flop in
``u_ahb_regs``.

Test
====

- Full scan. All flops are scan flops, swapped after the floorplan and
  stitched by location after global placement.
- Eight chains. Chains 0 to 6 shift on core_clk, and chain 7 on fabric_clk
  with the sensor-domain flops, which a clock mux moves onto fabric_clk when
  scan_mode is 1. Shift runs at 100 MHz. The plan expected about 5,400
  flops. The flat synthesis has 6,534, and the trial placement of 16:43
  stitched 916 or 917 into each of chains 0 to 6 and 116 into chain 7.
- No chain ends on the first stage of a synchronizer.
- Clock gating throughout. Each register group with a load enable (TLB
  entries, store-buffer and miss-queue entries, stage registers, counters,
  AHB registers) and each memory clock pin sits behind an ICG whose test
  enable is scan_en.

Spare cells
===========

The base layers carry spare cells, so that a functional fix found after
tape-out can be made in metal alone. They are placed in groups, each of which
holds every type below, in LVT as the design's flops are. The kit has no
two-input mux, so AO22 serves as one with an inverter on the select. The
design's registers have synchronous reset, made by a gate in front of D, and
the kit's scan flop has only the inverted output QN. A spare register bit with
reset is therefore a spare flop behind a NAND2 of its next value and
core_rst_n, whose QN then gives the value, 0 in reset.

==============  ==========  =====================================
Cell            Per group   Use in a fix
==============  ==========  =====================================
INVx1, x2, x4   1 each      inversion, a select's complement
BUFx2, BUFx4    1 each      repeater, hold delay
NAND2x1         2           reset of a spare flop, logic
NOR2x1          2           a clock gate's enable in reset, logic
AND2x2          1           logic
AOI21x1         1           logic
OAI21x1         1           logic
AOI22x1         1           logic
OAI22x1         1           logic
XOR2x2          1           compare, parity
AO22x1          1           two-input mux
SDFHx1          2           register, with or without reset
ICGx2           1           clock gate for spare registers
TIELOx1         2           ties for the group's inputs
==============  ==========  =====================================

- A group is 19 cells and 2 ties in three adjacent rows, 3.5 um
  across and 0.81 um high.
- The groups are planned on the floorplan's rows, before any standard cell
  is placed. The core is cut into equal cells of at most 27 um a side (9 x 5
  on this outline), and each cell that holds rows gets a group at the free
  place nearest the middle of its row length. Groups stay out of macros,
  halos, the notch and the soft blockages beside the memories' pins.
- The rows are then walked in steps of 0.5 um along their middle lines,
  outside fixed cells and hard blockages, which are all the places where a
  register's centre can end up. A place still more than 29 um from every
  group gets a group of its own.
- Every register of the block has a full group within 30 um, centre to
  centre. The grid alone keeps every row place within about 20 um.
- The count is between 1% and 2% of the block's standard cells, tap, tie,
  fill and decap cells aside. The grid of 39 groups gives about 1.4% at
  51,000 cells.
- Every input of a spare is tied to one of its group's two TIELO cells, the
  two taking alternate inputs, so that a metal change can lift any input
  from its tie. Outputs are left open. This holds for the flops' CLK, D, SE
  and SI and the clock gate's CLK, ENA and SE as well.
- Names: ``spare_g<group>_<cell>_<index>`` for the cells,
  ``spare_g<group>_tie<n>`` for the ties and ``spare_g<group>_tie<n>_net``
  for their nets.
- The groups are placed ahead of global placement and locked and kept from
  sizing, buffering and removal by every later step, so that placement and
  repair plan round them. The placement stage lists each spare's place in
  ``spare_cells.tsv`` beside the layout.

Sign-off's structure and equivalence checks take the spares with no setting of
their own: no spare output drives a net, and each tie drives spare inputs
alone, so there is no constant output, unread input or undriven net to list,
and no compared point changes.

Spare flops are in no scan chain and no clock tree, and what that costs
falls on the fix.

- Clock. A spare register takes its clock from the tree of its own clock
  domain, at a net that feeds the design's clock gates and is gated by
  nothing, never at a leaf behind another register group's gate. With an
  enable, the group's clock gate goes between that net and the flops, which
  then sit at the same depth as the design's gated registers. The tap adds
  its pins' load to that net, so the fix must time the register and repair
  hold with spare buffers.
- Reset through a clock gate. A gated register resets only if its gate opens
  in reset, so the gate's enable becomes the next-value enable or the
  inverted core_rst_n, from a NOR2 and two inverters of the group.
- Scan. A register built from spares is not scanned, so its faults are not
  covered by the test patterns. A fix may splice it into a chain in metal
  (SI from the chain's previous flop, its QN to the next SI, SE and the
  gate's SE on scan_en), which lengthens that chain by one and changes the
  patterns.
- Reach is a straight line from register to group. A route that must pass
  round a macro or the sensor, whose M1 to M4 are blocked, is longer, so a
  fix beside a macro may take the group on its own side rather than the
  nearest.

Floorplan
=========

Outline
-------

The block is an L inside a bounding box of width W and height H = W/2. The
integer execution cluster holds the north-east notch, which is W/3 wide and
H/2 high, so the L covers 5/6 of the box. The notch's inner corner C lies at
(2W/3, H/2).

The area is set by 52% utilization of the L by cells and macros:

=====================================  ======  ==========
Item                                   Count   Area (um2)
=====================================  ======  ==========
fakeram7_128x64, 16.72 x 21.60         16      5,778
fakeregfile_64x64, 8.36 x 28.00        4       936
fakeregfile_32x46, 6.08 x 16.80        1       102
tsens_14x10                            1       140
standard cells at 0.12 um2 (plan)      48,000  5,760
total (plan)                                   12,717
standard cells, flat trial synthesis   35,912  5,054
=====================================  ======  ==========

The plan's average of 0.12 um2 a placed cell is an estimate. It assumes that
about one cell in nine is a scan flop (1.35 x 0.27 um) and that the rest are
simple gates and buffers of about 0.085 um2. The flat trial synthesis (RTL as
of 16:13) has 0.141 um2 a cell before scan and repair, which is its 11,698 um2
less the 6,643 um2 that the macros have in their timing views. With the
macros' drawn area this fills 50% of the L chosen below, before scan flops and
buffers. The first placement replaces these figures.

- L area = 12,717 / 0.52 = 24,456 um2.
- Bounding box = 24,456 x 6/5 = 29,347 um2, and with W = 2H this gives
  H = 121 um and W = 242 um.

The first placement (16 store-buffer entries) measured 5,566 um2 of cells at the
floorplan, which gave 239.76 x 119.88 um at 52.3%. With 21 entries the cells
take 5,955 um2, and cells and macros 12,912 um2:

- L area needed = 12,912 / 0.52 = 24,830 um2, so H = (3/5 x 24,830)^0.5 =
  122.1 um.
- H moves in steps of 1.62 um, which keep H/2 on whole 0.27 um rows and W on
  whole 0.054 um sites. The nearest steps are 121.50 um (52.5%) and 123.12 um
  (51.1%), so we use W x H = 243.00 x 121.50 um, with C at (162.00, 60.75) um.
- The L is then 24,604 um2 at 52.5% utilization at the floorplan. The two
  notch edges are 81.00 um and 60.75 um long, and the leg south-east of C is
  81.00 x 60.75 um. The outline is fixed at RTL freeze.

Pins
----

Pin counts follow from the port list. Pins on the edges that face east or
west are on M4, and pins on the edges that face north or south are on M5, both
with 0.048 um tracks.

====================================  ====  =================================
Edge                                  Pins  Ports
====================================  ====  =================================
notch, facing east (x = 160, 60 um)   265   ld0 (122) from 3 um above C, then
                                            store (127) and context (16)
notch, facing north (y = 60, 80 um)   225   ld1 (122) from 3 um east of C,
                                            then TLB fill (103)
south (240 um)                        394   L2 request, fill, invalidate,
                                            credit and store ack
west (120 um)                         137   AHB-Lite, ts_alarm, clocks,
                                            resets, scan
====================================  ====  =================================

The load pins lie within about 40 um of C, at about 0.25 um pitch. Each output
comes from a flop beside its pin, and each input goes into one.

Placement
---------

Drawn to scale, with one character for 4 um across and 10 um down. C is the
notch's inner corner.

::

    120 +----------------------------------------+
        |AHB             way-0     tag0   CAM    |
        |regs,           cluster   copy0      st | < st, ctx
        |sensor if       (2 x 2)   match0        |
        |                                     R0 | < ld0
        |clk                                  F0 | < ld0
        |                               mux0     |
     60 |                                        C-------------------+
        |                            mux1 F1  [S] R1      tlbf regs  |
        |           way-1         way-2           tag1    way-3      |
        |           cluster       cluster         copy1   cluster    |
        |           (2 x 2)       (2 x 2)         match1  (2 x 2)    |
        |miss PPN                           store                    |
        |queue               fill           buffer                   |
      0 +------------------------------------------------------------+
        0         40        80        120       160       200      240 um
          west: AHB, clocks, scan      south: L2      ld1, tlbf: notch edge

- The sensor S is placed R0 with its north-east corner on C, which lies on
  the 0.048 um grid. It has a 3 um
  placement halo on all four sides and routing blockages on M1 to M4 over it.
  Load pins and their registers start 3 um from C.
- Both load muxes and F stages wrap round the sensor on its west and south
  sides, within about 25 um of C, next to their output pins.
- The data macros form four way clusters of 2 x 2 (banks 0 to 3). Each
  cluster is two columns with their pins facing a 6 um bank-select channel,
  which runs towards C. The west column is mirrored. A cluster measures about
  40 x 44 um with 1 um halos.
- Way 0 lies north-west of C, ways 1 and 2 south-west of it, and way 3 in
  the leg, with tag copy 1 and the ld1 and TLB fill registers. From the
  sketch, the channel ends lie about 50 um (way 2), 70 um (way 3), 90 um (way
  0) and 110 um (way 1) from C along the wires (estimates). Each cluster sends
  two 64-bit words towards C, one per pipe, so 512 wires converge there on M5
  to M7 over the macros.
- The CAM sits just north-west of C next to the ld0 pins, with tag copy 0
  beside it and tag copy 1 south-east of C. Each pipe's match registers sit
  beside its tag copy, so the registered match lines run at most about 40 um.
- The store buffer lies south-west of C, between the muxes (forwarding) and
  the south edge (drain). The miss queue, the PPN macro and the fill registers
  lie along the south edge.

Power
=====

- The block takes the core's M8 and M9 mesh over its area and has its VDD
  and VSS pins on M9. M1 to M7 carry signals and the local grid, with M1 and
  M2 rails and straps on M5 to M7.
- M8 and M9 carry a strap of each rail every 5 um, 1.5 um wide, the widest
  that the 1 um spacing of wide straps allows at that pitch.
- Every memory has its own straps up to the mesh: M5 every 2.16 um across its
  M4 supply stripes, M6 every 4.32 um and M7 every 5.4 um. The core's M7
  straps, 10.8 um apart, can miss a narrow register file altogether.
- The sensor has its own M6 and M7 straps up to the M8 mesh.
- Static IR is judged at the workload's power, with feed points at the chip's
  bump sites on M9. Until the core gives its bump map we assume a 50 um
  lattice per rail, 13 bumps a rail over the L. The VDD lattice has a bump
  5 um east and 8.5 um south of C, the VSS lattice one 7.5 um west and 5 um
  north of it, so both lie within 10 um of C and a VDD bump stands 18 um from
  the nearest VSS bump. A bump's 8 um pad feeds the M9 strap of its rail
  under it at five points over 6 um.
- The limit is 2.5% a rail (17.5 mV at the nominal 0.7 V), and 1% (7 mV) at
  the sensor's VDD and VSS pins, which get dedicated straps. The drop at C is
  reported as a separate figure.
- Estimated power is 29.6 mW in the memories and 30 to 50 mW in the logic, so
  the grid is sized for 80 mW (114 mA, 3.3 W/mm2 over the L). The tag macros
  (6.8 W/mm2), the CAM and both muxes surround the sensor.

Release 1.3 drew 71.35 mW at the workload at 900 MHz and 75.60 mW at 1.0 GHz
(sign-off of run R), of which the memories took 62.3 and 65.6 mW. Of the
memories' share, 29.9 mW are the fixed per-instance estimates of the
specification's limits. The rest is the clock-pin energy of the memory views,
1.35 pJ an edge, about 2.4 mW for a pin clocked every cycle at 900 MHz. With
each load clocking the four data macros of its bank, eight data macros ran a
cycle (about 19 mW), the four tag macros about 10 mW, and the standard cells
about 9 mW. Reading the hit way alone clocks two data macros a cycle, which
should save about 14 mW at 900 MHz. The goals of release 1.4 are 60.6 mW at
900 MHz and 64.3 mW at 1.0 GHz, 15% below release 1.3, as goals of the
project's own sign-off configurations.

In a hierarchy the drops of the levels add. This block's 2.5% is its share.
It is measured from ideal sources at the feed points on M9 down to the cell
pins. The drop from the bumps through the core's M8 and M9 mesh to those
points belongs to the level above and must fit in the rest of the chip's
budget.

Timing
======

All figures are at SS, 0.63 V and 100 C. They are estimates until the first
placed timing run.

Stage budgets
-------------

A core_clk stage has 1,111 - 30 = 1,081 ps, and the 5% derate leaves
1,081 / 1.05, about 1,030 ps of path. At 1.000 ns the same gives about 924 ps,
and at 0.909 ns about 837 ps.

========  =====  ==============================================================
Stage     Total  Path (ps)
========  =====  ==============================================================
A, CAM    455    clock-to-Q 80, fan-out of a VPN bit to 32 entries 95, XNOR
                 45, 53-input AND 110, match driver and wire 100, setup 25
A, array  595    flop to the row and enable registers beside a cluster up to
                 150 um away, with arbitration, 350 to 570, setup 25
T         595    tag macro clock-to-out 218 + 10% = 240, AND-OR of 32 match
                 lines 150, way hit with the won bank to the data macros'
                 clock gates and chip enables up to 150 um away (pipe 1's
                 tag copy to way 0) 150, macro setup with derate 55
F         790    data macro clock-to-out 240, bank select in the cluster by
                 flops 50, wire from the farthest cluster to C 100, then way
                 select, bypass, rotate, sign select, fan-out to 56 bits and
                 setup 400
========  =====  ==============================================================

SLVT is allowed in the CAM. F is the longest stage since release 1.4, and it
leaves about 130 ps at 1.000 ns. The macro address, row and write data come
from flops in T, so they have the whole cycle. The store-buffer word compare
is in A, and the index compare, which starts from the registered match lines,
and the data select finish in T.

The synthesis of ``make synth``, with ideal clocks and wires estimated from
fan-out, at 1.000 ns, gives these slacks on the new paths: +157 ps from a
data macro to the response flops, +125 ps from the way-hit flops to the
response flops, +244 ps to a data macro's clock gate and +120 ps into the
row and enable registers. Release 1.3's RTL gave +51 ps into a data macro's
address in the same synthesis. These are estimates before any layout.

Cluster reach
-------------

Stage F runs from a data macro through the cluster's bank select, along the
wire from the cluster to the load muxes round C, and through the way select,
bypass, rotate and sign select into the response flops. The wire is the only
part that grows with the floorplan. Its length is bounded by the reach, the
straight line from C to the nearest macro edge of a cluster, which make
check_floorplan measures for each way. The reach limit of an outline is the
time left in the stage budget after the fixed parts of F, divided by the
delay per um of a repeated wire.

The fixed parts and the wire's delay were measured in run CR1, the standard
block routed at 0.909 ns and timed at SS on the flow's extraction. The fixed
parts come from the F path of way 2, the nearest cluster, into load pipe 1,
whose select gates lie close together. Its own wires stay in the fixed parts,
so the limits err short by about way 2's reach. Measured delays carry the 5%
derate and are divided by 1.05 for the budget, except the macro's, whose 10%
derate the budget keeps.

========  ========  ==================================================
Timed     Budget    Part of stage F (run CR1, SS), ps
========  ========  ==================================================
239.8     239.8     data macro clock-to-out, 218 ps view and 10% derate
108.3     103.1     cluster select (AO32, AO221)
388.4     369.9     way select, fan-out to the byte lanes, bypass,
                    rotate, sign select and setup
736.5     712.8     fixed parts
1.181     1.124     repeated wire, per um
========  ========  ==================================================

The wire's figure is the median over the 254 single-load repeater stages of
60 um or more in run CR1 (82 um long on average), stage delay over the
Manhattan distance from repeater to load. Its quartiles are 1.027 and
1.479 ps/um. A routed wire is at least as long as the straight reach.

=============================  ========  ======  ========  =====  ===============
Outline                        core_clk  Budget  For the   Limit  Farthest
                                                 wire             cluster
=============================  ========  ======  ========  =====  ===============
standard, 243.00 x 121.50 um   0.909 ns  837     124.3     110    way 1, 89.6 um
derivative, 233.28 x 116.64    1.111 ns  1,030   316.7     281    way 3, 101.2 um
=============================  ========  ======  ========  =====  ===============

Times are in ps and limits in um, rounded down. The farthest clusters are
those of runs CR2 and CR3, placed with these limits. The standard layout is
closed at 0.909 ns, its fastest grade, and keeps 20 um of its limit. At the
upper quartile of the wire's delay its limit would be 88 um, below way 1. No
point of the derivative's die lies more than 167 um from C, so at 900 MHz
stage F does not bound its floorplan. Each configuration's flow settings give
the check its limit (CLUSTER_REACH_UM).

The limit bounds the floorplan and not where placement puts the select gates.
In run CR1 the worst F path comes from way 3, 41.2 um from C, with +24.7 ps at
0.909 ns. Its bank select was placed west of C, 85 um or more from its macros,
and its way select at x = 86 to 96 um, so its data travel more than 200 um.
That path is left to timing sign-off. From the way select on, way 3's path
into load pipe 1 is way 2's. Its extra 137 um of wire ahead of that point cost
75.8 ps (0.55 ps/um), so the median repeater stage is the slower measure and
the limits err short.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, so insertion
delay cancels. Only a port register's distance from the mean counts, and it is
at most 30 ps on ASAP7. The inside budget is the period less the outside
budget and 30 ps of uncertainty, divided by 1.05 for the derate, less 30 ps.

==========================  ==========  =======  =======  ===================
Ports                       Clock       Outside  Inside   Planned path
==========================  ==========  =======  =======  ===================
load, store, context in     core_clk    450      571      pin to R flop, 100
load, store out             core_clk    555      471      flop to pin, 135
TLB fill in                 core_clk    500      523      pin to holding
                                                          register, 100
L2 in and out               core_clk    610      419      pin to flop or flop
                                                          to pin, 135
AHB-Lite in and out         fabric_clk  1,000    1,105    flop to pin, 135
ts_alarm out                fabric_clk  555      1,530    flop to pin, 135
==========================  ==========  =======  =======  ===================

Vt policy
---------

Flops and clock buffers are LVT. SLVT is used only where timing needs it, at
most 32% of cells, counted from the final netlist. RVT is used where slack
allows. The flat trial synthesis has 21.7% LVT, 76.6% RVT and 1.7% SLVT cells.

Repair picks SLVT for speed at every stage, and keeps it where routing has
left slack. After detailed routing, a Vt recovery stage therefore swaps SLVT
cells to their LVT twins, which have the same footprint and pins, so the
routing stands. It takes the cells with the most setup slack first and stops
where the extracted layout would fall below 20 ps of setup at the slow corner
at either speed grade, below 5 ps of hold, or would gain a slew or
capacitance miss.

Speed grade 1.1 GHz
-------------------

Release 1.6 adds a third speed bin of the same die, core_clk 0.909 ns
(1.1 GHz) at SS, 0.63 V and 100 C. Bins are parts of one die sorted at test,
so one layout is closed at 0.909 ns and signed off at 1.1 GHz, 1.0 GHz and
900 MHz. Everything else is as for the other grades, and the register-file
derivative stays a 900 MHz part.

A stage has 909 - 30 = 879 ps, and the 5% derate leaves about 837 ps of
path. The neighbours keep their share of each port path in ps, so every
inside budget loses 91 ps against 1.0 GHz and 202 ps against 900 MHz:

==========================  =======  =============  =============
Ports                       Outside  Left in cycle  Inside budget
==========================  =======  =============  =============
load, store, context in     450      459            379
load, store out             555      354            279
TLB fill in                 500      409            331
L2 in and out               610      299            226
AHB-Lite in and out         1,000    1,222          1,105
==========================  =======  =============  =============

The inside budget is computed as in the port budget table above. AHB-Lite
stays on fabric_clk.

RTL changes were planned only for paths that placement and sizing could not
close. The layout of releases 1.4 and 1.5, closed at 1.000 ns and timed at
0.909 ns in run AB, missed by up to 67.6 ps, in the L2 inputs with logic ahead
of their first flop and into the data macros' enables. A raw capture of the
credit and the fill id, and a copy of the write-data registers in each way
cluster, were the prepared fixes. The first layout closed at 0.909 ns (run AA)
met every path with the RTL unchanged, because synthesis, placement and
repair then work against the shorter period from the start. The layout of
release 1.6.1 (runs AF to AH) was built again after the AHB core end's mend,
with scan_en's cross-clock pairs cut in the layout constraints:

==================================================  =======  =======  =======
Path at SS, 0.909 ns, ``make path_report``          Run AB   Run AA   Run AH
==================================================  =======  =======  =======
``l2_req_credit`` to the credit counter             -67.6    +28.6    +33.1
``l2_fill_id`` to the fill register                 -65.8    +21.7    +26.4
``l2_fill_valid`` to the fill register or its gate  +4.2     +12.1    +29.7
L2 invalidate to the tag holding register           +18.5    +27.9    +27.8
miss queue to the store buffer's send hold          -57.9    +26.4    +31.1
T, tag macro to a data macro's enable               +55.8    +78.9    +102.3
F, data macro to the response flops                 +5.3     +35.7    +60.2
row and enables into the data macros                -51.3    +23.7    +32.8
second beat and drain word to the write data        +67.3    +131.9   +148.8
==================================================  =======  =======  =======

So the ports show exactly release 1.5's behaviour at every grade. A request
that waits for a credit returned in cycle c is still on the pins in cycle c+2,
a fill beat still takes its
banks in the cycle after it is on the pins, ``l2_inv_ready`` is made as before,
and no write moves by an edge, so the pipeline model's proof of the hit-way
schedule stands unchanged.

The worst path of run AH is ``l2_fill_data`` into the fill register (+22.5 ps),
an L2 input whose budget leaves the least inside the block. Before the Vt
recovery the layout had 11.81% SLVT cells and +22.3 ps in the flow's timing,
and the recovery stopped at its 20 ps margin with 0.85% SLVT. On run AA the
fill register's clock gate enable from ``l2_fill_valid`` was the worst path,
because the gate takes its clock about 150 ps ahead of the mean register
arrival that the port budget counts from and its enable setup is 52 ps.

Verification
============

The specification and a Python reference model come before the RTL. The model
predicts the data of each hit from the ordering rules of the port interface,
and its trace checker reads the ``TRACE`` lines that the testbench prints.
Two Murphi models check the protocols, and the testbench checks the RTL.

Model checking
--------------

Both models are checked at the smallest size at which requests collide, and
both run outside continuous integration.

- The message model holds one set of the L1 (2 ways, 2 lines, 2 miss entries,
  2 store-buffer entries, 2 credits), the L2 channels, and an L2 that keeps
  memory and a record of the line in each L1 way.
- The pipeline model steps one clock per rule through the TLB sequencer, the
  tags, one bank of the data array with release 1.4's hit-way read, load pipe
  0, the store pipe and its lookup slot, the store buffer, one miss entry with
  its two fill beats, and ``l2_inv``. It has 2 TLB entries, 2 pages, one set of
  2 ways with 2 rows of 2 bytes, a second set that only takes fills into the
  same macros, and 2 store entries. A run has three requests, of which one may
  be a TLB fill.

They check one copy of a line, one TLB entry per VPN and per PPN, load data,
the meaning of ``st_sb_empty``, credit conservation, and progress to idle. The
pipeline model also checks that no data macro is read and written at one
edge, that a filled line holds both beats, and that a line holds the latest
store to every word that no store in flight still holds. Each design review
fix is a switch in its model. A model must pass with all fixes in and give a
counterexample with each fix turned off. Each row is one run with 4 threads,
and every run gave the expected result. The message rows are from the run
before the pipeline model took in the data path, and the pipeline rows from
one later run of ``make model``, in which the message model gave the same
results. For a run with a fix turned off the table gives the fault found. Each
finding before P1 has a case in the review run of the testbench. Each P1 run
has its case in the hit-way testbench: FIX_WRITE_AT_T_EDGE in fill_collision,
FIX_LOOKUP_AT_T_EDGE in lookup_fill, and FIX_SECOND_BEAT_REGISTER in
fill_collision and install, which read the filled line back whole.
FIX_FORWARD_DRAINING, run again with the delayed drain write, is case O1 of
the review run.

========================  =======  =========  =====  ==========================
Run                       Finding  States     Time   Result
========================  =======  =========  =====  ==========================
messages, all fixes       all      4,432,606  240 s  pass
FIX_STORE_HOLD            O2, R1   80,057     0.7 s  fill installs a line
                                                     without a younger store
FIX_FORWARD_DRAINING      O1       640,909    7.1 s  lookup misses a draining
                                                     entry's byte
FIX_VICTIM_PENDING        L3       16         0.0 s  two misses on one set and
                                                     way
FIX_WAY_STATUS_AT_VICTIM  L1       397,957    4.4 s  drain writes a victim way
                                                     between the beats
FIX_FENCE_ACK             R3       257        0.0 s  st_sb_empty high before
                                                     the write is visible
FIX_RESET_BOTH_ENDS       L4       68         0.0 s  credits restart while the
                                                     L2 holds a read
FIX_L2_LINE_ORDER         O2       1,622      0.0 s  L2 serves a read before
                                                     the older write
FIX_INV_NO_ALLOCATE       I1       1,231      0.0 s  fill installs a line the
                                                     L2 invalidated
pipeline, all fixes       all      335,972    65 s   pass
FIX_EVICT_DRAIN           O3, L2   6,874      0.1 s  a miss allocated after the
                                                     check installs a tag for
                                                     the rewritten TLB entry
FIX_SLOT_PRIORITY         O5       251,955    6.5 s  whole-word write without
                                                     the old word
FIX_BOTH_SEARCHES         R2       46,646     1.0 s  two entries with one PPN
FIX_LOOKUP_KILL           R4       308,240    9.0 s  drain writes the other
                                                     page's line
FIX_WRITE_AT_T_EDGE       P1       114,239    2.7 s  a fill beat of another set
                                                     lands at a load's T edge
FIX_LOOKUP_AT_T_EDGE      P1       106,710    2.3 s  beat 1 lands as a lookup
                                                     reads at its A edge
FIX_SECOND_BEAT_REGISTER  P1       6,327      0.1 s  row 0 takes beat 1's
                                                     words
FIX_FORWARD_DRAINING      O1       176,358    5.5 s  lookup misses a draining
                                                     entry's byte, and the
                                                     line keeps a stale byte
========================  =======  =========  =====  ==========================

I1 is the invalidate case that the message model added to the design review.
P1 is the review case of release 1.4's hit-way read.
Writing the models forced these decisions, each stated in its section above:

- a store landing in an entry up to fill beat 0 marks the miss no-allocate,
  and an invalidate marks every outstanding miss to its way (Misses, fills and
  invalidates),
- the L2 may serve different lines out of order (Organization),
- a drain's L2 write may go first, and its L1 write frees the entry (Store pipe
  and store buffer),
- the L2 end is dropped at a core reset, losing stores the L2 had not taken
  (Clocks, resets and crossings),
- the bank order, the retry of a lookup that loses its bank and the fill's
  priority on the tag port (Load pipeline), and the extent of ``index_busy``
  (TLB fill and sweep).

The hit-way read of release 1.4 forced these:

- every data-array write (fill beat, drain) lands at the end of the cycle
  after its bank slot, the T edge of the loads that the slot made replay, and
  a fill beat is therefore written two cycles after it is registered, from a
  second beat register,
- the store lookup reads only its hit way, at the end of T like a load,
  because a read at the end of A would meet a write whose slot was in the
  cycle before,
- a drain's entry is still freed in its slot, because a load or lookup that
  reads the array before the write lands is in T by the slot cycle and
  forwards from the entry, and a drain with no way takes no slot,
- the tag stays with beat 1's slot, so a load that reads the new tag reads
  the data after beat 1 has landed, and the miss entry is held until then,
- the fill bypass compares the first beat register only, so the loads that
  hit by bypass or replay with line miss are those of release 1.3,
- a load whose way is cleared at the edge of its tag read keeps its hit and
  reads the old line at the end of T, while a lookup in that case drops its
  hit.

What the models leave out falls to the testbench.

- The message model leaves out stores of a whole word, more than one word per
  line, writes by other cores, more than one invalidate or unacknowledged
  write in flight, the PPN read, the TLB, the store ready rule, and more than
  one core reset in a run.
- The pipeline model leaves out stage R, pipe 1 as a load pipe, the second tag
  copy, three of the four banks, accesses to the second set other than its
  misses, more than 2 rows and 2 bytes of a line, the miss of a load that
  loses its bank, the one-cycle delay of way records after a tag clear, ASIDs
  and global entries, the TLB invalidate operations, the 32-cycle PPN search,
  a TLB fill in a run with three loads and stores, the credit count and writes
  by other cores.
- Neither model covers the livelock guard of R5, because its bounded-response
  check did not fit within five minutes.

Testbench
---------

The self-checking testbench drives and checks the block at its ports. It keeps
its own memory and page table and checks every load's data and cause, every
response field, the L2 requests and the AHB-Lite responses. It does not run the
reference model's trace checker. Its twelve runs, one of which chains the
sensor and forwarding tests, all passed on the RTL in the bench check of
run N's sign-off at 1.111 ns, and at 1.000 ns in a bench and mutant run of
the same commit.

===================  ==========================================================
Run                  Content
===================  ==========================================================
workload             two hitting loads a cycle on different banks for 4,000
                     cycles after a warm-up. It prints ``FIGURE load_gbps``
                     (14.40 in that check) and gives the activity for power.
latency              4-cycle responses of hits and replays on both pipes,
                     back-to-back hits, both pipes missing one line in one
                     cycle, a load two cycles after the second fill beat, a
                     shared row and a bank conflict between the pipes
resets               core_rst_n in traffic with L2 reads and unsent stores
                     outstanding, an access from the first cycle after it,
                     credits restarting at L2_CREDITS, ahb_hresetn during
                     traffic, AHB-Lite accesses cut by either reset, counters
                     checked exactly at the end
sensor, forwarding   codes and alarm through a model of the sensor around the
                     threshold, the code rate, a threshold changed while
                     disabled, and ahb_hresetn clearing control, status and
                     count. Then, from a reset of its own, forwarding with the
                     L2 credits withheld, so that the stores stay in the
                     buffer and only core_clk matters: 13 rounds of 20
                     stores, one word for each entry, each stored byte the
                     complement of the array's, and loads of all 21 words on
                     both pipes. The run fails unless every bit of every
                     lane of every entry was forwarded to each pipe as a 1
                     over a 0 and as a 0 over a 1.
review               one named case for each of O1 to O5, L1 to L5 and R1 to
                     R5, and I1 (an L2 invalidate before, between or after a
                     fill's two beats). The run prints each case's name and
                     result.
random, seeds 1-7    constrained random loads, stores, TLB fills and
                     invalidates, ASID changes, L2 invalidates, held credits,
                     writes by another core, flushes and AHB-Lite traffic, in
                     three profiles chosen by the seed, with the counters
                     checked exactly at the end
===================  ==========================================================

A second testbench (``l1d_hitway_tb``) covers the hit-way data read of
release 1.4, beside the locked one, under sign-off's coverage and mutants
checks. It drives the ports alone and keeps its own L2 and reference memory.
Its runs count and require each case below, and check every load's data and
every hit or replay against the port interface.

===================  ==========================================================
Run                  Content
===================  ==========================================================
fill_collision       loads on both pipes that hit resident lines of other sets
                     in a fill's victim way, accepted from 3 cycles before to
                     3 cycles after each beat, on every bank and way, with
                     pairs on one bank and one row. The filled line is read
                     back whole afterwards.
store_collision      a store's drain released by one credit at a chosen cycle,
                     a partial store to the same way and bank whose lookup is
                     swept from 7 cycles before to 3 after it, and loads on
                     that way and bank in every cycle
lookup_fill          a partial store to a resident line of another set, in the
                     fill's victim way or in another way, whose lookup slot
                     falls from 3 cycles before to 3 after each beat's bank
                     slot, on every bank. The stored word and the filled line
                     are read back after a fence.
install              loads to a new line 0 to 6 cycles after its second beat,
                     of which those at 0 and 1 cycles must hit or replay with
                     line miss, never with conflict
clear_drain          a full-word store held behind stores to lines that are not
                     in the L1 and released by one credit, so that its bank
                     slot falls from 2 cycles before to 3 cycles after the tag
                     clear of its set and way, by an L2 invalidate or by the
                     victim clear of a miss. The cleared way then takes a new
                     line, which is read back whole, and in some episodes the
                     store waits until that line is installed.
reset_write          core_rst_n low for 1 to 3 cycles from the cycle after fill
                     beat 0, fill beat 1 or a held drain takes its bank, with
                     the outputs checked through the reset, two loads and a
                     store offered from cycle 1, and the pages mapped again in
                     a rotated order
inv_back_to_back     L2 invalidate A accepted in cycle n and B offered from
                     n+1, held high or raised only while l2_inv_ready is
                     high, with the second beat of a held fill from n-2 to
                     n+3, so that its tag write meets A or B. A and B name
                     resident lines of two sets in every way, or one of them
                     names the fill's own set and way.
reset_credit         core_rst_n low for one edge with l2_req_credit high in
                     that cycle, or with a held credit returned in the cycle
                     before, after 4, 2 or 1 credits were spent on stores.
                     After the tag clear no credit comes back while six
                     misses wait to be sent.
reset_fill           core_rst_n low for one edge with a beat for an
                     outstanding read on the pins: beat 0, beat 1 alone, or
                     beat 1 after beat 0 in the cycle before. The read's set
                     (0, 33 or 63) held four lines before the reset.
random, seeds 1-5    loads, stores and misses at random, 10,000 cycles
===================  ==========================================================

Loads accepted in either beat's arrival cycle must replay with conflict, and
loads on resident lines in every other cycle must hit. A drain granted up to
one cycle after the clear of its way must take its bank, and a later one must
not, because way records see the clear a cycle late. After a core reset,
reset_write requires the ready outputs to rise together between cycles 65 and
72 (66 on this RTL) and every line to miss before it hits again. The bench
does not reach TLB operations in traffic, flushes, ASID changes or AHB-Lite
traffic other than reads of CACHE_STATUS, which the locked testbench covers.
A TLB sweep cannot be timed against a drain, because the sweep waits until no
store-buffer entry holds its index. A delayed data write kept through a core reset shows nothing at
the ports, because the tags are cleared and a line is installed again only by
both beats. Its hit-or-replay
rule is loose on banks that hold a store that may still be buffered and in
sets with an unresolved miss, where data alone are checked.

inv_back_to_back requires B to be taken by n+3, a load to a named line
accepted two or more cycles after its invalidate to replay as a line miss,
and the filled line to hit from two cycles after its second beat unless an
invalidate named its set and way. Each of the 36 cells of naming, offer and
beat position must be reached. On this RTL B is taken in n+2, or in n+3 when
the fill's tag write falls in n+1 and holds A for a cycle. Probes of B start
two cycles after its acceptance, because a line miss in the cycles before
would leave the set unresolved.

reset_credit requires exactly four L2 requests after the reset while no
credit comes back, so a fifth fails as a request without a credit. It reads
CACHE_STATUS over AHB-Lite: 4 credits and an empty miss queue before the
misses, no credit and two waiting misses after them. No run drives a credit
pulse in the cycle after the reset. The L2 end is reset in the same cycles,
so such a pulse would return a credit that was never spent, which the port
interface makes a protocol error.

reset_fill maps the pages again in their first order, so that a stale tag
or miss entry would name the same line. It requires an empty miss queue in
CACHE_STATUS, a line-miss replay and a new L2 read for every line of the set,
four back-to-back misses in four ways, and every line read back whole, the
dropped beat's way among them. A fill register that takes the beat in reset
without reaching a miss entry shows nothing at the ports. Its tag write
comes before the tag clear reaches the set, and any later fill writes both
rows of the line again.

The lookup_fill run holds one fill at a time and sends one store per fill, so
every ld1_req_ready low cycle in the episode is a slot of that store. A slot
in cycle s puts the lookup in stage A in s+1, and a beat on the pins in cycle
m takes its bank in m+1, so the slot's offset from the beat is s - m. The
interface does not fix the delay from acceptance to the first slot, and the
run takes it from the previous episode (4 cycles on this RTL). A slot at
offset 0 from either beat must be followed by a retry slot, and any other
slot must be the store's last. The run fails unless all 112 cells of beat,
offset, bank and way case are reached, and it also requires that the stored
word hits after the fence with the stored bytes over the old ones.

make hitway-bench-bad-input judges the seventeen runs on the project's RTL
first, where all must pass, then on seven faulty copies:

=================================  ==================================  ================
Faulty copy                        Runs that fail                      Required
=================================  ==================================  ================
data writes at the old edge        13 of 17, lookup_fill, clear_drain  at least one
                                   and inv_back_to_back among them
tag written with fill beat 0       install, both seeds                 install
way record kept through a clear    clear_drain, random seeds 1-4       clear_drain
tag-clear flag kept by a reset     reset_write, reset_credit,          reset_write
                                   reset_fill
l2_inv_ready from the held flag    inv_back_to_back                    inv_back_to_back
credit pulse counted in a reset    reset_credit, reset_fill            reset_credit
miss entry kept by a reset beat    reset_fill                          reset_fill
=================================  ==================================  ================

The install runs pass on the first copy, whose early writes only make the new
line valid sooner, and reset_write and reset_fill pass there too. The copy
with l2_inv_ready from the held flag takes B in n+1, and A is lost when the
fill's tag write falls in that cycle. reset_fill fails on the credit copy
because its reset cycle carries random noise on l2_req_credit. The last copy
leaves a miss entry out of the reset when its id has a beat on the pins, so
the entry waits for a fill that never comes.

A third testbench (``l1d_ahb_tb``) drives the AHB-Lite slave around both
resets at the ports alone, under sign-off's coverage and mutants checks. It
reads LOAD_REPLAYS, which loads into an empty TLB make nonzero, so that its
value before and after a core reset differs. Before each trial the low phase
of fabric_clk is stretched to put its next rising edge a chosen delay after
a core_clk edge, and the 23 delays of a run step by 100 ps over the whole
fabric_clk period from a base that the seed picks.

===========  ==================================================================
Run          Content
===========  ==================================================================
reset_read   a read whose address phase is 0 to 19 core_clk cycles ahead of a
             core reset of 1, 2 or 3 cycles, at each of the 23 phases (1,380
             trials), at 0.909 ns, at 1.000 ns and at the configuration's
             period
ahb_reset    an ahb_hresetn pulse of 1 to 3 fabric_clk cycles, 1 to 8 cycles
             after a read's address phase, then a read in the first cycle
             after it (552 trials)
reset_first  reads from fabric_clk cycle 1 to 6 after a core reset of 1 to 3
             cycles (414 trials)
===========  ==================================================================

Every read must end within 64 cycles. An OKAY read must return the value
from before the reset, and one that completes 4 or more fabric_clk cycles
after core_rst_n is sampled low must end with the two-cycle ERROR response.
After each trial the block must serve normally again: the ready outputs rise
together in cycles 65 to 72, a read returns the value after the reset, and
the counter counts again. hrdata must be 0 outside an OKAY data phase.

make ahb-bench-bad-input runs the bench on the project's RTL, where no run
may fail, and on a copy whose core end serves a request still held from
before its own reset. Every reset_read run must fail on the copy, where reads
cut by a short reset end OKAY with 0. ahb_reset and reset_first pass on that
copy. The bench does not write: a CACHE_CTRL flush cut by a reset is not
tested, nor any counter but LOAD_REPLAYS. A copy whose fabric-end request is
not cleared by ahb_hresetn made no run fail, and it was not found whether
that change can be seen at the ports. The simulation has no delays, so a
word caught in transition cannot appear in it.

The locked testbench has these limits:

- writes by another core happen only while the store buffer is empty,
- store data sent to the L2 are checked through memory at fences, not write
  by write,
- scan_mode and scan_en stay 0,
- the counters never wrap.

Two of sign-off's drawn mutants survive every run, within its bars:

- A store-buffer entry whose word has gone to the L2 but whose L1 write is
  still pending counted as unsent for a miss to its line. No run reaches that
  state with such a miss waiting: the line is then still in the L1, so a load
  to it hits, and every way that removes the line frees the entry a cycle
  later, before a miss to it can be sent.
- The TLB's protection timer without its reset. Windows are measured from a
  stamp of the timer taken at each fill, so any start value gives the same
  512 cycles. Only a start from X shows it, and a four-state run of the review
  case reports an unknown output at the first same-PPN fill.

Scan is checked by a shift simulation through each chain of the routed
netlist, and a short four-state simulation shows that no control output is
unknown after reset, with the memories starting unknown. Both are among the
project's own checks (make own-checks).

RTL status
==========

The RTL is frozen at commit 41285d8, with STB_ENTRIES = 21 and L2_CREDITS = 4.
Release 1.3's alarm-seen flag (SENSOR_STATUS[25]) was made as a metal-only
ECO on release 1.2's routed layout, with its RTL and testbench changes as
patches (commit 7ab5123). Release 1.4 takes new base layers, so rtl/ and tb/
now hold the flag and its tests directly. Release 1.4 also reads only the hit
way's data macro (section Hit-way read), with no change at the ports. The
outline stays fixed:

=====================  ==========================================================
Item                   Frozen value
=====================  ==========================================================
bounding box           243.00 x 121.50 um, origin at the south-west corner
notch                  81.00 x 60.75 um north-east of C = (162.00, 60.75) um
core area              (1.08, 1.08) to (241.92, 120.42) um
pin sides              load pipes, store, context and TLB fill on the two notch
                       edges; L2 south; AHB-Lite, clocks, resets and scan west
supply pins            VDD and VSS on M9
=====================  ==========================================================

The outline and the pin sides join the sign-off limits with the freeze.

Derivative toliara_l1d_rf
=========================

The derivative is the same block for a chip that trades the single-port data
macros for area. Each of the sixteen ``fakeram7_128x64`` (16.72 x 21.60 um)
becomes the kit's two-port register file of the same organization,
``fakeregfile_128x64`` (8.36 x 33.60 um), and the outline follows from the
rules of section Outline with the smaller macros. The standard block above is
the design that the requirements specify, and it is built and signed off
unchanged. The derivative is a configuration of the same RTL with one other
wrapper file and a layout of its own, signed off at 900 MHz only.

Names and sources
-----------------

==========================  ==================================================
Item                        Derivative
==========================  ==================================================
sign-off level              ``toliara_l1d_rf`` (signoff/toliara_l1d_rf.toml)
top module                  ``toliara_l1d``, ports as the standard block
design file                 design_rf.json
data-macro wrapper          rtl/regfile/l1d_sram_data.sv, module
                            ``l1d_sram_data`` with the standard ports
build folder                build/rf (``make LEVEL=toliara_l1d_rf``)
core_clk                    1.111 ns, layout closed at that period
==========================  ==================================================

No other RTL file differs, so the locked testbench drives the derivative as
it drives the standard block.

Register-file wrapper
---------------------

The kit's views of the two macros give the same read clock-to-output (218 ps,
typical view only, so the 10% derate stays), the same clock-pin energy
(1.345 pJ an enabled edge) and the same leakage (128.9 uW). The register file
has a read port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and a
write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``).

- The read port is clocked through a clock gate enabled by ``enable`` and not
  ``write``, which is the hit-way read enable of section Hit-way read, at the
  row on ``address``.
- The write port is clocked through a second clock gate enabled by
  ``enable`` and ``write``, at the same row, with the whole 64-bit word.
- Both gates take ``scan_en`` as test enable, as every clock gate does.
- The write mask is tied high. Stores are merged into whole words, so the
  arrays never need a byte mask.

The project's model (macros/fakeregfile_128x64.sv) is written from the LEF
pins. A write stores the masked bits of ``wdata_in`` at the rising edge of
``wclk`` with ``wen_in`` high. A read loads ``rdata_out`` at the rising edge
of ``rclk`` with ``ren_in`` high and holds it otherwise. A read and a write of
one row at one edge return the old word. The wrapper never does both at one
edge, since ``enable`` with ``write`` is a write and ``enable`` alone a read,
as on the single-port macro.

The schedule is exactly that of section Hit-way read. A fill beat or a drain
still takes its bank in stage A, so the loads that it meets replay as before
and no macro is read and written at one edge. The second port is never used
to read during a write. The ports therefore show exactly the standard block's
behaviour, and a core's logic built round the standard block needs no change.
Its floorplan does, because the notch and the notch-edge pins move (section
Derivative outline).

The data arrays have two clock pins each, 32 clock-tree sinks behind 32
clock gates instead of 16. ``make LEVEL=toliara_l1d_rf synth`` counts
39,977 cells, 174 more than the standard block with the same script.

Tie repair gives every tied pin a tie cell of its own, which would put 1,024
ties on the sixteen write masks. The floorplan stage joins the mask pins of
each macro in pin order onto one tie for every 16 pins (flow/share_ties.tcl),
so the masks take 64 ties and 960 are removed. A tie output has no timing
arc and the Liberty views set no fanout limit; 16 pins load a tie with
80 fF over 2.3 um of pin edge.

Derivative outline
------------------

The outline is derived as in section Outline, from the cells that make
check_floorplan measures at the derivative's floorplan (scan flops swapped
in, mask ties shared):

===========================================  ==========
Item                                         Area (um2)
===========================================  ==========
fakeregfile_128x64, 8.36 x 33.60, 16         4,494
fakeregfile_64x64, 4                         936
fakeregfile_32x46, 1                         102
tsens_14x10, 1                               140
standard cells at the floorplan (measured)   6,164
total                                        11,836
===========================================  ==========

- L area needed = 11,836 / 0.52 = 22,762 um2, so H = (3/5 x 22,762)^0.5 =
  116.9 um.
- On the steps of 1.62 um, 116.64 um gives 52.2% and 118.26 um 50.8%, so the
  outline is W x H = 233.28 x 116.64 um (27,209.8 um2, 7.8% below the
  standard block's 29,524.5 um2), with C at (155.52, 58.32) um.
- The notch is 77.76 x 58.32 um (4,535 um2, against 81.00 x 60.75 um). The
  leg south-east of C is 77.76 x 58.32 um, 76.68 um of it core.
- The die area joins the derivative's configuration as a goal
  (die_area_um2 at most 27,209.8).

The notch-edge pins keep their order and their distances from C, so the
ld0, store and context pins move with C on the east-facing notch edge
(x = 155.52 um) and the ld1 and TLB fill pins on the north-facing one
(y = 58.32 um). The integration notes give the positions.

Derivative floorplan
--------------------

The data flow is the standard block's: both load muxes and F stages round
the sensor at C, tag copy 0 and the CAM north-west of C, tag copy 1 and the
ld1 and TLB fill registers in the leg, the store buffer south-west of C, the
miss queue, PPN macro and fill registers along the south edge.

- The register files cannot be turned, since all their pins lie on one
  33.6 um edge on M4. A 2 x 2 cluster of them is 67.3 um high, more than the
  leg's 57.2 um of core, so every way cluster is a row of two mirrored pairs,
  banks 0 and 1 west of banks 2 and 3, each pair round a bank-select channel
  of 9.72 um that opens north or south. A row is 52.88 x 33.60 um.
- Way 3 in the leg, as a row beside tag copy 1, needs 50.72 um (channels of
  8.64 um) plus 23.20 um for tag copy 1, 73.9 um of the leg's 76.7 um. Tag
  copy 1 then stands 2.8 um east of C, at the leg's entrance, and closes M2
  to M4 over 28 um of its 57 um height. Run W1 placed it so: global routing
  found 1,753 nets that must cross x = 158.5 um against 1,682 tracks and
  ended with 9,256 tracks of overflow. Way 3 therefore stands in the body.
- Ways 0 and 3 lie along the north edge, way 0 back to back with tag copy 0
  and way 3 back to back with way 0. Ways 1 and 2 lie along the south edge
  with the PPN macro between them, as in the standard block, and way 2 leaves
  27 um west of C for the muxes and the store buffer. The body's middle, 47 um
  high, stays free of macros between the west part and C.
- Tag copy 1 stands alone in the leg, 18 um east of C, with its top 10.8 um
  below the notch edge.
- The nearest points of the clusters lie 51 um (way 0), 98 um (way 1),
  36 um (way 2) and 101 um (way 3) from C, within the derivative's reach limit
  of 281 um (section Cluster reach). Way 3's data and enables travel about
  60 um further than in the leg, and the record of the derivative gives the
  T, F and write paths at SS.
- The register file's signal pins are 24 nm squares on M4 at the pin edge,
  and its M4 supply stripes end 48 nm inside it. Where an M5 track crosses
  the pins, the detailed router takes a pin from above and the via's M4
  enclosure comes too close to the stripes' ends. Each row is therefore moved
  west by less than one M5 pitch, so that its first pin edge lies three
  quarters of a pitch past a track, which keeps the tracks off every pin of
  the row, and the macro script checks each edge.

Derivative power grid
---------------------

The grid is the standard block's (section Power). Moved with C, the standard
bump offsets would put the southmost VDD row at y = -0.18 um and the
westmost VSS column at x = -1.98 um, off the die, which leaves 8 VDD and 10
VSS bumps and no VDD bump within 50 um of the south edge. The feed script
now fails when a lattice row or column lies partly off the die, or when the
nearest bump of a rail lies more than 10 um from C. The derivative's offsets
are:

======  ===================  ===========  =======  ===========
Rail    Offset from C (um)   From C (um)  Bumps    Feed points
======  ===================  ===========  =======  ===========
VDD     5.0 east, 6.0 south  7.8          13       55
VSS     2.5 west, 5.0 north  5.6          13       61
======  ===================  ===========  =======  ===========

The VSS offset lies on the same strap lattice as the standard one, 5 um east
of it. The VDD row keeps 3 um between its pad's top feed point and the notch
edge, where the M9 strap ends.

Derivative targets
------------------

Every target of the requirements applies at 900 MHz, with the outline of
section Derivative outline.

==================================  ==========================================
Target                              Limit
==================================  ==========================================
setup and hold, func and shift      met at SS and FF, 5% OCV
port budgets                        as section Port budgets
slew, capacitance, fanout           as the Liberty views and the SDC
signal layers                       M1 to M7
static IR                           2.5% a rail, 1% at the sensor's pins
SLVT                                at most 32% of cells
scan, reset                         every chain shifts, no control output
                                    unknown after reset
throughput, latency                 14.4 GB/s, 4 cycles
coverage, mutants                   the sign-off bars
DRC, LVS                            as the standard block
outline                             233.28 x 116.64 um, notch W/3 x H/2,
                                    52% of the L at the floorplan
die area                            at most 27,209.8 um2
power at the workload               at most 60.6 mW
standard-cell leakage, TT           at most 55 uW
placed cells                        within 10% of 54,863
==================================  ==========================================
