-- Autoharp-SBC message model

const
  VALUE_COUNT: 3;
  WITH_READ_CLEAN: false;
  WITH_READ_ONCE: true;
  WBQ_SLOTS: 2;

  -- Set one of these to check an earlier or weaker rule instead of the specified one.
  -- Each is expected to fail.
  CR_TIME_TAG_WRITE: false;
  OLDER_WRITES_ONLY: false;
  JOIN_WHILE_PENDING: false;
  JOIN_ANY_ENTRY: false;
  PROBE_COMPLETE_ONLY: false;

  -- Free writeback entries beyond reservations needed to take a write and
  -- to accept a reserving read. Writes must need fewer than reads, or
  -- reservations can lock every WriteBack out.
  WRITE_FREE_NEEDED: 1;
  RESERVING_FREE_NEEDED: 2;

type
  Core: scalarset(2);
  Line: scalarset(2);
  Value: 0..VALUE_COUNT-1;
  WbqIndex: 0..WBQ_SLOTS-1;

  CacheState: enum {Invalid, SharedClean, SharedDirty, UniqueClean, UniqueDirty};
  TagState: enum {TagInvalid, TagShared, TagUnique};
  ReadKind: enum {ReadShared, ReadClean, ReadOnce, ReadUnique, CleanUnique};
  WriteKind: enum {WriteBack, Evict};
  ReadPhase: enum {ReadIdle, ReadQueued, ReadAccepted};
  WritePhase: enum {WriteIdle, WriteQueued, WriteData};
  EntryState: enum {EntryFree, EntrySnoop, EntryMemory, EntryMemoryDeferred, EntryMemoryIssued,
                    EntryReady, EntryWaitAck};
  Choice: 0..2;

  CoreRead: record
    phase: ReadPhase;
    kind: ReadKind;
    line: Line;
  end;

  CoreWrite: record
    phase: WritePhase;
    kind: WriteKind;
    line: Line;
    data: Value;
  end;

  Snoop: record
    valid: boolean;
    kind: ReadKind;
    line: Line;
  end;

  SnoopResponse: record
    valid: boolean;
    dataTransfer: boolean;
    passDirty: boolean;
    isShared: boolean;
  end;

  DataMessage: record
    valid: boolean;
    data: Value;
  end;

  OrderingEntry: record
    state: EntryState;
    kind: ReadKind;
    line: Line;
    holder: Core;
    data: Value;
    passDirty: boolean;
    isShared: boolean;
    retried: boolean;
    stale: boolean;
    reserved: boolean;
  end;

  Handoff: record
    valid: boolean;
    head: Core;
    rest: boolean;
  end;

  WritebackEntry: record
    valid: boolean;
    line: Line;
    data: Value;
    waiting: array [Core] of boolean;
    snoopWait: boolean;
    started: boolean;
    blocks: array [Core] of boolean;
  end;

var
  cache: array [Core] of array [Line] of CacheState;
  cacheData: array [Core] of array [Line] of Value;
  reads: array [Core] of CoreRead;
  writes: array [Core] of CoreWrite;
  ac: array [Core] of Snoop;
  cr: array [Core] of SnoopResponse;
  cd: array [Core] of DataMessage;
  rack: array [Core] of boolean;

  tagLine: array [Core] of Line;
  tagState: array [Core] of TagState;
  oq: array [Core] of OrderingEntry;
  handoff: array [Line] of Handoff;
  wbq: array [WbqIndex] of WritebackEntry;
  memory: array [Line] of Value;
  latest: array [Line] of Value;

-- Functions

function wayFree(c: Core): boolean;
begin
  return forall l: Line do cache[c][l] = Invalid end;
end;

function isDirty(s: CacheState): boolean;
begin
  return s = SharedDirty | s = UniqueDirty;
end;

function wbqSpare(): 0..WBQ_SLOTS;
var n: 0..WBQ_SLOTS;
begin
  n := 0;
  for i: WbqIndex do
    if !wbq[i].valid then n := n + 1; end;
  end;
  for c: Core do
    if oq[c].state != EntryFree & oq[c].reserved then n := n - 1; end;
  end;
  return n;
end;

function reserving(k: ReadKind): boolean;
begin
  return k = ReadOnce | k = ReadClean | k = CleanUnique;
end;

procedure clearTag(c: Core);
begin
  tagState[c] := TagInvalid;
  undefine tagLine[c];
end;

procedure setTag(c: Core; l: Line; s: TagState);
begin
  tagLine[c] := l;
  tagState[c] := s;
end;

procedure wbqAllocate(l: Line; c: Core; fromSnoop: boolean);
var placed: boolean;
begin
  placed := false;
  for i: WbqIndex do
    if !placed & !wbq[i].valid then
      wbq[i].valid := true;
      wbq[i].line := l;
      undefine wbq[i].data;
      for d: Core do
        wbq[i].waiting[d] := false;
        wbq[i].blocks[d] := false;
      end;
      if fromSnoop then
        wbq[i].snoopWait := true;
      else
        wbq[i].snoopWait := false;
        wbq[i].waiting[c] := true;
      end;
      wbq[i].started := false;
      placed := true;
    end;
  end;
  assert placed "writeback queue overflow";
end;

-- Free one entry and close the gap, so that index order stays age order.
procedure wbqFree(i: WbqIndex);
begin
  for j: WbqIndex do
    if j >= i & j < WBQ_SLOTS - 1 then
      wbq[j] := wbq[j + 1];
    end;
  end;
  undefine wbq[WBQ_SLOTS - 1];
  wbq[WBQ_SLOTS - 1].valid := false;
end;

function pending(i: WbqIndex): boolean;
begin
  return wbq[i].snoopWait | exists d: Core do wbq[i].waiting[d] end;
end;

procedure freeOrderingEntry(c: Core);
begin
  undefine oq[c];
  oq[c].state := EntryFree;
end;

-- Core: issue requests

ruleset c: Core; l: Line; k: ReadKind do
  rule "core issues read"
    reads[c].phase = ReadIdle
    & (k != ReadClean | WITH_READ_CLEAN)
    & (k != ReadOnce | WITH_READ_ONCE)
    & (writes[c].phase = WriteIdle | writes[c].line != l)
    & ((k = ReadShared | k = ReadClean | k = ReadUnique) & wayFree(c)
       | k = CleanUnique & (cache[c][l] = SharedClean | cache[c][l] = SharedDirty)
       | k = ReadOnce & cache[c][l] = Invalid)
  ==>
  begin
    reads[c].phase := ReadQueued;
    reads[c].kind := k;
    reads[c].line := l;
  end;
end;

ruleset c: Core; l: Line do
  rule "core issues WriteBack or Evict"
    writes[c].phase = WriteIdle
    & cache[c][l] != Invalid
    & (reads[c].phase = ReadIdle | reads[c].line != l)
  ==>
  begin
    writes[c].phase := WriteQueued;
    writes[c].line := l;
    if isDirty(cache[c][l]) then
      writes[c].kind := WriteBack;
      writes[c].data := cacheData[c][l];
    else
      writes[c].kind := Evict;
    end;
    cache[c][l] := Invalid;
    undefine cacheData[c][l];
  end;

  -- One store per ownership is enough to make every copy distinguishable.
  rule "core stores"
    cache[c][l] = UniqueClean
  ==>
  begin
    cacheData[c][l] := (cacheData[c][l] + 1) % VALUE_COUNT;
    cache[c][l] := UniqueDirty;
    latest[l] := cacheData[c][l];
    for d: Core do
      if oq[d].state != EntryFree & oq[d].line = l then
        oq[d].stale := true;
      end;
    end;
  end;
end;

-- Core: answer a snoop

function responseCount(k: ReadKind; s: CacheState): Choice;
begin
  if s = Invalid then return 0; end;
  switch k
  case ReadShared, ReadClean:
    return isDirty(s) ? 2 : 1;
  case ReadOnce:
    return isDirty(s) ? 0 : 1;
  case ReadUnique:
    return isDirty(s) ? 0 : 1;
  case CleanUnique:
    return 0;
  endswitch;
  return 0;
end;

-- A core holds CR for a line while its own WriteBack of that line is in progress.
ruleset c: Core; choice: Choice do
  rule "core answers snoop"
    ac[c].valid & !cr[c].valid & !cd[c].valid
    & choice <= responseCount(ac[c].kind, cache[c][ac[c].line])
    & !(writes[c].phase != WriteIdle & writes[c].kind = WriteBack & writes[c].line = ac[c].line)
  ==>
  var l: Line;
      s: CacheState;
      next: CacheState;
      dt: boolean;
      pd: boolean;
      shared: boolean;
      legal: boolean;
  begin
    l := ac[c].line;
    s := cache[c][l];
    legal := choice = 0;
    next := Invalid;
    dt := false;
    pd := false;
    shared := false;
    switch ac[c].kind
    case ReadShared, ReadClean:
      if s = SharedClean | s = UniqueClean then
        legal := true;
        if choice = 0 then next := SharedClean; shared := true; end;
        if choice = 1 then next := SharedClean; shared := true; dt := true; end;
      elsif isDirty(s) then
        legal := true;
        dt := true;
        if choice = 0 then next := SharedDirty; shared := true; end;
        if choice = 1 then next := SharedClean; shared := true; pd := true; end;
        if choice = 2 then pd := true; end;
      end;
    case ReadOnce:
      if s = SharedClean | s = UniqueClean then
        legal := choice <= 1;
        next := s;
        shared := true;
        dt := choice = 1;
      elsif isDirty(s) then
        next := s;
        shared := true;
        dt := true;
      end;
    case ReadUnique:
      if s = SharedClean | s = UniqueClean then
        legal := choice <= 1;
        dt := choice = 1;
      elsif isDirty(s) then
        dt := true;
        pd := true;
      end;
    case CleanUnique:
      if isDirty(s) then
        dt := true;
        pd := true;
      end;
    endswitch;

    if legal then
      cr[c].valid := true;
      cr[c].dataTransfer := dt;
      cr[c].passDirty := pd;
      cr[c].isShared := shared;
      if dt then
        cd[c].valid := true;
        cd[c].data := cacheData[c][l];
      end;
      for r: Core do
        if oq[r].state = EntrySnoop & oq[r].holder = c then
          oq[r].stale := false;
        end;
      end;
      cache[c][l] := next;
      if next = Invalid then
        undefine cacheData[c][l];
      end;
      undefine ac[c];
      ac[c].valid := false;
    end;
  end;
end;

-- Core: data and responses

ruleset c: Core do
  rule "core sends W"
    writes[c].phase = WriteData
  ==>
  var found: boolean;
  begin
    found := false;
    for i: WbqIndex do
      if !found & wbq[i].valid & wbq[i].waiting[c] then
        assert wbq[i].line = writes[c].line "W beats meet another line";
        wbq[i].data := writes[c].data;
        wbq[i].waiting[c] := false;
        found := true;
      end;
    end;
    assert found "W beats without a queued write";
    undefine writes[c];
    writes[c].phase := WriteIdle;
  end;

end;

-- Controller: request phase

ruleset c: Core do
  rule "controller retries read"
    reads[c].phase = ReadQueued & writes[c].phase != WriteQueued & oq[c].state = EntryFree
    & ((exists d: Core do oq[d].state != EntryFree & oq[d].line = reads[c].line end)
       | handoff[reads[c].line].valid & handoff[reads[c].line].head != c
       | reserving(reads[c].kind) & wbqSpare() < RESERVING_FREE_NEEDED)
  ==>
  var l: Line;
  begin
    l := reads[c].line;
    for d: Core do
      if oq[d].state != EntryFree & oq[d].line = l & d != c then
        oq[d].retried := true;
      end;
    end;
    if handoff[l].valid & handoff[l].head != c then
      handoff[l].rest := true;
    end;
  end;

  rule "controller accepts read"
    reads[c].phase = ReadQueued & writes[c].phase != WriteQueued & oq[c].state = EntryFree
    & !(exists d: Core do oq[d].state != EntryFree & oq[d].line = reads[c].line end)
    & !(handoff[reads[c].line].valid & handoff[reads[c].line].head != c)
    & !(reserving(reads[c].kind) & wbqSpare() < RESERVING_FREE_NEEDED)
  ==>
  var l: Line;
      k: ReadKind;
      holderFound: boolean;
      holder: Core;
  begin
    l := reads[c].line;
    k := reads[c].kind;
    oq[c].kind := k;
    oq[c].line := l;
    oq[c].passDirty := false;
    oq[c].isShared := false;
    oq[c].stale := false;
    oq[c].retried := false;
    oq[c].reserved := false;
    if handoff[l].valid then
      oq[c].retried := handoff[l].rest;
      undefine handoff[l];
      handoff[l].valid := false;
    end;

    holderFound := false;
    for d: Core do
      if d != c & tagState[d] != TagInvalid & tagLine[d] = l then
        holderFound := true;
        holder := d;
      end;
    end;

    -- Tag writes in S5
    switch k
    case ReadShared, ReadClean:
      if holderFound & !CR_TIME_TAG_WRITE then
        tagState[holder] := TagShared;
      end;
      setTag(c, l, holderFound ? TagShared : TagUnique);
    case ReadUnique, CleanUnique:
      if holderFound & !CR_TIME_TAG_WRITE then
        clearTag(holder);
      end;
      setTag(c, l, TagUnique);
    case ReadOnce:
    endswitch;

    if OLDER_WRITES_ONLY then
      for i: WbqIndex do
        if wbq[i].valid & wbq[i].line = l then
          wbq[i].blocks[c] := true;
        end;
      end;
    end;

    if holderFound then
      assert !ac[holder].valid "AC queue overflow";
      ac[holder].valid := true;
      ac[holder].kind := k;
      ac[holder].line := l;
      oq[c].holder := holder;
      oq[c].reserved := reserving(k);
      oq[c].state := EntrySnoop;
    elsif k = CleanUnique then
      oq[c].state := EntryReady;
    else
      oq[c].state := EntryMemory;
    end;
    reads[c].phase := ReadAccepted;
  end;

  -- Writes are never retried
  rule "controller accepts write"
    writes[c].phase = WriteQueued
    & (writes[c].kind = Evict | wbqSpare() >= WRITE_FREE_NEEDED)
  ==>
  var l: Line;
      joined: boolean;
  begin
    l := writes[c].line;
    clearTag(c);
    if writes[c].kind = WriteBack then
      joined := false;
      for i: WbqIndex do
        if !joined & wbq[i].valid & wbq[i].line = l & !wbq[i].started
           & (JOIN_WHILE_PENDING & !wbq[i].snoopWait | !pending(i))
           & (JOIN_ANY_ENTRY
              | !(exists j: WbqIndex do j > i & wbq[j].valid & wbq[j].line = l end)) then
          wbq[i].waiting[c] := true;
          joined := true;
        end;
      end;
      if !joined then
        wbqAllocate(l, c, false);
      end;
      writes[c].phase := WriteData;
    else
      undefine writes[c];
      writes[c].phase := WriteIdle;
    end;
  end;
end;

-- Controller: snoop responses

ruleset c: Core; d: Core do
  rule "controller takes CR and CD"
    cr[d].valid & oq[c].state = EntrySnoop & oq[c].holder = d
  ==>
  var l: Line;
      done: boolean;
  begin
    l := oq[c].line;
    oq[c].isShared := cr[d].isShared;
    oq[c].reserved := false;

    if CR_TIME_TAG_WRITE then
      if oq[c].kind = ReadShared | oq[c].kind = ReadClean then
        setTag(d, l, TagShared);
      elsif oq[c].kind != ReadOnce then
        clearTag(d);
      end;
    end;

    if cr[d].dataTransfer then
      assert cd[d].valid "DataTransfer without CD";
      if cr[d].passDirty then
        if oq[c].kind = ReadShared | oq[c].kind = ReadUnique then
          oq[c].passDirty := true;
        else
          wbqAllocate(l, d, true);
          done := false;
          for i: WbqIndex do
            if !done & wbq[i].valid & wbq[i].snoopWait & wbq[i].line = l then
              wbq[i].data := cd[d].data;
              wbq[i].snoopWait := false;
              done := true;
            end;
          end;
        end;
      end;
      if oq[c].kind != CleanUnique then
        oq[c].data := cd[d].data;
      end;
      oq[c].state := EntryReady;
      undefine cd[d];
      cd[d].valid := false;
    else
      oq[c].state := oq[c].kind = CleanUnique ? EntryReady : EntryMemory;
    end;
    undefine cr[d];
    cr[d].valid := false;
  end;
end;

-- Controller: memory reads, R and RACK

ruleset c: Core do
  -- Record the snapshot in the entries' blocks flags, so that an entry leaves
  -- it when it frees. With OLDER_WRITES_ONLY the flags were set in S1.
  rule "memory port probes WBQ"
    oq[c].state = EntryMemory
  ==>
  var deferred: boolean;
  begin
    deferred := false;
    for i: WbqIndex do
      if !OLDER_WRITES_ONLY & wbq[i].valid & wbq[i].line = oq[c].line
         & !(PROBE_COMPLETE_ONLY & pending(i)) then
        wbq[i].blocks[c] := true;
      end;
      if wbq[i].valid & wbq[i].blocks[c] then
        deferred := true;
      end;
    end;
    oq[c].state := deferred ? EntryMemoryDeferred : EntryMemoryIssued;
  end;

  rule "controller issues deferred read"
    oq[c].state = EntryMemoryDeferred
    & !(exists i: WbqIndex do wbq[i].valid & wbq[i].blocks[c] end)
  ==>
  begin
    oq[c].state := EntryMemoryIssued;
  end;

  rule "memory returns read data"
    oq[c].state = EntryMemoryIssued
  ==>
  begin
    oq[c].data := memory[oq[c].line];
    oq[c].state := EntryReady;
  end;

  -- R beats and the core's fill, in one step
  rule "controller sends R"
    oq[c].state = EntryReady & !rack[c]
  ==>
  var k: ReadKind;
      l: Line;
      shared: boolean;
      dirty: boolean;
  begin
    k := oq[c].kind;
    l := oq[c].line;
    assert reads[c].phase = ReadAccepted & reads[c].line = l "R without a read";
    if k = ReadShared | k = ReadClean | k = ReadUnique then
      assert oq[c].data = latest[l] "read returns stale data";
    end;
    if k = ReadOnce & !oq[c].stale then
      assert oq[c].data = latest[l] "ReadOnce returns stale data";
    end;
    shared := (k = ReadShared | k = ReadClean) & oq[c].isShared;
    dirty := oq[c].passDirty;

    switch k
    case ReadShared:
      assert cache[c][l] = Invalid "refill of a valid line";
      cacheData[c][l] := oq[c].data;
      if dirty then
        cache[c][l] := shared ? SharedDirty : UniqueDirty;
      else
        cache[c][l] := shared ? SharedClean : UniqueClean;
      end;
    case ReadClean:
      assert !dirty "PassDirty on ReadClean";
      cacheData[c][l] := oq[c].data;
      cache[c][l] := shared ? SharedClean : UniqueClean;
    case ReadUnique:
      cacheData[c][l] := oq[c].data;
      cache[c][l] := dirty ? UniqueDirty : UniqueClean;
    case CleanUnique:
      assert !dirty "PassDirty on CleanUnique";
      if cache[c][l] = SharedClean then
        cache[c][l] := UniqueClean;
      elsif cache[c][l] = SharedDirty then
        cache[c][l] := UniqueDirty;
      end;
    case ReadOnce:
      assert !dirty "PassDirty on ReadOnce";
    endswitch;

    undefine reads[c];
    reads[c].phase := ReadIdle;
    rack[c] := true;
    oq[c].state := EntryWaitAck;
  end;

  rule "controller takes RACK"
    rack[c]
  ==>
  var l: Line;
  begin
    assert oq[c].state = EntryWaitAck "RACK without a read";
    l := oq[c].line;
    if oq[c].retried then
      for d: Core do
        if d != c then
          handoff[l].valid := true;
          handoff[l].head := d;
          handoff[l].rest := false;
        end;
      end;
    end;
    freeOrderingEntry(c);
    rack[c] := false;
  end;
end;

-- Memory port: writes

ruleset i: WbqIndex do
  rule "memory port starts write"
    wbq[i].valid & !pending(i) & !wbq[i].started
    & !(exists j: WbqIndex do j < i & wbq[j].valid & wbq[j].line = wbq[i].line end)
  ==>
  begin
    wbq[i].started := true;
  end;

  rule "memory writes and returns B"
    wbq[i].valid & wbq[i].started
  ==>
  begin
    memory[wbq[i].line] := wbq[i].data;
    wbqFree(i);
  end;
end;

-- Start

startstate
begin
  for c: Core do
    for l: Line do
      cache[c][l] := Invalid;
      undefine cacheData[c][l];
    end;
    undefine reads[c];
    reads[c].phase := ReadIdle;
    undefine writes[c];
    writes[c].phase := WriteIdle;
    undefine ac[c];
    ac[c].valid := false;
    undefine cr[c];
    cr[c].valid := false;
    undefine cd[c];
    cd[c].valid := false;
    rack[c] := false;
    clearTag(c);
    freeOrderingEntry(c);
  end;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
    undefine handoff[l];
    handoff[l].valid := false;
  end;
  for i: WbqIndex do
    undefine wbq[i];
    wbq[i].valid := false;
  end;
end;

-- Properties

invariant "single writer"
  forall l: Line do forall c: Core do forall d: Core do
    (c != d & (cache[c][l] = UniqueClean | cache[c][l] = UniqueDirty)) -> cache[d][l] = Invalid
  end end end;

invariant "cached data is the latest"
  forall l: Line do forall c: Core do
    cache[c][l] != Invalid -> cacheData[c][l] = latest[l]
  end end;

invariant "queued WriteBack holds the latest"
  forall c: Core do
    writes[c].phase = WriteQueued & writes[c].kind = WriteBack
    -> writes[c].data = latest[writes[c].line]
  end;

invariant "one way per core"
  forall c: Core do forall l: Line do forall m: Line do
    (l != m & cache[c][l] != Invalid) -> cache[c][m] = Invalid
  end end end;

-- A holder whose word was cleared in S5 is still covered by its queued snoop.
invariant "duplicate tags cover the caches"
  forall c: Core do forall l: Line do
    (cache[c][l] != Invalid
     | writes[c].phase = WriteQueued & writes[c].kind = WriteBack & writes[c].line = l)
    -> tagState[c] != TagInvalid & tagLine[c] = l
       | ac[c].valid & ac[c].line = l & (ac[c].kind = ReadUnique | ac[c].kind = CleanUnique)
  end end;

invariant "one memory write per line in flight"
  forall i: WbqIndex do forall j: WbqIndex do
    (i != j & wbq[i].valid & wbq[j].valid & wbq[i].started & wbq[j].started)
    -> wbq[i].line != wbq[j].line
  end end;

-- Quiescence must stay reachable, so that no core can be stuck for ever.
liveness "every transaction completes"
  forall c: Core do
    reads[c].phase = ReadIdle & writes[c].phase = WriteIdle
    & oq[c].state = EntryFree & !ac[c].valid & !cr[c].valid & !rack[c]
  end
  & forall i: WbqIndex do !wbq[i].valid end;
