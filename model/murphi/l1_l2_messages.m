-- FIXES
const
  FIX_STORE_HOLD: true;             -- any unsent entry of the line holds a miss's read
  FIX_FORWARD_DRAINING: true;       -- a new entry's old word forwards from draining entries
  FIX_VICTIM_PENDING: true;         -- a way with a fill pending is never a victim
  FIX_WAY_STATUS_AT_VICTIM: true;   -- way status cleared at victim choice, not at the fill
  FIX_FENCE_ACK: true;              -- st_sb_empty waits for l2_store_ack
  FIX_RESET_BOTH_ENDS: true;        -- core reset also resets the L2 end
  FIX_L2_LINE_ORDER: true;          -- the L2 serves one line's requests in order
  FIX_INV_NO_ALLOCATE: true;        -- an invalidate marks a miss to its way no-allocate

-- SIZES
  CREDITS: 2;
  MISS_ENTRIES: 2;
  STORE_ENTRIES: 2;
  WAYS: 2;
  LINES: 2;
  BYTES: 2;
  OUTSTANDING_LIMIT: 1;             -- model bound on unacknowledged store writes

type
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  MissId: scalarset(MISS_ENTRIES);
  StoreId: 0..STORE_ENTRIES-1;
  StoreCount: 0..STORE_ENTRIES;
  CreditCount: 0..CREDITS;
  RequestIndex: 0..CREDITS-1;
  FillIndex: 0..MISS_ENTRIES-1;
  FillCount: 0..MISS_ENTRIES;
  Outstanding: 0..OUTSTANDING_LIMIT;
  Byte: 0..BYTES-1;
  Word: array [Byte] of boolean;    -- true where the byte holds the latest store
  Mask: array [Byte] of boolean;
  MaskCode: 1..2;                   -- byte 0 or byte 1

  CacheWay: record
    valid: boolean;
    line: Line;
    data_line: Line;                  -- line whose bytes the data array holds
    data: Word;
  end;

  MissState: enum { MISS_FREE, MISS_HELD, MISS_SENT, MISS_BEAT0 };
  MissEntry: record
    state: MissState;
    line: Line;
    way: Way;
    no_allocate: boolean;
    older: StoreCount;                -- store entries ahead of it at allocation
  end;

  StoreState: enum { STORE_OPEN, STORE_DRAINING };
  StoreEntry: record
    state: StoreState;
    line: Line;
    data: Word;
    mask: Mask;
    way_valid: boolean;
    way: Way;
    sent: boolean;
    written: boolean;
  end;

  Request: record
    write: boolean;
    line: Line;
    way: Way;
    id: MissId;
    data: Word;
    mask: Mask;
  end;

  Fill: record
    id: MissId;
    line: Line;
    data: Word;
  end;

  Directory: record
    valid: boolean;
    line: Line;
  end;

var
  -- L1
  cache: array [Way] of CacheWay;
  miss: array [MissId] of MissEntry;
  store: array [StoreId] of StoreEntry;
  store_count: StoreCount;
  credits: CreditCount;
  outstanding: Outstanding;

  -- L2 and the wires between
  memory: array [Line] of Word;
  directory: array [Way] of Directory;
  request: array [RequestIndex] of Request;
  request_count: CreditCount;
  fill: array [FillIndex] of Fill;
  fill_count: FillCount;
  credit_return: CreditCount;
  ack_return: Outstanding;
  invalidate_pending: array [Way] of boolean;
  reset_seen: boolean;

function mask_of(code: MaskCode): Mask;
var m: Mask;
begin
  m[0] := code % 2 = 1;
  m[1] := code >= 2;
  return m;
end;

function overlay(base: Word; data: Word; mask: Mask): Word;
var v: Word;
begin
  v := base;
  for b: Byte do
    if mask[b] then
      v[b] := data[b];
    endif;
  endfor;
  return v;
end;

function all_latest(v: Word): boolean;
begin
  return forall b: Byte do v[b] endforall;
end;

function load_sees_latest(w: Way): boolean;
var v: Word;
begin
  v := cache[w].data;
  for j: StoreId do
    if j < store_count then
      if store[j].line = cache[w].line then
        v := overlay(v, store[j].data, store[j].mask);
      endif;
    endif;
  endfor;
  return cache[w].data_line = cache[w].line & all_latest(v);
end;

function fill_pending(w: Way): boolean;
begin
  return exists i: MissId do miss[i].state != MISS_FREE & miss[i].way = w endexists;
end;

function line_pending(l: Line): boolean;
begin
  return exists i: MissId do miss[i].state != MISS_FREE & miss[i].line = l endexists;
end;

function store_write_pending(l: Line): boolean;
begin
  return (exists j: StoreId do j < store_count & store[j].line = l endexists)
       | (exists k: RequestIndex do k < request_count & request[k].write & request[k].line = l endexists);
end;

function read_held(i: MissId): boolean;
begin
  if FIX_STORE_HOLD then
    return exists j: StoreId do
      j < store_count & store[j].line = miss[i].line & !store[j].sent
    endexists;
  else
    return exists j: StoreId do
      j < miss[i].older & store[j].line = miss[i].line & !store[j].sent
    endexists;
  endif;
end;

function sb_empty(): boolean;
begin
  if FIX_FENCE_ACK then
    return store_count = 0 & outstanding = 0;
  else
    return store_count = 0;
  endif;
end;

-- A new store makes every older copy of its bytes stale.
procedure supersede(l: Line; m: Mask);
var stale: Word;
begin
  for b: Byte do
    stale[b] := false;
  endfor;
  for w: Way do
    if !isundefined(cache[w].data_line) then
      if cache[w].data_line = l then
        cache[w].data := overlay(cache[w].data, stale, m);
      endif;
    endif;
  endfor;
  for j: StoreId do
    if j < store_count then
      if store[j].line = l then
        store[j].data := overlay(store[j].data, stale, m);
      endif;
    endif;
  endfor;
  for k: RequestIndex do
    if k < request_count then
      if request[k].write & request[k].line = l then
        request[k].data := overlay(request[k].data, stale, m);
      endif;
    endif;
  endfor;
  for n: FillIndex do
    if n < fill_count then
      if fill[n].line = l then
        fill[n].data := overlay(fill[n].data, stale, m);
      endif;
    endif;
  endfor;
  memory[l] := overlay(memory[l], stale, m);
end;

procedure clear_way_status(w: Way);
begin
  for j: StoreId do
    if j < store_count then
      if store[j].way_valid & store[j].way = w then
        store[j].way_valid := false;
        undefine store[j].way;
      endif;
    endif;
  endfor;
end;

procedure clear_way(w: Way);
begin
  cache[w].valid := false;
  undefine cache[w].line;
  undefine cache[w].data_line;
  undefine cache[w].data;
end;

procedure free_miss(i: MissId);
begin
  miss[i].state := MISS_FREE;
  undefine miss[i].line;
  undefine miss[i].way;
  undefine miss[i].no_allocate;
  undefine miss[i].older;
end;

procedure reset_l1();
begin
  for w: Way do
    clear_way(w);
  endfor;
  for i: MissId do
    free_miss(i);
  endfor;
  undefine store;
  store_count := 0;
  credits := CREDITS;
  outstanding := 0;
end;

procedure reset_l2_end();
begin
  undefine request;
  request_count := 0;
  undefine fill;
  fill_count := 0;
  credit_return := 0;
  ack_return := 0;
  for w: Way do
    invalidate_pending[w] := false;
  endfor;
end;

-- RESET
startstate "reset"
begin
  reset_l1();
  reset_l2_end();
  for l: Line do
    for b: Byte do
      memory[l][b] := true;
    endfor;
  endfor;
  for w: Way do
    directory[w].valid := false;
    undefine directory[w].line;
  endfor;
  reset_seen := false;
end;

-- CORE REQUESTS
ruleset l: Line; code: MaskCode do
  rule "store accepted"
    (exists j: StoreId do j < store_count & store[j].line = l & store[j].state = STORE_OPEN endexists)
    | store_count < STORE_ENTRIES
  ==>
  var
    m: Mask;
    merged: boolean;
  begin
    m := mask_of(code);
    supersede(l, m);

    -- merge into an open entry of the line
    merged := false;
    for j: StoreId do
      if j < store_count & !merged then
        if store[j].line = l & store[j].state = STORE_OPEN then
          for b: Byte do
            if m[b] then
              store[j].mask[b] := true;
              store[j].data[b] := true;
            endif;
          endfor;
          merged := true;
        endif;
      endif;
    endfor;

    -- new entry with its old word
    if !merged then
      alias e: store[store_count] do
        e.state := STORE_OPEN;
        e.line := l;
        e.mask := m;
        e.sent := false;
        e.way_valid := false;
        for b: Byte do
          e.data[b] := m[b];
        endfor;
        for w: Way do
          if cache[w].valid then
            if cache[w].line = l then
              e.way_valid := true;
              e.way := w;
              e.data := overlay(cache[w].data, e.data, m);
            endif;
          endif;
        endfor;
        if e.way_valid then
          for j: StoreId do
            if j < store_count then
              if store[j].line = l & (FIX_FORWARD_DRAINING | store[j].state = STORE_OPEN) then
                e.data := overlay(e.data, store[j].data, store[j].mask);
              endif;
            endif;
          endfor;
          e.data := overlay(e.data, m, m);
        endif;
      endalias;
      store_count := store_count + 1;
    endif;

    -- a store behind a sent read
    for i: MissId do
      if miss[i].state = MISS_SENT | miss[i].state = MISS_BEAT0 then
        if miss[i].line = l then
          miss[i].no_allocate := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

ruleset l: Line; w: Way; i: MissId do
  rule "load miss allocates"
    !(exists v: Way do cache[v].valid & cache[v].line = l endexists)
    & !line_pending(l)
    & miss[i].state = MISS_FREE
    & (!FIX_VICTIM_PENDING | !fill_pending(w))
  ==>
  begin
    miss[i].state := MISS_HELD;
    miss[i].line := l;
    miss[i].way := w;
    miss[i].no_allocate := false;
    if !FIX_STORE_HOLD then
      miss[i].older := store_count;
    endif;

    clear_way(w);
    if FIX_WAY_STATUS_AT_VICTIM then
      clear_way_status(w);
    endif;
  end;
endruleset;

-- MISS QUEUE
ruleset i: MissId do
  rule "miss read sent"
    miss[i].state = MISS_HELD & credits > 0 & !read_held(i)
  ==>
  begin
    alias r: request[request_count] do
      r.write := false;
      r.line := miss[i].line;
      r.way := miss[i].way;
      r.id := i;
      undefine r.data;
      undefine r.mask;
    endalias;
    request_count := request_count + 1;
    credits := credits - 1;
    miss[i].state := MISS_SENT;
  end;
endruleset;

-- STORE DRAIN
rule "drain begins"
  store_count > 0 & store[0].state = STORE_OPEN
==>
begin
  store[0].state := STORE_DRAINING;
end;

rule "drain write sent"
  store_count > 0 & store[0].state = STORE_DRAINING & !store[0].sent
  & credits > 0 & outstanding < OUTSTANDING_LIMIT
==>
begin
  alias r: request[request_count] do
    r.write := true;
    r.line := store[0].line;
    undefine r.way;
    undefine r.id;
    r.mask := store[0].mask;
    for b: Byte do
      r.data[b] := false;
      if store[0].mask[b] then
        r.data[b] := store[0].data[b];
      endif;
    endfor;
  endalias;
  request_count := request_count + 1;
  credits := credits - 1;
  outstanding := outstanding + 1;
  store[0].sent := true;
end;

-- The L1 write and the release are one step, so an entry is never freed before its L1 write.
rule "drain writes the L1 and frees the entry"
  store_count > 0 & store[0].sent
==>
begin
  if store[0].way_valid then
    cache[store[0].way].data := store[0].data;
    cache[store[0].way].data_line := store[0].line;
  endif;

  for j: StoreId do
    if j + 1 < store_count then
      store[j] := store[j + 1];
    endif;
  endfor;
  store_count := store_count - 1;
  undefine store[store_count];

  if !FIX_STORE_HOLD then
    for i: MissId do
      if miss[i].state != MISS_FREE then
        if miss[i].older > 0 then
          miss[i].older := miss[i].older - 1;
        endif;
      endif;
    endfor;
  endif;
end;

-- L2
ruleset k: RequestIndex do
  rule "L2 takes a request"
    k < request_count
    & (!FIX_L2_LINE_ORDER
       | !(exists n: RequestIndex do n < k & request[n].line = request[k].line endexists))
  ==>
  var r: Request;
  begin
    r := request[k];
    for n: RequestIndex do
      if n >= k & n + 1 < request_count then
        request[n] := request[n + 1];
      endif;
    endfor;
    request_count := request_count - 1;
    undefine request[request_count];
    credit_return := credit_return + 1;

    if r.write then
      memory[r.line] := overlay(memory[r.line], r.data, r.mask);
      if ack_return = OUTSTANDING_LIMIT then
        error "more store acknowledges than the L1 can have outstanding";
      endif;
      ack_return := ack_return + 1;
    else
      directory[r.way].valid := true;
      directory[r.way].line := r.line;
      if fill_count = MISS_ENTRIES then
        error "more fills outstanding than miss entries";
      endif;
      fill[fill_count].id := r.id;
      fill[fill_count].line := r.line;
      fill[fill_count].data := memory[r.line];
      fill_count := fill_count + 1;
    endif;
  end;
endruleset;

ruleset w: Way do
  rule "L2 invalidates a set and way"
    directory[w].valid & !(exists v: Way do invalidate_pending[v] endexists)
  ==>
  begin
    directory[w].valid := false;
    undefine directory[w].line;
    invalidate_pending[w] := true;
  end;
endruleset;

-- L2 TO L1
rule "credit returned"
  credit_return > 0
==>
begin
  credit_return := credit_return - 1;
  if credits = CREDITS then
    error "credit returned while every credit is held";
  endif;
  credits := credits + 1;
end;

rule "store acknowledged"
  ack_return > 0
==>
begin
  ack_return := ack_return - 1;
  if outstanding = 0 then
    error "l2_store_ack with no store write outstanding";
  endif;
  outstanding := outstanding - 1;
end;

rule "fill beat"
  fill_count > 0
==>
var
  i: MissId;
  w: Way;
begin
  i := fill[0].id;
  switch miss[i].state
  case MISS_SENT:
    if miss[i].line != fill[0].line then
      error "fill beat for another line than its miss entry";
    endif;
    if !miss[i].no_allocate then
      w := miss[i].way;
      cache[w].data := fill[0].data;
      cache[w].data_line := fill[0].line;
    endif;
    miss[i].state := MISS_BEAT0;

  case MISS_BEAT0:
    w := miss[i].way;
    if !miss[i].no_allocate then
      cache[w].valid := true;
      cache[w].line := miss[i].line;
      if !FIX_WAY_STATUS_AT_VICTIM then
        clear_way_status(w);
      endif;
    elsif !cache[w].valid then
      undefine cache[w].data_line;
      undefine cache[w].data;
    endif;
    free_miss(i);
    for n: FillIndex do
      if n + 1 < fill_count then
        fill[n] := fill[n + 1];
      endif;
    endfor;
    fill_count := fill_count - 1;
    undefine fill[fill_count];

  else
    error "fill beat for a miss entry that has no read outstanding";
  endswitch;
end;

ruleset w: Way do
  rule "set and way invalidate"
    invalidate_pending[w]
  ==>
  begin
    invalidate_pending[w] := false;
    clear_way(w);
    clear_way_status(w);
    if FIX_INV_NO_ALLOCATE then
      for i: MissId do
        if miss[i].state != MISS_FREE then
          if miss[i].way = w then
            miss[i].no_allocate := true;
          endif;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- CORE RESET
-- One reset per run keeps the state count down. The states after it differ from those
-- after the start state only in L2 memory and the L2's record of the L1 ways.
rule "core reset"
  !reset_seen
  & !(store_count = 0 & request_count = 0 & fill_count = 0 & credit_return = 0 & ack_return = 0
      & forall i: MissId do miss[i].state = MISS_FREE endforall)
==>
begin
  reset_seen := true;
  reset_l1();
  if FIX_RESET_BOTH_ENDS then
    reset_l2_end();
  endif;

  -- stores not yet at the L2 are lost
  for l: Line do
    for b: Byte do
      memory[l][b] := true;
    endfor;
  endfor;
end;

-- OWNERSHIP
invariant "one L1 copy of a line"
  forall v: Way do forall w: Way do
    v != w & cache[v].valid & cache[w].valid -> cache[v].line != cache[w].line
  endforall endforall;

invariant "one miss entry for a set and way"
  forall i: MissId do forall n: MissId do
    i != n & miss[i].state != MISS_FREE & miss[n].state != MISS_FREE -> miss[i].way != miss[n].way
  endforall endforall;

invariant "the L2 knows every L1 line"
  forall w: Way do
    cache[w].valid ->
      (directory[w].valid & directory[w].line = cache[w].line) | invalidate_pending[w]
  endforall;

-- DATA
invariant "a hitting load returns the latest store"
  forall w: Way do
    cache[w].valid -> load_sees_latest(w)
  endforall;

invariant "L1 and L2 agree for a clean line"
  forall w: Way do
    cache[w].valid & !store_write_pending(cache[w].line)
      -> all_latest(cache[w].data) & all_latest(memory[cache[w].line])
  endforall;

-- ORDER
invariant "st_sb_empty means every store is visible"
  sb_empty() -> forall l: Line do all_latest(memory[l]) endforall;

invariant "credits are conserved"
  credits + request_count + credit_return = CREDITS;

-- PROGRESS
liveness "the L1 can always go idle"
  store_count = 0 & request_count = 0 & fill_count = 0 & outstanding = 0 & credits = CREDITS
  & forall i: MissId do miss[i].state = MISS_FREE endforall;
