-- SIZES
const
  FRAMES: 2;          -- frame banks times frames per bank
  BANKS: 2;           -- modeled banks
  ROWS: 2;            -- rows per modeled bank
  CHUNKS: 2;          -- beat groups of a row
  BUFFERS: 2;         -- writeback buffers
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
  buffer_t: scalarset(BUFFERS);
  slot_t: 0..BUFFERS-1;

  addr_t: record
    bank: bank_t;
    row: row_t;
  end;

  version_t: 0..VMAX;
  word_t: 0..FOREIGN;
  row_data_t: array [chunk_t] of word_t;
  versions_t: array [chunk_t] of version_t;

  frame_state_t: enum { INVALID, CLOSED, OPEN };
  drain_state_t: enum { IDLE, WAITING, RUNNING };

  frame_rec_t: record
    state: frame_state_t;
    tag: addr_t;
    dirty: boolean;
    filled: count_t;               -- accepted fill chunks
    drain: drain_state_t;
    drain_addr: addr_t;            -- row being drained, kept after a claim
    drained: count_t;
    drain_buffer: buffer_t;
    data: row_data_t;
    owed: array [chunk_t] of boolean;  -- chunks of the old row not yet drained
  end;

  buffer_state_t: enum { FREE, FILLING, FULL, SENT };
  buffer_rec_t: record
    state: buffer_state_t;
    addr: addr_t;
    data: row_data_t;
    written: count_t;              -- beats accepted by board memory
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
  buffers: array [buffer_t] of buffer_rec_t;

  pending: array [0..PENDING-1] of prefetch_t;
  pending_count: 0..PENDING;
  inflight: array [0..INFLIGHT-1] of fill_t;
  inflight_count: 0..INFLIGHT;
  full: array [slot_t] of buffer_t;           -- complete buffers in the order their drains ended
  full_count: 0..BUFFERS;
  wqueue: array [slot_t] of buffer_t;         -- writeback commands sent, beats follow in order
  wqueue_count: 0..BUFFERS;
  drains: array [0..FRAMES-1] of frame_t;     -- claimed frames waiting for the drain engine
  drain_count: 0..FRAMES;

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

-- Victim classes: 1 clean, 2 drain queued or running and not written
-- since, 3 dirty with its fill complete, 0 not claimable. A miss may take
-- any claimable frame, which covers the victim order and ready victims
-- sampled two cycles early.
function victim_class(f: frame_t): 0..3;
begin
  alias fr: frames[f] do
    if fr.state = OPEN then
      return 0;
    end;
    if fr.drain = WAITING then
      if fr.dirty then return 0; else return 2; end;
    end;
    if fr.state = INVALID then
      return 1;
    end;
    if fr.drain = RUNNING then
      if fr.dirty then return 0; else return 2; end;
    end;
    if !fr.dirty then
      return 1;
    end;
    if fr.filled = CHUNKS then
      return 3;
    end;
    return 0;
  end;
end;

-- SOUTH ORDERING
-- A prefetch of a row waits while that row sits in a writeback buffer that
-- has not sent its command, or in the drain queue.
function row_waits(a: addr_t): boolean;
begin
  return (exists i: buffer_t do
            buffers[i].state != FREE & buffers[i].state != SENT & buffers[i].addr = a
          end)
       | (exists f: frame_t do
            frames[f].drain = WAITING & frames[f].drain_addr = a
          end);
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

procedure start_drain(f: frame_t; i: buffer_t);
begin
  alias fr: frames[f] do
    fr.drain := RUNNING;
    fr.drained := 0;
    fr.drain_buffer := i;
    buffers[i].state := FILLING;
    buffers[i].addr := fr.drain_addr;
    buffers[i].written := 0;
  end;
end;

function engine_free(): boolean;
begin
  return forall f: frame_t do frames[f].drain != RUNNING end;
end;

procedure owe_row(f: frame_t);
begin
  for c: chunk_t do
    frames[f].owed[c] := true;
  end;
end;

-- IDLE
function idle(): boolean;
begin
  return pending_count = 0 & inflight_count = 0 & wqueue_count = 0 & !flushing
       & (forall i: buffer_t do buffers[i].state = FREE end)
       & (forall f: frame_t do
            frames[f].drain = IDLE & !(frames[f].state = CLOSED & frames[f].dirty)
          end);
end;

-- Versions are kept for one row only, chosen at the start. Rows are
-- symmetric, so this covers every row and keeps the state small.
ruleset wb: bank_t; wr: row_t do
startstate "watch"
begin
  for f: frame_t do
    undefine frames[f];
    frames[f].state := INVALID;
    frames[f].drain := IDLE;
    for c: chunk_t do
      frames[f].owed[c] := false;
    end;
  end;
  for b: bank_t do
    bank_open[b] := false;
    undefine bank_frame[b];
  end;
  for i: buffer_t do
    undefine buffers[i];
    buffers[i].state := FREE;
  end;
  undefine pending;
  pending_count := 0;
  undefine inflight;
  inflight_count := 0;
  undefine full;
  full_count := 0;
  undefine wqueue;
  wqueue_count := 0;
  undefine drains;
  drain_count := 0;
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
          fr.drain := WAITING;
          fr.drain_addr := frames[f].tag;
          owe_row(f);
          assert drain_count < FRAMES "drain queue overflow";
          drains[drain_count] := f;
          drain_count := drain_count + 1;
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
  & (forall i: buffer_t do buffers[i].state = FREE | buffers[i].state = SENT end)
  & (forall f: frame_t do
       frames[f].drain = IDLE & (frames[f].state = INVALID | !frames[f].dirty)
     end)
==>
begin
  for f: frame_t do
    assert frames[f].state != OPEN "frame open during a flush";
    undefine frames[f];
    frames[f].state := INVALID;
    frames[f].drain := IDLE;
    for c: chunk_t do
      frames[f].owed[c] := false;
    end;
  end;
  flushing := false;
end;

-- DRAINS
-- One engine serves the claimed frames in claim order. The RTL drains a
-- closed dirty frame ahead only while the queue is empty, and the model lets
-- it go ahead at any time, so every order of the two is covered.
ruleset f: frame_t; i: buffer_t do
  rule "drain start"
    buffers[i].state = FREE & engine_free()
    & ((frames[f].drain = IDLE & frames[f].state = CLOSED & frames[f].dirty
        & frames[f].filled = CHUNKS)
       | (frames[f].drain = WAITING & drain_count > 0 & drains[0] = f))
  ==>
  begin
    alias fr: frames[f] do
      if fr.drain = WAITING then
        for k: 0..FRAMES-2 do
          if k + 1 < drain_count then
            drains[k] := drains[k + 1];
          end;
        end;
        undefine drains[drain_count - 1];
        drain_count := drain_count - 1;
      else
        fr.drain_addr := frames[f].tag;
        fr.dirty := false;
        owe_row(f);
      end;
      start_drain(f, i);
    end;
  end;
end;

ruleset f: frame_t do
  rule "drain beat"
    frames[f].drain = RUNNING
  ==>
  begin
    alias fr: frames[f] do
      alias buf: buffers[fr.drain_buffer] do
        assert buf.state = FILLING "drain into a buffer that is not filling";
        assert fr.data[fr.drained] = current(fr.drain_addr, fr.drained) "drain reads other than the last write to its row";
        buf.data[fr.drained] := fr.data[fr.drained];
        fr.owed[fr.drained] := false;
        fr.drained := fr.drained + 1;
        if fr.drained = CHUNKS then
          buf.state := FULL;
          full[full_count] := fr.drain_buffer;
          full_count := full_count + 1;
          fr.drain := IDLE;
          undefine fr.drain_addr;
          undefine fr.drained;
          undefine fr.drain_buffer;
        end;
      end;
    end;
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
      for k: slot_t do
        if k < wqueue_count & buffers[wqueue[k]].addr = a then
          fill.data := buffers[wqueue[k]].data;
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
  & (inflight[0].discard
     | (!(frames[inflight[0].frame].drain = RUNNING
          & frames[inflight[0].frame].drained <= inflight[0].next)
        & frames[inflight[0].frame].drain != WAITING))
==>
var k: chunk_t;
begin
  k := inflight[0].next;
  if !inflight[0].discard then
    alias fr: frames[inflight[0].frame] do
      assert fr.state != INVALID "fill for an invalid frame";
      assert frames[inflight[0].frame].tag = inflight[0].addr "fill for another row";
      assert fr.filled = k "fill beat out of order";
      assert !fr.owed[k] "fill overwrites a chunk that the drain has not read";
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

-- Two buffers can hold the same row, drained twice from one frame, so the
-- commands leave in the order the drains ended.
rule "writeback command"
  full_count > 0
==>
var i: buffer_t;
begin
  i := full[0];
  assert buffers[i].state = FULL "writeback command for a buffer that is not full";
  buffers[i].state := SENT;
  wqueue[wqueue_count] := i;
  wqueue_count := wqueue_count + 1;
  for j: slot_t do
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
  alias buf: buffers[wqueue[0]] do
    assert buf.state = SENT "writeback beat without a command";
    a := buf.addr;
    k := buf.written;
    assert (a = watched) = (buf.data[k] != FOREIGN) "writeback holds another row";
    if a = watched then
      assert buf.data[k] >= memory[k] "board memory receives an older write";
      memory[k] := buf.data[k];
    end;
    if k = CHUNKS-1 then
      undefine buf;
      buf.state := FREE;
      for j: slot_t do
        if j + 1 < wqueue_count then
          wqueue[j] := wqueue[j + 1];
        end;
      end;
      undefine wqueue[wqueue_count - 1];
      wqueue_count := wqueue_count - 1;
    else
      buf.written := k + 1;
    end;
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
    (frames[f].state = CLOSED & !frames[f].dirty & frames[f].drain = IDLE
     & frames[f].filled = CHUNKS)
      -> forall c: chunk_t do
           frames[f].data[c] = current(frames[f].tag, c)
         end
  end;

liveness "work in flight completes" idle();
