-- Pipeline model of Isopod-HMB: one bank cycle by cycle, a peer bank and two west ports.

const
  PORTS: 2;
  WORDS: 2;               -- data words of a line, read out or filled one per cycle
  SLOTS: 1;               -- read-merge slots of the MSHR
  URGENT: 8;              -- waiting cycles that make work urgent
  GAP: 5;                 -- at most one bubble in any GAP consecutive cycles
  MARGIN: PORTS + 3;      -- ports close below MARGIN free park entries
  DEPTH: 1 + MARGIN;      -- MSHRS_PER_BANK + MARGIN, with one MSHR
  WAIT_BOUND: PORTS;      -- w of a slot request: PORTS - 1 for round-robin, 1 for a bubble
  RESP_BOUND: 13;         -- cycles a latched responding work may wait
  WORK_BOUND: 13;         -- cycles other bank work may wait without progress

  -- Configuration
  HITS: true;             -- ports also send hits to the bank and to the peer
  X_LIMIT: 1;             -- requests to X that one port keeps outstanding
  PEER_WORK: false;       -- the peer has responding work of its own
  STARVATION: true;       -- count waits up to the bounds, else saturate at URGENT
  AGE_MAX: 14;            -- RESP_BOUND + 1 with STARVATION, else URGENT
  LATENCY: true;          -- count the wait of every slot request

  -- Rules under test. Each is true in the design, and false only to reproduce
  -- the counterexample that motivated it.
  RESERVATION: true;      -- urgent responding work reserves its port
  CLOSE_AT_FILL: true;    -- merging closes when the whole fill is in the buffer
  THROTTLE_NEXT: true;    -- throttle from the next-state park count

type
  PortId: 0 .. PORTS - 1;
  PortOrNone: 0 .. PORTS;           -- PORTS stands for none
  Kind: enum { K_NONE, K_PEER, K_H, K_XR, K_XW };
  Line: enum { L_X, L_Y };
  ParkPos: 0 .. DEPTH - 1;
  ParkCount: 0 .. DEPTH;
  Words: 0 .. WORDS;
  Gap: 0 .. GAP - 1;
  Age: 0 .. AGE_MAX;
  Wait: 0 .. WAIT_BOUND + 1;
  XCount: 0 .. X_LIMIT;
  SlotId: 0 .. SLOTS - 1;

  MshrState: enum { M_FREE, M_READ_OUT, M_WAIT_FILL, M_FILL, M_TAG_READ, M_TAG_READ_BUSY,
                    M_TAG_WRITE, M_TAG_WRITE_BUSY };
  Op: enum { T_NONE, T_SLOT, T_RETRY, T_ANSWER, T_TAG_READ, T_TAG_WRITE, T_OTHER };
  Candidate: enum { C_NONE, C_ANSWER, C_RETRY };
  Holder: enum { R_NONE, R_BANK, R_PEER };
  Outcome: enum { O_PARK, O_MERGE, O_HIT, O_ALLOC };

  Merge: record
    valid: boolean;
    port: PortId;
  end;

  ParkEntry: record
    port: PortId;
    kind: Kind;
  end;

var
  -- WEST COLUMN
  slot: array [PortId] of Kind;
  slotWait: array [PortId] of Wait;
  readyFlop: array [PortId] of boolean;
  xOut: array [PortId] of XCount;       -- requests to X accepted and not answered
  resv: array [PortId] of Holder;
  bankPointer: PortId;
  peerPointer: PortId;
  urgentSeen: boolean;                  -- single ready drop, without RESERVATION

  -- BANK PIPELINE
  bankSince: Gap;                       -- cycles since the last bubble, saturating
  tcOp: Op;
  tcPort: PortId;
  tcKind: Kind;
  tcEntry: ParkPos;
  daBusy: boolean;                      -- the op in DA uses the data macro
  throttle: boolean;

  -- BANK TABLES
  -- H is resident in another set. X and Y share one way of their set.
  wayValid: boolean;
  wayLine: Line;
  wayDirty: boolean;
  mState: MshrState;
  mLine: Line;
  mWords: Words;
  mClosed: boolean;
  mSlot: array [SlotId] of Merge;
  park: array [ParkPos] of ParkEntry;
  parkCount: ParkCount;

  -- BANK WORK
  candidate: Candidate;                 -- latched responding work (resp_want)
  candPort: PortId;
  candSlot: SlotId;
  candEntry: ParkPos;
  respAge: Age;
  workAge: Age;
  otherWant: boolean;                   -- lookup of Y waiting for an idle XQ cycle

  -- PEER BANK
  peerSince: Gap;
  peerWant: boolean;
  peerPort: PortId;
  peerLate: boolean;                    -- that work is urgent
  peerTc: PortOrNone;                   -- port of the op in the peer's TC
  peerTcSlot: boolean;                  -- that op is a slot request

-- TABLE LOOKUPS

function IsX(k: Kind): boolean;
begin
  return k = K_XR | k = K_XW;
end;

function ForBank(k: Kind): boolean;
begin
  return k = K_H | k = K_XR | k = K_XW;
end;

function MshrOnX(): boolean;
begin
  return mState != M_FREE & mLine = L_X;
end;

function HasFreeSlot(): boolean;
begin
  return exists s: SlotId do !mSlot[s].valid end;
end;

function AnyMerged(): boolean;
begin
  return exists s: SlotId do !isundefined(mSlot[s].valid) & mSlot[s].valid end;
end;

-- Only X is requested by the ports, so only the oldest entry can be ready.
function Ready(k: ParkPos): boolean;
begin
  return k = 0 & parkCount > 0 & !MshrOnX();
end;

function LookupOutcome(k: Kind; retry: boolean): Outcome;
begin
  if k = K_H then return O_HIT; end;
  if !retry & parkCount > 0 then return O_PARK; end;
  if MshrOnX() then
    if k = K_XR & !mClosed & HasFreeSlot() then return O_MERGE; end;
    return O_PARK;
  end;
  if wayValid & wayLine = L_X then return O_HIT; end;
  if mState = M_FREE then return O_ALLOC; end;
  return O_PARK;
end;

procedure ParkRemove(k: ParkPos);
begin
  for j: ParkPos do
    if j >= k & j + 1 < parkCount then park[j] := park[j + 1]; end;
  end;
  parkCount := parkCount - 1;
  undefine park[parkCount];
end;

procedure ParkAppend(p: PortId; k: Kind);
begin
  assert parkCount < DEPTH "park queue overflow";
  park[parkCount].port := p;
  park[parkCount].kind := k;
  parkCount := parkCount + 1;
end;

procedure Allocate(l: Line);
begin
  mLine := l;
  mClosed := false;
  for s: SlotId do
    mSlot[s].valid := false;
    undefine mSlot[s].port;
  end;
  if wayValid & wayDirty then
    mState := M_READ_OUT;
    mWords := WORDS;
  else
    mState := M_WAIT_FILL;
    undefine mWords;
    undefine wayLine;
    wayDirty := false;
  end;
  wayValid := false;
end;

procedure MergeInto(p: PortId);
var done: boolean;
begin
  done := false;
  for s: SlotId do
    if !done & !mSlot[s].valid then
      mSlot[s].valid := true;
      mSlot[s].port := p;
      done := true;
    end;
  end;
end;

function InstallReady(): boolean;
begin
  return (mState = M_TAG_READ & !AnyMerged()) | mState = M_TAG_WRITE;
end;

-- fill words, victim words and both tag install cycles
function PendingWork(): boolean;
begin
  return mState = M_READ_OUT | (mState = M_FILL & mWords > 0) | InstallReady();
end;

-- XQ ARBITRATION

function BankUrgent(): boolean;
begin
  return candidate != C_NONE & respAge >= URGENT;
end;

function PeerUrgent(): boolean;
begin
  return peerWant & peerLate;
end;

function BankBubble(): boolean;
var ask: boolean;
begin
  ask := PendingWork() & workAge >= URGENT;
  if RESERVATION then
    ask := ask | exists q: PortId do resv[q] = R_BANK & slot[q] = K_NONE end;
  else
    ask := ask | BankUrgent();
  end;
  return ask & bankSince = GAP - 1 & exists q: PortId do ForBank(slot[q]) end;
end;

function PeerBubble(): boolean;
var ask: boolean;
begin
  if RESERVATION then
    ask := exists q: PortId do resv[q] = R_PEER & slot[q] = K_NONE end;
  else
    ask := PeerUrgent();
  end;
  return ask & peerSince = GAP - 1 & exists q: PortId do slot[q] = K_PEER end;
end;

function BankGrant(): PortOrNone;
begin
  if BankBubble() then return PORTS; end;
  if ForBank(slot[bankPointer]) then return bankPointer; end;
  if ForBank(slot[1 - bankPointer]) then return 1 - bankPointer; end;
  return PORTS;
end;

function PeerGrant(): PortOrNone;
begin
  if PeerBubble() then return PORTS; end;
  if slot[peerPointer] = K_PEER then return peerPointer; end;
  if slot[1 - peerPointer] = K_PEER then return 1 - peerPointer; end;
  return PORTS;
end;

-- req_ready
function Accepts(q: PortId): boolean;
begin
  return readyFlop[q] & (slot[q] = K_NONE | BankGrant() = q | PeerGrant() = q);
end;

function Offered(q: PortId; k: Kind): boolean;
begin
  if k = K_NONE then return true; end;
  if !HITS & !IsX(k) then return false; end;
  if IsX(k) & xOut[q] >= X_LIMIT then return false; end;
  return Accepts(q);
end;

-- START STATE

startstate "reset"
begin
  for p: PortId do
    slot[p] := K_NONE;
    undefine slotWait[p];
    readyFlop[p] := true;
    xOut[p] := 0;
    resv[p] := R_NONE;
  end;
  bankPointer := 0;
  peerPointer := 0;
  urgentSeen := false;
  bankSince := GAP - 1;
  tcOp := T_NONE;
  undefine tcPort;
  undefine tcKind;
  undefine tcEntry;
  daBusy := false;
  throttle := false;
  wayValid := false;
  undefine wayLine;
  wayDirty := false;
  mState := M_FREE;
  undefine mLine;
  undefine mWords;
  undefine mClosed;
  undefine mSlot;
  undefine park;
  parkCount := 0;
  candidate := C_NONE;
  undefine candPort;
  undefine candSlot;
  undefine candEntry;
  undefine respAge;
  undefine workAge;
  otherWant := false;
  peerSince := GAP - 1;
  peerWant := false;
  undefine peerPort;
  undefine peerLate;
  peerTc := PORTS;
  peerTcSlot := false;
end;

-- EVENTS BETWEEN CLOCK EDGES

rule "fill arrives"
  mState = M_WAIT_FILL
==>
begin
  mState := M_FILL;
  mWords := WORDS;
  if CLOSE_AT_FILL then mClosed := true; end;
  workAge := 0;
end;

-- The peer's urgency is not timed, so its work may turn urgent in any cycle.
rule "peer work turns urgent"
  peerWant & !peerLate
==>
begin
  peerLate := true;
end;

-- A requester that is not modelled misses on Y, the other line of the set of X,
-- so that X is evicted and misses again. It takes idle XQ cycles only.
rule "other requester misses on Y"
  !otherWant & mState = M_FREE & !(wayValid & wayLine = L_Y)
==>
begin
  otherWant := true;
end;

-- ONE CORE CLOCK CYCLE

-- A request that the peer looks up may miss there and return later as the
-- peer's responding work (peerMiss).
ruleset in0: Kind; in1: Kind; peerMiss: boolean do
  rule "clock"
    (!peerMiss | (PEER_WORK & peerTcSlot & !peerWant))
    & Offered(0, in0) & Offered(1, in1)
  ==>
  var
    input: array [PortId] of Kind;
    granted: array [PortId] of boolean;
    bankBubble, peerBubble: boolean;
    bankGrant, peerGrant: PortOrNone;
    bankUrgent, peerUrgent, bankCan, peerCan, bankWins, bankIssue, peerIssue: boolean;
    urgentPort: PortId;
    nextOp: Op;
    nextPort: PortId;
    nextKind: Kind;
    nextEntry: ParkPos;
    nextPeerTc: PortOrNone;
    tagIssue, answerIssue: boolean;
    answerSlot: SlotId;
    bankResp: PortOrNone;
    nextDaBusy, progress, pending: boolean;
    k: Kind;
    nextResv: array [PortId] of Holder;
    nextThrottle: boolean;
    parkBefore: ParkCount;
  begin
    input[0] := in0;
    input[1] := in1;
    pending := PendingWork();
    parkBefore := parkCount;

    -- XQ: BUBBLES AND GRANTS
    bankUrgent := BankUrgent();
    peerUrgent := PeerUrgent();
    if bankUrgent then urgentPort := candPort; end;
    bankBubble := BankBubble();
    peerBubble := PeerBubble();
    bankGrant := BankGrant();
    peerGrant := PeerGrant();
    for q: PortId do
      granted[q] := bankGrant = q | peerGrant = q;
      if LATENCY & granted[q] then
        assert slotWait[q] <= WAIT_BOUND "hit latency bound";
      end;
    end;

    -- XQ: RESPONSE MASK
    -- Only one responding op of the bank is in XQ or TC at a time, so that XQ
    -- never picks a merge slot or park entry that TC is about to consume.
    bankCan := bankGrant = PORTS & candidate != C_NONE
             & tcOp != T_RETRY & tcOp != T_ANSWER & !granted[candPort];
    peerCan := peerGrant = PORTS & peerWant & !granted[peerPort];
    bankWins := true;
    if bankCan & peerCan & candPort = peerPort then
      if resv[candPort] = R_BANK then bankWins := true;
      elsif resv[candPort] = R_PEER then bankWins := false;
      else bankWins := bankUrgent & !peerUrgent;
      end;
    end;
    bankIssue := bankCan & bankWins;
    peerIssue := peerCan & !(bankIssue & candPort = peerPort);

    -- XQ: USE OF A FREE BANK CYCLE
    -- Urgent responding work first, then the tag install, then other
    -- responding work, then a lookup of the other requester.
    nextOp := T_NONE;
    undefine nextPort;
    undefine nextKind;
    undefine nextEntry;
    progress := false;
    tagIssue := false;
    answerIssue := false;
    if bankGrant != PORTS then
      nextOp := T_SLOT;
      nextPort := bankGrant;
      nextKind := slot[bankGrant];
    elsif bankIssue & bankUrgent then
      nextPort := candPort;
      if candidate = C_ANSWER then nextOp := T_ANSWER; else nextOp := T_RETRY; end;
    elsif InstallReady() then
      progress := true;
      tagIssue := true;
      if mState = M_TAG_READ then nextOp := T_TAG_READ; else nextOp := T_TAG_WRITE; end;
    elsif bankIssue then
      nextPort := candPort;
      if candidate = C_ANSWER then nextOp := T_ANSWER; else nextOp := T_RETRY; end;
    elsif otherWant then
      nextOp := T_OTHER;
      otherWant := false;
    end;
    if nextOp = T_ANSWER | nextOp = T_RETRY then
      if nextOp = T_ANSWER then
        answerIssue := true;
        answerSlot := candSlot;
      else
        nextEntry := candEntry;
      end;
      candidate := C_NONE;
      undefine candPort;
      undefine candSlot;
      undefine candEntry;
      undefine respAge;
    end;

    nextPeerTc := PORTS;
    if peerGrant != PORTS then
      nextPeerTc := peerGrant;
    elsif peerIssue then
      nextPeerTc := peerPort;
      peerWant := false;
      undefine peerPort;
      undefine peerLate;
    end;

    -- TC
    bankResp := PORTS;
    nextDaBusy := false;
    switch tcOp
    case T_SLOT, T_RETRY:
      if tcOp = T_SLOT then
        k := tcKind;
      else
        assert Ready(tcEntry) & park[tcEntry].port = tcPort "retry of an entry that is not ready";
        k := park[tcEntry].kind;
      end;
      switch LookupOutcome(k, tcOp = T_RETRY)
      case O_HIT:
        bankResp := tcPort;
        nextDaBusy := true;
        if k = K_XW then wayDirty := true; end;
        if tcOp = T_RETRY then ParkRemove(tcEntry); end;
      case O_MERGE:
        MergeInto(tcPort);
      case O_PARK:
        if tcOp = T_SLOT then
          ParkAppend(tcPort, k);
        else
          cover "ready retry finds the MSHR busy and stays parked" true;
        end;
      case O_ALLOC:
        Allocate(L_X);
        if k = K_XW then
          if tcOp = T_SLOT then ParkAppend(tcPort, k); end;
        else
          MergeInto(tcPort);
          if tcOp = T_RETRY then ParkRemove(tcEntry); end;
        end;
      end;
    case T_ANSWER:
      bankResp := tcPort;
    case T_OTHER:
      if mState = M_FREE then Allocate(L_Y); end;
    case T_TAG_READ:
      mState := M_TAG_WRITE;
    case T_TAG_WRITE:
      assert !AnyMerged() "merged read left in a retiring MSHR";
      wayValid := true;
      wayLine := mLine;
      wayDirty := false;
      mState := M_FREE;
      undefine mLine;
      undefine mWords;
      undefine mClosed;
      undefine mSlot;
    else
    end;

    -- XQ writes land after TC, which saw the flops of the cycle start
    if tagIssue then
      if mState = M_TAG_READ then
        mState := M_TAG_READ_BUSY;
        if !CLOSE_AT_FILL then mClosed := true; end;
      else
        mState := M_TAG_WRITE_BUSY;
      end;
    end;
    if answerIssue then
      mSlot[answerSlot].valid := false;
      undefine mSlot[answerSlot].port;
    end;

    -- EAST PORTS
    -- Every responding op loads its east register three cycles after its XQ
    -- cycle, so two ops that meet in TC would meet at the east port.
    if bankResp != PORTS then
      assert peerMiss | peerTc != bankResp "two responses at one east port";
      if tcOp != T_SLOT | tcKind != K_H then xOut[bankResp] := xOut[bankResp] - 1; end;
    end;

    -- DA: DATA MACRO CYCLES LEFT UNUSED BY THE LOOKUP
    if !daBusy then
      if mState = M_READ_OUT then
        progress := true;
        mWords := mWords - 1;
        if mWords = 0 then
          mState := M_WAIT_FILL;
          undefine mWords;
          undefine wayLine;
          wayDirty := false;
        end;
      elsif mState = M_FILL & mWords > 0 then
        progress := true;
        mWords := mWords - 1;
      end;
    end;

    if mState = M_FILL & mWords = 0 & candidate != C_ANSWER & !AnyMerged() then
      mState := M_TAG_READ;
    end;

    -- WAIT COUNTERS
    if pending & !progress then
      if workAge < AGE_MAX then workAge := workAge + 1; end;
      if STARVATION then assert workAge <= WORK_BOUND "bank work starved"; end;
    elsif PendingWork() then
      workAge := 0;
    else
      undefine workAge;
    end;
    if candidate != C_NONE then
      if respAge < AGE_MAX then respAge := respAge + 1; end;
      if STARVATION then assert respAge <= RESP_BOUND "responding work starved"; end;
    end;

    if peerMiss then
      peerWant := true;
      peerPort := peerTc;
      peerLate := false;
    end;

    -- NEXT RESPONDING WORK, FROM THE NEXT-STATE TABLES
    if candidate = C_NONE & nextOp != T_ANSWER & nextOp != T_RETRY then
      if mState = M_FILL | mState = M_TAG_READ then
        for s: SlotId do
          if candidate = C_NONE & mSlot[s].valid then
            candidate := C_ANSWER;
            candSlot := s;
            candPort := mSlot[s].port;
            respAge := 0;
          end;
        end;
      end;
      if candidate = C_NONE & Ready(0) then
        candidate := C_RETRY;
        candEntry := 0;
        candPort := park[0].port;
        respAge := 0;
      end;
    end;

    -- WEST COLUMN: RESERVATIONS
    -- A holder keeps its port until its own work is no longer urgent.
    for q: PortId do
      nextResv[q] := resv[q];
      if resv[q] = R_BANK & !(BankUrgent() & candPort = q) then nextResv[q] := R_NONE; end;
      if resv[q] = R_PEER & !(PeerUrgent() & peerPort = q) then nextResv[q] := R_NONE; end;
      if RESERVATION & nextResv[q] = R_NONE then
        if PeerUrgent() & peerPort = q then nextResv[q] := R_PEER;
        elsif BankUrgent() & candPort = q then nextResv[q] := R_BANK;
        end;
      end;
    end;

    -- WEST COLUMN: THROTTLE, READY AND SLOTS
    if THROTTLE_NEXT then
      nextThrottle := DEPTH - parkCount < MARGIN;
    else
      nextThrottle := DEPTH - parkBefore < MARGIN;
    end;

    for q: PortId do
      if readyFlop[q] & (slot[q] = K_NONE | granted[q]) & input[q] != K_NONE then
        slot[q] := input[q];
        if IsX(input[q]) then xOut[q] := xOut[q] + 1; end;
        if LATENCY then slotWait[q] := 0; end;
      elsif granted[q] then
        slot[q] := K_NONE;
        undefine slotWait[q];
      elsif slot[q] != K_NONE & LATENCY then
        slotWait[q] := slotWait[q] + 1;
      end;
    end;

    for q: PortId do
      if RESERVATION then
        readyFlop[q] := !throttle & nextResv[q] = R_NONE;
      else
        readyFlop[q] := !throttle & !(bankUrgent & urgentPort = q & !urgentSeen);
      end;
      resv[q] := nextResv[q];
    end;
    if !RESERVATION then urgentSeen := bankUrgent; end;
    throttle := nextThrottle;

    -- PIPELINE REGISTERS
    if bankGrant != PORTS then bankPointer := 1 - bankGrant; end;
    if peerGrant != PORTS then peerPointer := 1 - peerGrant; end;
    if bankBubble then bankSince := 0; elsif bankSince < GAP - 1 then bankSince := bankSince + 1; end;
    if peerBubble then peerSince := 0; elsif peerSince < GAP - 1 then peerSince := peerSince + 1; end;
    tcOp := nextOp;
    undefine tcPort;
    undefine tcKind;
    undefine tcEntry;
    if nextOp = T_SLOT | nextOp = T_RETRY | nextOp = T_ANSWER then tcPort := nextPort; end;
    if nextOp = T_SLOT then tcKind := nextKind; end;
    if nextOp = T_RETRY then tcEntry := nextEntry; end;
    daBusy := nextDaBusy;
    peerTc := nextPeerTc;
    peerTcSlot := peerGrant != PORTS;
  end;
end;

-- REACHED CASES

cover "park queue full"
  HITS | parkCount = DEPTH;

cover "responding work reserves its port"
  !HITS | exists q: PortId do resv[q] = R_BANK end;

cover "peer work reserves a port"
  !HITS | !PEER_WORK | exists q: PortId do resv[q] = R_PEER end;

cover "merged answer waits behind hits"
  !HITS | (candidate = C_ANSWER & respAge >= URGENT);

cover "forced bubble for bank work"
  !HITS | (PendingWork() & workAge >= URGENT & bankSince = 0);

cover "port reserved for a retry that the busy MSHR will turn back"
  !HITS | (candidate = C_RETRY & mState != M_FREE & mLine = L_Y & resv[candPort] = R_BANK);
