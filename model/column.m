-- SIZES
const
  FRAMES: 2;          -- one frame bank, so fills and column accesses collide
  BANKS: 2;           -- modeled banks
  ROWS: 2;            -- rows per modeled bank
  BEATS: 2;           -- beats of a row
  VMAX: 1;            -- last version a column write may make
  FOREIGN: VMAX + 1;  -- data of a row that is not watched
  REQUESTS: 6;        -- west requests in one run

type
  frame_t: scalarset(FRAMES);
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  version_t: 0..VMAX;
  word_t: 0..FOREIGN;
  op_t: enum { NONE, ACT, PRE, RD, WR };

  tag_t: record
    bank: bank_t;
    row: row_t;
  end;

  -- west request after decode
  request_t: record
    op: op_t;
    bank: bank_t;
    row: row_t;                    -- activate row, or the open row a column command expects
    beat: beat_t;
    word: word_t;                  -- data a write carries or a read expects
  end;

  -- activate in cycle 2, with what its compare in cycle 1 saw
  command_t: record
    request: request_t;
    hit: boolean;
    hit_frame: frame_t;
    victims: array [frame_t] of boolean;
  end;

  column_t: record
    request: request_t;
    open: boolean;                 -- column table at the read
    frame: frame_t;
  end;

  beat_reg_t: record
    frame: frame_t;
    beat: beat_t;
    word: word_t;
  end;

  entry_t: record
    open: boolean;
    frame: frame_t;
  end;
  table_t: array [bank_t] of entry_t;

  directory_t: record
    valid: boolean;
    tag: tag_t;
    open: boolean;
    dirty: boolean;
    filled: count_t;               -- beats accepted from board memory
  end;

  fill_t: record
    frame: frame_t;
    data: array [beat_t] of word_t;
    next: beat_t;
  end;

var
  -- pipeline registers
  decode: request_t;                  -- cycle 1, both pipelines
  command: command_t;                 -- cycle 2 of ACT and PRE
  check: column_t;                    -- cycle 2 of RD and WR, held here
  bank_in: column_t;                  -- cycle 3, registered at the frame bank
  access: column_t;                   -- cycle 4, SRAM access

  command_table: table_t;
  column_table: table_t;
  directory: array [frame_t] of directory_t;
  sram: array [frame_t] of array [beat_t] of word_t;
  last_claim: frame_t;                -- frame hit or claimed by the activate a cycle ago

  skid: beat_reg_t;                   -- south skid buffer
  skid_full: boolean;
  fill_reg: beat_reg_t;               -- waiting at the bank input
  fill_reg_full: boolean;
  fills: array [0..FRAMES-1] of fill_t;
  fill_count: 0..FRAMES;

  -- reference
  watched: tag_t;
  latest: array [beat_t] of version_t;
  memory: array [beat_t] of version_t;
  ref_open: array [bank_t] of boolean;
  ref_row: array [bank_t] of row_t;
  budget: 0..REQUESTS;

-- DATA
function is_watched(b: bank_t; r: row_t): boolean;
begin
  return b = watched.bank & r = watched.row;
end;

function board(b: bank_t; r: row_t; c: beat_t): word_t;
begin
  if is_watched(b, r) then return memory[c]; else return FOREIGN; end;
end;

function claimable(f: frame_t): boolean;
begin
  return !directory[f].valid
       | (!directory[f].open & directory[f].filled = BEATS
          & !(skid_full & skid.frame = f) & !(fill_reg_full & fill_reg.frame = f));
end;

function busy_bank(b: bank_t): boolean;
begin
  return command.request.op != NONE & command.request.bank = b;
end;

function idle(): boolean;
begin
  return decode.op = NONE & command.request.op = NONE & check.request.op = NONE
       & bank_in.request.op = NONE & access.request.op = NONE
       & !skid_full & !fill_reg_full & fill_count = 0;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.op := NONE;
end;

ruleset wb: bank_t; wr: row_t do
startstate "watch"
begin
  clear_request(decode);
  undefine command;
  command.request.op := NONE;
  undefine check;
  check.request.op := NONE;
  undefine bank_in;
  bank_in.request.op := NONE;
  undefine access;
  access.request.op := NONE;
  for b: bank_t do
    command_table[b].open := false;
    undefine command_table[b].frame;
    column_table[b].open := false;
    undefine column_table[b].frame;
    ref_open[b] := false;
    undefine ref_row[b];
  end;
  for f: frame_t do
    undefine directory[f];
    directory[f].valid := false;
    for c: beat_t do sram[f][c] := FOREIGN; end;
  end;
  undefine last_claim;
  undefine skid;
  skid_full := false;
  undefine fill_reg;
  fill_reg_full := false;
  undefine fills;
  fill_count := 0;
  watched.bank := wb;
  watched.row := wr;
  budget := REQUESTS;
  for c: beat_t do
    latest[c] := 0;
    memory[c] := 0;
  end;
end;
end;

-- CLOCK
-- One call is one cycle. Its inputs are the request on the west port, whether
-- board memory offers a fill beat, the victim that the LRU order gives, and
-- whether the checked command's window has passed. The window is left to the
-- environment, so a check may be held in any cycle.
procedure cycle(west: request_t; fill_valid: boolean; victim: frame_t; window: boolean);
var
  old_column_table: table_t;
  old_directory: array [frame_t] of directory_t;
  bank_used: boolean;
  table_pending: boolean;
  claimed: boolean;
  done: boolean;
  frame: frame_t;
  f: frame_t;
  word: word_t;
  request: request_t;
  b: bank_t;
  x: beat_t;
begin
  old_column_table := column_table;
  old_directory := directory;
  table_pending := decode.op != NONE & busy_bank(decode.bank);
  claimed := false;

  -- SRAM ACCESS, CYCLE 4
  bank_used := false;
  if access.request.op != NONE then
    alias a: access do
      bank_used := true;
      frame := a.frame;
      assert directory[frame].valid & directory[frame].tag.bank = a.request.bank
             & directory[frame].tag.row = a.request.row
        "column command reaches another row's frame";
      if a.request.op = RD then
        if fill_reg_full & fill_reg.frame = frame & fill_reg.beat = a.request.beat then
          word := fill_reg.word;
        elsif skid_full & skid.frame = frame & skid.beat = a.request.beat then
          word := skid.word;
        else
          word := sram[frame][a.request.beat];
        end;
        assert word = a.request.word "read returns wrong data";
      else
        -- a write replaces a beat still on its way from board memory
        if fill_reg_full & fill_reg.frame = frame & fill_reg.beat = a.request.beat then
          fill_reg.word := a.request.word;
        elsif skid_full & skid.frame = frame & skid.beat = a.request.beat then
          skid.word := a.request.word;
        else
          sram[frame][a.request.beat] := a.request.word;
        end;
        directory[frame].dirty := true;
      end;
    end;
  end;

  -- FILL PATH
  if fill_reg_full & !bank_used then
    sram[fill_reg.frame][fill_reg.beat] := fill_reg.word;
    undefine fill_reg;
    fill_reg_full := false;
  end;
  if skid_full & !fill_reg_full then
    fill_reg := skid;
    fill_reg_full := true;
    undefine skid;
    skid_full := false;
  end;
  if fill_valid & fill_count > 0 & !skid_full then
    skid.frame := fills[0].frame;
    skid.beat := fills[0].next;
    skid.word := fills[0].data[fills[0].next];
    skid_full := true;
    directory[fills[0].frame].filled := directory[fills[0].frame].filled + 1;
    if fills[0].next = BEATS-1 then
      for k: 0..FRAMES-2 do
        if k + 1 < fill_count then fills[k] := fills[k + 1]; end;
      end;
      undefine fills[fill_count - 1];
      fill_count := fill_count - 1;
    else
      fills[0].next := fills[0].next + 1;
    end;
  end;

  -- CYCLE 3
  access := bank_in;
  undefine bank_in;
  bank_in.request.op := NONE;

  -- CHECK, CYCLE 2
  if check.request.op != NONE then
    assert check.open "column command sees its bank closed";
    -- the accepted count is seen a cycle after the beat is accepted
    if window & old_directory[check.frame].filled > check.request.beat then
      bank_in := check;
      undefine check;
      check.request.op := NONE;
    end;
  end;

  -- COMMAND PIPELINE, CYCLE 2
  if command.request.op = PRE then
    -- a precharge waits for older column commands to its bank
    if !(check.request.op != NONE & check.request.bank = command.request.bank) then
      assert command_table[command.request.bank].open "precharge of a closed bank";
      frame := command_table[command.request.bank].frame;
      directory[frame].open := false;
      command_table[command.request.bank].open := false;
      undefine command_table[command.request.bank].frame;
      column_table[command.request.bank].open := false;
      undefine column_table[command.request.bank].frame;
      undefine command;
      command.request.op := NONE;
    end;
  elsif command.request.op = ACT then
    alias c: command do
      done := false;
      -- forwarding from the activate one cycle ahead
      if c.hit & !(!isundefined(last_claim) & c.hit_frame = last_claim) then
        frame := c.hit_frame;
        assert !directory[frame].open "activate takes an open frame";
        assert directory[frame].tag.bank = c.request.bank & directory[frame].tag.row = c.request.row
          "activate hits a frame that holds another row";
        done := true;
      elsif !c.hit & c.victims[victim] & !(!isundefined(last_claim) & victim = last_claim) then
        frame := victim;
        assert !directory[frame].valid | !directory[frame].open "activate takes an open frame";
        -- a dirty victim is written back at once in this model
        if directory[frame].valid & directory[frame].dirty
           & is_watched(directory[frame].tag.bank, directory[frame].tag.row) then
          for k: beat_t do
            memory[k] := sram[frame][k];
          end;
        end;
        directory[frame].valid := true;
        directory[frame].open := false;
        directory[frame].tag.bank := c.request.bank;
        directory[frame].tag.row := c.request.row;
        directory[frame].dirty := false;
        directory[frame].filled := 0;
        fills[fill_count].frame := frame;
        for k: beat_t do
          fills[fill_count].data[k] := board(c.request.bank, c.request.row, k);
        end;
        fills[fill_count].next := 0;
        fill_count := fill_count + 1;
        done := true;
      end;
      if done then
        directory[frame].open := true;
        command_table[c.request.bank].open := true;
        command_table[c.request.bank].frame := frame;
        column_table[c.request.bank].open := true;
        column_table[c.request.bank].frame := frame;
        last_claim := frame;
        claimed := true;
        undefine command;
        command.request.op := NONE;
      else
        -- one-cycle wait, then compare again against the directory as it is now
        c.hit := false;
        undefine c.hit_frame;
        for g: frame_t do
          c.victims[g] := claimable(g);
          if directory[g].valid & directory[g].tag.bank = c.request.bank
             & directory[g].tag.row = c.request.row then
            c.hit := true;
            c.hit_frame := g;
          end;
        end;
        if c.hit then
          for g: frame_t do c.victims[g] := false; end;
        end;
      end;
    end;
  end;
  if !claimed then
    undefine last_claim;
  end;

  -- DECODE, CYCLE 1
  if decode.op = ACT | decode.op = PRE then
    if command.request.op = NONE then
      command.request := decode;
      if decode.op = ACT then
        -- compare against the directory at the start of the cycle
        command.hit := false;
        undefine command.hit_frame;
        for g: frame_t do
          command.victims[g] := !old_directory[g].valid
            | (!old_directory[g].open & old_directory[g].filled = BEATS
               & !(skid_full & skid.frame = g) & !(fill_reg_full & fill_reg.frame = g));
          if old_directory[g].valid & old_directory[g].tag.bank = decode.bank
             & old_directory[g].tag.row = decode.row then
            command.hit := true;
            command.hit_frame := g;
          end;
        end;
        if command.hit then
          for g: frame_t do command.victims[g] := false; end;
        end;
      end;
      clear_request(decode);
    end;
  elsif decode.op = RD | decode.op = WR then
    -- the table read waits for every older ACT and PRE to its bank
    if check.request.op = NONE & !table_pending then
      check.request := decode;
      check.open := old_column_table[decode.bank].open;
      if check.open then
        check.frame := old_column_table[decode.bank].frame;
      else
        undefine check.frame;
      end;
      clear_request(decode);
    end;
  end;

  -- WEST PORT, CYCLE 0
  if west.op != NONE & decode.op = NONE then
    request := west;
    b := west.bank;
    if west.op = ACT then
      ref_open[b] := true;
      ref_row[b] := west.row;
    elsif west.op = PRE then
      ref_open[b] := false;
      undefine ref_row[b];
    else
      x := west.beat;
      request.row := ref_row[b];
      if west.op = WR & is_watched(b, ref_row[b]) then
        latest[x] := latest[x] + 1;
      end;
      if is_watched(b, ref_row[b]) then
        request.word := latest[x];
      else
        request.word := FOREIGN;
      end;
    end;
    decode := request;
    budget := budget - 1;
  end;
end;

ruleset fill_valid: boolean; victim: frame_t; window: boolean do
  rule "no request"
    true
  ==>
  var west: request_t;
  begin
    clear_request(west);
    cycle(west, fill_valid, victim, window);
  end;

  ruleset b: bank_t do
    -- every request is accepted unless decode is still full
    ruleset r: row_t do
      rule "activate"
        budget > 0 & !ref_open[b]
      ==>
      var west: request_t;
      begin
        clear_request(west);
        west.op := ACT;
        west.bank := b;
        west.row := r;
        cycle(west, fill_valid, victim, window);
      end;
    end;

    rule "precharge"
      budget > 0 & ref_open[b]
    ==>
    var west: request_t;
    begin
      clear_request(west);
      west.op := PRE;
      west.bank := b;
      cycle(west, fill_valid, victim, window);
    end;

    ruleset c: beat_t do
      rule "read"
        budget > 0 & ref_open[b]
      ==>
      var west: request_t;
      begin
        clear_request(west);
        west.op := RD;
        west.bank := b;
        west.beat := c;
        cycle(west, fill_valid, victim, window);
      end;

      rule "write"
        budget > 0 & ref_open[b] & (!is_watched(b, ref_row[b]) | latest[c] < VMAX)
      ==>
      var west: request_t;
      begin
        clear_request(west);
        west.op := WR;
        west.bank := b;
        west.beat := c;
        cycle(west, fill_valid, victim, window);
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "one frame per open bank"
  forall b: bank_t do
    command_table[b].open ->
      (directory[command_table[b].frame].open
       & directory[command_table[b].frame].tag.bank = b)
  end;

invariant "no frame shared by two banks"
  forall b: bank_t do forall e: bank_t do
    (b != e & command_table[b].open & command_table[e].open)
      -> command_table[b].frame != command_table[e].frame
  end end;

invariant "no row in two frames"
  forall f: frame_t do forall g: frame_t do
    (f != g & directory[f].valid & directory[g].valid) -> directory[f].tag != directory[g].tag
  end end;

liveness "pipeline drains" idle();
