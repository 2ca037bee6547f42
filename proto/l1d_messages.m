-- Tunduru-L1D message model

const
  IdCount: 3;
  EntryCount: 2;
  RowCount: 2;
  L2QueueDepth: 2;
  ProbeLimit: 2;
  StoreLimit: 2;
  RemoteWriteLimit: 1;
  ResetLimit: 1;
  VersionMax: 3;

type
  Id: scalarset(IdCount);
  Entry: 0..EntryCount - 1;
  EntrySearch: 0..EntryCount;
  Row: 0..RowCount - 1;
  Half: 0..1;
  Version: 0..VersionMax;
  QueueIndex: 0..IdCount - 1;
  QueueCount: 0..IdCount;
  L2Index: 0..L2QueueDepth - 1;
  L2Count: 0..L2QueueDepth;
  ProbeCount: 0..ProbeLimit;
  StoreCount: 0..StoreLimit;
  StoreNumber: 1..StoreLimit;
  WriteCount: 0..RemoteWriteLimit;
  ResetCount: 0..ResetLimit;
  AheadCount: 0..IdCount - 1;

  Kind: enum { Load, Store };
  Status: enum { Idle, Queued, Waiting, WriteThrough };
  EntryState: enum { Free, Open, Closed, NoInstall };
  L2Kind: enum { Miss, Write };

  -- oldest: lowest memory version the load may return
  -- ahead: earlier stores to the same half that L2 has not applied yet
  Request: record
    status: Status;
    kind: Kind;
    half: Half;
    oldest: Version;
    ahead: AheadCount;
    number: StoreNumber;
  end;

  PmtEntry: record
    state: EntryState;
    written: array [Half] of boolean;
    beat: array [Half] of Version;
    rows: array [Row] of Id;
  end;

  L2Request: record
    kind: L2Kind;
    entry: Entry;
    id: Id;
  end;

var
  -- L2 and directory
  memory: array [Half] of Version;
  fillOwed: array [Entry] of array [Half] of Version;
  lastStore: StoreCount;
  probesQueued: ProbeCount;
  acksHeld: ProbeCount;
  remoteWrites: WriteCount;

  -- compute unit
  cu: array [Id] of Request;
  storesSent: StoreCount;

  -- L1
  lineValid: boolean;
  lineData: array [Half] of Version;
  pmt: array [Entry] of PmtEntry;
  requestQueue: array [QueueIndex] of Id;
  queueCount: QueueCount;
  l2Queue: array [L2Index] of L2Request;
  l2Count: L2Count;
  resets: ResetCount;

-- Entry and queue helpers

function Live(e: Entry): boolean;
begin
  return pmt[e].state != Free;
end;

function FindEntry(): EntrySearch;
begin
  for e: Entry do
    if Live(e) then
      return e;
    endif;
  endfor;
  return EntryCount;
end;

-- An index is allocated only when its entry is free and no beat is owed to it.
function FreeIndex(): EntrySearch;
begin
  for e: Entry do
    if !Live(e) & isundefined(fillOwed[e][0]) & isundefined(fillOwed[e][1]) then
      return e;
    endif;
  endfor;
  return EntryCount;
end;

function FreeRow(e: Entry): boolean;
begin
  return exists r: Row do isundefined(pmt[e].rows[r]) endexists;
end;

function MissUnsent(e: Entry): boolean;
begin
  return exists i: L2Index do
    i < l2Count & l2Queue[i].kind = Miss & l2Queue[i].entry = e
  endexists;
end;

function DirectoryBusy(): boolean;
begin
  return probesQueued + acksHeld > 0;
end;

procedure ClearRequest(id: Id);
begin
  cu[id].status := Idle;
  undefine cu[id].kind;
  undefine cu[id].half;
  undefine cu[id].oldest;
  undefine cu[id].ahead;
  undefine cu[id].number;
end;

procedure ClearEntry(e: Entry);
begin
  pmt[e].state := Free;
  undefine pmt[e].written;
  undefine pmt[e].beat;
  undefine pmt[e].rows;
end;

procedure PopRequest();
begin
  for i: QueueIndex do
    if i + 1 < queueCount then
      requestQueue[i] := requestQueue[i + 1];
    endif;
  endfor;
  queueCount := queueCount - 1;
  undefine requestQueue[queueCount];
end;

procedure PushL2(kind: L2Kind; e: EntrySearch; id: Id);
begin
  assert l2Count < L2QueueDepth "L2 request queue overflow";
  l2Queue[l2Count].kind := kind;
  if kind = Miss then
    l2Queue[l2Count].entry := e;
  else
    l2Queue[l2Count].id := id;
  endif;
  l2Count := l2Count + 1;
end;

procedure PopL2();
begin
  for i: L2Index do
    if i + 1 < l2Count then
      l2Queue[i] := l2Queue[i + 1];
    endif;
  endfor;
  l2Count := l2Count - 1;
  undefine l2Queue[l2Count];
end;

-- Check a load's data at its response
procedure Respond(id: Id; value: Version);
begin
  assert cu[id].kind = Load "response to a store id";
  assert cu[id].status = Queued | cu[id].status = Waiting "response to an id with no load";
  assert cu[id].ahead = 0 "load answered before an earlier store reached L2";
  assert value >= cu[id].oldest "load returned data older than its acceptance";
  assert value <= memory[cu[id].half] "load returned data that memory never held";
  ClearRequest(id);
end;

-- Commit checks at the tag stage

function CanCommit(id: Id): boolean;
var e: EntrySearch;
begin
  if cu[id].kind = Store then
    return l2Count < L2QueueDepth;
  endif;
  if lineValid then
    return true;
  endif;
  e := FindEntry();
  if e != EntryCount then
    return pmt[e].state = Open & FreeRow(e);
  endif;
  return FreeIndex() != EntryCount & l2Count < L2QueueDepth;
end;

procedure Commit(id: Id);
var e: EntrySearch;
    placed: boolean;
begin
  e := FindEntry();

  -- store: write through, invalidate, mark the pending miss
  if cu[id].kind = Store then
    lineValid := false;
    undefine lineData;
    if e != EntryCount then
      pmt[e].state := NoInstall;
    endif;
    PushL2(Write, EntryCount, id);
    cu[id].status := WriteThrough;
    return;
  endif;

  -- load hit
  if lineValid then
    assert e = EntryCount "line valid and pending at once";
    Respond(id, lineData[cu[id].half]);
    return;
  endif;

  -- load merge
  if e != EntryCount then
    assert pmt[e].state = Open "merge onto a closed entry";
    placed := false;
    for r: Row do
      if !placed & isundefined(pmt[e].rows[r]) then
        pmt[e].rows[r] := id;
        placed := true;
      endif;
    endfor;
    cu[id].status := Waiting;
    return;
  endif;

  -- load miss
  e := FreeIndex();
  pmt[e].state := Open;
  for h: Half do
    pmt[e].written[h] := false;
  endfor;
  pmt[e].rows[0] := id;
  PushL2(Miss, e, id);
  cu[id].status := Waiting;
end;

-- Compute unit

ruleset id: Id; kind: Kind; half: Half do
  rule "compute unit sends request"
    cu[id].status = Idle & (kind = Load | storesSent < StoreLimit)
  ==>
  var ahead: 0..IdCount;
  begin
    cu[id].status := Queued;
    cu[id].kind := kind;
    cu[id].half := half;
    if kind = Load then
      ahead := 0;
      for other: Id do
        if cu[other].status != Idle & cu[other].kind = Store & cu[other].half = half then
          ahead := ahead + 1;
        endif;
      endfor;
      cu[id].ahead := ahead;
      cu[id].oldest := memory[half];
    else
      storesSent := storesSent + 1;
      cu[id].number := storesSent;
    endif;
    requestQueue[queueCount] := id;
    queueCount := queueCount + 1;
  endrule;
endruleset;

-- L1 tag stage

rule "commit request queue head"
  queueCount > 0 & CanCommit(requestQueue[0])
==>
begin
  Commit(requestQueue[0]);
  PopRequest();
endrule;

rule "probe"
  probesQueued > 0
==>
var e: EntrySearch;
begin
  lineValid := false;
  undefine lineData;
  e := FindEntry();
  if e != EntryCount then
    pmt[e].state := NoInstall;
  endif;
  probesQueued := probesQueued - 1;
  acksHeld := acksHeld + 1;
endrule;

-- L1 fill unit

ruleset e: Entry; half: Half do
  rule "fill beat"
    !isundefined(fillOwed[e][half])
  ==>
  var value: Version;
  begin
    value := fillOwed[e][half];
    undefine fillOwed[e][half];
    if Live(e) then
      assert !MissUnsent(e) "fill beat for a miss that L2 has not accepted";
      assert !pmt[e].written[half] "second fill beat for one half";
      pmt[e].written[half] := true;
      pmt[e].beat[half] := value;
      if pmt[e].state = Open then
        pmt[e].state := Closed;
      endif;
    else
      assert resets > 0 "fill beat for a free entry";
    endif;
  endrule;
endruleset;

ruleset e: Entry; r: Row do
  rule "replay merged load"
    Live(e) & !isundefined(pmt[e].rows[r]) & pmt[e].written[cu[pmt[e].rows[r]].half]
  ==>
  var id: Id;
  begin
    id := pmt[e].rows[r];
    assert cu[id].status = Waiting "replay of an id that is not waiting";
    Respond(id, pmt[e].beat[cu[id].half]);
    undefine pmt[e].rows[r];
  endrule;
endruleset;

ruleset e: Entry do
  rule "install or free entry"
    Live(e) & pmt[e].written[0] & pmt[e].written[1]
    & forall r: Row do isundefined(pmt[e].rows[r]) endforall
  ==>
  begin
    if pmt[e].state = Closed then
      assert !lineValid "install over a valid line";
      lineValid := true;
      lineData := pmt[e].beat;
    endif;
    ClearEntry(e);
  endrule;
endruleset;

rule "core reset"
  resets < ResetLimit
==>
begin
  resets := resets + 1;
  lineValid := false;
  undefine lineData;
  for e: Entry do
    ClearEntry(e);
  endfor;
  undefine requestQueue;
  queueCount := 0;
  undefine l2Queue;
  l2Count := 0;
  for id: Id do
    ClearRequest(id);
  endfor;
endrule;

-- L2: serves the link in order and holds a miss while the directory writes the line

rule "L2 accepts request"
  l2Count > 0 & !(l2Queue[0].kind = Miss & DirectoryBusy())
==>
var id: Id;
    e: Entry;
    half: Half;
begin
  if l2Queue[0].kind = Miss then
    e := l2Queue[0].entry;
    for h: Half do
      assert isundefined(fillOwed[e][h]) "miss sent to an index that still owes a beat";
      fillOwed[e][h] := memory[h];
    endfor;
  else
    id := l2Queue[0].id;
    assert cu[id].status = WriteThrough "write-through of an id with no store";
    assert cu[id].number > lastStore "write-throughs out of order";
    lastStore := cu[id].number;
    half := cu[id].half;
    memory[half] := memory[half] + 1;
    for other: Id do
      if cu[other].status != Idle & cu[other].kind = Load & cu[other].half = half & cu[other].ahead > 0 then
        cu[other].ahead := cu[other].ahead - 1;
        cu[other].oldest := memory[half];
      endif;
    endfor;
    ClearRequest(id);
  endif;
  PopL2();
endrule;

-- Directory: probe, wait for the acknowledgement, then write L2

rule "directory sends probe"
  probesQueued + acksHeld < ProbeLimit
==>
begin
  probesQueued := probesQueued + 1;
endrule;

ruleset half: Half do
  rule "directory writes line"
    acksHeld > 0 & remoteWrites < RemoteWriteLimit
  ==>
  begin
    memory[half] := memory[half] + 1;
    remoteWrites := remoteWrites + 1;
    acksHeld := acksHeld - 1;
  endrule;
endruleset;

rule "directory ends without write"
  acksHeld > 0
==>
begin
  acksHeld := acksHeld - 1;
endrule;

startstate
begin
  for h: Half do
    memory[h] := 0;
  endfor;
  undefine fillOwed;
  lastStore := 0;
  probesQueued := 0;
  acksHeld := 0;
  remoteWrites := 0;
  for id: Id do
    ClearRequest(id);
  endfor;
  storesSent := 0;
  lineValid := false;
  undefine lineData;
  for e: Entry do
    ClearEntry(e);
  endfor;
  undefine requestQueue;
  queueCount := 0;
  undefine l2Queue;
  l2Count := 0;
  resets := 0;
endstartstate;

-- Properties

invariant "no stale valid line"
  lineValid -> forall h: Half do lineData[h] = memory[h] endforall;

invariant "line valid and pending at once"
  !(lineValid & FindEntry() != EntryCount);

invariant "one pending entry per line"
  forall a: Entry do forall b: Entry do (a != b & Live(a)) -> !Live(b) endforall endforall;

liveness "every request and entry drains"
  (forall id: Id do cu[id].status = Idle endforall)
  & (forall e: Entry do !Live(e) endforall)
  & l2Count = 0 & probesQueued = 0;
