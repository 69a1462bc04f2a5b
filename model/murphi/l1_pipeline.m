-- FIXES
const
  FIX_EVICT_DRAIN: true;        -- eviction waits for T and F to empty and marks misses no-allocate
  FIX_SLOT_PRIORITY: true;      -- store lookup slot wins the bank over ld0 and retries after a fill or drain
  FIX_BOTH_SEARCHES: true;      -- a fill clears every entry found by the VPN and the PPN search
  FIX_LOOKUP_KILL: true;        -- victim, invalidate or sweep of a way drops a lookup's hit on it

-- SIZES
  ENTRIES: 2;
  WAYS: 2;
  PAGES: 2;
  STORE_ENTRIES: 2;
  DRAIN_CYCLES: 4;
  TLB_FILLS: 1;                 -- fills per run
  REQUESTS: 3;                  -- loads and stores per run

type
  Entry: 0..ENTRIES-1;
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;             -- virtual and physical page numbers
  Content: 0..PAGES;            -- a page's line, or PAGES for a mix of two lines
  StoreId: 0..STORE_ENTRIES-1;
  StoreCount: 0..STORE_ENTRIES;
  DrainCount: 0..DRAIN_CYCLES;

  TlbEntry: record
    valid: boolean;
    vpn: Page;
    ppn: Page;                  -- the PPN macro word, kept after the valid bit clears
    referenced: boolean;
  end;

  TlbState: enum { TLB_IDLE, TLB_DRAIN, TLB_WAIT, TLB_SWEEP, TLB_WRITE };
  TlbControl: record
    state: TlbState;
    count: DrainCount;
    vpn: Page;
    ppn: Page;
    victim: array [Entry] of boolean;
    target: Entry;
  end;

  Stage: record
    valid: boolean;
    vpn: Page;
    matched: boolean;
    match: Entry;
    page: Page;                 -- PPN of the matched entry at search
    miss: boolean;              -- tag miss with a TLB match
  end;

  LookupState: enum { LOOKUP_WAIT, LOOKUP_A, LOOKUP_T, LOOKUP_F, LOOKUP_DONE, DRAIN_PPN };
  StoreEntry: record
    state: LookupState;
    index: Entry;
    hit_valid: boolean;         -- tag hit seen by a lookup in flight
    hit_way: Way;
    way_valid: boolean;         -- way status
    way: Way;
    merged: boolean;            -- old word merged
  end;

  MissState: enum { MISS_FREE, MISS_PPN, MISS_SENT, MISS_BEAT0, MISS_BEAT1 };
  MissEntry: record
    state: MissState;
    index: Entry;
    way: Way;
    page: Page;
    no_allocate: boolean;
  end;

  Request: enum { NO_REQUEST, LOAD, STORE, TLB_FILL };
  L2Input: enum { L2_NONE, L2_FILL, L2_INVALIDATE_0, L2_INVALIDATE_1 };

var
  tlb: array [Entry] of TlbEntry;
  control: TlbControl;
  tag: array [Way] of array [Entry] of boolean;
  content: array [Way] of Content;
  load_a: Stage;
  load_t: Stage;
  load_f: Stage;
  store_a: Stage;
  store_t: Stage;
  store_f: Stage;
  store: array [StoreId] of StoreEntry;
  store_count: StoreCount;
  miss: MissEntry;
  fills: 0..TLB_FILLS;
  requests: 0..REQUESTS;

-- HELPERS
procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.vpn;
  undefine s.matched;
  undefine s.match;
  undefine s.page;
  undefine s.miss;
end;

function tag_empty(w: Way): boolean;
begin
  return forall e: Entry do !tag[w][e] endforall;
end;

function stage_holds(s: Stage; e: Entry): boolean;
begin
  if !s.valid then
    return false;
  endif;
  if !s.matched then
    return false;
  endif;
  return s.match = e;
end;

function index_busy(e: Entry): boolean;
var busy: boolean;
begin
  busy := (exists j: StoreId do j < store_count & store[j].index = e endexists)
        | (miss.state != MISS_FREE & miss.index = e);
  if FIX_EVICT_DRAIN then
    busy := busy | stage_holds(load_t, e) | stage_holds(load_f, e)
                 | stage_holds(store_t, e) | stage_holds(store_f, e);
  endif;
  return busy;
end;

function stores_in_flight(): StoreCount;
var n: 0..3;
begin
  n := 0;
  if store_a.valid then n := n + 1; endif;
  if store_t.valid then n := n + 1; endif;
  if store_f.valid then n := n + 1; endif;
  if n > STORE_ENTRIES then
    return STORE_ENTRIES;
  endif;
  return n;
end;

function fill_target_ok(vpn: Page; ppn: Page; target: Entry): boolean;
var
  victim: array [Entry] of boolean;
  found: boolean;
begin
  found := false;
  for e: Entry do
    victim[e] := tlb[e].valid & (tlb[e].vpn = vpn | tlb[e].ppn = ppn);
  endfor;
  if !FIX_BOTH_SEARCHES then
    for e: Entry do
      victim[e] := !found & tlb[e].valid & tlb[e].vpn = vpn;
      found := found | victim[e];
    endfor;
    for e: Entry do
      victim[e] := victim[e] | (!found & tlb[e].valid & tlb[e].ppn = ppn);
      found := found | victim[e];
    endfor;
  endif;
  if exists e: Entry do victim[e] endexists then
    return victim[target];
  endif;
  if exists e: Entry do !tlb[e].valid endexists then
    return !tlb[target].valid;
  endif;
  return true;
end;

-- CYCLE
-- One rule is one clock. Every register is computed from the state at the start of the
-- cycle, and tag and data reads see the arrays before this cycle's writes.
-- The core and the walker offer at most one new request a cycle (a load, a store or a TLB
-- fill), which keeps the state count within reach while every stage can still be full.
ruleset request: Request; vpn: Page; fill_ppn: Page; fill_target: Entry; l2_in: L2Input;
        victim: Way do
  rule "clock"
    (request != NO_REQUEST | vpn = 0)
    & (request = TLB_FILL | (fill_ppn = 0 & fill_target = 0))
    & ((request != LOAD & request != STORE) | requests < REQUESTS)
    & (request != STORE | store_count + stores_in_flight() < STORE_ENTRIES)
    & (request != TLB_FILL
       | (control.state = TLB_IDLE & fills < TLB_FILLS & fill_target_ok(vpn, fill_ppn, fill_target)))
    & (l2_in != L2_FILL | miss.state = MISS_SENT)
    & (l2_in != L2_INVALIDATE_0 | (miss.state != MISS_BEAT1 & !tag_empty(0)))
    & (l2_in != L2_INVALIDATE_1 | (miss.state != MISS_BEAT1 & !tag_empty(1)))
    & (victim = 0 | (load_f.valid & miss.state = MISS_FREE & load_f.miss))
  ==>
  var
    n_tlb: array [Entry] of TlbEntry;
    n_control: TlbControl;
    n_tag: array [Way] of array [Entry] of boolean;
    n_content: array [Way] of Content;
    n_store: array [StoreId] of StoreEntry;
    n_store_count: StoreCount;
    n_miss: MissEntry;
    fill_write: boolean;
    drain_write: boolean;
    slot: boolean;
    slot_bank: boolean;
    load_bank: boolean;
    victims_busy: boolean;
    found: boolean;
    w: Way;
    killed: array [Way] of boolean;
  begin
    n_tlb := tlb;
    n_control := control;
    n_tag := tag;
    n_content := content;
    n_store := store;
    n_store_count := store_count;
    n_miss := miss;
    for v: Way do
      killed[v] := false;
    endfor;
    victims_busy := control.state = TLB_WAIT
      & exists e: Entry do control.victim[e] & index_busy(e) endexists;

    -- BANK ARBITRATION
    fill_write := miss.state = MISS_BEAT0 | miss.state = MISS_BEAT1;
    drain_write := store_count > 0 & store[0].state = DRAIN_PPN & !fill_write;
    slot := exists j: StoreId do j < store_count & store[j].state = LOOKUP_A endexists;
    if FIX_SLOT_PRIORITY then
      slot_bank := slot & !fill_write & !drain_write;
      load_bank := !fill_write & !drain_write & !slot;
    else
      load_bank := !fill_write & !drain_write;
      slot_bank := slot & load_bank & !load_a.valid;
    endif;

    -- MISS ENTRY AND FILL BEATS
    -- The modelled word travels in beat 0; beat 1 writes the tag vector.
    switch miss.state
    case MISS_PPN:
      n_miss.page := tlb[miss.index].ppn;
      n_miss.state := MISS_SENT;
    case MISS_SENT:
      if l2_in = L2_FILL then
        n_miss.state := MISS_BEAT0;
      endif;
    case MISS_BEAT0:
      if !miss.no_allocate then
        n_content[miss.way] := miss.page;
      endif;
      n_miss.state := MISS_BEAT1;
    case MISS_BEAT1:
      if !miss.no_allocate then
        n_tag[miss.way][miss.index] := true;
        n_tlb[miss.index].referenced := true;
      endif;
      n_miss.state := MISS_FREE;
      undefine n_miss.index;
      undefine n_miss.way;
      undefine n_miss.page;
      undefine n_miss.no_allocate;
    else
    endswitch;

    -- STORE LOOKUP SLOT
    for j: StoreId do
      if j < store_count then
        switch store[j].state
        case LOOKUP_WAIT:
          if !slot & !(exists k: StoreId do k < j & store[k].state = LOOKUP_WAIT endexists) then
            n_store[j].state := LOOKUP_A;
          endif;
        case LOOKUP_A:
          if slot_bank | !FIX_SLOT_PRIORITY then
            n_store[j].state := LOOKUP_T;
            n_store[j].hit_valid := false;
            for v: Way do
              if tag[v][store[j].index] then
                n_store[j].hit_valid := true;
                n_store[j].hit_way := v;
              endif;
            endfor;
            n_store[j].merged := slot_bank;
          else
            n_store[j].state := LOOKUP_WAIT;
          endif;
        case LOOKUP_T:
          n_store[j].state := LOOKUP_F;
        case LOOKUP_F:
          n_store[j].state := LOOKUP_DONE;
          n_store[j].way_valid := store[j].hit_valid;
          if store[j].hit_valid then
            n_store[j].way := store[j].hit_way;
          endif;
          undefine n_store[j].hit_valid;
          undefine n_store[j].hit_way;
        case LOOKUP_DONE:
          if j = 0 then
            n_store[j].state := DRAIN_PPN;
          endif;
        else
        endswitch;
      endif;
    endfor;

    -- STORE DRAIN
    if drain_write then
      if store[0].way_valid then
        if !store[0].merged then
          error "whole-word L1 write without the old word";
        endif;
        if isundefined(content[store[0].way]) then
          n_content[store[0].way] := PAGES;
        elsif content[store[0].way] != tlb[store[0].index].ppn then
          n_content[store[0].way] := PAGES;
        endif;
      endif;
      for j: StoreId do
        if j + 1 < store_count then
          n_store[j] := n_store[j + 1];
        endif;
      endfor;
      n_store_count := store_count - 1;
      undefine n_store[n_store_count];
    endif;

    -- MISS ALLOCATION IN F
    if load_f.valid & miss.state = MISS_FREE then
      if load_f.miss then
        n_miss.state := MISS_PPN;
        n_miss.index := load_f.match;
        n_miss.way := victim;
        n_miss.no_allocate := false;
        undefine n_miss.page;
        for e: Entry do
          n_tag[victim][e] := false;
        endfor;
        killed[victim] := true;
      endif;
    endif;

    -- LOAD PIPE
    load_f := load_t;
    clear_stage(load_t);
    if load_a.valid & load_bank then
      load_t.valid := true;
      load_t.vpn := load_a.vpn;
      load_t.matched := false;
      load_t.miss := false;
      for e: Entry do
        if tlb[e].valid & tlb[e].vpn = load_a.vpn then
          load_t.matched := true;
          load_t.match := e;
          load_t.page := tlb[e].ppn;
          load_t.miss := true;
        endif;
      endfor;
      if load_t.matched then
        for v: Way do
          if tag[v][load_t.match] then
            load_t.miss := false;
            if isundefined(content[v]) then
              error "load hit on a way with no data";
            elsif content[v] != load_t.page then
              error "load hit returns another page's data";
            endif;
          endif;
        endfor;
      endif;
      undefine load_t.vpn;
      undefine load_t.page;
    endif;
    clear_stage(load_a);
    if request = LOAD | request = STORE then
      requests := requests + 1;
    endif;
    if request = LOAD then
      load_a.valid := true;
      load_a.vpn := vpn;
    endif;

    -- STORE PIPE
    if store_f.valid & store_f.matched then
      found := false;
      for j: StoreId do
        if j < n_store_count then
          if n_store[j].index = store_f.match & n_store[j].state != DRAIN_PPN then
            found := true;
          endif;
        endif;
      endfor;
      if !found then
        n_store[n_store_count].state := LOOKUP_WAIT;
        n_store[n_store_count].index := store_f.match;
        n_store[n_store_count].way_valid := false;
        n_store[n_store_count].merged := false;
        n_store_count := n_store_count + 1;
      endif;
    endif;
    store_f := store_t;
    clear_stage(store_t);
    if store_a.valid then
      store_t.valid := true;
      store_t.matched := false;
      for e: Entry do
        if tlb[e].valid & tlb[e].vpn = store_a.vpn then
          store_t.matched := true;
          store_t.match := e;
        endif;
      endfor;
    endif;
    clear_stage(store_a);
    if request = STORE then
      store_a.valid := true;
      store_a.vpn := vpn;
    endif;

    -- L2 INVALIDATE
    if l2_in = L2_INVALIDATE_0 | l2_in = L2_INVALIDATE_1 then
      w := (l2_in = L2_INVALIDATE_0) ? 0 : 1;
      for e: Entry do
        n_tag[w][e] := false;
      endfor;
      killed[w] := true;
      if n_miss.state != MISS_FREE then
        if n_miss.way = w then
          n_miss.no_allocate := true;
        endif;
      endif;
    endif;

    -- TLB FILL AND SWEEP
    switch control.state
    case TLB_IDLE:
      if request = TLB_FILL then
        fills := fills + 1;
        n_control.vpn := vpn;
        n_control.ppn := fill_ppn;
        n_control.target := fill_target;
        found := false;
        for e: Entry do
          n_control.victim[e] := tlb[e].valid & (tlb[e].vpn = vpn | tlb[e].ppn = fill_ppn);
        endfor;
        if !FIX_BOTH_SEARCHES then
          for e: Entry do
            n_control.victim[e] := !found & tlb[e].valid & tlb[e].vpn = vpn;
            found := found | n_control.victim[e];
          endfor;
          for e: Entry do
            n_control.victim[e] := n_control.victim[e] | (!found & tlb[e].valid & tlb[e].ppn = fill_ppn);
            found := found | n_control.victim[e];
          endfor;
        endif;
        if tlb[fill_target].valid then
          n_control.victim[fill_target] := true;
        endif;
        for e: Entry do
          if n_control.victim[e] then
            n_tlb[e].valid := false;
            if FIX_EVICT_DRAIN & n_miss.state != MISS_FREE then
              if n_miss.index = e then
                n_miss.no_allocate := true;
              endif;
            endif;
          endif;
        endfor;
        if FIX_EVICT_DRAIN then
          n_control.state := TLB_DRAIN;
          n_control.count := 1;
        else
          n_control.state := TLB_WAIT;
        endif;
      endif;
    case TLB_DRAIN:
      if control.count = DRAIN_CYCLES - 1 then
        n_control.state := TLB_WAIT;
        undefine n_control.count;
      else
        n_control.count := control.count + 1;
      endif;
    case TLB_WAIT:
      if !victims_busy then
        n_control.state := TLB_SWEEP;
      endif;
    case TLB_SWEEP:
      if miss.state != MISS_BEAT1 then
        for v: Way do
          for e: Entry do
            if control.victim[e] & tlb[e].referenced & n_tag[v][e] then
              n_tag[v][e] := false;
              killed[v] := true;
            endif;
          endfor;
        endfor;
        n_control.state := TLB_WRITE;
      endif;
    case TLB_WRITE:
      -- A store keeps its TLB index until it drains, so the index must not change under it.
      if (exists j: StoreId do j < store_count & store[j].index = control.target endexists)
         | stage_holds(store_t, control.target) | stage_holds(store_f, control.target) then
        error "TLB entry rewritten while a store holds it";
      endif;
      n_tlb[control.target].valid := true;
      n_tlb[control.target].vpn := control.vpn;
      n_tlb[control.target].ppn := control.ppn;
      n_tlb[control.target].referenced := false;
      n_control.state := TLB_IDLE;
      undefine n_control.vpn;
      undefine n_control.ppn;
      undefine n_control.target;
      undefine n_control.victim;
    endswitch;

    -- WAY STATUS AND LOOKUPS IN FLIGHT
    for v: Way do
      if killed[v] then
        if tag_empty(v) & !(n_miss.state != MISS_FREE & n_miss.way = v) then
          undefine n_content[v];
        endif;
        for j: StoreId do
          if j < n_store_count then
            if n_store[j].way_valid then
              if n_store[j].way = v then
                n_store[j].way_valid := false;
                undefine n_store[j].way;
              endif;
            endif;
            if FIX_LOOKUP_KILL & (n_store[j].state = LOOKUP_T | n_store[j].state = LOOKUP_F) then
              if n_store[j].hit_valid then
                if n_store[j].hit_way = v then
                  n_store[j].hit_valid := false;
                  undefine n_store[j].hit_way;
                endif;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    tlb := n_tlb;
    control := n_control;
    tag := n_tag;
    content := n_content;
    store := n_store;
    store_count := n_store_count;
    miss := n_miss;
  end;
endruleset;

-- START
-- The run starts with both TLB entries filled, a state two fills reach from reset.
startstate "warm"
begin
  for e: Entry do
    tlb[e].valid := true;
    tlb[e].vpn := e;
    tlb[e].ppn := e;
    tlb[e].referenced := false;
  endfor;
  control.state := TLB_IDLE;
  undefine control.count;
  undefine control.vpn;
  undefine control.ppn;
  undefine control.victim;
  undefine control.target;
  for v: Way do
    for e: Entry do
      tag[v][e] := false;
    endfor;
    undefine content[v];
  endfor;
  clear_stage(load_a);
  clear_stage(load_t);
  clear_stage(load_f);
  clear_stage(store_a);
  clear_stage(store_t);
  clear_stage(store_f);
  undefine store;
  store_count := 0;
  fills := 0;
  requests := 0;
  miss.state := MISS_FREE;
  undefine miss.index;
  undefine miss.way;
  undefine miss.page;
  undefine miss.no_allocate;
end;

-- OWNERSHIP
invariant "one TLB entry for a VPN"
  forall e: Entry do forall f: Entry do
    e != f & tlb[e].valid & tlb[f].valid -> tlb[e].vpn != tlb[f].vpn
  endforall endforall;

invariant "one TLB entry for a PPN"
  forall e: Entry do forall f: Entry do
    e != f & tlb[e].valid & tlb[f].valid -> tlb[e].ppn != tlb[f].ppn
  endforall endforall;

invariant "one L1 copy of a physical line"
  forall v: Way do forall w: Way do
    v != w & !tag_empty(v) & !tag_empty(w) -> content[v] != content[w]
  endforall endforall;

-- DATA
invariant "a tag names the entry whose page the way holds"
  forall v: Way do forall e: Entry do
    tag[v][e] & tlb[e].valid -> (!isundefined(content[v]) & content[v] = tlb[e].ppn)
  endforall endforall;

-- PROGRESS
liveness "the pipeline can always go idle"
  control.state = TLB_IDLE & store_count = 0 & miss.state = MISS_FREE & !store_f.valid;
