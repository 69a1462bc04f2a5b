==========================
Toliara-L1D port interface
==========================

``toliara_l1d`` is the 16 KB four-way L1 data cache of the core. It has two
load pipes, one store pipe, a TLB that the page walker fills, a credit-based
link to the L2, an AHB-Lite slave for control and sensor readout, and the
thermal sensor's alarm. This note fixes what is seen at the ports and in the
registers, so that the testbench and the reference model can be written from
it alone. The internal design is in the Toliara-L1D specification.

Conventions
===========

- Cycle n of a clock is the period that ends with the n-th rising edge. An
  input is sampled at the edge that ends its cycle, and an output of cycle n is
  the value driven after the edge that starts it.
- A transfer is accepted in cycle n when its valid and ready are both high on
  the pins in cycle n. A valid input need not stay high until it is accepted,
  and the block samples its other inputs only in the accepting cycle.
- Ready outputs come from flops and do not depend on the valid input of the
  same cycle.
- All fields of a response or request output (data, hit, replay, cause, PA,
  way, id, byte enables) are 0 in a cycle in which its valid output is low.
- Byte k of a 64-bit word is bits 8k+7:8k and has address VA[2:0] = k
  (little-endian).
- Set = VA[11:6], word in the line = VA[5:3], bank = VA[4:3], and the data row
  is {VA[11:6], VA[5]}. The physical address is PA = {PPN[29:0], VA[11:0]}.
  Because the TLB never holds two valid entries with one PPN, a line is
  identified by its TLB entry and VA[11:6].

Parameters
==========

The testbench never overrides the defaults.

=============  =======  =====  ==============================================
Parameter      Default  Range  Meaning
=============  =======  =====  ==============================================
STB_ENTRIES    21       12-24  store-buffer entries
L2_CREDITS     4        1-7    L2 request credits held after reset (the
                               CACHE_STATUS field has 3 bits)
=============  =======  =====  ==============================================

Clocks, resets and scan
=======================

==============  ===  =====  =================================================
Port            Dir  Width  Description
==============  ===  =====  =================================================
core_clk        in   1      900 MHz, 1.0 GHz or 1.1 GHz by speed
                            grade, clocks everything but the AHB-Lite
                            and sensor logic
core_rst_n      in   1      active low, synchronous to core_clk
fabric_clk      in   1      450 MHz, asynchronous to core_clk
ahb_hresetn     in   1      active low, synchronous to fabric_clk
scan_mode       in   1      1 in test, moves the sensor-domain flops onto
                            fabric_clk
scan_en         in   1      1 while shifting, enables all clock gates
scan_in         in   8      chain inputs (unused by the RTL)
scan_out        out  8      chain outputs (0 in the RTL, stitched in layout)
==============  ===  =====  =================================================

In functional operation scan_mode and scan_en are 0. Chains 0 to 6 shift on
core_clk and chain 7 on fabric_clk, at 100 MHz.

Load pipes
==========

Both pipes have the same ports, with P = 0 or 1.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
ldP_req_valid      in   1      request
ldP_req_va         in   48     virtual address
ldP_req_size       in   2      0 = 1 B, 1 = 2 B, 2 = 4 B, 3 = 8 B
ldP_req_signed     in   1      sign-extend the result to 64 bits
ldP_req_ready      out  1      request can be accepted
ldP_resp_valid     out  1      response, exactly 4 cycles after acceptance
ldP_resp_hit       out  1      data are valid
ldP_resp_replay    out  1      load not served, the core must resend it
ldP_resp_cause     out  2      replay cause, 0 on a hit
ldP_resp_data      out  64     load data
=================  ===  =====  ==============================================

Timing
------

A load accepted in cycle n gets its response on the pins in cycle n+4, whatever
its outcome. ``ldP_resp_valid`` is high for that one cycle, and there is no
back-pressure on responses. With resp_valid exactly one of resp_hit and
resp_replay is high. On a replay ldP_resp_data is 0, and on a hit
ldP_resp_cause is 0. A pipe can accept a load in each cycle, so two hitting
loads on different banks give 16 bytes a cycle (14.4 GB/s at 900 MHz,
16.0 GB/s at 1.0 GHz and 17.6 GB/s at 1.1 GHz). Every rule in this document
counts core_clk cycles, so the ports behave the same at every speed grade.

``ld0_req_ready`` is low only during reset and the tag clear after it.
``ld1_req_ready`` is also low for one cycle for each store that takes a new
store-buffer entry, when that store borrows pipe 1 to read the old word, and
for one more cycle each time that lookup is retried because a fill beat or a
store-buffer write took its bank. These cycles come after the store's
acceptance, in an order that the block chooses.

Data
----

A hit returns the addressed bytes aligned to bit 0. The byte at the access's
address lands in bits 7:0, the next one in bits 15:8 and so on. Above the
access size the bits are 0, or copies of the top bit of the access when
``ldP_req_signed`` is 1. For an 8-byte load ldP_req_signed has no effect.

======  =============  ======================================================
Size    Alignment      resp_data
======  =============  ======================================================
1 B     any            {56 x s, byte}
2 B     VA[0] = 0      {48 x s, bytes VA+1 .. VA}
4 B     VA[1:0] = 0    {32 x s, bytes VA+3 .. VA}
8 B     VA[2:0] = 0    bytes VA+7 .. VA
======  =============  ======================================================

Here s is the access's top bit when signed, else 0. Which store or fill
supplies each byte is stated under Ordering.

Replay causes
-------------

A load hits when it is aligned, its TLB entry gives read permission, and its
line is in the L1 and it kept its bank. Otherwise it replays with a cause.
When several apply, the first in this list is given.

========  ===========  =======================================================
Priority  Cause        Condition
========  ===========  =======================================================
1         3 fault      misaligned access
2         0 TLB miss   no valid TLB entry matches VA[47:12] and the ASID
3         3 fault      the entry's read permission (attribute bit 0) is 0
4         1 line miss  the line is absent and a miss for it is now allocated
                       or was already outstanding
5         2 conflict   the line is present but the load lost its bank, or the
                       line is absent and no miss could be allocated
========  ===========  =======================================================

The cases in which a load loses its bank are listed under Ordering. A miss
cannot be allocated when the miss queue is full (8 entries), when all ways of
its set already have a fill pending, when pipe 0 allocates a miss for another
line in the same cycle (pipe 1 only), or when a fill or an L2 invalidate
writes the tags in that cycle. TLB sweeps and flushes give way to miss
allocation and make no load replay. A load whose bytes all come from the store
buffer may hit even when its line is absent or its bank was lost, and whether
it does is free.

Store pipe
==========

===============  ===  =====  ================================================
Port             Dir  Width  Description
===============  ===  =====  ================================================
st_req_valid     in   1      request
st_req_va        in   48     word address VA[47:3], VA[2:0] is ignored
st_req_data      in   64     data, byte lanes as in memory
st_req_be        in   8      byte enables, bit k for byte k
st_req_ready     out  1      request can be accepted
st_resp_valid    out  1      response, 4 cycles after acceptance
st_resp_replay   out  1      store not taken
st_resp_cause    out  2      0 TLB miss, 3 fault, 0 when taken
st_sb_empty      out  1      no store outstanding
===============  ===  =====  ================================================

A store accepted in cycle n gets its response in cycle n+4. A store that does
not replay is committed and will become visible to all cores, unless a core
reset comes before the L2 takes its write (see Resets). A store replays
for the first cause that applies:

========  ==========  ========================================================
Priority  Cause       Condition
========  ==========  ========================================================
1         3 fault     st_req_be is 0
2         0 TLB miss  no valid TLB entry matches
3         3 fault     the entry's write permission (attribute bit 1) is 0
========  ==========  ========================================================

Only the bytes with their enable set are written, and bytes outside st_req_be
are ignored. A store is not refused for a line miss, because the cache does
not allocate on writes.

``st_req_ready`` is low during reset and the tag clear, and while fewer than
two store-buffer entries are free, counting entries reserved for stores still
in the pipe.

Store buffer and fences
-----------------------

A store merges into an entry that holds its word and has not begun to drain,
or else takes a new one. Entries drain to the L2 oldest first. Two stores to
one word become visible in the order they were accepted, while stores to
different words may become visible in either order.

``st_sb_empty`` is high when no accepted store is in the pipe, in the buffer,
or sent to the L2 and not yet acknowledged by ``l2_store_ack``. It comes from a
flop and is low in cycle n+1 after a store accepted in cycle n. When that
store replays and nothing else is outstanding, it is high again by cycle n+5.
After the last outstanding acknowledgement it rises within 3 cycles, or within
4 cycles of the second beat of the last of back-to-back fills into the way of
the last entry's line, whichever is later. A fence waits for st_sb_empty.

Context
=======

==========  ===  =====  ======================================================
Port        Dir  Width  Description
==========  ===  =====  ======================================================
ctx_asid    in   16     address-space ID of loads and stores
==========  ===  =====  ======================================================

A request is translated with the ASID on the pins in the cycle it is accepted.
ctx_asid may change in cycle c only if no load or store is accepted in cycles
c-4 to c. Entries already in the store buffer and outstanding misses are not
affected by a change.

TLB fill
========

============  ===  =====  ====================================================
Port          Dir  Width  Description
============  ===  =====  ====================================================
tlbf_valid    in   1      operation request
tlbf_op       in   2      operation, see below
tlbf_vpn      in   36     virtual page VA[47:12]
tlbf_asid     in   16     address-space ID
tlbf_global   in   1      entry matches every ASID
tlbf_ppn      in   30     physical page PA[41:12]
tlbf_attr     in   16     bit 0 read, bit 1 write permission, 15:2 kept unused
tlbf_ready    out  1      the TLB is idle
============  ===  =====  ====================================================

An entry matches an access when it is valid, its VPN equals VA[47:12], and it
is global or its ASID equals the access's ASID.

=======  ======================  ==============================================
tlbf_op  Operation               Entries removed
=======  ======================  ==============================================
0        fill                    valid entries with tlbf_vpn that match
                                 tlbf_asid or are global (every ASID when
                                 tlbf_global is 1), valid entries with
                                 tlbf_ppn, and the victim if no entry is free
1        invalidate VPN, ASID    entries with tlbf_vpn and tlbf_asid, and
                                 global entries with tlbf_vpn
2        invalidate ASID         non-global entries with tlbf_asid
3        invalidate all          all 32 entries
=======  ======================  ==============================================

Fields that an operation does not use are ignored. A fill writes the new entry
into the first invalid entry, or else into a round-robin victim. The TLB never
holds two valid entries with one PPN, or two that can match one access.

An operation accepted in cycle n keeps ``tlbf_ready`` low from cycle n+1 until
it is complete. Its duration depends on traffic. Each removed entry waits
until no store-buffer entry or outstanding miss uses it, which can take as
long as the L2 takes to return credits. An entry that lines in the L1 may
still name is then swept from the tags (64 cycles). A fill reads all 32 PPNs
first (32 cycles), so tlbf_ready stays low for at least 32 cycles. A fill whose
PPN search finds an entry that an earlier fill wrote waits until a load has hit
through that entry or 512 cycles have passed since it was written. Because a
hit by any load ends that wait, a load whose line fills more slowly than other
loads through the same page can lose its entry at each same-PPN fill while
those loads go on.

While an operation runs, loads and stores may or may not still match a
removed entry. A fill writes its new entry in the cycle before tlbf_ready
rises, so a load or store accepted up to two cycles before that rise may
already match it. From the cycle in which tlbf_ready is high again, all
accepted loads and stores see the complete result. A load or store that
matched a removed entry before it was cleared completes with the old
translation, and a store drains to the old physical address. A load or store
accepted in the cycle in which an operation is accepted sees the TLB as before
it.

L2 link
=======

Requests
--------

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
l2_req_valid    out  1      request, at most one a cycle
l2_req_write    out  1      0 line read for a miss, 1 store write
l2_req_pa       out  42     line address (PA[5:0] = 0) for a read, word
                            address (PA[2:0] = 0) for a write
l2_req_way      out  2      the L1 way that a read will fill, 0 for a write
l2_req_id       out  3      miss-queue entry of a read, 0 for a write
l2_req_data     out  64     write data, bytes outside l2_req_be are 0
l2_req_be       out  8      write byte mask, never 0 on a write, 0 on a read
l2_req_credit   in   1      one-cycle pulse returns one credit
l2_store_ack    in   1      one-cycle pulse, one earlier write is visible to
                            all cores
==============  ===  =====  ==================================================

The block holds L2_CREDITS credits after reset, and each request spends one.
The L2 returns a credit with a one-cycle pulse when it frees the request's
buffer, at the earliest in the cycle after the request. A credit returned in
cycle c can be spent from cycle c+1. A request that waits for a credit
returned in cycle c is on the pins in cycle c+2. The L2 does not return more
credits than were spent. Reads and writes share the credits, and when both wait they take
turns.

There is at most one outstanding read for a line, and at most one for a set
and way. A read for a line is not sent while an unsent store for that line is
in the buffer, or is entering it in that cycle. Writes leave in the order of
the buffer's entries. A write carries the bytes of all stores merged into
its entry.

Each ``l2_store_ack`` pulse says that one earlier write, in any order, is now
visible to all cores. The L2 sends one acknowledgement for each write.

Fills
-----

===============  ===  =====  =================================================
Port             Dir  Width  Description
===============  ===  =====  =================================================
l2_fill_valid    in   1      fill beat, always accepted
l2_fill_id       in   3      the read's l2_req_id
l2_fill_beat     in   1      beat number
l2_fill_data     in   256    four words of the line
===============  ===  =====  =================================================

Each read is answered by one fill of two beats in consecutive cycles,
beat 0 first, at the earliest in the cycle after the read. Beat b carries the
four words with VA[5] = b, and bits 64k+63:64k hold word {b, k} (bank k).
Fills for different reads may come in any order but never interleave. The
fill's second beat installs the line in the way named by the read, unless the
miss was marked no-allocate meanwhile. A no-allocate fill ends its miss but is
neither installed nor forwarded to loads.

A miss is marked no-allocate when one of these happens between its allocation
and its second fill beat:

- a store takes a new entry or merges into one for its line in the cycle its
  read is sent or later,
- an L2 invalidate names its set and way,
- its TLB entry is removed,
- a flush clears its set.

Invalidates
-----------

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
l2_inv_valid    in   1      invalidate request
l2_inv_set      in   6      set
l2_inv_way      in   2      way
l2_inv_ready    out  1      request can be accepted
==============  ===  =====  ==================================================

An invalidate accepted in cycle n clears the line in that set and way in both
tag copies. Loads accepted in cycle n+2 or later do not hit it, and earlier
ones may. Every miss outstanding for that set and way is marked no-allocate,
whether its read has been sent or is still held, and
store-buffer entries and store lookups that hit it no longer write the L1.
Their stores go to the L2 only. ``l2_inv_ready`` is low during reset and the
tag clear, and for at most two cycles after each accepted invalidate.

What the block needs from the L2
--------------------------------

- Requests for one line are served in the order they were sent, so a read
  that follows a write to its line returns the written bytes. Requests for
  different lines may be served in any order.
- A line that the L2 changes for another core is invalidated by set and way,
  as recorded from l2_req_way.
- Credits, fills and acknowledgements are only sent for requests that were
  made. Anything else is a protocol error with no defined outcome.

AHB-Lite slave
==============

The slave runs on fabric_clk. Its inputs are ahb_hsel, ahb_haddr[31:0],
ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0],
ahb_hprot[3:0], ahb_hmastlock, ahb_hready and ahb_hwdata[31:0]. Its outputs
ahb_hreadyout, ahb_hresp and ahb_hrdata[31:0] come from flops.

- A transfer starts when hsel and hready are high and htrans is NONSEQ or
  SEQ. IDLE and BUSY get a zero-wait OKAY.
- Each access is a 32-bit word at the byte offset haddr[7:0], with
  haddr[1:0] and haddr[31:8] ignored. Any hsize is treated as a word. The
  one exception is the clear of SENSOR_STATUS[25], which looks at the
  transfer's byte lanes (see Sensor alarm). Bursts are taken as single
  transfers, and hburst, hprot and hmastlock are ignored.
- Registers in the fabric domain and unmapped offsets answer with no wait
  state. Unmapped offsets read 0, and writes to them or to read-only
  registers are ignored, all with OKAY.
- A core-domain access crosses to core_clk with a request/acknowledge
  handshake. hreadyout is low for a few cycles, fewer than 16 fabric_clk
  cycles while core_clk runs, and the access then ends with OKAY.
- A core-domain access ends with the two-cycle ERROR response when the core
  domain is in reset at its start, or enters reset 4 or more fabric_clk
  cycles before it completes. A write is then not done. One that completes
  sooner may end OKAY, and a read then returns the value sampled before the
  reset.
- hrdata is 0 except in the last cycle of a read's OKAY data phase, and hresp
  is 0 except in an ERROR response. hreadyout is 1 during ahb_hresetn and
  after it.

Register map
------------

======  ==============  ======  ======  =======================================
Offset  Name            Access  Domain  Fields
======  ==============  ======  ======  =======================================
0x00    ID              RO      fabric  constant 0x4C31_4430
0x04    SENSOR_CTRL     RW      fabric  [0] enable, [15:8] trim, [21:16]
                                        threshold, reset value 0
0x08    SENSOR_STATUS   RO,     fabric  [9:0] last code, [16] a code has
                        [25]            arrived since reset, [24] alarm,
                        W1C             [25] alarm seen (release 1.3)
0x0C    SENSOR_COUNT    RO      fabric  [15:0] codes received since reset,
                                        wraps
0x10    CACHE_CTRL      RW      core    write [0] = 1 starts a flush, read [0]
                                        flush busy
0x14    CACHE_STATUS    RO      core    [2:0] credits available (in a
                                        cycle, L2_CREDITS less the requests
                                        on the pins up to and including it,
                                        plus the credits returned before
                                        it, both counted from reset), [7:3]
                                        store-buffer entries used, [11:8]
                                        miss-queue entries used, [12]
                                        st_sb_empty, [13] TLB busy
0x18    LOAD_HITS       RO      core    load responses with hit, both pipes
0x1C    LOAD_REPLAYS    RO      core    load responses with replay, both pipes
0x20    MISSES          RO      core    miss-queue allocations
0x24    STORES          RO      core    stores accepted and not replayed
0x28    TLB_OPS         RO      core    TLB operations completed
======  ==============  ======  ======  =======================================

Unlisted bits read 0. The counters are 32 bits wide and wrap, and they count
events at their response or completion. A core-domain read returns the
register's value from one core_clk cycle during the access. ahb_hresetn resets
the fabric-domain registers and core_rst_n the core-domain ones. SENSOR_CTRL
drives the sensor's enable, trim and threshold pins directly. The sensor
takes them as static, so trim and threshold should be changed only while
enable is 0.

A write of 1 to CACHE_CTRL[0] clears all tag vectors of both copies, one set
a cycle, taking at least 64 cycles. A write of 0, or of 1 while a flush is
busy, has no effect. Loads, stores and fills go on during a flush (see
Ordering).

Sensor alarm
============

=========  ===  =====  =======================================================
Port       Dir  Width  Description
=========  ===  =====  =======================================================
ts_alarm   out  1      over-temperature alarm, fabric_clk
=========  ===  =====  =======================================================

ts_alarm follows the sensor's asynchronous alarm level through a two-flop
synchronizer and an output flop, within 4 fabric_clk cycles. It is not gated
by SENSOR_CTRL, and SENSOR_STATUS[24] shows the same synchronized level. A
read returns bit 24 as the synchronizer gives it at the end of the address
phase, one fabric_clk cycle ahead of ts_alarm. ts_alarm is 0 during
ahb_hresetn.

Alarm seen
----------

SENSOR_STATUS[25] holds an alarm until software clears it, so that an alarm
shorter than the poll interval is not lost. Release 1.3 adds it as a
metal-only change. Release 1.2 and earlier read the bit as 0.

- Set. In the fabric_clk cycle after the synchronized alarm (the level that
  bit 24 shows) is 1, the bit is 1.
- Clear. A write to SENSOR_STATUS whose byte lanes include bit 25 and whose
  hwdata[25] is 1 clears the bit at the end of its data phase. The lanes
  follow hsize[1:0] and haddr[1:0] as AHB-Lite gives them: a word, a
  halfword at offset 2 and a byte at offset 3 include bit 25. hsize[2] is not
  decoded, because a transfer wider than the 32-bit bus is not legal.
- A write of 0 to bit 25, or a write whose lanes leave out bit 25, leaves
  the bit as it is. Every other bit of SENSOR_STATUS stays read-only, and a
  write to it has no other effect.
- ahb_hresetn clears the bit, and core_rst_n leaves it. ts_alarm and bit 24
  are unchanged by the new bit.

Where the set and the clear meet, the outcome is as follows:

=====================================================  ========================
Case                                                   Bit 25 after the cycle
=====================================================  ========================
clearing write's data phase, synchronized alarm 1      1 (the set wins)
clearing write's data phase, synchronized alarm 0      0
ahb_hresetn sampled low, synchronized alarm 1          0 (reset wins)
first cycle after ahb_hresetn, synchronized alarm 1    1
=====================================================  ========================

A read returns the bit as it stands at the end of its address phase, less
a clear in that same cycle. A read right behind a clearing write therefore
reads 0, even where the alarm sets the bit again in that cycle, and the next
read sees the set.

Note that ahb_hresetn also returns SENSOR_CTRL to 0, and with a threshold of
0 the sensor raises its alarm whenever it holds a code. Bit 25 is then set
shortly after a fabric reset, and software should clear it once it has
written the threshold.

Ordering
========

Where two requests meet on one address or resource, the outcome is as listed.
Where the order is free, either outcome is correct and the testbench must
accept both.

Loads and stores
----------------

- A load accepted in cycle n sees every store accepted in an earlier cycle
  and not replayed. A store accepted in the same cycle is not seen.
- Each byte of a load takes the youngest such store to that byte, else the
  line in the L1 or in a fill, which holds the L2's value.
- Two loads on one bank and one row share the read, and both can hit.
- When two loads meet on one bank with different rows, pipe 0 goes ahead
  and pipe 1 replays with conflict.
- A store lookup borrows pipe 1 (ld1_req_ready low) in the slot of the cycle
  in which ld1_req_ready is low, so it meets the pipe-0 load accepted in that
  cycle. It wins its bank over that load, which replays with conflict unless
  both read the same row.
- A fill-beat write or a store-buffer write into a data macro of a load's
  bank makes the load replay with conflict. The bank order is fill write,
  store-buffer write, store lookup, pipe 0, pipe 1.
- Two byte stores to one word are merged or drained in order, and a later
  load sees both, whether or not credits are available.

Loads and fills
---------------

- The two fill beats write all four banks of the victim way in the two cycles
  after they arrive, so a load of another line whose read falls in one of
  them replays.
- A load accepted two or more cycles after the second beat finds the line
  installed. An earlier load to that line may hit by bypass or replay with
  line miss, and the order is free.
- Of five misses to one set, the first four take one way each, and the fifth
  replays with conflict until one of the fills is done. Two fills never land
  in one set and way.
- Two pipes missing on one line in one cycle allocate one miss, and both
  replay with line miss.
- When a store meets a line with a miss outstanding and the read is not yet
  sent, the read waits for the store's write and the fill carries the store.
  If the read was already sent, the fill is not installed.
- While stores to a line keep entering the buffer, a miss of that line may
  wait, and the reads of other misses with it. They go once no store to the
  line is unsent.

Invalidates, flush and the TLB
------------------------------

- When an L2 invalidate races a fill for the same set and way, the line ends
  up absent, whether the invalidate comes before the second beat (the fill is
  not installed) or after it (the installed line is cleared).
- An L2 invalidate, a victim choice or a TLB sweep that hits the set and way
  of a store entry, or of a store lookup in flight, turns that store into an
  L2-only write of its own bytes. A store does not write a line other than
  the one it hit.
- A flush acts like an invalidate of all sets and ways for stores in the
  buffer and in flight. Lines installed by fills during the flush may remain
  valid after it, and loads during a flush may hit lines not yet cleared.
  When the flush is no longer busy, no line that was valid when it started is
  valid.
- A TLB operation racing loads and stores behaves as stated under TLB fill.
  Outstanding misses through a removed entry are not installed.
- A change of ctx_asid meets no request, by the rule under Context.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

core_rst_n
----------

While core_rst_n is sampled low, from the first such edge on:

- all valid and ready outputs of the core_clk interfaces (ldP_req_ready,
  ldP_resp_valid, st_req_ready, st_resp_valid, tlbf_ready, l2_req_valid,
  l2_inv_ready) is 0, together with their fields,
- st_sb_empty is 1,
- l2_fill_valid, l2_req_credit, l2_store_ack and l2_inv_valid are ignored,
- credits return to L2_CREDITS, and the TLB, the store buffer, the miss queue,
  the replacement state and the counters are cleared,
- a core-domain AHB access that is in reset at its start, or enters reset 4
  or more fabric_clk cycles before it completes, ends with ERROR. One that
  completes sooner may end OKAY, and a read then returns the value sampled
  before the reset. Fabric-domain registers and ts_alarm are unaffected.

Requests in flight are dropped without a response. Chip integration must reset
the L2 and core ends of these interfaces in the same cycles, so that
everything in flight at the L2 end (requests, fills, credits,
acknowledgements and invalidates) is dropped too. Stores whose writes the L2
had not taken are lost, committed ones included.

Cycle 1 after reset is the first with core_rst_n sampled high. Clearing both
tag copies takes 64 cycles, and all ready outputs rise together in one cycle
from cycle 65 to cycle 72. An access offered in cycle 1 is not accepted, and
the first one that is accepted is served normally. The fabric domain sees the
core leave reset at most 4 fabric_clk cycles after core_rst_n rises, and a
core-domain access that starts before then ends with ERROR.

ahb_hresetn
-----------

While ahb_hresetn is sampled low, hreadyout is 1, hresp and hrdata are 0, no
transfer is taken, the fabric-domain registers return to their reset values
and ts_alarm is 0. The sensor is then disabled (SENSOR_CTRL = 0). The core
domain goes on serving loads, stores and the L2. A core-domain access cut by
the reset is dropped, and a flush that had reached the core domain runs to its
end. The core end of each fabric and core handshake is held in reset while
either reset is asserted.

After ahb_hresetn rises, an access in the first fabric_clk cycle is served
normally. A core-domain access then waits until the core end of the handshake
has left reset, and the sensor count restarts from 0 with the next code.
