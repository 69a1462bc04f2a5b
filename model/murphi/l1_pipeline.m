-- FIXES
const
  FIX_EVICT_DRAIN: true;        -- eviction waits for T and F to empty and marks misses no-allocate
  FIX_SLOT_PRIORITY: true;      -- store lookup slot wins the bank over ld0 and retries after a fill or drain
  FIX_BOTH_SEARCHES: true;      -- a fill clears every entry found by the VPN and the PPN search
  FIX_LOOKUP_KILL: true;        -- victim, invalidate or sweep of a way drops a lookup's hit on it
  FIX_WRITE_AT_T_EDGE: true;    -- fill-beat and drain writes land one edge after their bank slot
  FIX_LOOKUP_AT_T_EDGE: true;   -- the store lookup reads its hit way at the T edge, as a load does
  FIX_SECOND_BEAT_REGISTER: true; -- beat 0 waits in a register of its own while beat 1 arrives
  FIX_FORWARD_DRAINING: true;   -- a lookup takes the draining head's bytes over the array's

-- SIZES
  ENTRIES: 2;
  WAYS: 2;
  PAGES: 2;
  ROWS: 2;                      -- VA[5], the row that each fill beat writes in the modelled bank
  LANES: 2;                     -- bytes of a word
  STORE_ENTRIES: 2;
  DRAIN_CYCLES: 4;
  TLB_FILLS: 1;                 -- fills per run
  REQUESTS: 3;                  -- loads, stores and TLB fills per run

type
  Entry: 0..ENTRIES-1;
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;             -- virtual and physical page numbers
  Row: 0..ROWS-1;
  Lane: 0..LANES-1;
  Set: 0..1;                    -- set 1 shares the data macros and only takes fills
  StoreId: 0..STORE_ENTRIES-1;
  StoreCount: 0..STORE_ENTRIES;
  DrainCount: 0..DRAIN_CYCLES;
  WayFlags: array [Way] of boolean;
  WayRows: array [Way] of Row;
  Flags: array [Lane] of boolean;  -- true where the copy holds the latest store to the byte

  Word: record
    page: Page;
    row: Row;
    value: Flags;
  end;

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
    set: Set;
    row: Row;
    lane: Lane;                 -- the byte a store writes
    vpn: Page;
    matched: boolean;
    match: Entry;
    page: Page;                 -- PPN of the matched entry at search
    miss: boolean;              -- tag miss with a TLB match
    hit: boolean;               -- way hit at the tag read
    way: Way;
    lost: boolean;              -- bank lost in A
  end;

  LookupState: enum { LOOKUP_WAIT, LOOKUP_A, LOOKUP_T, LOOKUP_F, LOOKUP_DONE, DRAIN_PPN, DRAIN_SEND };
  StoreEntry: record
    state: LookupState;
    index: Entry;
    row: Row;
    mask: array [Lane] of boolean;
    value: Flags;
    hit_valid: boolean;         -- tag hit seen by a lookup in flight
    hit_way: Way;
    way_valid: boolean;         -- way status
    way: Way;
    merged: boolean;            -- old word merged
  end;

  MissState: enum { MISS_FREE, MISS_PPN, MISS_SENT, MISS_BEAT0, MISS_BEAT1, MISS_LAST };
  MissEntry: record
    state: MissState;
    set: Set;
    index: Entry;
    way: Way;
    page: Page;
    no_allocate: boolean;
  end;

  Beat: record
    valid: boolean;
    row: Row;
    word: Word;                 -- undefined for set 1
  end;

  DataWrite: record
    valid: boolean;
    way: Way;
    row: Row;
    word: Word;
  end;

  Request: enum { NO_REQUEST, LOAD, STORE, TLB_FILL };
  L2Input: enum { L2_NONE, L2_FILL, L2_INVALIDATE_0, L2_INVALIDATE_1 };

var
  tlb: array [Entry] of TlbEntry;
  control: TlbControl;
  tag: array [Way] of array [Entry] of boolean;
  data: array [Way] of array [Row] of Word;    -- set 0 in the modelled bank
  load_a: Stage;
  load_t: Stage;
  load_f: Stage;
  store_a: Stage;
  store_t: Stage;
  store: array [StoreId] of StoreEntry;
  store_count: StoreCount;
  miss: MissEntry;
  beat_first: Beat;             -- beat registered from the pins, in its bank slot
  beat_second: Beat;            -- beat landing at the end of this cycle
  drain_data: DataWrite;        -- drain write landing at the end of this cycle
  memory: array [Page] of array [Row] of Flags;   -- the L2's copy
  fills: 0..TLB_FILLS;
  requests: 0..REQUESTS;

-- HELPERS
procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.set;
  undefine s.row;
  undefine s.lane;
  undefine s.vpn;
  undefine s.matched;
  undefine s.match;
  undefine s.page;
  undefine s.miss;
  undefine s.hit;
  undefine s.way;
  undefine s.lost;
end;

procedure clear_beat(var b: Beat);
begin
  b.valid := false;
  undefine b.row;
  undefine b.word;
end;

procedure clear_write(var d: DataWrite);
begin
  d.valid := false;
  undefine d.way;
  undefine d.row;
  undefine d.word;
end;

procedure free_miss(var m: MissEntry);
begin
  m.state := MISS_FREE;
  undefine m.set;
  undefine m.index;
  undefine m.way;
  undefine m.page;
  undefine m.no_allocate;
end;

-- A single-port macro serves one row a cycle.
procedure read_macro(var read: WayFlags; var read_row: WayRows; v: Way; r: Row);
begin
  if read[v] then
    if read_row[v] != r then
      error "data macro read at two rows at one edge";
    endif;
  endif;
  read[v] := true;
  read_row[v] := r;
end;

function tag_empty(w: Way): boolean;
begin
  return forall e: Entry do !tag[w][e] endforall;
end;

-- A set 0 fill that has beats still to land in way v
function beat_pending(v: Way): boolean;
begin
  if miss.state != MISS_BEAT0 & miss.state != MISS_BEAT1 & miss.state != MISS_LAST then
    return false;
  endif;
  return miss.set = 0 & miss.way = v;
end;

-- A store to the word that has not reached the array yet
function word_pending(e: Entry; r: Row; v: Way): boolean;
begin
  if exists j: StoreId do j < store_count & store[j].index = e & store[j].row = r endexists then
    return true;
  endif;
  if store_t.valid then
    if store_t.match = e & store_t.row = r then
      return true;
    endif;
  endif;
  if drain_data.valid then
    if drain_data.way = v & drain_data.row = r then
      return true;
    endif;
  endif;
  return false;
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
    busy := busy | stage_holds(load_t, e) | stage_holds(load_f, e) | stage_holds(store_t, e);
  endif;
  return busy;
end;

-- The read of a miss waits while a store of its line is in the buffer or landing.
function line_held(): boolean;
begin
  if miss.set != 0 then
    return false;
  endif;
  return (exists j: StoreId do j < store_count & store[j].index = miss.index endexists)
       | stage_holds(store_t, miss.index);
end;

-- Youngest entry below limit that stored the byte, or STORE_ENTRIES
function youngest(e: Entry; r: Row; l: Lane; limit: StoreCount): StoreCount;
var found: StoreCount;
begin
  found := STORE_ENTRIES;
  for j: StoreId do
    if j < limit then
      if store[j].index = e & store[j].row = r & store[j].mask[l] then
        found := j;
      endif;
    endif;
  endfor;
  return found;
end;

function stores_in_flight(): StoreCount;
var n: StoreCount;
begin
  n := 0;
  if store_a.valid then n := n + 1; endif;
  if store_t.valid then n := n + 1; endif;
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

-- Fill beat on the pins, from the L2's copy
procedure arrive(var b: Beat; r: Row);
begin
  b.valid := true;
  b.row := r;
  if miss.set = 0 then
    b.word.page := miss.page;
    b.word.row := r;
    for l: Lane do
      b.word.value[l] := memory[miss.page][r][l];
    endfor;
  else
    undefine b.word;
  endif;
end;

-- CYCLE
-- One call is one clock. Every register is computed from the state at the start of the
-- cycle, and tag and data reads see the arrays before this cycle's writes.
procedure clock(request: Request; vpn: Page; row: Row; lane: Lane; set: Set; fill_ppn: Page;
                fill_target: Entry; l2_in: L2Input; credit: boolean; victim: Way);
var
  n_tlb: array [Entry] of TlbEntry;
  n_control: TlbControl;
  n_tag: array [Way] of array [Entry] of boolean;
  n_data: array [Way] of array [Row] of Word;
  n_store: array [StoreId] of StoreEntry;
  n_store_count: StoreCount;
  n_miss: MissEntry;
  n_first: Beat;
  n_second: Beat;
  n_drain: DataWrite;
  n_memory: array [Page] of array [Row] of Flags;
  landing: Beat;
  fill_write: boolean;
  drain_write: boolean;
  drain_release: boolean;
  slot: boolean;
  slot_row: Row;
  share: boolean;
  slot_bank: boolean;
  load_bank: boolean;
  fill_hit: boolean;
  array_hit: boolean;
  victims_busy: boolean;
  found: boolean;
  keep: boolean;
  read: WayFlags;
  read_row: WayRows;
  written: WayFlags;
  source: StoreCount;
  result: boolean;
  page: Page;
  committed: boolean;
  commit_page: Page;
  commit_row: Row;
  commit_lane: Lane;
  w: Way;
  killed: array [Way] of boolean;
begin
  n_tlb := tlb;
  n_control := control;
  n_tag := tag;
  n_data := data;
  n_store := store;
  n_store_count := store_count;
  n_miss := miss;
  n_first := beat_first;
  n_second := beat_second;
  n_memory := memory;
  committed := false;
  clear_write(n_drain);
  for v: Way do
    killed[v] := false;
    read[v] := false;
    written[v] := false;
  endfor;
  undefine read_row;
  victims_busy := control.state = TLB_WAIT
    & exists e: Entry do control.victim[e] & index_busy(e) endexists;

  -- BANK ARBITRATION
  fill_write := beat_first.valid;
  -- A drain with no way writes the L2 only and takes no bank slot.
  drain_write := false;
  drain_release := false;
  if credit then
    drain_write := store[0].way_valid & !fill_write;
    drain_release := drain_write | !store[0].way_valid;
  endif;
  slot := false;
  for j: StoreId do
    if j < store_count then
      if store[j].state = LOOKUP_A then
        slot := true;
        slot_row := store[j].row;
      endif;
    endif;
  endfor;
  share := false;
  if slot & load_a.valid then
    share := load_a.set = 0 & load_a.row = slot_row;
  endif;
  if FIX_SLOT_PRIORITY then
    slot_bank := slot & !fill_write & !drain_write;
    load_bank := !fill_write & !drain_write & (!slot | share);
  else
    load_bank := !fill_write & !drain_write;
    slot_bank := slot & load_bank & (!load_a.valid | share);
  endif;

  -- WRITES LANDING AT THIS EDGE
  if FIX_WRITE_AT_T_EDGE then
    landing := beat_second;
    if !FIX_SECOND_BEAT_REGISTER & beat_first.valid & beat_second.valid then
      -- With a single beat register, beat 1 has replaced the data by the time beat 0's row
      -- is written.
      landing.word := beat_first.word;
    endif;
  else
    landing := beat_first;
  endif;
  if landing.valid then
    written[miss.way] := true;
    if miss.set = 0 then
      n_data[miss.way][landing.row] := landing.word;
    endif;
  endif;
  if drain_data.valid then
    written[drain_data.way] := true;
    n_data[drain_data.way][drain_data.row] := drain_data.word;
  endif;

  -- MISS ENTRY AND FILL BEATS
  -- Beat 1 follows beat 0 in the next cycle. The tag is written in the bank slot of beat 1.
  switch miss.state
  case MISS_PPN:
    if !line_held() then
      n_miss.page := tlb[miss.index].ppn;
      n_miss.state := MISS_SENT;
    endif;
  case MISS_SENT:
    if l2_in = L2_FILL then
      arrive(n_first, 0);
      n_miss.state := MISS_BEAT0;
    endif;
  case MISS_BEAT0:
    if FIX_WRITE_AT_T_EDGE then
      n_second := beat_first;
    endif;
    arrive(n_first, 1);
    n_miss.state := MISS_BEAT1;
  case MISS_BEAT1:
    if miss.set = 0 & !miss.no_allocate then
      n_tag[miss.way][miss.index] := true;
      n_tlb[miss.index].referenced := true;
    endif;
    clear_beat(n_first);
    if FIX_WRITE_AT_T_EDGE then
      n_second := beat_first;
      n_miss.state := MISS_LAST;
    else
      free_miss(n_miss);
    endif;
  case MISS_LAST:
    clear_beat(n_second);
    free_miss(n_miss);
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
          if !FIX_LOOKUP_AT_T_EDGE & slot_bank then
            for v: Way do
              read_macro(read, read_row, v, store[j].row);
            endfor;
          endif;
        else
          n_store[j].state := LOOKUP_WAIT;
        endif;
      case LOOKUP_T:
        -- Bytes that were not stored come from the draining head, else from the hit way.
        n_store[j].state := LOOKUP_F;
        if store[j].hit_valid & store[j].merged then
          if FIX_LOOKUP_AT_T_EDGE then
            read_macro(read, read_row, store[j].hit_way, store[j].row);
          endif;
          for l: Lane do
            if !store[j].mask[l] then
              source := youngest(store[j].index, store[j].row, l, j);
              if FIX_FORWARD_DRAINING & source < STORE_ENTRIES then
                n_store[j].value[l] := store[source].value[l];
              elsif isundefined(data[store[j].hit_way][store[j].row].page) then
                error "lookup hit on a way with no data";
              else
                n_store[j].value[l] := data[store[j].hit_way][store[j].row].value[l];
              endif;
            endif;
          endfor;
        endif;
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
      case DRAIN_PPN:
        n_store[j].state := DRAIN_SEND;
      else
      endswitch;
    endif;
  endfor;

  -- STORE DRAIN
  -- The entry is released in its bank slot, and its L1 write lands one edge later. A load that
  -- reads the array before that edge is in T by the slot cycle, so it still forwards from the
  -- entry.
  if drain_release then
    page := tlb[store[0].index].ppn;
    if drain_write then
      if !store[0].merged then
        error "whole-word L1 write without the old word";
      endif;
      if FIX_WRITE_AT_T_EDGE then
        n_drain.valid := true;
        n_drain.way := store[0].way;
        n_drain.row := store[0].row;
        n_drain.word.page := page;
        n_drain.word.row := store[0].row;
        n_drain.word.value := store[0].value;
      else
        written[store[0].way] := true;
        n_data[store[0].way][store[0].row].page := page;
        n_data[store[0].way][store[0].row].row := store[0].row;
        n_data[store[0].way][store[0].row].value := store[0].value;
      endif;
    endif;
    for l: Lane do
      if store[0].mask[l] then
        n_memory[page][store[0].row][l] := store[0].value[l];
      endif;
    endfor;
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
      n_miss.set := load_f.set;
      n_miss.index := load_f.match;
      n_miss.way := victim;
      n_miss.no_allocate := false;
      undefine n_miss.page;
      if load_f.set = 0 then
        for e: Entry do
          n_tag[victim][e] := false;
        endfor;
        killed[victim] := true;
      endif;
    endif;
  endif;

  -- LOAD PIPE, STAGE T
  -- The hit way's macro is clocked at the end of T. The byte priority of F (younger entry,
  -- draining head, fill register, array) is taken here from the values that T registers.
  clear_stage(load_f);
  if load_t.valid then
    fill_hit := false;
    if beat_first.valid & load_t.set = 0 then
      fill_hit := miss.set = 0 & !miss.no_allocate & miss.index = load_t.match
                & beat_first.row = load_t.row;
    endif;
    array_hit := load_t.hit & !load_t.lost;
    if array_hit then
      read_macro(read, read_row, load_t.way, load_t.row);
    endif;
    if array_hit | fill_hit then
      for l: Lane do
        source := youngest(load_t.match, load_t.row, l, store_count);
        if source < STORE_ENTRIES then
          result := store[source].value[l];
        elsif fill_hit then
          result := beat_first.word.value[l];
        elsif isundefined(data[load_t.way][load_t.row].page) then
          error "load hit on a way with no data";
        elsif data[load_t.way][load_t.row].page != load_t.page then
          error "load hit returns another page's data";
        elsif data[load_t.way][load_t.row].row != load_t.row then
          error "load hit returns another row's data";
        else
          result := data[load_t.way][load_t.row].value[l];
        endif;
        if !result then
          error "load hit misses the latest store";
        endif;
      endfor;
    endif;
    if !load_t.lost | fill_hit then
      load_f.valid := true;
      load_f.set := load_t.set;
      load_f.matched := true;
      load_f.match := load_t.match;
      load_f.miss := load_t.miss & !fill_hit;
    endif;
  endif;

  -- LOAD PIPE, STAGE A
  -- A load that loses its bank replays, unless the first beat register may serve it in T.
  clear_stage(load_t);
  if load_a.valid then
    for e: Entry do
      if tlb[e].valid & tlb[e].vpn = load_a.vpn then
        load_t.valid := true;
        load_t.matched := true;
        load_t.match := e;
        load_t.page := tlb[e].ppn;
      endif;
    endfor;
    if load_t.valid then
      load_t.set := load_a.set;
      load_t.row := load_a.row;
      load_t.lost := !load_bank;
      load_t.hit := false;
      load_t.miss := true;
      if load_a.set = 0 then
        for v: Way do
          if tag[v][load_t.match] then
            load_t.hit := true;
            load_t.way := v;
            load_t.miss := false;
          endif;
        endfor;
      endif;
      if load_t.lost & (load_t.hit | load_t.set != 0 | !n_first.valid) then
        clear_stage(load_t);
      endif;
    endif;
  endif;
  clear_stage(load_a);
  if request != NO_REQUEST then
    requests := requests + 1;
  endif;
  if request = LOAD then
    load_a.valid := true;
    load_a.vpn := vpn;
    load_a.set := set;
    load_a.row := row;
  endif;

  -- STORE PIPE
  -- A store commits with its match in A and lands in the buffer at the end of T.
  if store_t.valid then
    found := false;
    for j: StoreId do
      if j < n_store_count then
        if n_store[j].index = store_t.match & n_store[j].row = store_t.row
           & n_store[j].state != DRAIN_PPN & n_store[j].state != DRAIN_SEND then
          found := true;
          n_store[j].mask[store_t.lane] := true;
          n_store[j].value[store_t.lane] := true;
        endif;
      endif;
    endfor;
    if !found then
      n_store[n_store_count].state := LOOKUP_WAIT;
      n_store[n_store_count].index := store_t.match;
      n_store[n_store_count].row := store_t.row;
      for l: Lane do
        n_store[n_store_count].mask[l] := l = store_t.lane;
      endfor;
      n_store[n_store_count].value[store_t.lane] := true;
      n_store[n_store_count].way_valid := false;
      n_store[n_store_count].merged := false;
      n_store_count := n_store_count + 1;
    endif;
    if miss.state = MISS_SENT | miss.state = MISS_BEAT0 then
      if miss.set = 0 & miss.index = store_t.match then
        n_miss.no_allocate := true;
      endif;
    endif;
  endif;
  clear_stage(store_t);
  if store_a.valid then
    for e: Entry do
      if tlb[e].valid & tlb[e].vpn = store_a.vpn then
        store_t.valid := true;
        store_t.matched := true;
        store_t.match := e;
        store_t.row := store_a.row;
        store_t.lane := store_a.lane;
        committed := true;
        commit_page := tlb[e].ppn;
        commit_row := store_a.row;
        commit_lane := store_a.lane;
      endif;
    endfor;
  endif;
  clear_stage(store_a);
  if request = STORE then
    store_a.valid := true;
    store_a.vpn := vpn;
    store_a.row := row;
    store_a.lane := lane;
  endif;

  -- L2 INVALIDATE
  if l2_in = L2_INVALIDATE_0 | l2_in = L2_INVALIDATE_1 then
    w := (l2_in = L2_INVALIDATE_0) ? 0 : 1;
    for e: Entry do
      n_tag[w][e] := false;
    endfor;
    killed[w] := true;
    if n_miss.state != MISS_FREE then
      if n_miss.set = 0 & n_miss.way = w then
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
       | stage_holds(store_t, control.target) then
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

  -- SINGLE-PORT DATA MACROS
  for v: Way do
    if read[v] & written[v] then
      error "data macro read and written at one edge";
    endif;
  endfor;

  -- IDLE WORDS
  -- A way with no tag, no beat to land and no read due next cycle holds nothing to check.
  for v: Way do
    keep := exists e: Entry do n_tag[v][e] endexists;
    if n_miss.state = MISS_BEAT0 | n_miss.state = MISS_BEAT1 | n_miss.state = MISS_LAST then
      keep := keep | (n_miss.set = 0 & n_miss.way = v);
    endif;
    if load_t.valid then
      keep := keep | (load_t.hit & !load_t.lost & load_t.way = v);
    endif;
    for j: StoreId do
      if j < n_store_count then
        if n_store[j].state = LOOKUP_T then
          if n_store[j].hit_valid then
            keep := keep | n_store[j].hit_way = v;
          endif;
        endif;
      endif;
    endfor;
    if !keep then
      undefine n_data[v];
    endif;
  endfor;

  -- STORE COMMIT
  -- The store committed in A is the latest to its byte, so every other copy becomes stale.
  if committed then
    for v: Way do
      if !isundefined(n_data[v][commit_row].page) then
        if n_data[v][commit_row].page = commit_page then
          n_data[v][commit_row].value[commit_lane] := false;
        endif;
      endif;
    endfor;
    for j: StoreId do
      if j < n_store_count then
        if tlb[n_store[j].index].ppn = commit_page & n_store[j].row = commit_row
           & !isundefined(n_store[j].value[commit_lane]) then
          n_store[j].value[commit_lane] := false;
        endif;
      endif;
    endfor;
    n_memory[commit_page][commit_row][commit_lane] := false;
    if n_first.valid & !isundefined(n_first.word.page) then
      if n_first.word.page = commit_page & n_first.word.row = commit_row then
        n_first.word.value[commit_lane] := false;
      endif;
    endif;
    if n_second.valid & !isundefined(n_second.word.page) then
      if n_second.word.page = commit_page & n_second.word.row = commit_row then
        n_second.word.value[commit_lane] := false;
      endif;
    endif;
    if n_drain.valid then
      if n_drain.word.page = commit_page & n_drain.word.row = commit_row then
        n_drain.word.value[commit_lane] := false;
      endif;
    endif;
  endif;

  tlb := n_tlb;
  control := n_control;
  tag := n_tag;
  data := n_data;
  store := n_store;
  store_count := n_store_count;
  miss := n_miss;
  beat_first := n_first;
  beat_second := n_second;
  drain_data := n_drain;
  memory := n_memory;
end;

function inputs_ok(l2_in: L2Input; credit: boolean; victim: Way): boolean;
begin
  return (l2_in != L2_FILL | miss.state = MISS_SENT)
       & (l2_in != L2_INVALIDATE_0 | (miss.state != MISS_BEAT1 & !tag_empty(0)))
       & (l2_in != L2_INVALIDATE_1 | (miss.state != MISS_BEAT1 & !tag_empty(1)))
       & (!credit | (store_count > 0 & store[0].state = DRAIN_SEND))
       & (victim = 0 | (load_f.valid & miss.state = MISS_FREE & load_f.miss));
end;

-- CLOCK RULES
-- The core and the walker offer at most one new request a cycle (a load, a store or a TLB
-- fill), which keeps the state count within reach while every stage can still be full.
-- The L2 grants the draining entry its credit in any cycle, or holds it back.
ruleset l2_in: L2Input; credit: boolean; victim: Way do
  rule "idle"
    inputs_ok(l2_in, credit, victim)
  ==>
  begin
    clock(NO_REQUEST, 0, 0, 0, 0, 0, 0, l2_in, credit, victim);
  end;
endruleset;

ruleset vpn: Page; row: Row; l2_in: L2Input; credit: boolean; victim: Way do
  rule "load"
    requests < REQUESTS & inputs_ok(l2_in, credit, victim)
  ==>
  begin
    clock(LOAD, vpn, row, 0, 0, 0, 0, l2_in, credit, victim);
  end;
endruleset;

-- The other set's lines are not kept, so its loads always miss and only their fills matter.
ruleset vpn: Page; l2_in: L2Input; credit: boolean; victim: Way do
  rule "load to set 1"
    requests < REQUESTS & inputs_ok(l2_in, credit, victim)
  ==>
  begin
    clock(LOAD, vpn, 0, 0, 1, 0, 0, l2_in, credit, victim);
  end;
endruleset;

ruleset vpn: Page; row: Row; lane: Lane; l2_in: L2Input; credit: boolean; victim: Way do
  rule "store"
    requests < REQUESTS & store_count + stores_in_flight() < STORE_ENTRIES
    & inputs_ok(l2_in, credit, victim)
  ==>
  begin
    clock(STORE, vpn, row, lane, 0, 0, 0, l2_in, credit, victim);
  end;
endruleset;

ruleset vpn: Page; ppn: Page; target: Entry; l2_in: L2Input; credit: boolean; victim: Way do
  rule "TLB fill"
    requests < REQUESTS & control.state = TLB_IDLE & fills < TLB_FILLS
    & fill_target_ok(vpn, ppn, target) & inputs_ok(l2_in, credit, victim)
  ==>
  begin
    clock(TLB_FILL, vpn, 0, 0, 0, ppn, target, l2_in, credit, victim);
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
  endfor;
  undefine data;
  clear_stage(load_a);
  clear_stage(load_t);
  clear_stage(load_f);
  clear_stage(store_a);
  clear_stage(store_t);
  undefine store;
  store_count := 0;
  free_miss(miss);
  clear_beat(beat_first);
  clear_beat(beat_second);
  clear_write(drain_data);
  for p: Page do
    for r: Row do
      for l: Lane do
        memory[p][r][l] := true;
      endfor;
    endfor;
  endfor;
  fills := 0;
  requests := 0;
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
  forall v: Way do forall w: Way do forall e: Entry do forall f: Entry do
    v != w & tag[v][e] & tag[w][f] -> tlb[e].ppn != tlb[f].ppn
  endforall endforall endforall endforall;

-- DATA
invariant "a tag names the entry whose page the way holds"
  forall v: Way do forall e: Entry do forall r: Row do
    tag[v][e] & tlb[e].valid & !beat_pending(v)
      -> (!isundefined(data[v][r].page) & data[v][r].page = tlb[e].ppn)
  endforall endforall endforall;

invariant "the filled line holds both beats"
  forall v: Way do forall r: Row do
    !tag_empty(v) & !beat_pending(v) -> (!isundefined(data[v][r].row) & data[v][r].row = r)
  endforall endforall;

invariant "a line holds the latest store of each word that no store holds in flight"
  forall v: Way do forall e: Entry do forall r: Row do
    tag[v][e] & tlb[e].valid & !beat_pending(v) & !word_pending(e, r, v)
      -> forall l: Lane do
           !isundefined(data[v][r].value[l]) & data[v][r].value[l]
         endforall
  endforall endforall endforall;

-- PROGRESS
liveness "the pipeline can always go idle"
  control.state = TLB_IDLE & store_count = 0 & miss.state = MISS_FREE & !store_t.valid
  & !drain_data.valid;
