-- Map cache and DRAM map table at message level, one set of one way.

const
  LINES: 2;
  MSHRS: 2;
  LOADS: 2;
  WRITES: 2;
  VERSIONS: 3;
  -- all writes use one AWID, so the slave applies and answers them in order
  WRITE_SAME_ID: true;
  -- an update that hits also records its half in a matching MSHR
  RECORD_ON_HIT: true;

type
  Line: 0..LINES-1;
  Half: 0..1;
  Lpn: 0..2*LINES-1;
  Version: 0..VERSIONS-1;
  MshrId: 0..MSHRS-1;
  LoadId: 0..LOADS-1;
  WriteId: 0..WRITES-1;
  WriteCount: 0..WRITES;

  HalfWord: record
    valid: boolean;
    version: Version;
  end;

  MshrState: enum { MshrFree, MshrHeld, MshrRead };

  Mshr: record
    state: MshrState;
    line: Line;
    recorded: array [Half] of HalfWord;
    waiter: array [LoadId] of boolean;
    -- AR sent and not yet answered
    read_pending: boolean;
    -- R beat in flight
    response_pending: boolean;
    response: array [Half] of Version;
  end;

  LoadState: enum { LoadIdle, LoadWaiting };

  Load: record
    state: LoadState;
    lpn: Lpn;
    oldest: Version;
  end;

  -- AW/W pair, then B
  WriteState: enum { WriteSent, WriteApplied };

  Write: record
    state: WriteState;
    lpn: Lpn;
    version: Version;
  end;

var
  way_valid: boolean;
  way_line: Line;
  way_half: array [Half] of HalfWord;
  mshr: array [MshrId] of Mshr;
  load: array [LoadId] of Load;
  write: array [WriteId] of Write;
  write_count: WriteCount;
  dram: array [Lpn] of Version;
  latest: array [Lpn] of Version;

function line_of(lpn: Lpn): Line;
begin
  return lpn / 2;
end;

function half_of(lpn: Lpn): Half;
begin
  return lpn % 2;
end;

function hit(lpn: Lpn): boolean;
begin
  return way_valid & way_line = line_of(lpn) & way_half[half_of(lpn)].valid;
end;

function tag_match(lpn: Lpn): boolean;
begin
  return way_valid & way_line = line_of(lpn);
end;

function write_unanswered(l: Line): boolean;
begin
  return exists w: WriteId do w < write_count & line_of(write[w].lpn) = l end;
end;

function mshr_match(l: Line): boolean;
begin
  return exists m: MshrId do mshr[m].state != MshrFree & mshr[m].line = l end;
end;

procedure clear_mshr(m: MshrId);
begin
  mshr[m].state := MshrFree;
  undefine mshr[m].line;
  for h: Half do
    mshr[m].recorded[h].valid := false;
    undefine mshr[m].recorded[h].version;
    undefine mshr[m].response[h];
  end;
  for i: LoadId do
    mshr[m].waiter[i] := false;
  end;
  mshr[m].read_pending := false;
  mshr[m].response_pending := false;
end;

procedure clear_way();
begin
  way_valid := false;
  undefine way_line;
  for h: Half do
    way_half[h].valid := false;
    undefine way_half[h].version;
  end;
end;

procedure remove_write(w: WriteId);
begin
  for i: WriteId do
    if i >= w & i + 1 < write_count then
      write[i] := write[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write[write_count];
end;

procedure complete(i: LoadId; v: Version);
begin
  assert v >= load[i].oldest "load returned a physical address older than an update before it";
  load[i].state := LoadIdle;
  undefine load[i].lpn;
  undefine load[i].oldest;
end;

startstate
begin
  clear_way();
  for m: MshrId do
    clear_mshr(m);
  end;
  for i: LoadId do
    load[i].state := LoadIdle;
    undefine load[i].lpn;
    undefine load[i].oldest;
  end;
  for w: WriteId do
    undefine write[w];
  end;
  write_count := 0;
  for p: Lpn do
    dram[p] := 0;
    latest[p] := 0;
  end;
end;

-- lookup
ruleset p: Lpn; i: LoadId do
  rule "lookup"
    load[i].state = LoadIdle
  ==>
  var free_found: boolean;
  begin
    if hit(p) then
      assert way_half[half_of(p)].version = latest[p] "hit returned a stale physical address";
    elsif mshr_match(line_of(p)) then
      for m: MshrId do
        if mshr[m].state != MshrFree & mshr[m].line = line_of(p) then
          mshr[m].waiter[i] := true;
        end;
      end;
      load[i].state := LoadWaiting;
      load[i].lpn := p;
      load[i].oldest := latest[p];
    else
      free_found := false;
      for m: MshrId do
        if !free_found & mshr[m].state = MshrFree then
          free_found := true;
          mshr[m].state := MshrHeld;
          mshr[m].line := line_of(p);
          mshr[m].waiter[i] := true;
        end;
      end;
      -- no free MSHR: the request stays at the input
      if free_found then
        load[i].state := LoadWaiting;
        load[i].lpn := p;
        load[i].oldest := latest[p];
      end;
    end;
  end;
end;

-- map update with write-through
ruleset p: Lpn do
  rule "map update"
    latest[p] < VERSIONS - 1 & write_count < WRITES
  ==>
  var v: Version;
  var was_hit: boolean;
  begin
    was_hit := hit(p);
    v := latest[p] + 1;
    latest[p] := v;
    if tag_match(p) then
      way_half[half_of(p)].valid := true;
      way_half[half_of(p)].version := v;
    elsif !mshr_match(line_of(p)) then
      -- allocate with only this half valid, no fetch
      clear_way();
      way_valid := true;
      way_line := line_of(p);
      way_half[half_of(p)].valid := true;
      way_half[half_of(p)].version := v;
    end;
    for m: MshrId do
      if mshr[m].state != MshrFree & mshr[m].line = line_of(p) & (RECORD_ON_HIT | !was_hit) then
        mshr[m].recorded[half_of(p)].valid := true;
        mshr[m].recorded[half_of(p)].version := v;
      end;
    end;
    write[write_count].state := WriteSent;
    write[write_count].lpn := p;
    write[write_count].version := v;
    write_count := write_count + 1;
  end;
end;

-- AR, held while a write of the line is unanswered
ruleset m: MshrId do
  rule "send AR"
    mshr[m].state = MshrHeld & !write_unanswered(mshr[m].line)
  ==>
  begin
    mshr[m].state := MshrRead;
    mshr[m].read_pending := true;
  end;
end;

-- slave reads the line
ruleset m: MshrId do
  rule "slave answers AR"
    mshr[m].read_pending
  ==>
  begin
    mshr[m].read_pending := false;
    mshr[m].response_pending := true;
    for h: Half do
      mshr[m].response[h] := dram[2 * mshr[m].line + h];
    end;
  end;
end;

-- R: fill with recorded updates merged over the AXI data
ruleset m: MshrId do
  rule "receive R"
    mshr[m].response_pending
  ==>
  var merged: array [Half] of Version;
  begin
    assert mshr[m].state = MshrRead "R for an MSHR that sent no AR";
    for h: Half do
      if mshr[m].recorded[h].valid then
        merged[h] := mshr[m].recorded[h].version;
      else
        merged[h] := mshr[m].response[h];
      end;
    end;
    clear_way();
    way_valid := true;
    way_line := mshr[m].line;
    for h: Half do
      way_half[h].valid := true;
      way_half[h].version := merged[h];
    end;
    for i: LoadId do
      if mshr[m].waiter[i] then
        assert load[i].state = LoadWaiting & line_of(load[i].lpn) = mshr[m].line "waiter of another line";
        complete(i, merged[half_of(load[i].lpn)]);
      end;
    end;
    clear_mshr(m);
  end;
end;

-- slave applies a write
ruleset w: WriteId do
  rule "slave applies write"
    w < write_count & write[w].state = WriteSent
    & (!WRITE_SAME_ID | forall o: WriteId do o >= w | write[o].state = WriteApplied end)
  ==>
  begin
    dram[write[w].lpn] := write[w].version;
    write[w].state := WriteApplied;
  end;
end;

-- B
ruleset w: WriteId do
  rule "receive B"
    w < write_count & write[w].state = WriteApplied
    & (!WRITE_SAME_ID | w = 0)
  ==>
  begin
    remove_write(w);
  end;
end;

invariant "valid half holds the latest physical address"
  forall p: Lpn do hit(p) -> way_half[half_of(p)].version = latest[p] end;

invariant "one MSHR per line"
  forall a: MshrId do forall b: MshrId do
    (a != b & mshr[a].state != MshrFree & mshr[b].state != MshrFree) -> mshr[a].line != mshr[b].line
  end end;

invariant "DRAM and cache agree once quiet"
  (write_count = 0 & forall m: MshrId do mshr[m].state = MshrFree end)
  -> forall p: Lpn do dram[p] = latest[p] end;

liveness "every load completes"
  forall i: LoadId do load[i].state = LoadIdle end & write_count = 0;
