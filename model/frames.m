-- SIZES
const
  FRAMES: 2;          -- frame banks times frames per bank
  BANKS: 2;           -- modeled banks
  ROWS: 2;            -- rows per modeled bank
  CHUNKS: 2;          -- beat groups of a row
  SLOTS: 2;           -- row slots of the writeback buffers
  VMAX: 1;            -- last version a column write may make
  FOREIGN: VMAX + 1;  -- data of a row that is not watched
  PENDING: 2;         -- prefetches waiting for the south command port
  INFLIGHT: 2;        -- prefetches sent and not yet filled
  ACTIVATES: 5;       -- activates in one run

type
  frame_t: scalarset(FRAMES);
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  chunk_t: 0..CHUNKS-1;
  count_t: 0..CHUNKS;
  slot_t: scalarset(SLOTS);
  place_t: 0..SLOTS-1;

  addr_t: record
    bank: bank_t;
    row: row_t;
  end;

  version_t: 0..VMAX;
  word_t: 0..FOREIGN;
  row_data_t: array [chunk_t] of word_t;
  versions_t: array [chunk_t] of version_t;

  frame_state_t: enum { INVALID, CLOSED, OPEN };

  frame_rec_t: record
    state: frame_state_t;
    tag: addr_t;
    dirty: boolean;
    filled: count_t;               -- accepted fill chunks
    data: row_data_t;
    owed: array [chunk_t] of 0..2; -- drains of this frame still to read the chunk
  end;

  -- a claimed dirty frame waiting for the drain engine
  claim_t: record
    frame: frame_t;
    addr: addr_t;                  -- old row, the key of its writeback command
  end;

  -- a drain that holds a row slot
  drain_t: record
    frame: frame_t;
    addr: addr_t;
    slot: slot_t;
    drained: count_t;              -- chunks written to the slot
  end;

  slot_state_t: enum { FREE, FILLING, FULL };
  slot_rec_t: record
    state: slot_state_t;
    addr: addr_t;                  -- row drained into the slot
    data: row_data_t;              -- old row's chunks until they are read out
  end;

  -- a writeback command accepted by board memory, its beats read out in order
  sent_t: record
    slot: slot_t;
    addr: addr_t;
  end;

  prefetch_t: record
    frame: frame_t;
    addr: addr_t;
    discard: boolean;              -- frame reclaimed since the claim
  end;

  fill_t: record
    frame: frame_t;
    addr: addr_t;
    discard: boolean;
    data: row_data_t;              -- what board memory returns
    next: chunk_t;
  end;

var
  frames: array [frame_t] of frame_rec_t;
  bank_open: array [bank_t] of boolean;
  bank_frame: array [bank_t] of frame_t;

  pending: array [0..PENDING-1] of prefetch_t;
  pending_count: 0..PENDING;
  inflight: array [0..INFLIGHT-1] of fill_t;
  inflight_count: 0..INFLIGHT;

  drains: array [0..FRAMES-1] of claim_t;     -- drain queue in claim order
  drain_count: 0..FRAMES;
  engine: array [place_t] of drain_t;         -- drains in flight, the first takes beats
  engine_count: 0..SLOTS;
  slots: array [slot_t] of slot_rec_t;
  alloc: slot_t;                              -- next slot to drain into
  full: array [place_t] of sent_t;            -- complete slots in the order their drains ended
  full_count: 0..SLOTS;
  wqueue: array [place_t] of sent_t;          -- writeback commands sent, beats follow in order
  wqueue_count: 0..SLOTS;
  read: chunk_t;                              -- chunks of the head command read out

  watched: addr_t;                            -- the one row whose versions are kept
  memory: versions_t;
  latest: versions_t;                         -- reference contents of the watched address

  flushing: boolean;
  budget: 0..ACTIVATES;

-- DATA
function current(a: addr_t; c: chunk_t): word_t;
begin
  if a = watched then return latest[c]; else return FOREIGN; end;
end;

function stored(a: addr_t; c: chunk_t): word_t;
begin
  if a = watched then return memory[c]; else return FOREIGN; end;
end;

-- DIRECTORY
function hits(f: frame_t; b: bank_t; r: row_t): boolean;
begin
  return frames[f].state != INVALID & frames[f].tag.bank = b & frames[f].tag.row = r;
end;

function resident(b: bank_t; r: row_t): boolean;
begin
  return exists f: frame_t do hits(f, b, r) end;
end;

-- DRAIN ENGINE
function queued(f: frame_t): boolean;
begin
  return exists k: 0..FRAMES-1 do k < drain_count & drains[k].frame = f end;
end;

-- the drain taking beats
function taking(f: frame_t): boolean;
begin
  return engine_count > 0 & engine[0].frame = f;
end;

-- a drain holding its slot behind the one taking beats
function waiting(f: frame_t): boolean;
begin
  return engine_count = SLOTS & engine[SLOTS-1].frame = f;
end;

function unread(s: slot_t): boolean;
begin
  return exists k: place_t do k < wqueue_count & wqueue[k].slot = s end;
end;

-- chunk c of the row that slot s sends has not been read out
function unread_chunk(s: slot_t; c: chunk_t): boolean;
begin
  return exists k: place_t do
           k < wqueue_count & wqueue[k].slot = s & (k > 0 | read <= c)
         end;
end;

-- The next slot takes a drain once its row has been sent and that row has
-- been read out or is the one being read.
function slot_ready(): boolean;
begin
  return slots[alloc].state = FREE
       & (!unread(alloc) | (wqueue_count > 0 & wqueue[0].slot = alloc));
end;

-- Fill chunk k of a frame waits while the frame's drain is queued, while it
-- holds a slot behind the drain taking beats, and until the drain taking
-- beats has written chunk k.
function fill_held(f: frame_t; k: chunk_t): boolean;
begin
  return queued(f)
       | waiting(f)
       | (taking(f) & engine[0].drained <= k);
end;

function head_fill_held(): boolean;
begin
  return inflight_count > 0 & !inflight[0].discard
       & fill_held(inflight[0].frame, inflight[0].next);
end;

-- Victim classes: 1 clean, 2 clean with a drain queued or in flight, 3
-- dirty with its fill complete and no drain taking beats, 0 not claimable.
-- A miss may take any claimable frame, which covers the victim order and
-- ready victims sampled two cycles early.
function victim_class(f: frame_t): 0..3;
begin
  alias fr: frames[f] do
    if fr.state = OPEN then
      return 0;
    end;
    if fr.state = INVALID then
      return 1;
    end;
    if !fr.dirty then
      if queued(f) | (exists k: place_t do k < engine_count & engine[k].frame = f end) then
        return 2;
      end;
      return 1;
    end;
    if taking(f) | fr.filled < CHUNKS then
      return 0;
    end;
    return 3;
  end;
end;

-- SOUTH ORDERING
-- A prefetch of a row waits while that row sits in a slot that has not sent
-- its command, or in the drain queue.
function row_waits(a: addr_t): boolean;
begin
  return (exists s: slot_t do slots[s].state != FREE & slots[s].addr = a end)
       | (exists k: 0..FRAMES-1 do k < drain_count & drains[k].addr = a end);
end;

procedure push_prefetch(f: frame_t; a: addr_t);
begin
  assert pending_count < PENDING "prefetch queue overflow";
  pending[pending_count].frame := f;
  pending[pending_count].addr := a;
  pending[pending_count].discard := false;
  pending_count := pending_count + 1;
end;

-- A reclaimed frame's old prefetches keep their place in the queues, so the
-- fills stay in order, and their beats are dropped.
procedure discard_fills(f: frame_t);
begin
  for i: 0..PENDING-1 do
    if i < pending_count then
      if !pending[i].discard & pending[i].frame = f then
        undefine pending[i];
        pending[i].discard := true;
      end;
    end;
  end;
  for i: 0..INFLIGHT-1 do
    if i < inflight_count then
      if !inflight[i].discard & inflight[i].frame = f then
        undefine inflight[i].frame;
        undefine inflight[i].addr;
        undefine inflight[i].data;
        inflight[i].discard := true;
      end;
    end;
  end;
end;

procedure owe_row(f: frame_t);
begin
  for c: chunk_t do
    frames[f].owed[c] := frames[f].owed[c] + 1;
  end;
end;

procedure start_drain(f: frame_t; a: addr_t);
var next: slot_t;
begin
  alias d: engine[engine_count] do
    d.frame := f;
    d.addr := a;
    d.slot := alloc;
    d.drained := 0;
  end;
  engine_count := engine_count + 1;
  slots[alloc].state := FILLING;
  slots[alloc].addr := a;
  for s: slot_t do
    if s != alloc then
      next := s;
    end;
  end;
  alloc := next;
end;

procedure push_full(s: slot_t; a: addr_t);
begin
  full[full_count].slot := s;
  full[full_count].addr := a;
  full_count := full_count + 1;
end;

-- IDLE
function idle(): boolean;
begin
  return pending_count = 0 & inflight_count = 0 & wqueue_count = 0 & !flushing
       & drain_count = 0 & engine_count = 0
       & (forall s: slot_t do slots[s].state = FREE end)
       & (forall f: frame_t do !(frames[f].state = CLOSED & frames[f].dirty) end);
end;

-- Versions are kept for one row only, chosen at the start. Rows are
-- symmetric, so this covers every row and keeps the state small.
ruleset wb: bank_t; wr: row_t do
startstate "watch"
begin
  for f: frame_t do
    undefine frames[f];
    frames[f].state := INVALID;
    for c: chunk_t do
      frames[f].owed[c] := 0;
    end;
  end;
  for b: bank_t do
    bank_open[b] := false;
    undefine bank_frame[b];
  end;
  undefine pending;
  pending_count := 0;
  undefine inflight;
  inflight_count := 0;
  undefine drains;
  drain_count := 0;
  undefine engine;
  engine_count := 0;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    alloc := s;
  end;
  undefine full;
  full_count := 0;
  undefine wqueue;
  wqueue_count := 0;
  read := 0;
  watched.bank := wb;
  watched.row := wr;
  for c: chunk_t do
    memory[c] := 0;
    latest[c] := 0;
  end;
  flushing := false;
  budget := ACTIVATES;
end;
end;

-- WEST PORT
ruleset b: bank_t; r: row_t do
  rule "activate hit"
    !flushing & budget > 0 & !bank_open[b] & resident(b, r)
  ==>
  begin
    budget := budget - 1;
    for f: frame_t do
      if hits(f, b, r) then
        assert frames[f].state = CLOSED "activate hits a frame that is open";
        frames[f].state := OPEN;
        bank_open[b] := true;
        bank_frame[b] := f;
      end;
    end;
  end;

  ruleset f: frame_t do
    rule "activate miss"
      !flushing & budget > 0 & !bank_open[b] & !resident(b, r)
      & victim_class(f) > 0
      & pending_count < PENDING
    ==>
    var class: 0..3;
    begin
      class := victim_class(f);
      budget := budget - 1;
      discard_fills(f);
      alias fr: frames[f] do
        if class = 3 then
          assert drain_count < FRAMES "drain queue overflow";
          drains[drain_count].frame := f;
          drains[drain_count].addr := frames[f].tag;
          drain_count := drain_count + 1;
          owe_row(f);
        end;
        fr.state := OPEN;
        fr.tag.bank := b;
        fr.tag.row := r;
        fr.dirty := false;
        fr.filled := 0;
        push_prefetch(f, frames[f].tag);
      end;
      bank_open[b] := true;
      bank_frame[b] := f;
    end;
  end;
end;

ruleset b: bank_t do
  rule "precharge"
    !flushing & bank_open[b]
  ==>
  begin
    frames[bank_frame[b]].state := CLOSED;
    bank_open[b] := false;
    undefine bank_frame[b];
  end;
end;

ruleset b: bank_t; c: chunk_t do
  rule "read"
    !flushing & bank_open[b] & frames[bank_frame[b]].filled > c
  ==>
  var a: addr_t;
  begin
    alias fr: frames[bank_frame[b]] do
      a := frames[bank_frame[b]].tag;
      assert (a = watched) = (fr.data[c] != FOREIGN) "read returns another row";
      assert fr.data[c] = current(a, c) "read returns stale data";
    end;
  end;

  rule "write"
    !flushing & bank_open[b] & frames[bank_frame[b]].filled > c
    & (frames[bank_frame[b]].tag != watched | latest[c] < VMAX)
  ==>
  var a: addr_t;
  begin
    alias fr: frames[bank_frame[b]] do
      a := frames[bank_frame[b]].tag;
      if a = watched then
        latest[c] := latest[c] + 1;
      end;
      fr.data[c] := current(a, c);
      fr.dirty := true;
    end;
  end;
end;

-- CONFIGURATION
-- A geometry or mapping write with every bank closed. The model keeps row
-- names across it, and board memory orders by row, so only the flush shows.
rule "configuration write"
  !flushing & (forall b: bank_t do !bank_open[b] end)
==>
begin
  flushing := true;
end;

rule "configuration takes effect"
  flushing & pending_count = 0 & inflight_count = 0
  & drain_count = 0 & engine_count = 0
  & (forall s: slot_t do slots[s].state = FREE end)
  & (forall f: frame_t do frames[f].state = INVALID | !frames[f].dirty end)
==>
begin
  for f: frame_t do
    assert frames[f].state != OPEN "frame open during a flush";
    undefine frames[f];
    frames[f].state := INVALID;
    for c: chunk_t do
      frames[f].owed[c] := 0;
    end;
  end;
  flushing := false;
end;

-- DRAINS
-- The engine takes the drain queue in claim order. The RTL drains a closed
-- dirty frame ahead only while the queue is empty, and the model lets it go
-- ahead at any time, so every order of the two is covered.
rule "drain start"
  drain_count > 0 & slot_ready()
==>
begin
  start_drain(drains[0].frame, drains[0].addr);
  for k: 0..FRAMES-2 do
    if k + 1 < drain_count then
      drains[k] := drains[k + 1];
    end;
  end;
  undefine drains[drain_count - 1];
  drain_count := drain_count - 1;
end;

ruleset f: frame_t do
  rule "drain ahead"
    slot_ready()
    & frames[f].state = CLOSED & frames[f].dirty & frames[f].filled = CHUNKS
    & !taking(f)
  ==>
  begin
    frames[f].dirty := false;
    owe_row(f);
    start_drain(f, frames[f].tag);
  end;
end;

-- A chunk goes into the slot once the slot's old row has read that chunk out.
rule "drain beat"
  engine_count > 0
  & !unread_chunk(engine[0].slot, engine[0].drained)
==>
var c: chunk_t;
begin
  alias d: engine[0] do
    alias fr: frames[d.frame] do
      alias s: slots[d.slot] do
        c := d.drained;
        assert s.state = FILLING "drain into a slot that is not filling";
        assert !unread_chunk(d.slot, c) "drain overwrites a chunk that has not been read out";
        assert fr.data[c] = current(d.addr, c) "drain reads other than the last write to its row";
        s.data[c] := fr.data[c];
        fr.owed[c] := fr.owed[c] - 1;
        d.drained := c + 1;
        if d.drained = CHUNKS then
          s.state := FULL;
          push_full(d.slot, d.addr);
        end;
      end;
    end;
  end;
  if engine[0].drained = CHUNKS then
    for k: 0..SLOTS-2 do
      if k + 1 < engine_count then
        engine[k] := engine[k + 1];
      end;
    end;
    undefine engine[engine_count - 1];
    engine_count := engine_count - 1;
  end;
end;

-- SOUTH PORT
rule "prefetch command"
  pending_count > 0 & inflight_count < INFLIGHT
  & (pending[0].discard | !row_waits(pending[0].addr))
==>
var a: addr_t;
begin
  alias fill: inflight[inflight_count] do
    fill.discard := pending[0].discard;
    fill.next := 0;
    if !fill.discard then
      a := pending[0].addr;
      fill.frame := pending[0].frame;
      fill.addr := a;

      -- board memory answers after every write commanded before
      for c: chunk_t do
        fill.data[c] := stored(a, c);
      end;
      for k: place_t do
        if k < wqueue_count & wqueue[k].addr = a then
          for c: chunk_t do
            if k > 0 | read <= c then
              fill.data[c] := slots[wqueue[k].slot].data[c];
            end;
          end;
        end;
      end;
      for c: chunk_t do
        assert fill.data[c] = current(a, c) "prefetch passes a writeback of its row";
      end;
    end;
  end;
  inflight_count := inflight_count + 1;

  for k: 0..PENDING-2 do
    if k + 1 < pending_count then
      pending[k] := pending[k + 1];
    end;
  end;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

rule "fill beat"
  inflight_count > 0
  & (inflight[0].discard | !fill_held(inflight[0].frame, inflight[0].next))
==>
var k: chunk_t;
begin
  k := inflight[0].next;
  if !inflight[0].discard then
    alias fr: frames[inflight[0].frame] do
      assert fr.state != INVALID "fill for an invalid frame";
      assert frames[inflight[0].frame].tag = inflight[0].addr "fill for another row";
      assert fr.filled = k "fill beat out of order";
      assert fr.owed[k] = 0 "fill overwrites a chunk that a drain has not read";
      fr.data[k] := inflight[0].data[k];
      fr.filled := k + 1;
    end;
  end;
  if k = CHUNKS-1 then
    for j: 0..INFLIGHT-2 do
      if j + 1 < inflight_count then
        inflight[j] := inflight[j + 1];
      end;
    end;
    undefine inflight[inflight_count - 1];
    inflight_count := inflight_count - 1;
  else
    inflight[0].next := k + 1;
  end;
end;

-- Two slots can hold the same row, drained twice from one frame, so the
-- commands leave in the order the drains ended. The slot is free again once
-- board memory has its command, with the beats still to be read out.
rule "writeback command"
  full_count > 0
==>
var s: slot_t;
begin
  s := full[0].slot;
  assert slots[s].state = FULL "writeback command for a slot that is not full";
  assert slots[s].addr = full[0].addr
         & forall c: chunk_t do (slots[s].addr = watched) = (slots[s].data[c] != FOREIGN) end
         "writeback command carries another row than its drain";
  slots[s].state := FREE;
  undefine slots[s].addr;
  wqueue[wqueue_count] := full[0];
  wqueue_count := wqueue_count + 1;
  for j: place_t do
    if j + 1 < full_count then
      full[j] := full[j + 1];
    end;
  end;
  undefine full[full_count - 1];
  full_count := full_count - 1;
end;

rule "writeback beat"
  wqueue_count > 0
==>
var a: addr_t;
var k: chunk_t;
begin
  alias word: slots[wqueue[0].slot].data[read] do
    a := wqueue[0].addr;
    k := read;
    assert (a = watched) = (word != FOREIGN) "writeback holds another row";
    if a = watched then
      assert word >= memory[k] "board memory receives an older write";
      memory[k] := word;
    end;
    undefine word;
  end;
  if k = CHUNKS-1 then
    for j: place_t do
      if j + 1 < wqueue_count then
        wqueue[j] := wqueue[j + 1];
      end;
    end;
    undefine wqueue[wqueue_count - 1];
    wqueue_count := wqueue_count - 1;
    read := 0;
  else
    read := k + 1;
  end;
end;

-- PROPERTIES
invariant "one frame per open bank"
  forall b: bank_t do
    bank_open[b] ->
      (frames[bank_frame[b]].state = OPEN & frames[bank_frame[b]].tag.bank = b)
  end;

invariant "open frame belongs to its bank"
  forall f: frame_t do
    frames[f].state = OPEN -> (bank_open[frames[f].tag.bank] & bank_frame[frames[f].tag.bank] = f)
  end;

invariant "no row in two frames"
  forall f: frame_t do forall g: frame_t do
    (f != g & frames[f].state != INVALID & frames[g].state != INVALID)
      -> frames[f].tag != frames[g].tag
  end end;

invariant "clean closed frames hold the latest data"
  forall f: frame_t do
    (frames[f].state = CLOSED & !frames[f].dirty & frames[f].filled = CHUNKS)
      -> forall c: chunk_t do
           frames[f].data[c] = current(frames[f].tag, c)
         end
  end;

-- Each slot belongs to exactly one drain from the drain's start until board
-- memory has the slot's command.
invariant "a row slot holds one drain's row at a time"
  forall s: slot_t do
    (slots[s].state = FREE
       -> !(exists k: place_t do k < engine_count & engine[k].slot = s end)
        & !(exists k: place_t do k < full_count & full[k].slot = s end))
    & (slots[s].state = FILLING
       -> (exists k: place_t do k < engine_count & engine[k].slot = s end)
        & !(exists k: place_t do k < full_count & full[k].slot = s end))
    & (slots[s].state = FULL
       -> !(exists k: place_t do k < engine_count & engine[k].slot = s end)
        & (exists k: place_t do k < full_count & full[k].slot = s end))
  end
  & forall j: place_t do forall k: place_t do
      (j < k & k < engine_count) -> engine[j].slot != engine[k].slot
    end end;

-- Every chunk of the watched row's latest data is in board memory, in a
-- writeback still to be read out, in a slot, in a frame that holds the row,
-- in a frame whose drain of the row has not read the chunk, or in a fill.
function chunk_kept(c: chunk_t): boolean;
begin
  return memory[c] = latest[c]
       | (exists k: place_t do
            k < wqueue_count & wqueue[k].addr = watched & (k > 0 | read <= c)
            & slots[wqueue[k].slot].data[c] = latest[c]
          end)
       | (exists k: place_t do
            k < engine_count & engine[k].addr = watched & engine[k].drained > c
            & slots[engine[k].slot].data[c] = latest[c]
          end)
       | (exists k: place_t do
            k < full_count & full[k].addr = watched & slots[full[k].slot].data[c] = latest[c]
          end)
       | (exists f: frame_t do
            frames[f].state != INVALID & frames[f].tag = watched & frames[f].filled > c
            & frames[f].data[c] = latest[c]
          end)
       | (exists k: place_t do
            k < engine_count & engine[k].addr = watched & engine[k].drained <= c
            & frames[engine[k].frame].data[c] = latest[c]
          end)
       | (exists k: 0..FRAMES-1 do
            k < drain_count & drains[k].addr = watched & frames[drains[k].frame].data[c] = latest[c]
          end)
       | (exists k: 0..INFLIGHT-1 do
            k < inflight_count & !inflight[k].discard & inflight[k].addr = watched
            & inflight[k].next <= c & inflight[k].data[c] = latest[c]
          end);
end;

invariant "no row is lost"
  forall c: chunk_t do chunk_kept(c) end;

liveness "work in flight completes" idle();
