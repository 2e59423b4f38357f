-- mdu ordering and replay rules as message exchanges

const
  LINE_BYTES: 2;
  LINES: 2;
  ADDRESSES: 4;
  LOADS: 2;
  STORES: 2;
  MAX_ELEMENTS: 6;
  TABLE_DEPTH: 3;
  HOLD_PER_PORT: 2;
  PIPE_DEPTH: 3;
  LOAD_QUEUE: 2;
  FWD_CREDITS: 3;
  LOAD_WINDOW: 3;
  FABRIC_BEATS: 1;
  MEMORY_QUEUE: 2;
  CONFIGS: 10;
  VALUES: 120;

  -- failure runs switch these on
  BROKEN_AGREE: false;
  BROKEN_WINDOW: false;
  BROKEN_ELEMENT: false;
  BROKEN_DRAIN: false;
  BROKEN_SHARE: false;
  BROKEN_QUEUE: false;
  BROKEN_WAKE: false;
  BROKEN_BUFFER: false;

type
  config_t: 0..CONFIGS-1;
  stream_t: 0..LOADS+STORES-1;
  load_t: 0..LOADS-1;
  store_t: 0..STORES-1;
  seq_t: 0..MAX_ELEMENTS-1;
  count_t: 0..MAX_ELEMENTS;
  byte_t: 0..LINE_BYTES-1;
  address_t: 0..ADDRESSES-1;
  line_t: 0..LINES-1;
  value_t: 0..VALUES;
  line_data_t: array[byte_t] of value_t;
  mask_t: array[byte_t] of boolean;
  stride_t: -3..3;

  descriptor_t: record
    width: 0..LINE_BYTES;
    offset: address_t;
    size0: count_t;
    stride0: stride_t;
    size1: 1..MAX_ELEMENTS;
    stride1: stride_t;
  end;

  entry_t: record
    stream: store_t;
    seq: seq_t;
    present: boolean;
    draining: boolean;
    data: line_data_t;
  end;

  kind_t: enum { LOOKUP, TO_MEMORY, TO_FORWARD, TO_PARK };

  lookup_t: record
    seq: seq_t;
    kind: kind_t;
    store: store_t;
    store_seq: seq_t;
    woken: boolean;
    data: line_data_t;
  end;

  hold_t: record
    seq: seq_t;
    store: store_t;
    store_seq: seq_t;
    woken: boolean;
  end;

  response_t: record
    seq: seq_t;
    read: boolean;
    data: line_data_t;
  end;

  received_t: record
    present: boolean;
    forwarded: boolean;
    data: line_data_t;
  end;

  shape_t: record
    width: 0..LINE_BYTES;
    elements: count_t;
    address: array[seq_t] of address_t;
    vectors: count_t;
    first: array[seq_t] of seq_t;
    last: array[seq_t] of seq_t;
    line: array[seq_t] of line_t;
    mask: array[seq_t] of mask_t;
  end;

var
  config: config_t;
  shape: array[stream_t] of shape_t;
  overlap: array[load_t] of array[store_t] of boolean;
  firings: count_t;
  initial: array[address_t] of value_t;

  load_next: array[load_t] of count_t;
  load_sent: array[load_t] of array[seq_t] of boolean;
  store_next: array[store_t] of count_t;
  beats: array[store_t] of count_t;

  table: array[0..TABLE_DEPTH-1] of entry_t;
  table_count: 0..TABLE_DEPTH;

  pipe: array[load_t] of array[0..PIPE_DEPTH-1] of lookup_t;
  pipe_count: array[load_t] of 0..PIPE_DEPTH;
  hold: array[load_t] of array[0..HOLD_PER_PORT-1] of hold_t;
  hold_count: array[load_t] of 0..HOLD_PER_PORT;
  queue: array[load_t] of array[0..LOAD_QUEUE-1] of seq_t;
  queue_count: array[load_t] of 0..LOAD_QUEUE;
  credits: array[load_t] of 0..FWD_CREDITS;

  store_port: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
    data: line_data_t;
  end;

  responses: array[load_t] of array[0..MEMORY_QUEUE-1] of response_t;
  response_count: array[load_t] of 0..MEMORY_QUEUE;
  memory: array[address_t] of value_t;

  received: array[load_t] of array[seq_t] of received_t;
  taken: array[load_t] of count_t;
  fired: count_t;

-- kernels

function Stream(width: 0..LINE_BYTES; offset: address_t; size0: count_t;
                stride0: stride_t; size1: count_t; stride1: stride_t): descriptor_t;
var d: descriptor_t;
begin
  d.width := width;
  d.offset := offset;
  d.size0 := size0;
  d.stride0 := stride0;
  d.size1 := size1;
  d.stride1 := stride1;
  return d;
end;

-- Streams 0 and 1 are load streams, 2 and 3 store streams. Addresses are
-- bytes of a 4-byte memory with 2-byte lines.
function Descriptor(c: config_t; st: stream_t): descriptor_t;
begin
  switch c
  case 0:
    -- prefix sum, a[i+1] = a[i] + b[i]
    if st = 0 then return Stream(1, 0, 3, 1, 1, 0); end;
    if st = 2 then return Stream(1, 1, 3, 1, 1, 0); end;
  case 1:
    -- equal width, load stride = width, store stride = width + line
    if st = 0 then return Stream(1, 0, 2, 1, 2, 2); end;
    if st = 2 then return Stream(1, 0, 2, 3, 2, 0); end;
  case 2:
    -- oldest load parked while younger ones forward
    if st = 0 then return Stream(1, 1, 2, 0, 3, 1); end;
    if st = 1 then return Stream(1, 0, 4, 0, 1, 0); end;
    if st = 2 then return Stream(2, 2, 1, 2, 1, 0); end;
    if st = 3 then return Stream(1, 1, 1, 1, 1, 0); end;
  case 3:
    -- two store streams that pack differently
    if st = 2 then return Stream(1, 0, 2, 1, 1, 0); end;
    if st = 3 then return Stream(1, 2, 2, 0, 1, 0); end;
  case 4:
    -- partial and full hits on one store
    if st = 0 then return Stream(2, 0, 2, 2, 1, 0); end;
    if st = 1 then return Stream(1, 2, 2, 0, 1, 0); end;
    if st = 2 then return Stream(1, 2, 2, -1, 1, 0); end;
  case 5:
    -- packed streams that agree, forward of a whole vector
    if st = 0 then return Stream(1, 2, 2, 1, 2, -2); end;
    if st = 2 then return Stream(1, 0, 2, 1, 2, 2); end;
  case 6:
    -- store kernel, followed by kernel 7
    if st = 2 then return Stream(2, 0, 1, 2, 1, 0); end;
  case 7:
    if st = 0 then return Stream(1, 0, 2, 1, 1, 0); end;
  case 8:
    -- oldest vector held from memory while younger ones forward
    if st = 0 then return Stream(1, 1, 2, 0, 3, 1); end;
    if st = 2 then return Stream(1, 1, 1, 1, 1, 0); end;
    if st = 3 then return Stream(2, 2, 1, 2, 1, 0); end;
  case 9:
    -- every stream at once, mixed widths
    if st = 0 then return Stream(1, 0, 4, 1, 1, 0); end;
    if st = 1 then return Stream(2, 2, 2, -2, 1, 0); end;
    if st = 2 then return Stream(1, 1, 2, 1, 1, 0); end;
    if st = 3 then return Stream(2, 0, 2, 2, 1, 0); end;
  end;
  return Stream(0, 0, 0, 0, 1, 0);
end;

function Previous(c: config_t): -1..CONFIGS-1;
begin
  if c = 7 then return 6; end;
  return -1;
end;

function Next(c: config_t): -1..CONFIGS-1;
begin
  if c = 6 then return 7; end;
  return -1;
end;

-- stream geometry

function Modulo(x: -8..8): byte_t;
begin
  return ((x % LINE_BYTES) + LINE_BYTES) % LINE_BYTES;
end;

-- Under BROKEN_AGREE two streams pack alike on width, sizes, offsets and
-- strides alone, without asking that both pack natively.
function Agree(a: descriptor_t; b: descriptor_t): boolean;
var native_a: boolean;
var native_b: boolean;
begin
  if a.width = 0 | a.size0 = 0 | b.width = 0 | b.size0 = 0 then
    return true;
  end;
  native_a := a.stride0 = a.width;
  native_b := b.stride0 = b.width;
  if !BROKEN_AGREE then
    if !native_a & !native_b then
      return true;
    end;
    if native_a != native_b then
      return false;
    end;
  end;
  return a.width = b.width
       & a.size0 = b.size0
       & a.size1 = b.size1
       & Modulo(a.offset) = Modulo(b.offset)
       & Modulo(a.stride0) = Modulo(b.stride0)
       & Modulo(a.stride1) = Modulo(b.stride1);
end;

function StoreValue(c: config_t; s: store_t; j: seq_t): value_t;
begin
  return 1 + (c * STORES + s) * MAX_ELEMENTS + j;
end;

-- running kernel

-- The geometry is worked out once a kernel and kept in the state, because
-- rumur expands nested function calls at every call site.
procedure Configure(c: config_t);
var d: array[stream_t] of descriptor_t;
var low: array[stream_t] of address_t;
var high: array[stream_t] of address_t;
var element_mode: boolean;
var packs: boolean;
var a: -16..16;
var e: count_t;
var v: count_t;
var first: seq_t;
var base: address_t;
begin
  config := c;

  -- addresses and extents
  for st: stream_t do
    d[st] := Descriptor(c, st);
    undefine shape[st];
    shape[st].width := d[st].width;
    shape[st].elements := 0;
    if d[st].width > 0 then
      shape[st].elements := d[st].size0 * d[st].size1;
    end;
    low[st] := ADDRESSES - 1;
    high[st] := 0;
    for i: seq_t do
      if i < shape[st].elements then
        a := d[st].offset + (i % d[st].size0) * d[st].stride0 + (i / d[st].size0) * d[st].stride1;
        assert a >= 0 & a + d[st].width <= ADDRESSES "element outside memory";
        shape[st].address[i] := a;
        if a < low[st] then
          low[st] := a;
        end;
        if a + d[st].width - 1 > high[st] then
          high[st] := a + d[st].width - 1;
        end;
      end;
    end;
  end;

  -- range check
  for l: load_t do
    for s: store_t do
      overlap[l][s] := shape[l].elements > 0
                     & shape[LOADS + s].elements > 0
                     & low[l] <= high[LOADS + s]
                     & low[LOADS + s] <= high[l];
    end;
  end;

  -- element mode
  element_mode := false;
  for l: load_t do
    for s: store_t do
      if overlap[l][s] & !Agree(d[l], d[LOADS + s]) then
        element_mode := true;
      end;
    end;
  end;
  if !BROKEN_ELEMENT & !Agree(d[LOADS], d[LOADS + 1]) then
    element_mode := true;
  end;

  -- vectors
  for st: stream_t do
    packs := d[st].width > 0 & d[st].stride0 = d[st].width;
    if element_mode & (st >= LOADS | exists s: store_t do overlap[st][s] end) then
      packs := false;
    end;
    e := 0;
    v := 0;
    while e < shape[st].elements do
      first := e;
      base := shape[st].address[first] / LINE_BYTES * LINE_BYTES;
      if packs then
        while e + 1 < shape[st].elements
            & (e + 1) % d[st].size0 != 0
            & shape[st].address[e + 1] / LINE_BYTES = base / LINE_BYTES do
          e := e + 1;
        end;
      end;
      shape[st].first[v] := first;
      shape[st].last[v] := e;
      shape[st].line[v] := base / LINE_BYTES;
      for b: byte_t do
        shape[st].mask[v][b] := false;
        for k: seq_t do
          if first <= k & k <= e
             & shape[st].address[k] <= base + b
             & base + b < shape[st].address[k] + shape[st].width then
            shape[st].mask[v][b] := true;
          end;
        end;
      end;
      e := e + 1;
      v := v + 1;
    end;
    shape[st].vectors := v;
  end;

  firings := 0;
  for st: stream_t do
    if shape[st].elements > firings then
      firings := shape[st].elements;
    end;
  end;
end;

function ElementCount(st: stream_t): count_t;
begin
  return shape[st].elements;
end;

function Vectors(st: stream_t): count_t;
begin
  return shape[st].vectors;
end;

function Last(st: stream_t; v: seq_t): seq_t;
begin
  return shape[st].last[v];
end;

function LineOf(st: stream_t; v: seq_t): line_t;
begin
  return shape[st].line[v];
end;

function Covers(st: stream_t; v: seq_t; b: byte_t): boolean;
begin
  return shape[st].mask[v][b];
end;

function Overlaps(l: load_t; s: store_t): boolean;
begin
  return overlap[l][s];
end;

function Bypass(l: load_t): boolean;
begin
  return !exists s: store_t do overlap[l][s] end;
end;

function VectorOf(st: stream_t; e: seq_t): seq_t;
var v: seq_t;
begin
  v := 0;
  while shape[st].last[v] < e do
    v := v + 1;
  end;
  return v;
end;

function Writes(s: store_t; j: seq_t; a: address_t): boolean;
begin
  return j < shape[LOADS + s].elements
       & shape[LOADS + s].address[j] <= a
       & a < shape[LOADS + s].address[j] + shape[LOADS + s].width;
end;

-- value that load element e must see at byte a, in program order
function Expected(e: count_t; a: address_t): value_t;
var value: value_t;
begin
  value := initial[a];
  for j: seq_t do
    for s: store_t do
      if j < e & Writes(s, j, a) then
        value := StoreValue(config, s, j);
      end;
    end;
  end;
  return value;
end;

function StoreData(s: store_t; v: seq_t): line_data_t;
var data: line_data_t;
begin
  for b: byte_t do
    data[b] := 0;
    for k: seq_t do
      if shape[LOADS + s].first[v] <= k & k <= shape[LOADS + s].last[v]
         & Writes(s, k, shape[LOADS + s].line[v] * LINE_BYTES + b) then
        data[b] := StoreValue(config, s, k);
      end;
    end;
  end;
  return data;
end;

-- unit state

function OldestUnsent(l: load_t): count_t;
begin
  for n: seq_t do
    if n < Vectors(l) & !load_sent[l][n] then
      return n;
    end;
  end;
  return Vectors(l);
end;

-- loads between admission and the memory or forward port, parked ones included
function Share(l: load_t): 0..PIPE_DEPTH+HOLD_PER_PORT+LOAD_QUEUE;
begin
  if BROKEN_QUEUE then
    return pipe_count[l] + hold_count[l];
  end;
  return pipe_count[l] + hold_count[l] + queue_count[l];
end;

function ReplayPending(l: load_t): boolean;
begin
  return exists i: 0..HOLD_PER_PORT-1 do i < hold_count[l] & hold[l][i].woken end;
end;

function Inserted(s: store_t; n: seq_t): boolean;
begin
  return store_next[s] >= n | store_next[s] = Vectors(LOADS + s);
end;

function Admissible(l: load_t): boolean;
var n: count_t;
begin
  n := load_next[l];
  if Bypass(l) | n >= Vectors(l) | pipe_count[l] >= PIPE_DEPTH then
    return false;
  end;
  if exists s: store_t do Overlaps(l, s) & !Inserted(s, n) end then
    return false;
  end;
  if !BROKEN_WINDOW & n >= OldestUnsent(l) + LOAD_WINDOW then
    return false;
  end;
  if !BROKEN_SHARE & Share(l) >= HOLD_PER_PORT then
    return false;
  end;
  return !ReplayPending(l);
end;

function NextStore(): -1..STORES-1;
var best: -1..STORES-1;
begin
  best := -1;
  for s: store_t do
    if store_next[s] < Vectors(LOADS + s) then
      if best < 0 then
        best := s;
      elsif store_next[s] < store_next[best] then
        best := s;
      end;
    end;
  end;
  return best;
end;

function FirstWithoutData(): -1..TABLE_DEPTH-1;
begin
  for i: 0..TABLE_DEPTH-1 do
    if i < table_count & !table[i].present then
      return i;
    end;
  end;
  return -1;
end;

function FirstLookup(l: load_t): -1..PIPE_DEPTH-1;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count[l] & pipe[l][i].kind = LOOKUP then
      return i;
    end;
  end;
  return -1;
end;

function ForwardedHeld(l: load_t): count_t;
var n: count_t;
begin
  n := 0;
  for v: seq_t do
    if received[l][v].present & received[l][v].forwarded then
      n := n + 1;
    end;
  end;
  return n;
end;

function ReceivedCount(l: load_t): count_t;
var n: count_t;
begin
  n := 0;
  for v: seq_t do
    if received[l][v].present then
      n := n + 1;
    end;
  end;
  return n;
end;

function Completed(s: store_t): count_t;
var n: count_t;
begin
  n := 0;
  for v: seq_t do
    if v < Vectors(LOADS + s) & Last(LOADS + s, v) < fired then
      n := n + 1;
    end;
  end;
  return n;
end;

function FiringReady(): boolean;
var e: count_t;
var v: seq_t;
begin
  e := fired;
  if e >= firings then
    return false;
  end;
  for l: load_t do
    if e < ElementCount(l) then
      v := VectorOf(l, e);
      if !received[l][v].present then
        return false;
      end;
    end;
  end;
  for s: store_t do
    if e < ElementCount(LOADS + s) then
      v := VectorOf(LOADS + s, e);
      if e = Last(LOADS + s, v) & Completed(s) - beats[s] >= FABRIC_BEATS then
        return false;
      end;
    end;
  end;
  return true;
end;

function Idle(): boolean;
begin
  return fired = firings
       & table_count = 0
       & (!store_port.valid | BROKEN_DRAIN)
       & forall l: load_t do
           taken[l] = Vectors(l)
           & pipe_count[l] = 0
           & hold_count[l] = 0
           & queue_count[l] = 0
           & response_count[l] = 0
         end
       & forall s: store_t do store_next[s] = Vectors(LOADS + s) end;
end;

function Finished(): boolean;
begin
  return Idle() & !store_port.valid & Next(config) < 0;
end;

-- state changes

procedure ClearKernel();
begin
  for l: load_t do
    load_next[l] := 0;
    taken[l] := 0;
    for v: seq_t do
      load_sent[l][v] := false;
      received[l][v].present := false;
      undefine received[l][v].forwarded;
      undefine received[l][v].data;
    end;
  end;
  for s: store_t do
    store_next[s] := 0;
    beats[s] := 0;
  end;
  fired := 0;
end;

procedure Wake(s: store_t; v: seq_t);
begin
  for l: load_t do
    for i: 0..HOLD_PER_PORT-1 do
      if i < hold_count[l] & hold[l][i].store = s & hold[l][i].store_seq = v then
        hold[l][i].woken := true;
      end;
    end;
    if !BROKEN_WAKE then
      for i: 0..PIPE_DEPTH-1 do
        if i < pipe_count[l] & pipe[l][i].kind = TO_PARK
           & pipe[l][i].store = s & pipe[l][i].store_seq = v then
          pipe[l][i].woken := true;
        end;
      end;
    end;
  end;
end;

procedure PopTable();
begin
  for i := 0 to TABLE_DEPTH - 2 do
    table[i] := table[i + 1];
  end;
  undefine table[TABLE_DEPTH - 1];
  table_count := table_count - 1;
end;

procedure PopPipe(l: load_t);
begin
  for i := 0 to PIPE_DEPTH - 2 do
    pipe[l][i] := pipe[l][i + 1];
  end;
  undefine pipe[l][PIPE_DEPTH - 1];
  pipe_count[l] := pipe_count[l] - 1;
end;

procedure PushPipe(l: load_t; n: seq_t);
begin
  assert pipe_count[l] < PIPE_DEPTH "lookup pipeline overrun";
  undefine pipe[l][pipe_count[l]];
  pipe[l][pipe_count[l]].seq := n;
  pipe[l][pipe_count[l]].kind := LOOKUP;
  pipe_count[l] := pipe_count[l] + 1;
end;

procedure PushQueue(l: load_t; n: seq_t);
begin
  if queue_count[l] >= LOAD_QUEUE then
    error "load queue overflow";
  end;
  queue[l][queue_count[l]] := n;
  queue_count[l] := queue_count[l] + 1;
end;

procedure PushResponse(l: load_t; n: seq_t);
begin
  undefine responses[l][response_count[l]];
  responses[l][response_count[l]].seq := n;
  responses[l][response_count[l]].read := false;
  response_count[l] := response_count[l] + 1;
end;

procedure WriteMemory(line: line_t; mask: mask_t; data: line_data_t);
begin
  for b: byte_t do
    if mask[b] then
      memory[line * LINE_BYTES + b] := data[b];
    end;
  end;
end;

procedure Receive(l: load_t; n: seq_t; forwarded: boolean; data: line_data_t);
begin
  if received[l][n].present | n < taken[l] then
    error "load vector received twice";
  end;
  if BROKEN_BUFFER & ReceivedCount(l) >= LOAD_WINDOW then
    error "consumer buffer overrun";
  end;
  received[l][n].present := true;
  received[l][n].forwarded := forwarded;
  received[l][n].data := data;
end;

-- The consumer takes every forwarded vector, and memory data only below
-- LOAD_WINDOW above its oldest vector not yet fired. Under BROKEN_BUFFER it
-- has LOAD_WINDOW buffers in all, shared by both paths.
function ConsumerTakesMemory(l: load_t; n: seq_t): boolean;
begin
  if BROKEN_BUFFER then
    return ReceivedCount(l) < LOAD_WINDOW;
  end;
  return n < taken[l] + LOAD_WINDOW;
end;

-- start

ruleset c: config_t do
  startstate "kernel"
    for a: address_t do
      memory[a] := 0;
      initial[a] := 0;
    end;
    if Previous(c) >= 0 then
      Configure(Previous(c));
    else
      Configure(c);
    end;
    ClearKernel();
    for i := 0 to TABLE_DEPTH - 1 do
      undefine table[i];
    end;
    table_count := 0;
    for l: load_t do
      for i := 0 to PIPE_DEPTH - 1 do
        undefine pipe[l][i];
      end;
      for i := 0 to HOLD_PER_PORT - 1 do
        undefine hold[l][i];
      end;
      for i := 0 to LOAD_QUEUE - 1 do
        undefine queue[l][i];
      end;
      for i := 0 to MEMORY_QUEUE - 1 do
        undefine responses[l][i];
      end;
      pipe_count[l] := 0;
      hold_count[l] := 0;
      queue_count[l] := 0;
      response_count[l] := 0;
      credits[l] := FWD_CREDITS;
    end;
    undefine store_port;
    store_port.valid := false;
  end;
end;

-- store side

rule "store insert"
  NextStore() >= 0 & table_count < TABLE_DEPTH
==>
var s: store_t;
begin
  s := NextStore();
  undefine table[table_count];
  table[table_count].stream := s;
  table[table_count].seq := store_next[s];
  table[table_count].present := false;
  table[table_count].draining := false;
  table_count := table_count + 1;
  store_next[s] := store_next[s] + 1;
end;

rule "store data beat"
  FirstWithoutData() >= 0
  & Last(LOADS + table[FirstWithoutData()].stream,
               table[FirstWithoutData()].seq) < fired
==>
var i: 0..TABLE_DEPTH-1;
var s: store_t;
begin
  i := FirstWithoutData();
  s := table[i].stream;
  assert beats[s] = table[i].seq "store beat out of order";
  table[i].present := true;
  table[i].data := StoreData(s, table[i].seq);
  beats[s] := beats[s] + 1;
  Wake(s, table[i].seq);
end;

-- Under BROKEN_DRAIN the head entry leaves the table when its drain starts,
-- and its store waits in the port until mem_store accepts it.
rule "drain start"
  table_count > 0 & table[0].present & !table[0].draining & !store_port.valid
==>
begin
  if BROKEN_DRAIN then
    store_port.valid := true;
    store_port.line := LineOf(LOADS + table[0].stream, table[0].seq);
    store_port.mask := shape[LOADS + table[0].stream].mask[table[0].seq];
    store_port.data := table[0].data;
    Wake(table[0].stream, table[0].seq);
    PopTable();
  else
    table[0].draining := true;
  end;
end;

rule "mem_store accept"
  (table_count > 0 & table[0].draining) | store_port.valid
==>
begin
  if store_port.valid then
    WriteMemory(store_port.line, store_port.mask, store_port.data);
    undefine store_port;
    store_port.valid := false;
  else
    WriteMemory(LineOf(LOADS + table[0].stream, table[0].seq),
                shape[LOADS + table[0].stream].mask[table[0].seq],
                table[0].data);
    Wake(table[0].stream, table[0].seq);
    PopTable();
  end;
end;

-- load side

ruleset l: load_t do
  rule "load lookup"
    Admissible(l)
  ==>
  begin
    PushPipe(l, load_next[l]);
    load_next[l] := load_next[l] + 1;
  end;

  rule "load bypass"
    Bypass(l)
    & load_next[l] < Vectors(l)
    & queue_count[l] < LOAD_QUEUE
  ==>
  begin
    PushQueue(l, load_next[l]);
    load_next[l] := load_next[l] + 1;
  end;

  rule "lookup compare"
    FirstLookup(l) >= 0
  ==>
  var i: 0..PIPE_DEPTH-1;
  var n: seq_t;
  var hit: -1..TABLE_DEPTH-1;
  var s: store_t;
  var full: boolean;
  var overlap: boolean;
  begin
    i := FirstLookup(l);
    n := pipe[l][i].seq;
    hit := -1;
    for t: 0..TABLE_DEPTH-1 do
      if t < table_count then
        s := table[t].stream;
        if Overlaps(l, s)
           & table[t].seq < n
           & LineOf(LOADS + s, table[t].seq) = LineOf(l, n) then
          overlap := false;
          for b: byte_t do
            if Covers(l, n, b) & Covers(LOADS + s, table[t].seq, b) then
              overlap := true;
            end;
          end;
          if overlap then
            hit := t;
          end;
        end;
      end;
    end;

    if hit < 0 then
      pipe[l][i].kind := TO_MEMORY;
      return;
    end;

    s := table[hit].stream;
    full := table[hit].present;
    for b: byte_t do
      if Covers(l, n, b) & !Covers(LOADS + s, table[hit].seq, b) then
        full := false;
      end;
    end;
    if full then
      pipe[l][i].kind := TO_FORWARD;
      for b: byte_t do
        if Covers(l, n, b) then
          pipe[l][i].data[b] := table[hit].data[b];
        else
          pipe[l][i].data[b] := 0;
        end;
      end;
    else
      pipe[l][i].kind := TO_PARK;
      pipe[l][i].store := s;
      pipe[l][i].store_seq := table[hit].seq;
      pipe[l][i].woken := false;
    end;
  end;

  rule "load queue push"
    pipe_count[l] > 0 & pipe[l][0].kind = TO_MEMORY
  ==>
  begin
    PushQueue(l, pipe[l][0].seq);
    PopPipe(l);
  end;

  rule "mem_load accept"
    queue_count[l] > 0 & response_count[l] < MEMORY_QUEUE
  ==>
  begin
    load_sent[l][queue[l][0]] := true;
    PushResponse(l, queue[l][0]);
    for j := 0 to LOAD_QUEUE - 2 do
      if j + 1 < queue_count[l] then
        queue[l][j] := queue[l][j + 1];
      else
        undefine queue[l][j];
      end;
    end;
    undefine queue[l][LOAD_QUEUE - 1];
    queue_count[l] := queue_count[l] - 1;
  end;

  rule "forward"
    pipe_count[l] > 0 & pipe[l][0].kind = TO_FORWARD & credits[l] > 0
  ==>
  begin
    credits[l] := credits[l] - 1;
    load_sent[l][pipe[l][0].seq] := true;
    Receive(l, pipe[l][0].seq, true, pipe[l][0].data);
    PopPipe(l);
  end;

  rule "park"
    pipe_count[l] > 0 & pipe[l][0].kind = TO_PARK
  ==>
  begin
    if hold_count[l] >= HOLD_PER_PORT then
      error "park found no hold entry";
    end;
    hold[l][hold_count[l]].seq := pipe[l][0].seq;
    hold[l][hold_count[l]].store := pipe[l][0].store;
    hold[l][hold_count[l]].store_seq := pipe[l][0].store_seq;
    hold[l][hold_count[l]].woken := pipe[l][0].woken;
    hold_count[l] := hold_count[l] + 1;
    PopPipe(l);
  end;

  ruleset i: 0..HOLD_PER_PORT-1 do
    rule "replay"
      i < hold_count[l] & hold[l][i].woken & pipe_count[l] < PIPE_DEPTH
    ==>
    begin
      PushPipe(l, hold[l][i].seq);
      for j: 0..HOLD_PER_PORT-2 do
        if j >= i then
          hold[l][j] := hold[l][j + 1];
        end;
      end;
      undefine hold[l][HOLD_PER_PORT - 1];
      hold_count[l] := hold_count[l] - 1;
    end;
  end;

  -- memory

  -- A load may read memory at any time between its acceptance and its
  -- response, so it can see stores accepted after it. That is all that the
  -- ordering of the memory port promises.
  ruleset i: 0..MEMORY_QUEUE-1 do
    rule "memory read"
      i < response_count[l] & !responses[l][i].read
    ==>
    var n: seq_t;
    begin
      n := responses[l][i].seq;
      for b: byte_t do
        if Covers(l, n, b) then
          responses[l][i].data[b] := memory[LineOf(l, n) * LINE_BYTES + b];
        else
          responses[l][i].data[b] := 0;
        end;
      end;
      responses[l][i].read := true;
    end;
  end;

  rule "memory response"
    response_count[l] > 0
    & responses[l][0].read
    & ConsumerTakesMemory(l, responses[l][0].seq)
  ==>
  begin
    Receive(l, responses[l][0].seq, false, responses[l][0].data);
    for j := 0 to MEMORY_QUEUE - 2 do
      responses[l][j] := responses[l][j + 1];
    end;
    undefine responses[l][MEMORY_QUEUE - 1];
    response_count[l] := response_count[l] - 1;
  end;
end;

-- fabric

rule "fabric firing"
  FiringReady()
==>
var e: seq_t;
var v: seq_t;
var a: address_t;
var b: byte_t;
begin
  e := fired;
  for l: load_t do
    if e < ElementCount(l) then
      v := VectorOf(l, e);
      for k: byte_t do
        if k < shape[l].width then
          a := shape[l].address[e] + k;
          b := a % LINE_BYTES;
          if received[l][v].data[b] != Expected(e, a) then
            error "load returned stale data";
          end;
        end;
      end;
      if e = Last(l, v) then
        if received[l][v].forwarded then
          credits[l] := credits[l] + 1;
        end;
        received[l][v].present := false;
        undefine received[l][v].forwarded;
        undefine received[l][v].data;
        taken[l] := taken[l] + 1;
      end;
    end;
  end;
  fired := fired + 1;
end;

-- kernels in sequence

rule "next kernel"
  Idle() & Next(config) >= 0
==>
begin
  for l: load_t do
    assert credits[l] = FWD_CREDITS "credits lost across kernels";
  end;
  for a: address_t do
    initial[a] := Expected(MAX_ELEMENTS, a);
  end;
  Configure(Next(config));
  ClearKernel();
end;

rule "kernel finished"
  Finished()
==>
begin
end;

-- properties

invariant "table in store order"
  forall i: 0..TABLE_DEPTH-2 do
    i + 1 < table_count
    -> (table[i].seq < table[i + 1].seq
        | (table[i].seq = table[i + 1].seq & table[i].stream < table[i + 1].stream))
  end;

invariant "credits match forwarded vectors held"
  forall l: load_t do credits[l] + ForwardedHeld(l) = FWD_CREDITS end;

invariant "memory in program order at the end"
  Finished() -> forall a: address_t do memory[a] = Expected(MAX_ELEMENTS, a) end;

liveness "kernel finishes"
  Finished();
