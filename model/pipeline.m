-- Autoharp-SBC request pipeline model

const
  VALUE_COUNT: 3;
  SLOT_COUNT: 4;
  WBQ_SLOTS: 2;
  AC_DEPTH: 2;
  AC_FREE_NEEDED: 1;
  WRITE_FREE_NEEDED: 1;

  -- Set to false to drop the S4 centre forwarding. Expected to fail.
  CENTRE_FORWARDING: true;

type
  Core: 0..1;
  Line: scalarset(2);
  Value: 0..VALUE_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Stage: 1..5;
  WbqIndex: 0..WBQ_SLOTS-1;
  AcIndex: 0..AC_DEPTH-1;
  AcCount: 0..AC_DEPTH;

  CacheState: enum {Invalid, SharedClean, SharedDirty, UniqueClean, UniqueDirty};
  TagState: enum {TagInvalid, TagShared, TagUnique};
  Kind: enum {ReadShared, ReadUnique, WriteBack, Evict};
  ReadPhase: enum {ReadIdle, ReadQueued, ReadAccepted};
  WritePhase: enum {WriteIdle, WriteQueued, WriteData};
  EntryState: enum {EntryFree, EntryLookup, EntrySnoop, EntryMemory, EntryMemoryIssued, EntryReady, EntryHandoff};

  Word: record
    state: TagState;
    line: Line;
  end;

  -- One port-0 write per bank
  BankWrite: record
    valid: boolean;
    word: Word;
  end;

  Request: record
    valid: boolean;
    core: Core;
    kind: Kind;
    line: Line;
    accepted: boolean;
    read: array [Core] of Word;
    undefinedRead: array [Core] of boolean;
    holder: boolean;
    writes: array [Core] of BankWrite;
  end;

  OrderingEntry: record
    state: EntryState;
    kind: Kind;
    line: Line;
    data: Value;
    passDirty: boolean;
    isShared: boolean;
    retried: boolean;
  end;

  WritebackEntry: record
    valid: boolean;
    line: Line;
    data: Value;
    waiting: boolean;
    started: boolean;
  end;

  Snoop: record
    kind: Kind;
    line: Line;
    requester: Core;
  end;

var
  -- cores
  cache: array [Core] of array [Line] of CacheState;
  cacheData: array [Core] of array [Line] of Value;
  readPhase: array [Core] of ReadPhase;
  readKind: array [Core] of Kind;
  readLine: array [Core] of Line;
  writePhase: array [Core] of WritePhase;
  writeKind: array [Core] of Kind;
  writeLine: array [Core] of Line;
  writeData: array [Core] of Value;

  -- request phase
  slot: Slot;
  stage: array [Stage] of Request;
  tags: array [Core] of Word;
  writing: array [Core] of BankWrite;
  written: array [Core] of BankWrite;

  -- queues and memory
  oq: array [Core] of OrderingEntry;
  handoffHead: array [Core] of Core;
  acQueue: array [Core] of array [AcIndex] of Snoop;
  acCount: array [Core] of AcCount;
  wbq: array [WbqIndex] of WritebackEntry;
  memory: array [Line] of Value;
  latest: array [Line] of Value;

-- Functions

function slotCore(s: Slot): Core;
begin
  -- Adjacent slots for one core, to exercise the skip rule
  return s < 2 ? 0 : 1;
end;

function other(c: Core): Core;
begin
  return c = 0 ? 1 : 0;
end;

function isDirty(s: CacheState): boolean;
begin
  return s = SharedDirty | s = UniqueDirty;
end;

function matches(w: Word; l: Line): boolean;
begin
  return w.state != TagInvalid & w.line = l;
end;

function wbqSpare(): 0..WBQ_SLOTS;
var n: 0..WBQ_SLOTS;
begin
  n := 0;
  for i: WbqIndex do
    if !wbq[i].valid then n := n + 1; end;
  end;
  return n;
end;

function wbqHolds(l: Line): boolean;
begin
  return exists i: WbqIndex do wbq[i].valid & wbq[i].line = l end;
end;

-- Rumur cannot call a record-valued function inside a property, so the
-- invariant uses this boolean form of currentWord.
function currentMatches(b: Core; l: Line): boolean;
begin
  if stage[5].valid & stage[5].writes[b].valid then
    return matches(stage[5].writes[b].word, l);
  end;
  if writing[b].valid then
    return matches(writing[b].word, l);
  end;
  return matches(tags[b], l);
end;

-- The word every later lookup must see: newest of S5, the write in the macro, the array.
function currentWord(b: Core): Word;
begin
  if stage[5].valid & stage[5].writes[b].valid then
    return stage[5].writes[b].word;
  end;
  if writing[b].valid then
    return writing[b].word;
  end;
  return tags[b];
end;

procedure clearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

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

procedure freeEntry(c: Core);
begin
  undefine oq[c];
  oq[c].state := EntryFree;
  undefine handoffHead[c];
end;

-- S1: compare, allocate or retry

procedure stageOne(var r: Request);
var c: Core;
    l: Line;
    joined: boolean;
    placed: boolean;
    blocked: boolean;
begin
  c := r.core;
  l := r.line;
  r.accepted := false;

  if r.kind = WriteBack | r.kind = Evict then
    r.accepted := true;
    if r.kind = WriteBack then
      joined := false;
      for i: WbqIndex do
        if !joined & wbq[i].valid & wbq[i].line = l & !wbq[i].started & !wbq[i].waiting
           & !(exists j: WbqIndex do j > i & wbq[j].valid & wbq[j].line = l end) then
          wbq[i].waiting := true;
          joined := true;
        end;
      end;
      if !joined then
        placed := false;
        for i: WbqIndex do
          if !placed & !wbq[i].valid then
            wbq[i].valid := true;
            wbq[i].line := l;
            undefine wbq[i].data;
            wbq[i].waiting := true;
            wbq[i].started := false;
            placed := true;
          end;
        end;
        assert placed "writeback queue overflow";
      end;
      writePhase[c] := WriteData;
    else
      undefine writeKind[c];
      undefine writeLine[c];
      writePhase[c] := WriteIdle;
    end;
    return;
  end;

  -- Rule 1 and handoff
  blocked := false;
  for d: Core do
    if oq[d].state != EntryFree & oq[d].line = l then
      if oq[d].state = EntryHandoff & handoffHead[d] = c then
        -- take the handed-off line
      else
        blocked := true;
        if d != c then
          oq[d].retried := true;
        end;
      end;
    end;
  end;

  -- Rule 2, AC queue room
  if exists d: Core do AC_DEPTH - acCount[d] < AC_FREE_NEEDED end then
    blocked := true;
  end;

  -- Rule 3, no entry for this core
  if oq[c].state != EntryFree then
    blocked := true;
  end;

  if blocked then
    return;
  end;

  for d: Core do
    if oq[d].state = EntryHandoff & oq[d].line = l then
      freeEntry(d);
    end;
  end;
  assert oq[c].state = EntryFree "second read in the queue";
  oq[c].state := EntryLookup;
  oq[c].kind := r.kind;
  oq[c].line := l;
  oq[c].passDirty := false;
  oq[c].isShared := false;
  oq[c].retried := false;
  r.accepted := true;
  readPhase[c] := ReadAccepted;
end;

-- S4: centre forwarding and the snoop decision

procedure stageFour(var r: Request);
var c: Core;
    l: Line;
    h: Core;
    seen: Word;
begin
  c := r.core;
  l := r.line;
  if CENTRE_FORWARDING & stage[5].valid then
    for b: Core do
      if stage[5].writes[b].valid then
        r.read[b] := stage[5].writes[b].word;
        r.undefinedRead[b] := false;
      end;
    end;
  end;
  for b: Core do
    assert !r.undefinedRead[b] "lookup used an undefined tag word";
    seen := currentWord(b);
    assert r.read[b].state = seen.state
           & (seen.state = TagInvalid | r.read[b].line = seen.line)
           "lookup saw a stale tag word";
    r.writes[b].valid := false;
    undefine r.writes[b].word;
  end;

  h := other(c);
  r.holder := r.kind != WriteBack & r.kind != Evict & matches(r.read[h], l);
  switch r.kind
  case ReadShared:
    if r.holder then
      r.writes[h].valid := true;
      r.writes[h].word.state := TagShared;
      r.writes[h].word.line := l;
    end;
    r.writes[c].valid := true;
    r.writes[c].word.state := r.holder ? TagShared : TagUnique;
    r.writes[c].word.line := l;
  case ReadUnique:
    if r.holder then
      r.writes[h].valid := true;
      r.writes[h].word.state := TagInvalid;
    end;
    r.writes[c].valid := true;
    r.writes[c].word.state := TagUnique;
    r.writes[c].word.line := l;
  case WriteBack, Evict:
    r.writes[c].valid := true;
    r.writes[c].word.state := TagInvalid;
  endswitch;
end;

-- S5: AC queues and the memory-read queue

procedure stageFive(var r: Request);
var h: Core;
begin
  h := other(r.core);
  if r.holder then
    assert acCount[h] < AC_DEPTH "AC queue overflow";
    acQueue[h][acCount[h]].kind := r.kind;
    acQueue[h][acCount[h]].line := r.line;
    acQueue[h][acCount[h]].requester := r.core;
    acCount[h] := acCount[h] + 1;
    oq[r.core].state := EntrySnoop;
  elsif r.kind = ReadShared | r.kind = ReadUnique then
    oq[r.core].state := EntryMemory;
  end;
end;

-- Clock: one cycle of the request pipeline

rule "clock"
  true
==>
var c: Core;
    next: array [Stage] of Request;
    spare: 0..WBQ_SLOTS;
begin
  -- S0, from the state at the start of the cycle; a WriteBack in S1 will take an entry
  clearRequest(next[1]);
  c := slotCore(slot);
  spare := wbqSpare();
  if stage[1].valid & stage[1].kind = WriteBack & spare > 0 then
    spare := spare - 1;
  end;
  if !(stage[1].valid & stage[1].core = c) then
    if writePhase[c] = WriteQueued then
      if writeKind[c] = Evict | spare >= WRITE_FREE_NEEDED then
        next[1].valid := true;
        next[1].core := c;
        next[1].kind := writeKind[c];
        next[1].line := writeLine[c];
      end;
    elsif readPhase[c] = ReadQueued then
      next[1].valid := true;
      next[1].core := c;
      next[1].kind := readKind[c];
      next[1].line := readLine[c];
    end;
  end;

  -- S5
  if stage[5].valid then
    stageFive(stage[5]);
  end;

  -- S4
  if stage[4].valid then
    stageFour(stage[4]);
  end;

  -- S3: in-bank forwarding of the last two writes and the current one
  if stage[3].valid then
    for b: Core do
      if written[b].valid then
        stage[3].read[b] := written[b].word;
        stage[3].undefinedRead[b] := false;
      end;
      if writing[b].valid then
        stage[3].read[b] := writing[b].word;
        stage[3].undefinedRead[b] := false;
      end;
      if stage[5].valid & stage[5].writes[b].valid then
        stage[3].read[b] := stage[5].writes[b].word;
        stage[3].undefinedRead[b] := false;
      end;
    end;
  end;

  -- S2: SRAM read; a word being written in this cycle reads undefined
  if stage[2].valid then
    for b: Core do
      if writing[b].valid then
        undefine stage[2].read[b];
        stage[2].read[b].state := TagInvalid;
        stage[2].undefinedRead[b] := true;
      else
        stage[2].read[b] := tags[b];
        stage[2].undefinedRead[b] := false;
      end;
    end;
  end;

  -- S1
  if stage[1].valid then
    stageOne(stage[1]);
  end;

  -- SRAM port 0
  for b: Core do
    if writing[b].valid then
      tags[b] := writing[b].word;
    end;
    written[b] := writing[b];
    if stage[5].valid & stage[5].writes[b].valid then
      writing[b] := stage[5].writes[b];
    else
      undefine writing[b];
      writing[b].valid := false;
    end;
  end;

  -- Shift; a retried request leaves the pipeline at S1
  next[5] := stage[4];
  next[4] := stage[3];
  next[3] := stage[2];
  if stage[1].valid & stage[1].accepted then
    next[2] := stage[1];
  else
    clearRequest(next[2]);
  end;

  -- Undefine fields that the next stage does not use
  for s: Stage do
    if next[s].valid then
      undefine next[s].accepted;
      if s <= 2 | s = 5 then
        undefine next[s].read;
        undefine next[s].undefinedRead;
      end;
      if s <= 4 then
        undefine next[s].holder;
        undefine next[s].writes;
      end;
    end;
  end;
  stage := next;
  slot := (slot + 1) % SLOT_COUNT;
end;

-- Cores

ruleset c: Core; l: Line; k: Kind do
  rule "core issues read"
    readPhase[c] = ReadIdle
    & (k = ReadShared | k = ReadUnique)
    & (forall m: Line do cache[c][m] = Invalid end)
    & (writePhase[c] = WriteIdle | writeLine[c] != l)
  ==>
  begin
    readPhase[c] := ReadQueued;
    readKind[c] := k;
    readLine[c] := l;
  end;
end;

ruleset c: Core; l: Line do
  rule "core issues WriteBack or Evict"
    writePhase[c] = WriteIdle & cache[c][l] != Invalid
    & (readPhase[c] = ReadIdle | readLine[c] != l)
  ==>
  begin
    writePhase[c] := WriteQueued;
    writeLine[c] := l;
    if isDirty(cache[c][l]) then
      writeKind[c] := WriteBack;
      writeData[c] := cacheData[c][l];
    else
      writeKind[c] := Evict;
    end;
    cache[c][l] := Invalid;
    undefine cacheData[c][l];
  end;

  rule "core stores"
    cache[c][l] = UniqueClean
  ==>
  begin
    cacheData[c][l] := (cacheData[c][l] + 1) % VALUE_COUNT;
    cache[c][l] := UniqueDirty;
    latest[l] := cacheData[c][l];
  end;
end;

ruleset c: Core do
  -- CR and CD in one step; the core holds CR while its WriteBack of the line is in progress
  rule "core answers snoop"
    acCount[c] > 0
    & !(writePhase[c] != WriteIdle & writeKind[c] = WriteBack & writeLine[c] = acQueue[c][0].line)
  ==>
  var s: Snoop;
      r: Core;
  begin
    s := acQueue[c][0];
    r := s.requester;
    assert oq[r].state = EntrySnoop & oq[r].line = s.line "CR for no snoop";
    if isDirty(cache[c][s.line]) then
      oq[r].data := cacheData[c][s.line];
      oq[r].state := EntryReady;
      if s.kind = ReadUnique then
        oq[r].passDirty := true;
        cache[c][s.line] := Invalid;
        undefine cacheData[c][s.line];
      else
        oq[r].isShared := true;
        cache[c][s.line] := SharedDirty;
      end;
    else
      oq[r].state := EntryMemory;
      if cache[c][s.line] != Invalid then
        if s.kind = ReadUnique then
          cache[c][s.line] := Invalid;
          undefine cacheData[c][s.line];
        else
          oq[r].isShared := true;
          cache[c][s.line] := SharedClean;
        end;
      end;
    end;
    for i: AcIndex do
      if i < AC_DEPTH - 1 then
        acQueue[c][i] := acQueue[c][i + 1];
      end;
    end;
    undefine acQueue[c][AC_DEPTH - 1];
    acCount[c] := acCount[c] - 1;
  end;

  rule "core sends W"
    writePhase[c] = WriteData
  ==>
  var found: boolean;
  begin
    found := false;
    for i: WbqIndex do
      if !found & wbq[i].valid & wbq[i].waiting & wbq[i].line = writeLine[c] then
        wbq[i].data := writeData[c];
        wbq[i].waiting := false;
        found := true;
      end;
    end;
    assert found "W beats without a queued write";
    undefine writeKind[c];
    undefine writeLine[c];
    undefine writeData[c];
    writePhase[c] := WriteIdle;
  end;

  -- R beats, the fill and RACK
  rule "core takes R"
    oq[c].state = EntryReady
  ==>
  var l: Line;
  begin
    l := oq[c].line;
    assert oq[c].data = latest[l] "read returns stale data";
    cacheData[c][l] := oq[c].data;
    if oq[c].kind = ReadUnique then
      cache[c][l] := oq[c].passDirty ? UniqueDirty : UniqueClean;
    else
      cache[c][l] := oq[c].isShared ? SharedClean : UniqueClean;
    end;
    undefine readKind[c];
    undefine readLine[c];
    readPhase[c] := ReadIdle;
    if oq[c].retried then
      oq[c].state := EntryHandoff;
      handoffHead[c] := other(c);
      undefine oq[c].data;
      undefine oq[c].kind;
      undefine oq[c].passDirty;
      undefine oq[c].isShared;
      undefine oq[c].retried;
    else
      freeEntry(c);
    end;
  end;

  rule "controller issues memory read"
    oq[c].state = EntryMemory & !wbqHolds(oq[c].line)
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
end;

ruleset i: WbqIndex do
  rule "memory port starts write"
    wbq[i].valid & !wbq[i].waiting & !wbq[i].started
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

startstate
begin
  slot := 0;
  for c: Core do
    for l: Line do
      cache[c][l] := Invalid;
      undefine cacheData[c][l];
    end;
    readPhase[c] := ReadIdle;
    undefine readKind[c];
    undefine readLine[c];
    writePhase[c] := WriteIdle;
    undefine writeKind[c];
    undefine writeLine[c];
    undefine writeData[c];
    undefine tags[c];
    tags[c].state := TagInvalid;
    undefine writing[c];
    writing[c].valid := false;
    undefine written[c];
    written[c].valid := false;
    freeEntry(c);
    undefine acQueue[c];
    acCount[c] := 0;
  end;
  for s: Stage do
    clearRequest(stage[s]);
  end;
  for i: WbqIndex do
    undefine wbq[i];
    wbq[i].valid := false;
  end;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
  end;
end;

-- Properties

-- A holder cleared in S5 is still covered by its queued snoop.
invariant "duplicate tags cover the caches"
  forall c: Core do forall l: Line do
    (cache[c][l] != Invalid | writePhase[c] = WriteQueued & writeKind[c] = WriteBack & writeLine[c] = l)
    -> currentMatches(c, l)
       | exists i: AcIndex do i < acCount[c] & acQueue[c][i].line = l & acQueue[c][i].kind = ReadUnique end
       | stage[5].valid & stage[5].kind = ReadUnique & stage[5].holder
         & stage[5].core != c & stage[5].line = l
  end end;

invariant "single writer"
  forall l: Line do forall c: Core do
    (cache[c][l] = UniqueClean | cache[c][l] = UniqueDirty) -> cache[other(c)][l] = Invalid
  end end;

invariant "cached data is the latest"
  forall l: Line do forall c: Core do
    cache[c][l] != Invalid -> cacheData[c][l] = latest[l]
  end end;

liveness "every transaction completes"
  forall c: Core do
    readPhase[c] = ReadIdle & writePhase[c] = WriteIdle & oq[c].state = EntryFree & acCount[c] = 0
  end
  & forall s: Stage do !stage[s].valid end
  & forall i: WbqIndex do !wbq[i].valid end;
