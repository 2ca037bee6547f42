-- Tunduru-L1D pipeline model

const
  IdCount: 2;
  LineCount: 1;
  WayCount: 1;
  EntryCount: 2;
  RowCount: 2;
  L2QueueDepth: 1;
  ProbeQueueDepth: 2;
  ProbeLimit: 2;
  StoreLimit: 2;
  RemoteWriteLimit: 1;
  ResetLimit: 1;
  VersionMax: 3;

type
  Id: 0..IdCount - 1;
  IdSearch: 0..IdCount;
  Line: scalarset(LineCount);
  Way: 0..WayCount - 1;
  WaySearch: 0..WayCount;
  Entry: 0..EntryCount - 1;
  EntrySearch: 0..EntryCount;
  Row: 0..RowCount - 1;
  RowSearch: 0..RowCount;
  Half: scalarset(2);
  Version: 0..VersionMax;
  QueueIndex: 0..IdCount - 1;
  QueueCount: 0..IdCount;
  L2Index: 0..L2QueueDepth - 1;
  L2Count: 0..L2QueueDepth;
  ProbeIndex: 0..ProbeQueueDepth - 1;
  ProbeCount: 0..ProbeQueueDepth;
  StoreCount: 0..StoreLimit;
  WriteCount: 0..RemoteWriteLimit;
  ResetCount: 0..ResetLimit;
  AheadCount: 0..IdCount - 1;

  Kind: enum { Load, Store };
  Status: enum { Idle, Queued, Waiting, WriteThrough, AckOwed };
  EntryState: enum { Free, Open, Closed };
  StageOp: enum { Empty, RequestOp, ProbeOp };
  Decision: enum { NoOp, Hit, Miss, Merge, StoreCommit, ProbeCommit };
  L2Kind: enum { LineRead, WriteThroughData };

  -- oldest: lowest memory version the load may return
  -- ahead: earlier stores to the same half line that L2 has not applied yet
  Request: record
    status: Status;
    kind: Kind;
    line: Line;
    half: Half;
    oldest: Version;
    ahead: AheadCount;
  end;

  PmtEntry: record
    state: EntryState;
    noInstall: boolean;
    line: Line;
    way: Way;
    written: array [Half] of boolean;
    rows: array [Row] of Id;
  end;

  -- way and entry are undefined when a store or probe matched none
  DRegister: record
    decision: Decision;
    id: Id;
    line: Line;
    half: Half;
    way: Way;
    entry: Entry;
    row: Row;
  end;

  L2Request: record
    kind: L2Kind;
    entry: Entry;
    line: Line;
    id: Id;
  end;

  ProbeSlot: record
    line: Line;
    issued: boolean;
  end;

  FillBeat: record
    entry: Entry;
    half: Half;
    value: Version;
  end;

  -- a merged load taken off its entry's list, waiting for an empty return slot
  ReplayRegister: record
    id: Id;
    way: Way;
    half: Half;
    value: Version;
  end;

var
  -- L2 and directory
  memory: array [Line] of array [Half] of Version;
  fillOwed: array [Entry] of array [Half] of Version;
  acked: array [Line] of ProbeCount;
  remoteWrites: WriteCount;

  -- compute unit
  cu: array [Id] of Request;
  storesSent: StoreCount;

  -- tag pipeline and arrays (one set)
  valid: array [Way] of boolean;
  tag: array [Way] of Line;
  data: array [Way] of array [Half] of Version;
  victimPointer: Way;
  requestQueue: array [QueueIndex] of Id;
  queueCount: QueueCount;
  tStage: StageOp;
  tProbeLine: Line;
  dStage: DRegister;

  -- pending-miss table, L2 request queue, probe queue, fill buffer
  pmt: array [Entry] of PmtEntry;
  l2Queue: array [L2Index] of L2Request;
  l2Count: L2Count;
  probeQueue: array [ProbeIndex] of ProbeSlot;
  probeCount: ProbeCount;
  fillFull: boolean;
  fillBuffer: FillBeat;
  replayFull: boolean;
  replayRegister: ReplayRegister;
  resets: ResetCount;

-- Lookup helpers

function Live(e: Entry): boolean;
begin
  return pmt[e].state != Free;
end;

function FindEntry(line: Line): EntrySearch;
begin
  for e: Entry do
    if Live(e) then
      if pmt[e].line = line then
        return e;
      endif;
    endif;
  endfor;
  return EntryCount;
end;

function HitWay(line: Line): WaySearch;
begin
  for w: Way do
    if valid[w] then
      if tag[w] = line then
        return w;
      endif;
    endif;
  endfor;
  return WayCount;
end;

function Reserved(w: Way): boolean;
begin
  return exists e: Entry do Live(e) & pmt[e].way = w endexists;
end;

function FreeIndex(): EntrySearch;
begin
  for e: Entry do
    if !Live(e) & forall h: Half do isundefined(fillOwed[e][h]) endforall then
      return e;
    endif;
  endfor;
  return EntryCount;
end;

function FreeRow(e: Entry): RowSearch;
begin
  for r: Row do
    if isundefined(pmt[e].rows[r]) then
      return r;
    endif;
  endfor;
  return RowCount;
end;

function MissUnsent(e: Entry): boolean;
begin
  return exists i: L2Index do
    i < l2Count & l2Queue[i].kind = LineRead & l2Queue[i].entry = e
  endexists;
end;

function DirectoryBusy(line: Line): boolean;
begin
  return acked[line] > 0
    | exists i: ProbeIndex do i < probeCount & probeQueue[i].line = line endexists;
end;

function ProbesAcked(): 0..LineCount * ProbeQueueDepth;
var count: 0..LineCount * ProbeQueueDepth;
begin
  count := 0;
  for l: Line do
    count := count + acked[l];
  endfor;
  return count;
end;

function TRequest(): boolean;
begin
  return tStage = RequestOp;
end;

function TLoadTo(line: Line): boolean;
begin
  if tStage = RequestOp then
    return cu[requestQueue[0]].kind = Load & cu[requestQueue[0]].line = line;
  endif;
  return false;
end;

function TStoreOrProbeTo(line: Line): boolean;
begin
  if tStage = ProbeOp then
    return tProbeLine = line;
  endif;
  if tStage = RequestOp then
    return cu[requestQueue[0]].kind = Store & cu[requestQueue[0]].line = line;
  endif;
  return false;
end;

function DLoadTo(line: Line): boolean;
begin
  if dStage.decision = Hit | dStage.decision = Miss | dStage.decision = Merge then
    return dStage.line = line;
  endif;
  return false;
end;

function DMarks(e: Entry): boolean;
begin
  if dStage.decision = StoreCommit | dStage.decision = ProbeCommit then
    if !isundefined(dStage.entry) then
      return dStage.entry = e;
    endif;
  endif;
  return false;
end;

function UnissuedProbe(): ProbeCount;
begin
  for i: ProbeIndex do
    if i < probeCount then
      if !probeQueue[i].issued then
        return i;
      endif;
    endif;
  endfor;
  return probeCount;
end;

function RequestCandidate(): boolean;
begin
  if TRequest() then
    return queueCount > 1;
  endif;
  return queueCount > 0;
end;

-- Record helpers

procedure ClearRequest(id: Id);
begin
  cu[id].status := Idle;
  undefine cu[id].kind;
  undefine cu[id].line;
  undefine cu[id].half;
  undefine cu[id].oldest;
  undefine cu[id].ahead;
end;

procedure ClearEntry(e: Entry);
begin
  pmt[e].state := Free;
  undefine pmt[e].noInstall;
  undefine pmt[e].line;
  undefine pmt[e].way;
  undefine pmt[e].written;
  undefine pmt[e].rows;
end;

procedure ClearD();
begin
  undefine dStage;
  dStage.decision := NoOp;
end;

procedure PushL2(kind: L2Kind; e: EntrySearch; line: Line; id: Id);
begin
  assert l2Count < L2QueueDepth "L2 request queue overflow";
  l2Queue[l2Count].kind := kind;
  if kind = LineRead then
    l2Queue[l2Count].entry := e;
    l2Queue[l2Count].line := line;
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

procedure PopProbe();
begin
  for i: ProbeIndex do
    if i + 1 < probeCount then
      probeQueue[i] := probeQueue[i + 1];
    endif;
  endfor;
  probeCount := probeCount - 1;
  undefine probeQueue[probeCount];
end;

-- Check a load's data at its response
procedure Respond(id: Id; value: Version);
begin
  assert cu[id].kind = Load "load response to a store id";
  assert cu[id].status = Queued | cu[id].status = Waiting "response to an id with no load";
  assert cu[id].ahead = 0 "load answered before an earlier store reached L2";
  assert value >= cu[id].oldest "load returned data older than its acceptance";
  assert value <= memory[cu[id].line][cu[id].half] "load returned data that memory never held";
  ClearRequest(id);
end;

-- D stage: effects written at the edge

procedure ApplyD();
var id: Id;
    e: Entry;
    w: Way;
begin
  switch dStage.decision
  case Hit:
    w := dStage.way;
    assert valid[w] & tag[w] = dStage.line "hit reads a way that no longer holds its line";
    Respond(dStage.id, data[w][dStage.half]);

  case Miss:
    e := dStage.entry;
    w := dStage.way;
    assert !Live(e) & forall h: Half do isundefined(fillOwed[e][h]) endforall "allocation of a busy index";
    assert !Reserved(w) "allocation of a reserved way";
    pmt[e].state := Open;
    pmt[e].noInstall := false;
    pmt[e].line := dStage.line;
    pmt[e].way := w;
    for h: Half do
      pmt[e].written[h] := false;
    endfor;
    pmt[e].rows[0] := dStage.id;
    valid[w] := false;
    tag[w] := dStage.line;
    undefine data[w];
    PushL2(LineRead, e, dStage.line, dStage.id);
    cu[dStage.id].status := Waiting;

  case Merge:
    e := dStage.entry;
    assert Live(e) "merge row written into a freed entry";
    assert pmt[e].state = Open & !pmt[e].noInstall "merge row written into a closed or no-install entry";
    assert isundefined(pmt[e].rows[dStage.row]) "merge row written twice";
    pmt[e].rows[dStage.row] := dStage.id;
    cu[dStage.id].status := Waiting;

  case StoreCommit, ProbeCommit:
    if !isundefined(dStage.way) then
      valid[dStage.way] := false;
    endif;
    if !isundefined(dStage.entry) then
      if Live(dStage.entry) then
        pmt[dStage.entry].noInstall := true;
      endif;
    endif;
    if dStage.decision = StoreCommit then
      PushL2(WriteThroughData, EntryCount, dStage.line, dStage.id);
      cu[dStage.id].status := WriteThrough;
    else
      assert probeCount > 0 & probeQueue[0].issued & probeQueue[0].line = dStage.line "probe acknowledged out of order";
      PopProbe();
      acked[dStage.line] := acked[dStage.line] + 1;
    endif;
  else
  endswitch;
end;

-- T stage: decision on the arrays as the D op has just left them
procedure Decide(var next: DRegister; var commit: boolean; var usedPointer: boolean);
var id: Id;
    line: Line;
    e: EntrySearch;
    w: WaySearch;
    r: RowSearch;
    victim: WaySearch;
begin
  undefine next;
  next.decision := NoOp;
  commit := true;
  usedPointer := false;

  if tStage = ProbeOp then
    next.decision := ProbeCommit;
    next.line := tProbeLine;
    w := HitWay(tProbeLine);
    if w != WayCount then
      next.way := w;
    endif;
    e := FindEntry(tProbeLine);
    if e != EntryCount then
      next.entry := e;
    endif;
    return;
  endif;

  if tStage != RequestOp then
    return;
  endif;

  id := requestQueue[0];
  line := cu[id].line;
  next.id := id;
  next.line := line;
  next.half := cu[id].half;
  w := HitWay(line);
  e := FindEntry(line);

  -- store: needs one L2 request queue slot after the D op's enqueue
  if cu[id].kind = Store then
    if l2Count < L2QueueDepth then
      next.decision := StoreCommit;
      if w != WayCount then
        next.way := w;
      endif;
      if e != EntryCount then
        next.entry := e;
      endif;
    else
      commit := false;
    endif;
    return;
  endif;

  -- load hit
  if w != WayCount then
    next.decision := Hit;
    next.way := w;
    return;
  endif;

  -- load merge or reject on a pending entry
  if e != EntryCount then
    r := FreeRow(e);
    if pmt[e].state = Open & !pmt[e].noInstall & r != RowCount then
      next.decision := Merge;
      next.entry := e;
      next.row := r;
    else
      commit := false;
    endif;
    return;
  endif;

  -- load miss: free index, unreserved way and L2 slot
  e := FreeIndex();
  victim := WayCount;
  for v: Way do
    if victim = WayCount & !valid[v] & !Reserved(v) then
      victim := v;
    endif;
  endfor;
  if victim = WayCount then
    if !Reserved(victimPointer) then
      victim := victimPointer;
      usedPointer := true;
    else
      for v: Way do
        if victim = WayCount & !Reserved(v) then
          victim := v;
          usedPointer := true;
        endif;
      endfor;
    endif;
  endif;
  if e = EntryCount | victim = WayCount | l2Count >= L2QueueDepth then
    commit := false;
    return;
  endif;
  next.decision := Miss;
  next.entry := e;
  next.way := victim;
  next.row := 0;
end;

-- One clock edge of the whole block
procedure ClockEdge(hold: boolean);
var
  -- fill unit decisions, taken on the registered state
  writeBeat: boolean;
  dropBeat: boolean;
  replayGrant: boolean;
  replayEntry: EntrySearch;
  replayRow: RowSearch;
  ackId: IdSearch;
  install: array [Entry] of boolean;
  release: array [Entry] of boolean;
  -- issue decision
  issueProbe: boolean;
  issueRequest: boolean;
  -- tag stage result
  next: DRegister;
  commit: boolean;
  usedPointer: boolean;
  e: Entry;
  h: Half;
  id: Id;
  ready: boolean;
begin
  -- Choose the fill beat action
  writeBeat := false;
  dropBeat := false;
  if fillFull then
    e := fillBuffer.entry;
    h := fillBuffer.half;
    if !Live(e) then
      dropBeat := true;
    elsif !(dStage.decision = Hit & dStage.half = h)
        & !(pmt[e].state = Open & TLoadTo(pmt[e].line))
        & !(replayFull & replayRegister.way = pmt[e].way & replayRegister.half = h) then
      writeBeat := true;
    endif;
  endif;

  -- Give an empty return slot to the waiting replay or a store acknowledgement
  replayGrant := false;
  ackId := IdCount;
  if dStage.decision != Hit then
    if replayFull then
      replayGrant := true;
    else
      for i: Id do
        if ackId = IdCount & cu[i].status = AckOwed then
          ackId := i;
        endif;
      endfor;
    endif;
  endif;

  -- Take a merged load whose half is written into a free replay register
  replayEntry := EntryCount;
  replayRow := RowCount;
  if !replayFull | replayGrant then
    for x: Entry do
      if replayEntry = EntryCount & Live(x) then
        if !TLoadTo(pmt[x].line) & !DLoadTo(pmt[x].line) then
          for r: Row do
            if replayEntry = EntryCount & !isundefined(pmt[x].rows[r]) then
              if pmt[x].written[cu[pmt[x].rows[r]].half] then
                replayEntry := x;
                replayRow := r;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endif;

  -- Choose installs, held one cycle for a probe or store in T
  for x: Entry do
    install[x] := false;
    release[x] := false;
    if Live(x) then
      ready := (forall h: Half do pmt[x].written[h] endforall)
        & forall r: Row do isundefined(pmt[x].rows[r]) endforall;
      if ready then
        if pmt[x].noInstall | DMarks(x) then
          release[x] := true;
        elsif !TStoreOrProbeTo(pmt[x].line) then
          install[x] := true;
        endif;
      endif;
    endif;
  endfor;

  -- Choose the op for issue: probes first
  issueProbe := UnissuedProbe() != probeCount;
  issueRequest := !issueProbe & !hold & RequestCandidate();

  -- Write the D op
  ApplyD();

  -- Decide the T op
  Decide(next, commit, usedPointer);

  -- Write the fill unit actions. The replay reads the data macros at the edge of its grant.
  if replayGrant then
    id := replayRegister.id;
    assert cu[id].status = Waiting "replay of an id that is not waiting";
    assert data[replayRegister.way][replayRegister.half] = replayRegister.value "replay read a row that another fill overwrote";
    Respond(id, data[replayRegister.way][replayRegister.half]);
    replayFull := false;
    undefine replayRegister;
  endif;
  if replayEntry != EntryCount then
    id := pmt[replayEntry].rows[replayRow];
    replayFull := true;
    replayRegister.id := id;
    replayRegister.way := pmt[replayEntry].way;
    replayRegister.half := cu[id].half;
    replayRegister.value := data[pmt[replayEntry].way][cu[id].half];
    undefine pmt[replayEntry].rows[replayRow];
  endif;
  if ackId != IdCount then
    ClearRequest(ackId);
  endif;
  if writeBeat then
    e := fillBuffer.entry;
    h := fillBuffer.half;
    assert !MissUnsent(e) "fill beat for a miss that L2 has not accepted";
    assert !pmt[e].written[h] "second fill beat for one half";
    data[pmt[e].way][h] := fillBuffer.value;
    pmt[e].written[h] := true;
    if pmt[e].state = Open then
      pmt[e].state := Closed;
    endif;
  endif;
  if writeBeat | dropBeat then
    fillFull := false;
    undefine fillBuffer;
  endif;
  for x: Entry do
    if install[x] then
      assert !valid[pmt[x].way] & tag[pmt[x].way] = pmt[x].line "install into a way that changed";
      assert HitWay(pmt[x].line) = WayCount "line installed twice";
      valid[pmt[x].way] := true;
      ClearEntry(x);
    elsif release[x] then
      ClearEntry(x);
    endif;
  endfor;

  -- Advance T into D, issue into T
  if commit then
    dStage := next;
    if TRequest() then
      PopRequest();
    endif;
    if usedPointer then
      victimPointer := (next.way + 1) % WayCount;
    endif;
  else
    ClearD();
  endif;
  undefine tProbeLine;
  if issueProbe then
    tStage := ProbeOp;
    tProbeLine := probeQueue[UnissuedProbe()].line;
    probeQueue[UnissuedProbe()].issued := true;
  elsif issueRequest & commit then
    tStage := RequestOp;
  else
    tStage := Empty;
  endif;
end;

-- External events, each taken at the edge before the cycle that sees it

function CanSend(id: Id; kind: Kind): boolean;
begin
  return cu[id].status = Idle & (kind = Load | storesSent < StoreLimit);
end;

procedure SendRequest(id: Id; kind: Kind; line: Line; half: Half);
var ahead: 0..IdCount;
begin
  cu[id].status := Queued;
  cu[id].kind := kind;
  cu[id].line := line;
  cu[id].half := half;
  if kind = Load then
    ahead := 0;
    for other: Id do
      if (cu[other].status = Queued | cu[other].status = WriteThrough) & cu[other].kind = Store then
        if cu[other].line = line & cu[other].half = half then
          ahead := ahead + 1;
        endif;
      endif;
    endfor;
    cu[id].ahead := ahead;
    cu[id].oldest := memory[line][half];
  else
    storesSent := storesSent + 1;
  endif;
  requestQueue[queueCount] := id;
  queueCount := queueCount + 1;
end;

function CanSendProbe(): boolean;
begin
  return probeCount + ProbesAcked() < ProbeLimit;
end;

procedure SendProbe(line: Line);
begin
  probeQueue[probeCount].line := line;
  probeQueue[probeCount].issued := false;
  probeCount := probeCount + 1;
end;

-- L2 serves the link in order and holds a miss while the directory writes its line.
function L2CanAccept(): boolean;
begin
  if l2Count = 0 then
    return false;
  endif;
  return !(l2Queue[0].kind = LineRead & DirectoryBusy(l2Queue[0].line));
end;

procedure L2Accept();
var id: Id;
    e: Entry;
    line: Line;
    half: Half;
begin
  if l2Queue[0].kind = LineRead then
    e := l2Queue[0].entry;
    for h: Half do
      assert isundefined(fillOwed[e][h]) "miss sent to an index that still owes a beat";
      fillOwed[e][h] := memory[l2Queue[0].line][h];
    endfor;
  else
    id := l2Queue[0].id;
    assert cu[id].status = WriteThrough "write-through of an id with no store";
    line := cu[id].line;
    half := cu[id].half;
    memory[line][half] := memory[line][half] + 1;
    for other: Id do
      if cu[other].status != Idle & cu[other].kind = Load then
        if cu[other].line = line & cu[other].half = half & cu[other].ahead > 0 then
          cu[other].ahead := cu[other].ahead - 1;
          cu[other].oldest := memory[line][half];
        endif;
      endif;
    endfor;
    cu[id].status := AckOwed;
  endif;
  PopL2();
end;

procedure SendBeat(e: Entry; half: Half);
begin
  fillFull := true;
  fillBuffer.entry := e;
  fillBuffer.half := half;
  fillBuffer.value := fillOwed[e][half];
  undefine fillOwed[e][half];
end;

-- Clock, with at most one external event per edge

ruleset hold: boolean do
  rule "clock"
    !hold | RequestCandidate()
  ==>
  begin
    ClockEdge(hold);
  endrule;

  ruleset id: Id; kind: Kind; line: Line; half: Half do
    rule "request, clock"
      (!hold | RequestCandidate()) & CanSend(id, kind)
    ==>
    begin
      SendRequest(id, kind, line, half);
      ClockEdge(hold);
    endrule;
  endruleset;

  ruleset line: Line do
    rule "probe, clock"
      (!hold | RequestCandidate()) & CanSendProbe()
    ==>
    begin
      SendProbe(line);
      ClockEdge(hold);
    endrule;
  endruleset;

  rule "L2 accepts, clock"
    (!hold | RequestCandidate()) & L2CanAccept()
  ==>
  begin
    L2Accept();
    ClockEdge(hold);
  endrule;

  ruleset e: Entry; half: Half do
    rule "fill beat, clock"
      (!hold | RequestCandidate()) & !fillFull & !isundefined(fillOwed[e][half])
    ==>
    begin
      SendBeat(e, half);
      ClockEdge(hold);
    endrule;
  endruleset;

  -- the directory writes L2 only after the acknowledgement
  ruleset line: Line; half: Half do
    rule "directory write, clock"
      (!hold | RequestCandidate()) & acked[line] > 0 & remoteWrites < RemoteWriteLimit
    ==>
    begin
      memory[line][half] := memory[line][half] + 1;
      remoteWrites := remoteWrites + 1;
      acked[line] := acked[line] - 1;
      ClockEdge(hold);
    endrule;
  endruleset;

  ruleset line: Line do
    rule "directory done, clock"
      (!hold | RequestCandidate()) & acked[line] > 0
    ==>
    begin
      acked[line] := acked[line] - 1;
      ClockEdge(hold);
    endrule;
  endruleset;
endruleset;

rule "core reset"
  resets < ResetLimit
==>
begin
  resets := resets + 1;
  for w: Way do
    valid[w] := false;
  endfor;
  undefine tag;
  undefine data;
  victimPointer := 0;
  for e: Entry do
    ClearEntry(e);
  endfor;
  undefine requestQueue;
  queueCount := 0;
  tStage := Empty;
  undefine tProbeLine;
  ClearD();
  undefine l2Queue;
  l2Count := 0;
  fillFull := false;
  undefine fillBuffer;
  replayFull := false;
  undefine replayRegister;
  for id: Id do
    ClearRequest(id);
  endfor;

  -- acknowledge every held probe as a miss
  for i: ProbeIndex do
    if i < probeCount then
      acked[probeQueue[i].line] := acked[probeQueue[i].line] + 1;
    endif;
  endfor;
  undefine probeQueue;
  probeCount := 0;
endrule;

startstate
begin
  for l: Line do
    for h: Half do
      memory[l][h] := 0;
    endfor;
    acked[l] := 0;
  endfor;
  undefine fillOwed;
  remoteWrites := 0;
  for id: Id do
    ClearRequest(id);
  endfor;
  storesSent := 0;
  for w: Way do
    valid[w] := false;
  endfor;
  undefine tag;
  undefine data;
  victimPointer := 0;
  undefine requestQueue;
  queueCount := 0;
  tStage := Empty;
  undefine tProbeLine;
  ClearD();
  for e: Entry do
    ClearEntry(e);
  endfor;
  undefine l2Queue;
  l2Count := 0;
  undefine probeQueue;
  probeCount := 0;
  fillFull := false;
  undefine fillBuffer;
  replayFull := false;
  undefine replayRegister;
  resets := 0;
endstartstate;

-- Properties

invariant "no stale valid line"
  forall w: Way do
    valid[w] -> forall h: Half do data[w][h] = memory[tag[w]][h] endforall
  endforall;

invariant "line valid in two ways"
  forall a: Way do forall b: Way do
    (a != b & valid[a] & valid[b]) -> tag[a] != tag[b]
  endforall endforall;

invariant "line valid and pending at once"
  forall e: Entry do Live(e) -> HitWay(pmt[e].line) = WayCount endforall;

invariant "two entries for one line or one way"
  forall a: Entry do forall b: Entry do
    (a != b & Live(a) & Live(b)) -> (pmt[a].line != pmt[b].line & pmt[a].way != pmt[b].way)
  endforall endforall;

invariant "pending way left valid"
  forall e: Entry do Live(e) -> !valid[pmt[e].way] endforall;

liveness "every request and entry drains"
  (forall id: Id do cu[id].status = Idle endforall)
  & (forall e: Entry do !Live(e) endforall)
  & l2Count = 0 & probeCount = 0 & !fillFull & !replayFull
  & tStage = Empty & dStage.decision = NoOp;
