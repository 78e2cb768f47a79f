-- Message model of Isopod-HMB: two ports, one set of bank 0, bank 1 and the host port.

const
  REQS: 2;                -- outstanding requests of port 0, port 1 has one
  LINES: 3;               -- bank 0 lines, all in the modelled set
  WAYS: 2;
  MSHRS: 2;
  SLOTS: 1;               -- read-merge slots per MSHR
  PARKS: 3;               -- all outstanding requests, so the queue is never the limit
  WB_LINES: 1;
  ERRORS: true;           -- fill and write-back error responses
  DEADLOCK_CHECK: true;   -- every request can still be answered

  -- Rules under test. Each is true in the design, and false only to reproduce
  -- the counterexample that motivated it.
  VICTIM_HOLD: true;      -- bank holds a fill of a dirty victim not yet read out
  WB_HOLD: true;          -- host port holds a fill of a line in the write-back buffer
  PARK_FIRST: true;       -- parked requests of a line are tested before hit and merge

  -- Stricter than the specification: a read that waited through a failed
  -- write-back of its line must get an error. False in the design.
  LOST_IS_ERROR: false;

type
  PortId: 0 .. 1;
  ReqId: 0 .. REQS - 1;
  LineId: scalarset(LINES);
  WayId: scalarset(WAYS);
  MshrId: scalarset(MSHRS);
  FillPos: 0 .. MSHRS - 1;
  FillCount: 0 .. MSHRS;
  SlotId: 0 .. SLOTS - 1;
  ParkId: 0 .. PARKS - 1;
  ParkCount: 0 .. PARKS;
  WbId: 0 .. WB_LINES - 1;
  Beats: 0 .. 2;

  -- PORTS
  Request: record
    busy: boolean;
    line: LineId;
    write: boolean;
    after: boolean;             -- accepted while the other request was outstanding
    lost: boolean;              -- waited while a write-back of its line failed
  end;

  -- BANK 0
  Way: record
    valid: boolean;
    line: LineId;
    dirty: boolean;             -- holds data that is in neither buffer nor host
    fresh: boolean;             -- data is that of the latest write
  end;

  MshrState: enum { M_FREE, M_WB_ALLOC, M_READ_OUT, M_FILL_READY, M_FILL, M_ANSWER };
  Merge: record
    valid: boolean;
    port: PortId;
    req: ReqId;
  end;
  Mshr: record
    state: MshrState;
    line: LineId;
    way: WayId;
    victim: LineId;             -- dirty victim line until its read-out ends
    wb: WbId;
    slot: array [SlotId] of Merge;
  end;

  ParkEntry: record
    port: PortId;
    req: ReqId;
  end;

  -- HOST PORT AND HOST
  Fill: record
    mshr: MshrId;
    issued: boolean;            -- read sent, or failed in the host port
    fresh: boolean;             -- host data sampled when the read was accepted
    failed: boolean;
    sent: Beats;                -- beats put on R
  end;

  WbState: enum { WB_FREE, WB_ALLOC, WB_FULL, WB_SENT };
  WbLine: record
    state: WbState;
    line: LineId;
    fresh: boolean;
  end;

  Outcome: enum { O_PARK, O_MERGE, O_HIT, O_ALLOC };

var
  req: array [PortId] of array [ReqId] of Request;

  ways: array [WayId] of Way;
  mshr: array [MshrId] of Mshr;
  park: array [ParkId] of ParkEntry;
  parkCount: ParkCount;
  fills: array [FillPos] of Fill;      -- bank 0 fills in issue order
  fillCount: FillCount;
  bufferBeats: Beats;                  -- bank 0 fill buffer
  bufferFresh: boolean;
  bufferError: boolean;

  bank1Busy: boolean;                  -- bank 1 has a fill outstanding
  bank1Sent: Beats;

  wb: array [WbId] of WbLine;
  wbOrder: array [WbId] of WbId;       -- write-backs awaiting B, in issue order
  wbSent: 0 .. WB_LINES;

  rValid: boolean;                     -- bank 0 beat on R, waiting for the fill buffer
  rLast: boolean;
  rFresh: boolean;
  rError: boolean;

  -- Data is tracked by freshness: a write makes its own copy the only fresh one.
  hostFresh: array [LineId] of boolean;

-- TABLE LOOKUPS

function Other(i: ReqId): ReqId;
begin
  if i = 0 then return REQS - 1; else return 0; end;
end;

function HasMshr(l: LineId): boolean;
begin
  return exists m: MshrId do mshr[m].state != M_FREE & mshr[m].line = l end;
end;

function MshrOf(l: LineId): MshrId;
begin
  for m: MshrId do
    if mshr[m].state != M_FREE & mshr[m].line = l then return m; end;
  end;
  error "no MSHR for line";
end;

function HasFreeMshr(): boolean;
begin
  return exists m: MshrId do mshr[m].state = M_FREE end;
end;

function FreeMshr(): MshrId;
begin
  for m: MshrId do
    if mshr[m].state = M_FREE then return m; end;
  end;
  error "no free MSHR";
end;

function HasFreeSlot(m: MshrId): boolean;
begin
  return exists s: SlotId do !mshr[m].slot[s].valid end;
end;

function FreeSlot(m: MshrId): SlotId;
begin
  for s: SlotId do
    if !mshr[m].slot[s].valid then return s; end;
  end;
  error "no free merge slot";
end;

function HasHit(l: LineId): boolean;
begin
  return exists w: WayId do ways[w].valid & ways[w].line = l end;
end;

function HitWay(l: LineId): WayId;
begin
  for w: WayId do
    if ways[w].valid & ways[w].line = l then return w; end;
  end;
  error "no hit way";
end;

function Reserved(w: WayId): boolean;
begin
  return exists m: MshrId do mshr[m].state != M_FREE & mshr[m].way = w end;
end;

-- Invalid unreserved ways go first. Any valid one may stand for the pseudo-LRU choice.
function VictimOk(w: WayId): boolean;
begin
  if Reserved(w) then return false; end;
  if ways[w].valid then
    return !exists x: WayId do !ways[x].valid & !Reserved(x) end;
  end;
  return true;
end;

function ParkedOn(l: LineId): boolean;
begin
  return exists k: ParkId do k < parkCount & req[park[k].port][park[k].req].line = l end;
end;

function HeadOfLine(k: ParkId): boolean;
begin
  return !exists j: ParkId do
    j < k & req[park[j].port][park[j].req].line = req[park[k].port][park[k].req].line
  end;
end;

-- A request takes effect when it hits or merges.
function Done(p: PortId; i: ReqId): boolean;
begin
  return exists m: MshrId do exists s: SlotId do
    mshr[m].state != M_FREE & mshr[m].slot[s].valid
    & mshr[m].slot[s].port = p & mshr[m].slot[s].req = i
  end end;
end;

function LookupOutcome(l: LineId; write: boolean; retry: boolean): Outcome;
var m: MshrId;
begin
  if PARK_FIRST & !retry & ParkedOn(l) then return O_PARK; end;
  if HasMshr(l) then
    m := MshrOf(l);
    if !write & mshr[m].state != M_ANSWER & HasFreeSlot(m) then return O_MERGE; end;
    return O_PARK;
  end;
  if !PARK_FIRST & !retry & ParkedOn(l) then return O_PARK; end;
  if HasHit(l) then return O_HIT; end;
  if HasFreeMshr() & exists w: WayId do VictimOk(w) end then return O_ALLOC; end;
  return O_PARK;
end;


-- PORT SIDE

procedure TakeEffect(p: PortId; i: ReqId);
var j: ReqId;
begin
  j := Other(i);
  if req[p][i].after & req[p][j].busy then
    if req[p][j].line = req[p][i].line then
      assert Done(p, j) "same-port requests to one line take effect in acceptance order";
    end;
  end;
end;

procedure Answer(p: PortId; i: ReqId; fresh: boolean; failure: boolean);
begin
  if !failure & !req[p][i].write then
    assert fresh "read returns the latest write of its word";
    assert !req[p][i].lost "read that waited through a failed write-back gets old data";
  end;
  undefine req[p][i];
  req[p][i].busy := false;
  req[p][i].after := false;
  req[p][Other(i)].after := false;
end;

-- PARK QUEUE

procedure ParkAppend(p: PortId; i: ReqId);
begin
  assert parkCount < PARKS "park queue overflow";
  park[parkCount].port := p;
  park[parkCount].req := i;
  parkCount := parkCount + 1;
end;

procedure ParkRemove(k: ParkId);
begin
  for j: ParkId do
    if j >= k & j + 1 < parkCount then
      park[j] := park[j + 1];
    end;
  end;
  parkCount := parkCount - 1;
  undefine park[parkCount];
end;

-- TC outcome of a new request or a park retry
procedure Lookup(p: PortId; i: ReqId; retry: boolean; k: ParkId; v: WayId);
var l: LineId; m: MshrId; w: WayId; s: SlotId;
begin
  l := req[p][i].line;

  switch LookupOutcome(l, req[p][i].write, retry)
  case O_PARK:
    ParkAppend(p, i);

  case O_MERGE:
    m := MshrOf(l);
    s := FreeSlot(m);
    TakeEffect(p, i);
    mshr[m].slot[s].valid := true;
    mshr[m].slot[s].port := p;
    mshr[m].slot[s].req := i;

  case O_HIT:
    w := HitWay(l);
    TakeEffect(p, i);
    if retry then ParkRemove(k); end;
    if req[p][i].write then
      ways[w].fresh := true;
      ways[w].dirty := true;
      hostFresh[l] := false;
      Answer(p, i, true, false);
    else
      Answer(p, i, ways[w].fresh, false);
    end;

  case O_ALLOC:
    m := FreeMshr();
    mshr[m].line := l;
    mshr[m].way := v;
    for t: SlotId do mshr[m].slot[t].valid := false; end;
    if ways[v].valid & ways[v].dirty then
      mshr[m].victim := ways[v].line;
      mshr[m].state := M_WB_ALLOC;
    else
      mshr[m].state := M_FILL_READY;
      undefine ways[v].line;
      undefine ways[v].fresh;
      ways[v].dirty := false;
    end;
    ways[v].valid := false;
    if req[p][i].write then
      -- a write miss allocates and parks in the same cycle
      if !retry then ParkAppend(p, i); end;
    else
      TakeEffect(p, i);
      mshr[m].slot[0].valid := true;
      mshr[m].slot[0].port := p;
      mshr[m].slot[0].req := i;
      if retry then ParkRemove(k); end;
    end;
  end;
end;

-- HOST PORT

function WbHolds(l: LineId): boolean;
begin
  return exists j: WbId do wb[j].state != WB_FREE & wb[j].line = l end;
end;

function FirstUnissued(): FillCount;
begin
  for k: FillPos do
    if k < fillCount & !fills[k].issued then return k; end;
  end;
  return MSHRS;
end;

function IssueEnabled(err: boolean): boolean;
var k: FillCount;
begin
  k := FirstUnissued();
  if k = MSHRS then return false; end;
  if fills[k].failed then return !err; end;
  if err & !ERRORS then return false; end;
  return !(WB_HOLD & WbHolds(mshr[fills[k].mshr].line));
end;

-- START STATE

startstate "reset"
begin
  for p: PortId do
    for i: ReqId do
      undefine req[p][i];
      req[p][i].busy := false;
      req[p][i].after := false;
    end;
  end;
  for w: WayId do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].dirty := false;
  end;
  for m: MshrId do
    undefine mshr[m];
    mshr[m].state := M_FREE;
  end;
  undefine fills;
  undefine park;
  parkCount := 0;
  fillCount := 0;
  bufferBeats := 0;
  undefine bufferFresh;
  undefine bufferError;
  bank1Busy := false;
  bank1Sent := 0;
  for j: WbId do
    undefine wb[j];
    wb[j].state := WB_FREE;
  end;
  undefine wbOrder;
  wbSent := 0;
  rValid := false;
  undefine rLast;
  undefine rFresh;
  undefine rError;
  for l: LineId do
    hostFresh[l] := true;
  end;
end;

-- PORTS

procedure Accept(p: PortId; i: ReqId; l: LineId; isWrite: boolean);
begin
  req[p][i].busy := true;
  req[p][i].line := l;
  req[p][i].write := isWrite;
  req[p][i].after := req[p][Other(i)].busy;
  req[p][i].lost := false;
end;

function Retryable(k: ParkId): boolean;
begin
  return k < parkCount & HeadOfLine(k) & !HasMshr(req[park[k].port][park[k].req].line);
end;

function RetryOutcome(k: ParkId): Outcome;
begin
  return LookupOutcome(req[park[k].port][park[k].req].line,
                       req[park[k].port][park[k].req].write, true);
end;

-- The port slot adds no ordering of its own, so acceptance and lookup are one step.
-- An allocation fires once for each eligible victim way.
ruleset p: PortId; i: ReqId; l: LineId; isWrite: boolean do
  rule "accept and look up request"
    !req[p][i].busy & (p = 0 | i = 0) & LookupOutcome(l, isWrite, false) != O_ALLOC
  ==>
  var v: WayId;
  begin
    Accept(p, i, l, isWrite);
    Lookup(p, i, false, 0, v);
  end;

  ruleset v: WayId do
    rule "accept and allocate request"
      !req[p][i].busy & (p = 0 | i = 0)
      & LookupOutcome(l, isWrite, false) = O_ALLOC & VictimOk(v)
    ==>
    begin
      Accept(p, i, l, isWrite);
      Lookup(p, i, false, 0, v);
    end;
  end;
end;

ruleset k: ParkId do
  rule "retry parked request to a hit"
    Retryable(k) & RetryOutcome(k) = O_HIT
  ==>
  var v: WayId;
  begin
    Lookup(park[k].port, park[k].req, true, k, v);
  end;

  ruleset v: WayId do
    rule "retry parked request to an allocation"
      Retryable(k) & RetryOutcome(k) = O_ALLOC & VictimOk(v)
    ==>
    begin
      Lookup(park[k].port, park[k].req, true, k, v);
    end;
  end;
end;

-- BANK 0 MISS HANDLING

ruleset m: MshrId; j: WbId do
  rule "reserve write-back line for dirty victim"
    mshr[m].state = M_WB_ALLOC & wb[j].state = WB_FREE
  ==>
  begin
    wb[j].state := WB_ALLOC;
    wb[j].line := mshr[m].victim;
    mshr[m].wb := j;
    mshr[m].state := M_READ_OUT;
  end;
end;

ruleset m: MshrId do
  rule "read out victim"
    mshr[m].state = M_READ_OUT
  ==>
  var v: WayId; j: WbId;
  begin
    v := mshr[m].way;
    j := mshr[m].wb;
    assert wb[j].state = WB_ALLOC & wb[j].line = ways[v].line "read-out into its own line";
    wb[j].fresh := ways[v].fresh;
    wb[j].state := WB_FULL;
    ways[v].dirty := false;
    undefine ways[v].line;
    undefine ways[v].fresh;
    undefine mshr[m].victim;
    undefine mshr[m].wb;
    mshr[m].state := M_FILL_READY;
  end;

  rule "send fill request"
    mshr[m].state = M_FILL_READY
    & (!VICTIM_HOLD
       | !exists n: MshrId do
            (mshr[n].state = M_WB_ALLOC | mshr[n].state = M_READ_OUT)
            & mshr[n].victim = mshr[m].line
          end)
  ==>
  begin
    fills[fillCount].mshr := m;
    fills[fillCount].issued := false;
    fills[fillCount].failed := false;
    fills[fillCount].sent := 0;
    fillCount := fillCount + 1;
    mshr[m].state := M_FILL;
  end;

  rule "answer merged read"
    mshr[m].state = M_ANSWER & exists s: SlotId do mshr[m].slot[s].valid end
  ==>
  var s: SlotId;
  begin
    for t: SlotId do
      if mshr[m].slot[t].valid then s := t; end;
    end;
    Answer(mshr[m].slot[s].port, mshr[m].slot[s].req, bufferFresh, bufferError);
    mshr[m].slot[s].valid := false;
    undefine mshr[m].slot[s].port;
    undefine mshr[m].slot[s].req;
  end;

  rule "install or fail fill"
    mshr[m].state = M_ANSWER & !exists s: SlotId do mshr[m].slot[s].valid end
  ==>
  var l: LineId; v: WayId; k: ParkCount;
  begin
    l := mshr[m].line;
    v := mshr[m].way;
    assert fillCount > 0 & fills[0].mshr = m "completing fill is the oldest";
    if !bufferError then
      assert bufferFresh "a fill never installs data older than the latest write";
      ways[v].valid := true;
      ways[v].line := l;
      ways[v].dirty := false;
      ways[v].fresh := true;
    else
      k := 0;
      while k < parkCount do
        if req[park[k].port][park[k].req].line = l then
          Answer(park[k].port, park[k].req, false, true);
          ParkRemove(k);
        else
          k := k + 1;
        end;
      end;
    end;
    undefine mshr[m];
    mshr[m].state := M_FREE;
    for n: FillPos do
      if n + 1 < fillCount then fills[n] := fills[n + 1]; end;
    end;
    fillCount := fillCount - 1;
    undefine fills[fillCount];
    bufferBeats := 0;
    undefine bufferFresh;
    undefine bufferError;
  end;
end;

-- BANK 1

rule "bank 1 issues fill"
  !bank1Busy
==>
begin
  bank1Busy := true;
  bank1Sent := 0;
end;

-- HOST PORT

ruleset err: boolean do
  rule "issue bank 0 fill"
    IssueEnabled(err)
  ==>
  var k: FillPos; l: LineId;
  begin
    k := FirstUnissued();
    l := mshr[fills[k].mshr].line;
    if !fills[k].failed then
      assert !WbHolds(l) "a host read of a line never overtakes its pending write-back";
      assert !exists w: WayId do ways[w].dirty & ways[w].line = l end
        "a host read never overtakes a dirty victim not yet read out";
      fills[k].failed := err;
      if !err then fills[k].fresh := hostFresh[l]; end;
    end;
    -- a fill failed behind a write-back makes no AXI read
    fills[k].issued := true;
  end;
end;

ruleset j: WbId do
  rule "send write-back"
    wb[j].state = WB_FULL
  ==>
  begin
    wb[j].state := WB_SENT;
    wbOrder[wbSent] := j;
    wbSent := wbSent + 1;
  end;
end;

ruleset err: boolean do
  rule "write response"
    wbSent > 0 & (!err | ERRORS)
  ==>
  var j: WbId; l: LineId;
  begin
    j := wbOrder[0];
    assert wb[j].state = WB_SENT "B for a write-back that was sent";
    l := wb[j].line;
    if err then
      -- the host copy is lost, so the line reverts to the old host data
      hostFresh[l] := true;
      for p: PortId do
        for i: ReqId do
          if LOST_IS_ERROR & req[p][i].busy & req[p][i].line = l then
            req[p][i].lost := true;
          end;
        end;
      end;
      for k: FillPos do
        if k < fillCount & !fills[k].issued & mshr[fills[k].mshr].line = l then
          fills[k].failed := true;
        end;
      end;
    else
      hostFresh[l] := wb[j].fresh;
    end;
    undefine wb[j];
    wb[j].state := WB_FREE;
    for x: WbId do
      if x + 1 < wbSent then wbOrder[x] := wbOrder[x + 1]; end;
    end;
    wbSent := wbSent - 1;
    undefine wbOrder[wbSent];
  end;
end;

-- HOST R CHANNEL

-- Beats of one ID stay in order. Bank 1 beats pass only while R is free.
rule "host returns bank 0 beat"
  !rValid & exists k: FillPos do k < fillCount & fills[k].issued & fills[k].sent < 2 end
==>
var k: FillPos;
begin
  k := 0;
  while fills[k].sent = 2 do k := k + 1; end;
  rValid := true;
  rError := fills[k].failed;
  rLast := fills[k].sent = 1;
  if fills[k].sent = 0 & !fills[k].failed then rFresh := fills[k].fresh; end;
  fills[k].sent := fills[k].sent + 1;
end;

rule "host returns bank 1 beat"
  !rValid & bank1Busy
==>
begin
  if bank1Sent = 1 then
    bank1Busy := false;
    bank1Sent := 0;
  else
    bank1Sent := 1;
  end;
end;

rule "bank 0 takes beat"
  rValid & bufferBeats < 2
==>
var m: MshrId;
begin
  assert fillCount > 0 & fills[0].issued "beat with no fill outstanding";
  m := fills[0].mshr;
  assert mshr[m].state = M_FILL "beat for an MSHR that expects none";
  assert rLast = (bufferBeats = 1) "beats of one fill in order";
  if bufferBeats = 0 then
    bufferError := rError;
    if !rError then bufferFresh := rFresh; end;
  else
    bufferError := bufferError | rError;
  end;
  bufferBeats := bufferBeats + 1;
  if rLast then mshr[m].state := M_ANSWER; end;
  rValid := false;
  undefine rLast;
  undefine rFresh;
  undefine rError;
end;

-- OWNERSHIP

invariant "one MSHR per line"
  forall m: MshrId do forall n: MshrId do
    m = n | mshr[m].state = M_FREE | mshr[n].state = M_FREE | mshr[m].line != mshr[n].line
  end end;

invariant "one owner per way"
  forall m: MshrId do
    mshr[m].state = M_FREE
    | (!ways[mshr[m].way].valid
       & forall n: MshrId do m = n | mshr[n].state = M_FREE | mshr[m].way != mshr[n].way end)
  end;

invariant "a line is held once"
  forall w: WayId do
    !ways[w].valid
    | (!HasMshr(ways[w].line)
       & forall x: WayId do w = x | !ways[x].valid | ways[w].line != ways[x].line end)
  end;

-- DATA

invariant "cached data is the latest"
  forall w: WayId do !(ways[w].valid | ways[w].dirty) | ways[w].fresh end;

invariant "buffered write-back data is the latest"
  forall j: WbId do !(wb[j].state = WB_FULL | wb[j].state = WB_SENT) | wb[j].fresh end;

invariant "host holds the latest data of a line held nowhere else"
  forall l: LineId do
    hostFresh[l]
    | (exists w: WayId do (ways[w].valid | ways[w].dirty) & ways[w].line = l end)
    | WbHolds(l)
  end;

-- DEADLOCK

liveness "every request is answered"
  !DEADLOCK_CHECK | forall p: PortId do forall i: ReqId do !req[p][i].busy end end;

-- REACHED CASES

cover "dirty victim waits for a write-back line while its own line misses"
  exists m: MshrId do exists n: MshrId do
    mshr[m].state = M_WB_ALLOC & mshr[n].state = M_FILL_READY & mshr[n].line = mshr[m].victim
  end end;

cover "fill held behind its write-back"
  exists k: FillPos do
    k < fillCount & !fills[k].issued & WbHolds(mshr[fills[k].mshr].line)
  end;

cover "beats of two banks interleave"
  bank1Sent = 1 & bufferBeats = 1;

cover "merge slots full"
  exists m: MshrId do
    mshr[m].state != M_FREE & forall s: SlotId do mshr[m].slot[s].valid end
  end;

cover "every way reserved"
  forall m: MshrId do mshr[m].state != M_FREE end;
