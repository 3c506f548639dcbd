-- Lookup pipeline of the map cache, one rule firing per core cycle.
-- Stage sN holds the op that has passed edge N. Edge 4 retires s3.

const
  LINES: 2;
  WAYS: 2;
  DIES: 2;
  CREDITS: 1;
  MSHRS: 2;
  WAITERS: 2;
  PARK: 2;
  VERSIONS: 3;
  UPDATES: 2;
  -- lookups accepted between two quiet points
  LOOKUPS: 3;
  WRITES: 2;

  -- rules found by this model, each switched off by one mutant in the Makefile
  RECORD_ON_HIT: true;
  FILL_TAG_FIRST: true;
  WAITER_YIELDS: true;
  SLOT_BYPASS: true;
  RESERVE_AT_ENTRY: true;
  REPLAY_HOLDS_DIE: true;

  -- witnesses for the two explicit cases, switched on by the Makefile
  WITNESS_FULL: false;
  WITNESS_MERGE: false;

type
  Line: 0..LINES-1;
  Half: 0..1;
  Lpn: 0..2*LINES-1;
  Version: 0..VERSIONS-1;
  Way: 0..WAYS-1;
  Die: 0..DIES-1;
  CreditCount: 0..CREDITS;
  MshrId: 0..MSHRS-1;
  WaiterIndex: 0..WAITERS-1;
  WaiterCount: 0..WAITERS;
  ParkId: 0..PARK-1;
  ParkCount: 0..PARK;
  UpdateCount: 0..UPDATES;
  LookupCount: 0..LOOKUPS;
  WriteId: 0..WRITES-1;
  WriteCount: 0..WRITES;

  HalfWord: record
    valid: boolean;
    version: Version;
  end;

  -- tag word and data word of one way
  WayWord: record
    line: Line;
    half: array [Half] of HalfWord;
  end;

  SetWord: array [Way] of WayWord;

  OpKind: enum { OpNone, OpLookup, OpReplay, OpWaiter, OpUpdate, OpFill };

  Op: record
    kind: OpKind;
    lpn: Lpn;
    -- update value, or the physical address a replay carries
    version: Version;
    -- oldest version a load may return
    oldest: Version;
    entry: ParkId;
    mshr: MshrId;
    waited: boolean;
    -- ghost: parked hits waiting when this load entered edge 0
    behind: array [ParkId] of boolean;
    word: SetWord;
    -- decided at edge 3
    queue: boolean;
    write: boolean;
    way: Way;
    written: WayWord;
  end;

  ParkState: enum { ParkFree, ParkInFlight, ParkHit, ParkMiss };

  ParkEntry: record
    state: ParkState;
    lpn: Lpn;
    oldest: Version;
    version: Version;
    age: ParkId;
  end;

  MshrState: enum { MshrFree, MshrHeld, MshrRead, MshrData, MshrFilling, MshrReplay };

  Waiter: record
    lpn: Lpn;
    oldest: Version;
  end;

  Mshr: record
    state: MshrState;
    line: Line;
    recorded: array [Half] of HalfWord;
    data: array [Half] of Version;
    waiter: array [WaiterIndex] of Waiter;
    count: WaiterCount;
  end;

  Write: record
    lpn: Lpn;
    version: Version;
    applied: boolean;
  end;

  Slot: record
    full: boolean;
    way: Way;
    word: WayWord;
  end;

var
  s0: Op;
  s1: Op;
  s2: Op;
  s3: Op;
  sram: SetWord;
  slot: Slot;
  round_robin: Way;
  mshr: array [MshrId] of Mshr;
  park: array [ParkId] of ParkEntry;
  write: array [WriteId] of Write;
  write_count: WriteCount;
  credit: array [Die] of CreditCount;
  queued: array [Die] of CreditCount;
  dram: array [Lpn] of Version;
  latest: array [Lpn] of Version;
  updates: UpdateCount;
  lookups: LookupCount;

-- helpers

function line_of(lpn: Lpn): Line;
begin
  return lpn / 2;
end;

function half_of(lpn: Lpn): Half;
begin
  return lpn % 2;
end;

function die_of(lpn: Lpn; version: Version): Die;
begin
  return (lpn + version) % DIES;
end;

function way_present(w: WayWord): boolean;
begin
  return w.half[0].valid | w.half[1].valid;
end;

procedure clear_way_word(var w: WayWord);
begin
  undefine w.line;
  for h: Half do
    w.half[h].valid := false;
    undefine w.half[h].version;
  end;
end;

procedure clear_op(var op: Op);
begin
  op.kind := OpNone;
  undefine op.lpn;
  undefine op.version;
  undefine op.oldest;
  undefine op.entry;
  undefine op.mshr;
  op.waited := false;
  for p: ParkId do
    op.behind[p] := false;
  end;
  for w: Way do
    clear_way_word(op.word[w]);
  end;
  op.queue := false;
  op.write := false;
  undefine op.way;
  clear_way_word(op.written);
end;

procedure clear_mshr(m: MshrId);
begin
  mshr[m].state := MshrFree;
  undefine mshr[m].line;
  for h: Half do
    mshr[m].recorded[h].valid := false;
    undefine mshr[m].recorded[h].version;
    undefine mshr[m].data[h];
  end;
  for i: WaiterIndex do
    undefine mshr[m].waiter[i];
  end;
  mshr[m].count := 0;
end;

procedure clear_park(p: ParkId);
begin
  park[p].state := ParkFree;
  undefine park[p].lpn;
  undefine park[p].oldest;
  undefine park[p].version;
  undefine park[p].age;
end;

function parked_count(): ParkCount;
var n: ParkCount;
begin
  n := 0;
  for p: ParkId do
    if park[p].state = ParkHit | park[p].state = ParkMiss then
      n := n + 1;
    end;
  end;
  return n;
end;

-- entry leaves the parked order
procedure unpark(p: ParkId);
begin
  for o: ParkId do
    if (park[o].state = ParkHit | park[o].state = ParkMiss) & park[o].age > park[p].age then
      park[o].age := park[o].age - 1;
    end;
  end;
  undefine park[p].age;
end;

function parked_hit_for_die(d: Die): boolean;
begin
  return exists p: ParkId do
    park[p].state = ParkHit & die_of(park[p].lpn, park[p].version) = d
  end;
end;

function oldest_parked_hit(p: ParkId): boolean;
begin
  return park[p].state = ParkHit
    & forall o: ParkId do
        !(park[o].state = ParkHit
          & die_of(park[o].lpn, park[o].version) = die_of(park[p].lpn, park[p].version)
          & park[o].age < park[p].age)
      end;
end;

function replay_in_flight_for_die(d: Die): boolean;
begin
  return (s0.kind = OpReplay & die_of(s0.lpn, s0.version) = d)
       | (s1.kind = OpReplay & die_of(s1.lpn, s1.version) = d);
end;

function mshr_free_exists(): boolean;
begin
  return exists m: MshrId do mshr[m].state = MshrFree end;
end;

function free_park_exists(): boolean;
begin
  return exists p: ParkId do park[p].state = ParkFree end;
end;

function write_unanswered(l: Line): boolean;
begin
  return exists w: WriteId do w < write_count & line_of(write[w].lpn) = l end;
end;

function waiter_version(m: MshrId; h: Half): Version;
begin
  if mshr[m].recorded[h].valid then
    return mshr[m].recorded[h].version;
  end;
  return mshr[m].data[h];
end;

-- cache contents as later reads will see them, write slot included
function logical_way(w: Way): WayWord;
begin
  if slot.full & slot.way = w then
    return slot.word;
  end;
  return sram[w];
end;

function same_line(a: WayWord; b: WayWord): boolean;
begin
  return a.line = b.line;
end;

-- way choice of a fill or an allocating update
function choose_way(word: SetWord; l: Line; tag_first: boolean): Way;
var chosen: Way;
var found: boolean;
begin
  found := false;
  if tag_first then
    for w: Way do
      if !found & way_present(word[w]) & word[w].line = l then
        chosen := w;
        found := true;
      end;
    end;
  end;
  for w: Way do
    if !found & !way_present(word[w]) then
      chosen := w;
      found := true;
    end;
  end;
  if !found then
    chosen := round_robin;
  end;
  return chosen;
end;

procedure bypass(var op: Op; w: Way; word: WayWord);
begin
  if op.kind != OpNone then
    op.word[w] := word;
  end;
end;

-- edge 3

procedure park_lookup(var op: Op; hit: boolean; version: Version);
var age: ParkCount;
begin
  age := parked_count();
  park[op.entry].lpn := op.lpn;
  park[op.entry].oldest := op.oldest;
  if hit then
    park[op.entry].state := ParkHit;
    park[op.entry].version := version;
  else
    park[op.entry].state := ParkMiss;
    undefine park[op.entry].version;
  end;
  park[op.entry].age := age;
end;

-- a read must not reach its die queue ahead of a hit to the same die
-- that was parked before the read entered edge 0
procedure order_check(var op: Op; d: Die);
begin
  for p: ParkId do
    if op.behind[p] then
      assert !(park[p].state = ParkHit & die_of(park[p].lpn, park[p].version) = d)
        "read queued ahead of an older parked hit to the same die";
      assert !(s0.kind = OpReplay & s0.entry = p & die_of(s0.lpn, s0.version) = d)
        & !(s1.kind = OpReplay & s1.entry = p & die_of(s1.lpn, s1.version) = d)
        "read queued ahead of the replay of an older parked hit to the same die";
    end;
  end;
end;

procedure mark_parked(var op: Op);
begin
  for p: ParkId do
    op.behind[p] := park[p].state = ParkHit;
  end;
end;

procedure decide_lookup(var op: Op);
var hit: boolean;
var hit_way: Way;
var version: Version;
var d: Die;
var matched: boolean;
var allocated: boolean;
begin
  hit := false;
  for w: Way do
    if way_present(op.word[w]) & op.word[w].line = line_of(op.lpn)
       & op.word[w].half[half_of(op.lpn)].valid then
      assert !hit "line held in two ways";
      hit := true;
      hit_way := w;
    end;
  end;

  if hit then
    version := op.word[hit_way].half[half_of(op.lpn)].version;
    d := die_of(op.lpn, version);
    if credit[d] = 0 | parked_hit_for_die(d) | (REPLAY_HOLDS_DIE & replay_in_flight_for_die(d)) then
      park_lookup(op, true, version);
      op.kind := OpNone;
    else
      order_check(op, d);
      credit[d] := credit[d] - 1;
      op.queue := true;
      op.version := version;
    end;
    return;
  end;

  -- miss: join a matching MSHR, else allocate, else park
  matched := false;
  for m: MshrId do
    if mshr[m].state != MshrFree & mshr[m].line = line_of(op.lpn) then
      matched := true;
      if mshr[m].count < WAITERS then
        mshr[m].waiter[mshr[m].count].lpn := op.lpn;
        mshr[m].waiter[mshr[m].count].oldest := op.oldest;
        mshr[m].count := mshr[m].count + 1;
        clear_park(op.entry);
        op.kind := OpNone;
      end;
    end;
  end;
  if matched then
    if op.kind != OpNone then
      park_lookup(op, false, 0);
      op.kind := OpNone;
    end;
    return;
  end;

  allocated := false;
  for m: MshrId do
    if !allocated & mshr[m].state = MshrFree then
      allocated := true;
      mshr[m].state := MshrHeld;
      mshr[m].line := line_of(op.lpn);
      mshr[m].waiter[0].lpn := op.lpn;
      mshr[m].waiter[0].oldest := op.oldest;
      mshr[m].count := 1;
      clear_park(op.entry);
    end;
  end;
  if !allocated then
    park_lookup(op, false, 0);
  end;
  op.kind := OpNone;
end;

procedure decide_update(var op: Op);
var hit: boolean;
var hit_way: Way;
var matched: boolean;
begin
  hit := false;
  for w: Way do
    if way_present(op.word[w]) & op.word[w].line = line_of(op.lpn) then
      hit := true;
      hit_way := w;
    end;
  end;

  matched := false;
  for m: MshrId do
    if mshr[m].state != MshrFree & mshr[m].line = line_of(op.lpn) then
      matched := true;
      if RECORD_ON_HIT | !hit then
        mshr[m].recorded[half_of(op.lpn)].valid := true;
        mshr[m].recorded[half_of(op.lpn)].version := op.version;
      end;
    end;
  end;

  if hit then
    op.write := true;
    op.way := hit_way;
    op.written := op.word[hit_way];
    op.written.half[half_of(op.lpn)].valid := true;
    op.written.half[half_of(op.lpn)].version := op.version;
  elsif !matched then
    -- allocate with only this half valid, no fetch
    op.write := true;
    op.way := choose_way(op.word, line_of(op.lpn), true);
    if way_present(op.word[op.way]) then
      round_robin := (round_robin + 1) % WAYS;
    end;
    clear_way_word(op.written);
    op.written.line := line_of(op.lpn);
    op.written.half[half_of(op.lpn)].valid := true;
    op.written.half[half_of(op.lpn)].version := op.version;
  end;
end;

procedure decide_fill(var op: Op);
begin
  op.write := true;
  op.way := choose_way(op.word, mshr[op.mshr].line, FILL_TAG_FIRST);
  if way_present(op.word[op.way]) & op.word[op.way].line != mshr[op.mshr].line then
    round_robin := (round_robin + 1) % WAYS;
  end;
  op.written.line := mshr[op.mshr].line;
  for h: Half do
    op.written.half[h].valid := true;
    op.written.half[h].version := waiter_version(op.mshr, h);
  end;
end;

-- edge 4

procedure retire(var op: Op; var new_write: Slot);
var d: Die;
begin
  new_write.full := false;
  undefine new_write.way;
  clear_way_word(new_write.word);

  if op.queue then
    d := die_of(op.lpn, op.version);
    assert op.version >= op.oldest "load returned a physical address older than an update before it";
    assert op.version <= latest[op.lpn] "load returned a physical address never written";
    assert queued[d] < CREDITS "die queue written without a credit";
    queued[d] := queued[d] + 1;
    if op.kind = OpLookup | op.kind = OpReplay then
      clear_park(op.entry);
    end;
  end;

  if op.write then
    new_write.full := true;
    new_write.way := op.way;
    new_write.word := op.written;
  end;

  if op.kind = OpUpdate then
    assert write_count < WRITES "write tracking full";
    write[write_count].lpn := op.lpn;
    write[write_count].version := op.version;
    write[write_count].applied := false;
    write_count := write_count + 1;
  end;

  if op.kind = OpFill then
    assert mshr[op.mshr].state = MshrFilling "fill for an MSHR that is not filling";
    mshr[op.mshr].state := MshrReplay;
  end;
end;

-- one core cycle

procedure cycle(choice: 0..5; index: 0..7);
var new_write: Slot;
var reads: boolean;
var d: Die;
var m: MshrId;
var p: ParkId;
var entered: boolean;
var issue_done: boolean;
var hold: boolean;
begin
  -- edge 4
  retire(s3, new_write);
  clear_op(s3);

  -- AR, held while a write of the line is unanswered
  issue_done := false;
  for n: MshrId do
    if !issue_done & mshr[n].state = MshrHeld & !write_unanswered(mshr[n].line) then
      issue_done := true;
      mshr[n].state := MshrRead;
    end;
  end;

  -- a lookup accepted without a park entry holds edges 0 to 3 until one frees
  hold := s2.kind = OpLookup & isundefined(s2.entry) & !free_park_exists();

  -- single port: a write takes the bank unless the op at edge 1 already waited
  reads := false;
  if hold then
    if slot.full then
      sram[slot.way] := slot.word;
    end;
    slot := new_write;
  elsif s0.kind != OpNone & s0.waited then
    reads := true;
    if slot.full & new_write.full then
      error "write slot overflow";
    end;
    if new_write.full then
      slot := new_write;
    end;
  elsif slot.full then
    sram[slot.way] := slot.word;
    slot := new_write;
    if s0.kind != OpNone then
      s0.waited := true;
    end;
  elsif new_write.full then
    sram[new_write.way] := new_write.word;
    if s0.kind != OpNone then
      s0.waited := true;
    end;
  else
    reads := s0.kind != OpNone;
  end;

  -- edge 1 read, then the bypass to edges 1 to 3
  if reads then
    for w: Way do
      if SLOT_BYPASS then
        s0.word[w] := logical_way(w);
      else
        s0.word[w] := sram[w];
      end;
    end;
  end;
  if new_write.full then
    if reads then
      bypass(s0, new_write.way, new_write.word);
    end;
    bypass(s1, new_write.way, new_write.word);
    bypass(s2, new_write.way, new_write.word);
  end;

  -- ownership after this cycle's write
  for a: Way do
    for b: Way do
      if a < b & way_present(logical_way(a)) & way_present(logical_way(b)) then
        assert !same_line(logical_way(a), logical_way(b)) "line held in two ways";
      end;
    end;
  end;

  if hold then
    return;
  end;

  -- edge 3
  if s2.kind = OpLookup & isundefined(s2.entry) then
    for q: ParkId do
      if isundefined(s2.entry) & park[q].state = ParkFree then
        park[q].state := ParkInFlight;
        s2.entry := q;
      end;
    end;
  end;
  switch s2.kind
  case OpLookup:
    decide_lookup(s2);
  case OpReplay, OpWaiter:
    order_check(s2, die_of(s2.lpn, s2.version));
    s2.queue := true;
  case OpUpdate:
    decide_update(s2);
  case OpFill:
    decide_fill(s2);
  else
  end;
  if s2.kind != OpNone then
    s3 := s2;
    for w: Way do
      clear_way_word(s3.word[w]);
    end;
    for p: ParkId do
      s3.behind[p] := false;
    end;
  end;

  -- edge 2
  s2 := s1;
  clear_op(s1);

  -- edge 1
  if reads then
    s1 := s0;
    s1.waited := false;
    clear_op(s0);
  end;

  -- edge 0
  entered := false;
  if s0.kind = OpNone then
    switch choice
    case 1:
      m := index;
      if mshr[m].state = MshrData then
        s0.kind := OpFill;
        s0.mshr := m;
        mshr[m].state := MshrFilling;
      end;
    case 2:
      m := index;
      if mshr[m].state = MshrReplay & mshr[m].count > 0 then
        s0.lpn := mshr[m].waiter[0].lpn;
        s0.version := waiter_version(m, half_of(s0.lpn));
        d := die_of(s0.lpn, s0.version);
        if credit[d] > 0 & !(WAITER_YIELDS & parked_hit_for_die(d)) then
          credit[d] := credit[d] - 1;
          s0.kind := OpWaiter;
          mark_parked(s0);
          s0.oldest := mshr[m].waiter[0].oldest;
          for i: WaiterIndex do
            if i + 1 < mshr[m].count then
              mshr[m].waiter[i] := mshr[m].waiter[i + 1];
            end;
          end;
          mshr[m].count := mshr[m].count - 1;
          undefine mshr[m].waiter[mshr[m].count];
          if mshr[m].count = 0 then
            clear_mshr(m);
          end;
        else
          clear_op(s0);
        end;
      end;
    case 3:
      p := index;
      if park[p].state = ParkHit & oldest_parked_hit(p) then
        d := die_of(park[p].lpn, park[p].version);
        if credit[d] > 0 then
          credit[d] := credit[d] - 1;
          s0.kind := OpReplay;
          for o: ParkId do
            s0.behind[o] := park[o].state = ParkHit & park[o].age < park[p].age;
          end;
          s0.lpn := park[p].lpn;
          s0.version := park[p].version;
          s0.oldest := park[p].oldest;
          s0.entry := p;
          unpark(p);
          park[p].state := ParkInFlight;
          undefine park[p].lpn;
          undefine park[p].oldest;
          undefine park[p].version;
        end;
      elsif park[p].state = ParkMiss & mshr_free_exists() then
        s0.kind := OpLookup;
        mark_parked(s0);
        s0.lpn := park[p].lpn;
        s0.oldest := park[p].oldest;
        s0.entry := p;
        unpark(p);
        park[p].state := ParkInFlight;
        undefine park[p].lpn;
        undefine park[p].oldest;
      end;
    case 4:
      if updates < UPDATES & latest[index] < VERSIONS - 1 then
        updates := updates + 1;
        latest[index] := latest[index] + 1;
        s0.kind := OpUpdate;
        s0.lpn := index;
        s0.version := latest[index];
      end;
    case 5:
      for q: ParkId do
        if !entered & park[q].state = ParkFree & lookups < LOOKUPS then
          entered := true;
          park[q].state := ParkInFlight;
          s0.entry := q;
        end;
      end;
      if (entered | !RESERVE_AT_ENTRY) & lookups < LOOKUPS then
        lookups := lookups + 1;
        s0.kind := OpLookup;
        mark_parked(s0);
        s0.lpn := index;
        s0.oldest := latest[index];
      end;
    else
    end;
  end;
end;

-- With the lookup budget renewed at every quiet point, a state in which
-- only the idle cycle is enabled is a hang, and the verifier reports it.
function quiet(): boolean;
begin
  return s0.kind = OpNone & s1.kind = OpNone & s2.kind = OpNone & s3.kind = OpNone
    & write_count = 0 & !slot.full
    & (forall m: MshrId do mshr[m].state = MshrFree end)
    & (forall p: ParkId do park[p].state = ParkFree end);
end;

startstate
begin
  clear_op(s0);
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  for w: Way do
    clear_way_word(sram[w]);
  end;
  slot.full := false;
  undefine slot.way;
  clear_way_word(slot.word);
  round_robin := 0;
  for m: MshrId do
    clear_mshr(m);
  end;
  for p: ParkId do
    clear_park(p);
  end;
  for w: WriteId do
    undefine write[w];
  end;
  write_count := 0;
  for d: Die do
    credit[d] := CREDITS;
    queued[d] := 0;
  end;
  for l: Lpn do
    dram[l] := 0;
    latest[l] := 0;
  end;
  updates := 0;
  lookups := 0;
end;

-- core cycles

rule "cycle"
  true
==>
begin
  cycle(0, 0);
end;

ruleset m: MshrId do
  rule "cycle, fill enters"
    mshr[m].state = MshrData
  ==>
  begin
    cycle(1, m);
  end;

  rule "cycle, waiter replays"
    mshr[m].state = MshrReplay
  ==>
  begin
    cycle(2, m);
  end;
end;

ruleset p: ParkId do
  rule "cycle, parked entry replays"
    park[p].state = ParkHit | park[p].state = ParkMiss
  ==>
  begin
    cycle(3, p);
  end;
end;

ruleset l: Lpn do
  rule "cycle, map update enters"
    updates < UPDATES & latest[l] < VERSIONS - 1
  ==>
  begin
    cycle(4, l);
  end;

  rule "cycle, lookup enters"
    (free_park_exists() | !RESERVE_AT_ENTRY) & lookups < LOOKUPS
  ==>
  begin
    cycle(5, l);
  end;
end;

rule "quiet point renews the lookup budget"
  quiet() & lookups > 0
==>
begin
  lookups := 0;
end;

-- AXI slave and die queues, between cycles

ruleset m: MshrId do
  rule "R returns"
    mshr[m].state = MshrRead
  ==>
  begin
    mshr[m].state := MshrData;
    for h: Half do
      mshr[m].data[h] := dram[2 * mshr[m].line + h];
    end;
  end;
end;

rule "slave applies write"
  exists w: WriteId do w < write_count & !write[w].applied end
==>
var done: boolean;
begin
  done := false;
  for w: WriteId do
    if !done & w < write_count & !write[w].applied then
      done := true;
      dram[write[w].lpn] := write[w].version;
      write[w].applied := true;
    end;
  end;
end;

rule "B returns"
  write_count > 0 & write[0].applied
==>
begin
  for w: WriteId do
    if w + 1 < write_count then
      write[w] := write[w + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write[write_count];
end;

ruleset d: Die do
  rule "die takes a read"
    queued[d] > 0
  ==>
  begin
    queued[d] := queued[d] - 1;
    credit[d] := credit[d] + 1;
  end;
end;

-- properties

invariant "one MSHR per line"
  forall a: MshrId do forall b: MshrId do
    (a != b & mshr[a].state != MshrFree & mshr[b].state != MshrFree) -> mshr[a].line != mshr[b].line
  end end;

invariant "cache, DRAM and credits agree once quiet"
  quiet()
  -> ((forall l: Lpn do dram[l] = latest[l] end)
      & (forall w: Way do forall h: Half do
           sram[w].half[h].valid -> sram[w].half[h].version = latest[2 * sram[w].line + h]
         end end)
      & (forall d: Die do credit[d] + queued[d] = CREDITS end));

invariant "witness: all MSHRs busy, park buffer full of misses, AXI data back"
  !WITNESS_FULL
  | !((forall m: MshrId do mshr[m].state != MshrFree end)
      & (forall p: ParkId do park[p].state = ParkMiss end)
      & (exists m: MshrId do mshr[m].state = MshrData end));

invariant "witness: fill returns an older half under a recorded update"
  !WITNESS_MERGE
  | !(exists m: MshrId do
        mshr[m].state = MshrData & mshr[m].recorded[0].valid
        & mshr[m].data[0] > 0 & mshr[m].recorded[0].version > mshr[m].data[0]
      end);

