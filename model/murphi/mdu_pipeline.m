-- mdu load lookup pipeline, one rule per core cycle

const
  PORTS: 2;
  STORES: 2;
  MAX_VECTORS: 5;
  TABLE_DEPTH: 3;
  SLOTS: 4;
  HOLD_PER_PORT: 2;
  LOAD_QUEUE: 2;
  FWD_CREDITS: 3;
  LOAD_WINDOW: 3;
  KERNELS: 4;

  -- failure runs switch these on
  BROKEN_WAKE: false;
  BROKEN_SHARE: false;
  BROKEN_QUEUE: false;
  BROKEN_WINDOW: false;
  BROKEN_SLOT: false;

type
  kernel_t: 0..KERNELS-1;
  port_t: 0..PORTS-1;
  store_t: 0..STORES-1;
  seq_t: 0..MAX_VECTORS-1;
  count_t: 0..MAX_VECTORS;
  slot_t: 0..SLOTS-1;
  entry_index_t: 0..TABLE_DEPTH-1;
  hold_index_t: 0..HOLD_PER_PORT-1;
  queue_index_t: 0..LOAD_QUEUE-1;
  relation_t: enum { NONE, PARTIAL, FULL };
  kind_t: enum { TO_MEMORY, TO_FORWARD, TO_PARK };

  store_ref_t: record
    stream: store_t;
    seq: seq_t;
  end;

  entry_t: record
    valid: boolean;
    store: store_ref_t;
    slot: slot_t;
    present: boolean;
    draining: boolean;
  end;

  stage_t: record
    valid: boolean;
    seq: seq_t;
  end;

  pick_t: record
    valid: boolean;
    seq: seq_t;
    kind: kind_t;
    slot: slot_t;
    store: store_ref_t;
    saw_data: boolean;
    woken: boolean;
  end;

  hold_t: record
    valid: boolean;
    seq: seq_t;
    slot: slot_t;
    store: store_ref_t;
    saw_data: boolean;
    woken: boolean;
  end;

  forward_t: record
    valid: boolean;
    port: port_t;
    seq: seq_t;
    slot: slot_t;
    store: store_ref_t;
  end;

  port_state_t: record
    lookup: stage_t;
    compare: stage_t;
    pick: pick_t;
    queue: array[queue_index_t] of stage_t;
    hold: array[hold_index_t] of hold_t;
    credits: 0..FWD_CREDITS;
    next: count_t;
    sent: array[seq_t] of boolean;
    received: array[seq_t] of boolean;
    forwarded: array[seq_t] of boolean;
    taken: count_t;
  end;

var
  kernel: kernel_t;
  ports: array[port_t] of port_state_t;
  table: array[entry_index_t] of entry_t;
  store_next: array[store_t] of count_t;
  slot_pointer: slot_t;
  slot_owner: array[slot_t] of store_ref_t;
  slot_written: array[slot_t] of boolean;
  read_address: forward_t;
  read_data: forward_t;
  arbiter: port_t;

-- kernels

function LoadVectors(k: kernel_t; p: port_t): count_t;
begin
  switch k
  case 0: if p = 0 then return 4; end;
  case 1: return 3;
  case 2: if p = 0 then return 5; end;
  case 3: return 2;
  end;
  return 0;
end;

function StoreVectors(k: kernel_t; s: store_t): count_t;
begin
  switch k
  case 0: if s = 0 then return 3; end;
  case 1: if s = 0 then return 2; end;
  case 2: return 1;
  case 3: return 1;
  end;
  return 0;
end;

-- how load vector n of port p meets store vector m of stream s
function Relation(k: kernel_t; p: port_t; n: seq_t; s: store_t; m: seq_t): relation_t;
begin
  switch k
  case 0:
    -- each load half-overlaps the store before it
    if s = 0 & n >= 1 & m = n - 1 then return PARTIAL; end;
  case 1:
    -- each load is covered by the store before it, on both ports
    if s = 0 & n >= 1 & m = n - 1 then return FULL; end;
  case 2:
    -- load 1 waits on stream 1 while loads 2 to 4 forward from stream 0
    if p = 0 & n = 1 & s = 1 & m = 0 then return FULL; end;
    if p = 0 & n >= 2 & s = 0 & m = 0 then return FULL; end;
  case 3:
    -- each port reads its own store stream
    if n = 1 & s = p & m = 0 then return FULL; end;
  end;
  return NONE;
end;

function Overlaps(k: kernel_t; p: port_t; s: store_t): boolean;
begin
  return exists n: seq_t do exists m: seq_t do Relation(k, p, n, s, m) != NONE end end;
end;

-- helpers

function SameStore(a: store_ref_t; b: store_ref_t): boolean;
begin
  return a.stream = b.stream & a.seq = b.seq;
end;

function OldestUnsent(p: port_t): count_t;
begin
  for n: seq_t do
    if n < LoadVectors(kernel, p) & !ports[p].sent[n] then
      return n;
    end;
  end;
  return LoadVectors(kernel, p);
end;

function Queued(p: port_t): 0..LOAD_QUEUE;
var n: 0..LOAD_QUEUE;
begin
  n := 0;
  for i: queue_index_t do
    if ports[p].queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- loads between admission and the memory or forward port, parked ones included
function Share(p: port_t): 0..HOLD_PER_PORT+LOAD_QUEUE+3;
var n: 0..HOLD_PER_PORT+LOAD_QUEUE+3;
begin
  n := 0;
  if !BROKEN_QUEUE then
    n := Queued(p);
  end;
  if ports[p].lookup.valid then n := n + 1; end;
  if ports[p].compare.valid then n := n + 1; end;
  if ports[p].pick.valid then n := n + 1; end;
  for i: hold_index_t do
    if ports[p].hold[i].valid then n := n + 1; end;
  end;
  return n;
end;

function TableCount(): 0..TABLE_DEPTH;
var n: 0..TABLE_DEPTH;
begin
  n := 0;
  for i: entry_index_t do
    if table[i].valid then n := n + 1; end;
  end;
  return n;
end;

function NextStore(): -1..STORES-1;
var best: -1..STORES-1;
begin
  best := -1;
  for s: store_t do
    if store_next[s] < StoreVectors(kernel, s) then
      if best < 0 then
        best := s;
      elsif store_next[s] < store_next[best] then
        best := s;
      end;
    end;
  end;
  return best;
end;

-- fabric contract: store element m only after the loads of firings 0 to m
function DataAllowed(m: seq_t): boolean;
begin
  return forall p: port_t do
    ports[p].taken > m | ports[p].taken = LoadVectors(kernel, p)
  end;
end;

function FirstWithoutData(): -1..TABLE_DEPTH-1;
begin
  for i: entry_index_t do
    if table[i].valid & !table[i].present then
      return i;
    end;
  end;
  return -1;
end;

function FreeSlot(): slot_t;
begin
  if !BROKEN_SLOT then
    return slot_pointer;
  end;
  for x: slot_t do
    if !exists i: entry_index_t do table[i].valid & table[i].slot = x end then
      return x;
    end;
  end;
  error "no free slot";
end;

function CanInsert(): boolean;
begin
  return NextStore() >= 0 & TableCount() < TABLE_DEPTH;
end;

function CanData(): boolean;
var i: -1..TABLE_DEPTH-1;
begin
  i := FirstWithoutData();
  return i >= 0 & DataAllowed(table[i].store.seq);
end;

function CanDrain(): boolean;
begin
  return table[0].valid & table[0].present & !table[0].draining;
end;

function CanAccept(): boolean;
begin
  return table[0].valid & table[0].draining;
end;

function CanFire(): boolean;
var n: count_t;
begin
  n := MAX_VECTORS;
  for p: port_t do
    if ports[p].taken < n & ports[p].taken < LoadVectors(kernel, p) then
      n := ports[p].taken;
    end;
  end;
  if n = MAX_VECTORS then
    return false;
  end;
  return forall p: port_t do
    ports[p].taken > n | n >= LoadVectors(kernel, p) | ports[p].received[n]
  end;
end;

-- the consumer takes memory data below LOAD_WINDOW above its oldest untaken vector
function MemoryWaiting(p: port_t): boolean;
begin
  return ports[p].queue[0].valid
       & ports[p].queue[0].seq < ports[p].taken + LOAD_WINDOW;
end;

function Finished(): boolean;
begin
  return forall p: port_t do
           ports[p].taken = LoadVectors(kernel, p)
           & Share(p) = 0
         end
       & forall s: store_t do store_next[s] = StoreVectors(kernel, s) end
       & TableCount() = 0
       & !read_address.valid
       & !read_data.valid;
end;

-- start

ruleset k: kernel_t do
  startstate "kernel"
    kernel := k;
    for p: port_t do
      undefine ports[p];
      ports[p].lookup.valid := false;
      ports[p].compare.valid := false;
      ports[p].pick.valid := false;
      for i: queue_index_t do
        ports[p].queue[i].valid := false;
      end;
      for i: hold_index_t do
        ports[p].hold[i].valid := false;
      end;
      ports[p].credits := FWD_CREDITS;
      ports[p].next := 0;
      ports[p].taken := 0;
      for n: seq_t do
        ports[p].sent[n] := false;
        ports[p].received[n] := false;
        ports[p].forwarded[n] := false;
      end;
    end;
    for i: entry_index_t do
      undefine table[i];
      table[i].valid := false;
    end;
    for s: store_t do
      store_next[s] := 0;
    end;
    slot_pointer := 0;
    for x: slot_t do
      undefine slot_owner[x];
      slot_written[x] := false;
    end;
    undefine read_address;
    read_address.valid := false;
    undefine read_data;
    read_data.valid := false;
    arbiter := 0;
  end;
end;

-- one core cycle

-- Every input that can change in a cycle is a ruleset choice. A choice that
-- cannot take effect must be false, so that no cycle is explored twice.
ruleset insert: boolean; data: boolean; drain: boolean; accept: boolean;
        ready0: boolean; ready1: boolean; offer0: boolean; offer1: boolean;
        fire: boolean do
rule "cycle"
  (!insert | CanInsert())
  & (!data | CanData())
  & (!drain | CanDrain())
  & (!accept | CanAccept())
  & (!ready0 | MemoryWaiting(0))
  & (!ready1 | MemoryWaiting(1))
  & (!offer0 | ports[0].next < LoadVectors(kernel, 0))
  & (!offer1 | ports[1].next < LoadVectors(kernel, 1))
  & (!fire | CanFire())
==>
var old_table: array[entry_index_t] of entry_t;
var data_index: -1..TABLE_DEPTH-1;
var data_slot: -1..SLOTS-1;
var drained_slot: -1..SLOTS-1;
var hit: -1..TABLE_DEPTH-1;
var relation: relation_t;
var grant: -1..PORTS-1;
var ready: boolean;
var moves: boolean;
var admitted: boolean;
var placed: boolean;
var offer: boolean;
var n: count_t;
var s: store_t;
var slot: slot_t;
var oldest: count_t;
begin
  old_table := table;

  -- store data and drain
  data_slot := -1;
  drained_slot := -1;
  if data then
    data_index := FirstWithoutData();
    data_slot := table[data_index].slot;
  end;
  if accept then
    drained_slot := table[0].slot;
  end;

  -- forward read and output
  if read_data.valid then
    ports[read_data.port].sent[read_data.seq] := true;
    assert !ports[read_data.port].received[read_data.seq] "vector forwarded twice";
    ports[read_data.port].received[read_data.seq] := true;
    ports[read_data.port].forwarded[read_data.seq] := true;
  end;
  undefine read_data;
  read_data.valid := false;
  if read_address.valid then
    if !slot_written[read_address.slot]
       | !SameStore(slot_owner[read_address.slot], read_address.store) then
      error "forward read a slot that another store has written";
    end;
    read_data := read_address;
  end;
  undefine read_address;
  read_address.valid := false;

  -- forward arbitration, round robin among ports that hold a credit
  grant := -1;
  for i: port_t do
    if grant < 0 then
      if ports[(arbiter + i) % PORTS].pick.valid
         & ports[(arbiter + i) % PORTS].pick.kind = TO_FORWARD
         & ports[(arbiter + i) % PORTS].credits > 0 then
        grant := (arbiter + i) % PORTS;
      end;
    end;
  end;
  if grant >= 0 then
    read_address.valid := true;
    read_address.port := grant;
    read_address.seq := ports[grant].pick.seq;
    read_address.slot := ports[grant].pick.slot;
    read_address.store := ports[grant].pick.store;
    ports[grant].credits := ports[grant].credits - 1;
    arbiter := (grant + 1) % PORTS;
  end;

  for p: port_t do
    -- memory port
    if p = 0 then
      ready := ready0;
      offer := offer0;
    else
      ready := ready1;
      offer := offer1;
    end;
    if ready then
      n := ports[p].queue[0].seq;
      ports[p].sent[n] := true;
      ports[p].received[n] := true;
      for i: queue_index_t do
        if i < LOAD_QUEUE - 1 then
          ports[p].queue[i] := ports[p].queue[i + 1];
        end;
      end;
      undefine ports[p].queue[LOAD_QUEUE - 1];
      ports[p].queue[LOAD_QUEUE - 1].valid := false;
    end;

    -- wake-ups from this cycle's data and drain
    for i: hold_index_t do
      if ports[p].hold[i].valid
         & (ports[p].hold[i].slot = data_slot | ports[p].hold[i].slot = drained_slot) then
        ports[p].hold[i].woken := true;
      end;
    end;
    if !BROKEN_WAKE & ports[p].pick.valid & ports[p].pick.kind = TO_PARK
       & (ports[p].pick.slot = data_slot | ports[p].pick.slot = drained_slot) then
      ports[p].pick.woken := true;
    end;

    -- pick stage leaves
    if ports[p].pick.valid then
      moves := false;
      switch ports[p].pick.kind
      case TO_FORWARD:
        moves := grant = p;
      case TO_MEMORY:
        for i: queue_index_t do
          if !moves & !ports[p].queue[i].valid then
            ports[p].queue[i].valid := true;
            ports[p].queue[i].seq := ports[p].pick.seq;
            moves := true;
          end;
        end;
      case TO_PARK:
        for i: hold_index_t do
          if !moves & !ports[p].hold[i].valid then
            ports[p].hold[i].valid := true;
            ports[p].hold[i].seq := ports[p].pick.seq;
            ports[p].hold[i].slot := ports[p].pick.slot;
            ports[p].hold[i].store := ports[p].pick.store;
            ports[p].hold[i].saw_data := ports[p].pick.saw_data;
            ports[p].hold[i].woken := ports[p].pick.woken;
            moves := true;
          end;
        end;
      end;
      if moves then
        undefine ports[p].pick;
        ports[p].pick.valid := false;
      end;
    end;

    -- compare against the table as it stood at the start of the cycle
    if ports[p].compare.valid & !ports[p].pick.valid then
      n := ports[p].compare.seq;
      hit := -1;
      for i: entry_index_t do
        if old_table[i].valid
           & old_table[i].store.seq < n
           & Relation(kernel, p, n, old_table[i].store.stream, old_table[i].store.seq) != NONE then
          hit := i;
        end;
      end;
      ports[p].pick.valid := true;
      ports[p].pick.seq := n;
      if hit < 0 then
        ports[p].pick.kind := TO_MEMORY;
      else
        relation := Relation(kernel, p, n, old_table[hit].store.stream, old_table[hit].store.seq);
        ports[p].pick.slot := old_table[hit].slot;
        ports[p].pick.store := old_table[hit].store;
        ports[p].pick.saw_data := old_table[hit].present;
        if relation = FULL & old_table[hit].present then
          ports[p].pick.kind := TO_FORWARD;
        else
          ports[p].pick.kind := TO_PARK;
          ports[p].pick.woken := !BROKEN_WAKE
                                 & (old_table[hit].slot = data_slot
                                    | old_table[hit].slot = drained_slot);
        end;
      end;
      undefine ports[p].compare;
      ports[p].compare.valid := false;
    end;

    -- lookup register to compare
    if ports[p].lookup.valid & !ports[p].compare.valid then
      ports[p].compare := ports[p].lookup;
      undefine ports[p].lookup;
      ports[p].lookup.valid := false;
    end;

    -- replay ahead of a new load
    admitted := false;
    if !ports[p].lookup.valid then
      for i: hold_index_t do
        if !admitted & ports[p].hold[i].valid & ports[p].hold[i].woken then
          ports[p].lookup.valid := true;
          ports[p].lookup.seq := ports[p].hold[i].seq;
          undefine ports[p].hold[i];
          ports[p].hold[i].valid := false;
          admitted := true;
        end;
      end;
    end;

    -- new load from the address generator
    n := ports[p].next;
    oldest := OldestUnsent(p);
    if offer
       & !admitted
       & !ports[p].lookup.valid
       & n < LoadVectors(kernel, p)
       & !exists i: hold_index_t do ports[p].hold[i].valid & ports[p].hold[i].woken end
       & forall t: store_t do
           !Overlaps(kernel, p, t) | store_next[t] >= n | store_next[t] = StoreVectors(kernel, t)
         end
       & (BROKEN_WINDOW | n < oldest + LOAD_WINDOW)
       & (BROKEN_SHARE | Share(p) < HOLD_PER_PORT) then
      ports[p].lookup.valid := true;
      ports[p].lookup.seq := n;
      ports[p].next := n + 1;
    end;
  end;

  -- table changes, seen by lookups from the next cycle
  if data then
    table[data_index].present := true;
    slot_owner[table[data_index].slot] := table[data_index].store;
    slot_written[table[data_index].slot] := true;
  end;
  if drain then
    table[0].draining := true;
  end;
  if accept then
    for i: entry_index_t do
      if i < TABLE_DEPTH - 1 then
        table[i] := table[i + 1];
      end;
    end;
    undefine table[TABLE_DEPTH - 1];
    table[TABLE_DEPTH - 1].valid := false;
  end;
  if insert then
    s := NextStore();
    slot := FreeSlot();
    placed := false;
    for i: entry_index_t do
      if !placed & !table[i].valid then
        placed := true;
        table[i].valid := true;
        table[i].store.stream := s;
        table[i].store.seq := store_next[s];
        table[i].slot := slot;
        table[i].present := false;
        table[i].draining := false;
      end;
    end;
    slot_pointer := (slot_pointer + 1) % SLOTS;
    store_next[s] := store_next[s] + 1;
  end;

  -- fabric takes the next firing
  if fire then
    for p: port_t do
      n := ports[p].taken;
      if n < LoadVectors(kernel, p) then
        if ports[p].received[n] & (forall q: port_t do
             ports[q].taken > n | n >= LoadVectors(kernel, q) | ports[q].received[n] end) then
          if ports[p].forwarded[n] then
            assert ports[p].credits < FWD_CREDITS "credit returned above FWD_CREDITS";
            ports[p].credits := ports[p].credits + 1;
          end;
          ports[p].received[n] := false;
          ports[p].forwarded[n] := false;
          ports[p].taken := n + 1;
        end;
      end;
    end;
  end;
end;
end;

rule "kernel finished"
  Finished()
==>
begin
end;

-- properties

invariant "parked load is woken once its store changes"
  forall p: port_t do forall i: hold_index_t do
    (ports[p].hold[i].valid & !ports[p].hold[i].woken)
    -> exists t: entry_index_t do
         table[t].valid
         & table[t].slot = ports[p].hold[i].slot
         & SameStore(table[t].store, ports[p].hold[i].store)
         & table[t].present = ports[p].hold[i].saw_data
       end
  end end;

invariant "park always finds a hold entry"
  forall p: port_t do
    (ports[p].pick.valid & ports[p].pick.kind = TO_PARK)
    -> exists i: hold_index_t do !ports[p].hold[i].valid end
  end;

invariant "load for memory always finds room in its queue"
  forall p: port_t do
    (ports[p].pick.valid & ports[p].pick.kind = TO_MEMORY)
    -> !ports[p].queue[LOAD_QUEUE - 1].valid
  end;

invariant "window holds every vector in flight"
  BROKEN_WINDOW | forall p: port_t do
    forall n: seq_t do
      (n < ports[p].next & !ports[p].sent[n]) -> n < OldestUnsent(p) + LOAD_WINDOW
    end
  end;

liveness "kernel finishes"
  Finished();
