-- =============================================================================
-- cab_pipeline.m : cycle model of the tracker pipelines
-- =============================================================================

const
  ENTRY_COUNT   : 2;
  LINE_COUNT    : 2;
  REQUEST_LIMIT : 3;
  SNOOP_LIMIT   : 2;
  SLOT_COUNT    : 2;
  QUEUE_DEPTH   : 2;
  COPY_DEPTH    : 1;
  REUSE_DELAY   : 3;

  -- Retirements also clear their bit in a search result that is registered
  -- in the same cycle (R4 into R5, S1 into S2).
  CLEAR_INCOMING : true;

type
  EntryId   : 0..ENTRY_COUNT-1;
  EntryOpt  : 0..ENTRY_COUNT;
  LineId    : scalarset(LINE_COUNT);
  SlotId    : 0..SLOT_COUNT-1;
  QueueId   : 0..QUEUE_DEPTH-1;
  CopyId    : 0..COPY_DEPTH-1;
  Count     : 0..REQUEST_LIMIT;
  Cooldown  : 0..REUSE_DELAY;
  Transit   : 0..3;
  Vector    : array [EntryId] of boolean;

  Kind      : enum { READ, FULL_WRITE, PARTIAL_WRITE };
  IssueKind : enum { NO_ISSUE, ISSUE_READ, ISSUE_FULL, ISSUE_PARTIAL };
  ReqOpcode : enum { NO_REQ, RDCURR, RDOWN, ITOMWR, DIRTYEVICT };
  RspOpcode : enum { GO_E, GO_M, GO_WRITEPULL };
  SnpOpcode : enum { SNPINV, SNPCUR };  -- SnpData is decided as SnpInv
  SnpRsp    : enum { RSPIHITI, RSPVHITV, RSPIHITSE, RSPIFWDM, RSPVFWDV, DEFERRED };
  PeerState : enum { PEER_IDLE, PEER_SENT, PEER_DATA_FIRST, PEER_DATA_DUE };

  -- ---------------------------------------------------------------------------
  -- Tracker entry
  -- ---------------------------------------------------------------------------
  Entry : record
    valid          : boolean;
    cooldown       : Cooldown;
    line           : LineId;
    kind           : Kind;
    slot           : SlotId;
    req_pending    : boolean;
    owned          : boolean;
    granted_m      : boolean;
    data_owed      : boolean;
    merged         : boolean;
    modified       : boolean;
    evict_sent     : boolean;
    taken          : boolean;
    discard        : boolean;
    pulled         : boolean;
    pull_pending   : boolean;
    pull_done      : boolean;
    fwd_pending    : boolean;
    forwarded      : boolean;
    snoop_deferred : boolean;
    snoop_opcode   : SnpOpcode;
    counted        : boolean;
    copies         : Count;
    in_transit     : Transit;
  end;

  -- ---------------------------------------------------------------------------
  -- Pipeline registers
  -- ---------------------------------------------------------------------------
  LineStage : record
    valid : boolean;
    kind  : Kind;
    line  : LineId;
    slot  : SlotId;
    match : Vector;
  end;

  SnoopStage : record
    valid        : boolean;
    line         : LineId;
    opcode       : SnpOpcode;
    match        : Vector;
    replay       : boolean;
    replay_entry : EntryId;
  end;

  ResponseStage : record
    valid    : boolean;
    line     : LineId;
    response : SnpRsp;
  end;

  HostRspStage : record
    valid  : boolean;
    cqid   : EntryId;
    line   : LineId;
    opcode : RspOpcode;
  end;

  HostDataStage : record
    valid : boolean;
    cqid  : EntryId;
    line  : LineId;
  end;

  TransmitStage : record
    valid   : boolean;
    cqid    : EntryId;
    line    : LineId;
    slot    : SlotId;
    forward : boolean;
  end;

  CopyEntry : record
    valid : boolean;
    cqid  : EntryId;
    line  : LineId;
    slot  : SlotId;
    read  : boolean;
  end;

  HostRequest : record
    opcode    : ReqOpcode;
    line      : LineId;
    go_sent   : boolean;
    data_sent : boolean;
  end;

var
  entry     : array [EntryId] of Entry;
  slot_used : array [SlotId] of boolean;

  r3        : LineStage;
  r4        : LineStage;
  r5        : LineStage;

  s0        : array [QueueId] of SnoopStage;
  s1        : SnoopStage;
  s2        : SnoopStage;
  s3        : SnoopStage;
  s4        : ResponseStage;

  p         : array [0..2] of HostRspStage;
  d         : array [0..4] of HostDataStage;
  tx        : array [0..2] of TransmitStage;
  copy      : array [CopyId] of CopyEntry;

  host      : array [EntryId] of HostRequest;
  host_pull : array [EntryId] of boolean;
  peer      : array [LineId] of PeerState;

  issued    : Count;
  completed : Count;
  snoops    : 0..SNOOP_LIMIT;

  phase        : 0..3;
  input_issue  : IssueKind;
  input_line   : LineId;
  input_rsp    : EntryOpt;
  input_rsp_m  : boolean;
  input_snoop  : boolean;
  input_opcode : SnpOpcode;
  input_target : LineId;

-- =============================================================================
-- Helpers
-- =============================================================================

function FirstBit(v: Vector): EntryOpt;
var first: EntryOpt;
begin
  first := ENTRY_COUNT;
  for e: EntryId do
    if first = ENTRY_COUNT & v[e] then
      first := e;
    endif;
  endfor;
  return first;
end;

function Search(l: LineId): Vector;
var v: Vector;
begin
  for e: EntryId do
    v[e] := entry[e].valid & entry[e].line = l;
  endfor;
  return v;
end;

-- A copy is served only until the GO_WritePull, after which the host can
-- order a newer write to the line.
function Complete(x: Entry): boolean;
begin
  return x.valid & !x.pulled
         & (x.kind = FULL_WRITE
            | (x.kind = PARTIAL_WRITE & x.modified & !x.taken));
end;

-- Snoop decision table, the same as in the message model
function Decide(x: Entry; found: boolean; opcode: SnpOpcode): SnpRsp;
begin
  if !found then
    return RSPIHITI;
  elsif x.kind != PARTIAL_WRITE | !x.owned | x.taken then
    return RSPIHITI;
  elsif !x.merged & !x.granted_m then
    return (opcode = SNPCUR ? RSPVHITV : RSPIHITSE);
  elsif !x.merged then
    return DEFERRED;
  elsif x.pulled then
    return RSPIHITI;
  else
    return (opcode = SNPCUR ? RSPVFWDV : RSPIFWDM);
  endif;
end;

function S3Entry(): EntryOpt;
begin
  if !s3.valid then
    return ENTRY_COUNT;
  elsif s3.replay then
    return s3.replay_entry;
  else
    return FirstBit(s3.match);
  endif;
end;

function Unanswered(l: LineId): boolean;
begin
  return peer[l] = PEER_SENT | peer[l] = PEER_DATA_FIRST;
end;

function DataAheadOfGo(l: LineId): boolean;
begin
  return exists e: EntryId do
           host[e].opcode = RDOWN & host[e].line = l
           & host[e].data_sent & !host[e].go_sent
         endexists;
end;

-- R5 completes when it allocates or is served by a copy.
function R5Completes(): boolean;
var e: EntryOpt;
begin
  if !r5.valid then
    return false;
  endif;
  e := FirstBit(r5.match);
  if e != ENTRY_COUNT then
    return r5.kind = READ & entry[e].valid & entry[e].kind != READ & Complete(entry[e])
           & entry[e].line = r5.line & !copy[COPY_DEPTH-1].valid;
  endif;
  return exists a: EntryId do !entry[a].valid & entry[a].cooldown = 0 endexists;
end;

function R5Stalls(): boolean;
begin
  return r5.valid & !R5Completes();
end;

function FreeSlot(): boolean;
begin
  return exists s: SlotId do !slot_used[s] endexists;
end;

function MergeInD4(): boolean;
begin
  return d[4].valid & entry[d[4].cqid].valid & entry[d[4].cqid].kind = PARTIAL_WRITE
         & !entry[d[4].cqid].discard;
end;

function ReadDataInD4(): boolean;
begin
  return d[4].valid & entry[d[4].cqid].valid & entry[d[4].cqid].kind = READ;
end;

function Drained(): boolean;
begin
  return completed = issued
         & !r3.valid & !r4.valid & !r5.valid
         & !s0[0].valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid
         & !copy[0].valid
         & (forall e: EntryId do
              !entry[e].valid & host[e].opcode = NO_REQ & !host_pull[e]
            endforall)
         & (forall i: 0..2 do !p[i].valid & !tx[i].valid endforall)
         & (forall i: 0..4 do !d[i].valid endforall)
         & (forall l: LineId do peer[l] = PEER_IDLE endforall);
end;

-- The host still has a message that it may send.
function HostCanAnswer(): boolean;
begin
  return exists e: EntryId do
           (host[e].opcode = RDCURR)
           | (host[e].opcode = RDOWN & !host[e].go_sent & !Unanswered(host[e].line))
           | (host[e].opcode = RDOWN & !host[e].data_sent
              & (host[e].go_sent | !Unanswered(host[e].line)))
           | ((host[e].opcode = ITOMWR | host[e].opcode = DIRTYEVICT)
              & !Unanswered(host[e].line))
         endexists;
end;

procedure ClearEntry(var x: Entry);
begin
  undefine x;
  x.valid := false;
  x.cooldown := 0;
end;

procedure ClearLineStage(var x: LineStage);
begin
  undefine x;
  x.valid := false;
end;

procedure ClearSnoopStage(var x: SnoopStage);
begin
  undefine x;
  x.valid := false;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  for e: EntryId do
    ClearEntry(entry[e]);
    undefine host[e];
    host[e].opcode := NO_REQ;
    host_pull[e] := false;
  endfor;
  for s: SlotId do
    slot_used[s] := false;
  endfor;
  ClearLineStage(r3);
  ClearLineStage(r4);
  ClearLineStage(r5);
  for q: QueueId do
    ClearSnoopStage(s0[q]);
  endfor;
  for q: CopyId do
    undefine copy[q];
    copy[q].valid := false;
  endfor;
  ClearSnoopStage(s1);
  ClearSnoopStage(s2);
  ClearSnoopStage(s3);
  undefine s4;
  s4.valid := false;
  for i: 0..2 do
    undefine p[i];
    p[i].valid := false;
    undefine tx[i];
    tx[i].valid := false;
  endfor;
  for i: 0..4 do
    undefine d[i];
    d[i].valid := false;
  endfor;
  for l: LineId do
    peer[l] := PEER_IDLE;
  endfor;
  issued := 0;
  completed := 0;
  snoops := 0;
  phase := 0;
  undefine input_issue;
  undefine input_line;
  undefine input_rsp;
  undefine input_rsp_m;
  undefine input_snoop;
  undefine input_opcode;
  undefine input_target;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Each cycle takes an AXI line, an H2D Rsp and an H2D Req in three steps
-- before the clock edge. The edge itself takes the H2D Data and the D2H Rsp
-- credit.
rule "no AXI input"
  phase = 0
==>
begin
  input_issue := NO_ISSUE;
  phase := 1;
end;

ruleset issue: IssueKind; issue_line: LineId do
  rule "AXI input"
    phase = 0 & issue != NO_ISSUE
    & issued < REQUEST_LIMIT & !R5Stalls()
    & (issue = ISSUE_READ | (FreeSlot() & !MergeInD4()))
  ==>
  begin
    input_issue := issue;
    input_line := issue_line;
    phase := 1;
  end;
end;

ruleset rsp_to: EntryOpt; rsp_m: boolean do
  rule "H2D Rsp input"
    phase = 1
    & (rsp_to != ENTRY_COUNT | !rsp_m)
    & (rsp_to = ENTRY_COUNT
       | (host[rsp_to].opcode = RDOWN & !host[rsp_to].go_sent
          & !Unanswered(host[rsp_to].line))
       | ((host[rsp_to].opcode = ITOMWR | host[rsp_to].opcode = DIRTYEVICT)
          & !Unanswered(host[rsp_to].line) & !rsp_m))
  ==>
  begin
    input_rsp := rsp_to;
    input_rsp_m := rsp_m;
    phase := 2;
  end;
end;

rule "no H2D Req input"
  phase = 2
==>
begin
  input_snoop := false;
  phase := 3;
end;

ruleset snoop_line: LineId; snoop_opcode: SnpOpcode do
  rule "H2D Req input"
    phase = 2 & snoops < SNOOP_LIMIT & peer[snoop_line] = PEER_IDLE
    & !DataAheadOfGo(snoop_line)
  ==>
  begin
    input_snoop := true;
    input_target := snoop_line;
    input_opcode := snoop_opcode;
    phase := 3;
  end;
end;

-- H2D Req never falls between the data and the GO of a RdOwn.
ruleset data_to: EntryOpt; rsp_credit: boolean do
rule "clock"
  phase = 3
  & (rsp_credit | s3.valid)
  & (data_to = ENTRY_COUNT
     | host[data_to].opcode = RDCURR
     | (host[data_to].opcode = RDOWN & !host[data_to].data_sent
        & (host[data_to].go_sent | !Unanswered(host[data_to].line))))
  & !(input_snoop & data_to != ENTRY_COUNT & host[data_to].opcode = RDOWN
      & host[data_to].line = input_target & !host[data_to].go_sent
      & input_rsp != data_to)
==>
var
  next       : array [EntryId] of Entry;
  retired    : Vector;
  completions: Count;
  s3_entry   : EntryOpt;
  s3_hold    : boolean;
  request_to : EntryOpt;
  data_from  : EntryOpt;
  data_fwd   : boolean;
  allocated  : EntryOpt;
  r5_done    : boolean;
  r5_ready   : boolean;
  issue_slot : SlotId;
  e          : EntryOpt;
  response   : SnpRsp;
  reference  : SnpRsp;
  truth      : EntryOpt;
  found      : boolean;
  replay     : EntryOpt;
  s3_free    : boolean;
  s2_moves   : boolean;
  s1_moves   : boolean;
  l          : LineId;
  new_s3     : SnoopStage;
  new_s2     : SnoopStage;
  new_s4     : ResponseStage;
  new_host   : array [EntryId] of HostRequest;
  new_pull   : array [EntryId] of boolean;
  new_peer   : array [LineId] of PeerState;
  new_p0     : HostRspStage;
  new_d0     : HostDataStage;
  new_tx0    : TransmitStage;
  quiet      : boolean;
  old_entry  : array [EntryId] of Entry;
  old_slots  : array [SlotId] of boolean;
  old_lines  : array [3..5] of LineStage;
  old_queue  : array [QueueId] of SnoopStage;
  old_snoops : array [1..3] of SnoopStage;
  old_s4     : ResponseStage;
  old_p      : array [0..2] of HostRspStage;
  old_d      : array [0..4] of HostDataStage;
  old_tx     : array [0..2] of TransmitStage;
  old_copy   : array [CopyId] of CopyEntry;
  old_host   : array [EntryId] of HostRequest;
  old_pull   : array [EntryId] of boolean;
  old_peer   : array [LineId] of PeerState;
begin
  -- Progress check. A quiet cycle with a credit and nothing left for the
  -- host to send must change something until the bridge has drained.
  quiet := input_issue = NO_ISSUE & input_rsp = ENTRY_COUNT & !input_snoop
           & data_to = ENTRY_COUNT & rsp_credit & !HostCanAnswer() & !Drained();
  old_entry := entry;
  old_slots := slot_used;
  old_lines[3] := r3;
  old_lines[4] := r4;
  old_lines[5] := r5;
  old_queue := s0;
  old_snoops[1] := s1;
  old_snoops[2] := s2;
  old_snoops[3] := s3;
  old_s4 := s4;
  old_p := p;
  old_d := d;
  old_tx := tx;
  old_copy := copy;
  old_host := host;
  old_pull := host_pull;
  old_peer := peer;

  next := entry;
  new_host := host;
  new_pull := host_pull;
  new_peer := peer;
  completions := 0;
  for i: EntryId do
    retired[i] := false;
  endfor;
  undefine new_s4;
  new_s4.valid := false;
  undefine new_p0;
  new_p0.valid := false;
  undefine new_d0;
  new_d0.valid := false;
  undefine new_tx0;
  new_tx0.valid := false;

  -- decisions taken on the state at the start of the cycle
  r5_ready := R5Completes();
  found := false;
  for s: SlotId do
    if !found & !slot_used[s] then
      found := true;
      issue_slot := s;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- S3 hold
  -- ---------------------------------------------------------------------------
  s3_entry := S3Entry();
  s3_hold := s3.valid
             & (!rsp_credit
                | (s3_entry != ENTRY_COUNT
                   & ((p[2].valid & p[2].cqid = s3_entry)
                      | (d[4].valid & d[4].cqid = s3_entry))));

  -- ---------------------------------------------------------------------------
  -- D2H Req selection, never the entry in S3
  -- ---------------------------------------------------------------------------
  request_to := ENTRY_COUNT;
  for i: EntryId do
    if request_to = ENTRY_COUNT & entry[i].valid & entry[i].req_pending
       & !(s3.valid & s3_entry = i) then
      request_to := i;
    endif;
  endfor;
  if request_to != ENTRY_COUNT then
    e := request_to;
    assert host[e].opcode = NO_REQ "two requests outstanding on one CQID";
    next[e].req_pending := false;
    new_host[e].line := entry[e].line;
    new_host[e].go_sent := false;
    new_host[e].data_sent := false;
    switch entry[e].kind
    case READ:
      new_host[e].opcode := RDCURR;
    case FULL_WRITE:
      new_host[e].opcode := ITOMWR;
    case PARTIAL_WRITE:
      if entry[e].modified then
        new_host[e].opcode := DIRTYEVICT;
        next[e].evict_sent := true;
      else
        new_host[e].opcode := RDOWN;
        next[e].data_owed := true;
      endif;
    endswitch;
  endif;

  -- ---------------------------------------------------------------------------
  -- Host receive events, P2 and D4
  -- ---------------------------------------------------------------------------
  if p[2].valid then
    e := p[2].cqid;
    assert entry[e].valid "H2D Rsp event for a free entry";
    assert entry[e].line = p[2].line "H2D Rsp event for another line";
    if p[2].opcode = GO_WRITEPULL then
      assert (entry[e].kind = FULL_WRITE | (entry[e].kind = PARTIAL_WRITE & entry[e].evict_sent))
             & !entry[e].req_pending & !entry[e].pulled "unexpected GO_WritePull";
      next[e].pulled := true;
      next[e].pull_pending := true;
      if entry[e].kind = FULL_WRITE then
        assert !entry[e].counted "write completion counted twice";
        next[e].counted := true;
        completions := completions + 1;
      endif;
    else
      assert entry[e].kind = PARTIAL_WRITE & !entry[e].req_pending & !entry[e].owned
             & !entry[e].taken & !entry[e].modified & !entry[e].evict_sent "unexpected GO";
      next[e].owned := true;
      next[e].granted_m := (p[2].opcode = GO_M);
    endif;
  endif;

  if d[4].valid then
    e := d[4].cqid;
    assert entry[e].valid "H2D Data event for a free entry";
    assert entry[e].line = d[4].line "H2D Data event for another line";
    switch entry[e].kind
    case READ:
      assert !entry[e].req_pending "read data before RdCurr";
      completions := completions + 1;
      retired[e] := true;
    case PARTIAL_WRITE:
      assert entry[e].data_owed "unexpected RdOwn data";
      next[e].data_owed := false;
      if entry[e].discard then
        next[e].discard := false;
        next[e].taken := false;
        next[e].req_pending := true;
      else
        next[e].merged := true;
      endif;
    case FULL_WRITE:
      error "H2D Data event for a full-line write";
    endswitch;
  endif;

  -- owned and merged in this cycle
  for i: EntryId do
    if next[i].valid & next[i].kind = PARTIAL_WRITE & next[i].owned & next[i].merged
       & !next[i].modified then
      next[i].modified := true;
      next[i].req_pending := true;
      assert !next[i].counted "write completion counted twice";
      next[i].counted := true;
      completions := completions + 1;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- S3 decision
  -- ---------------------------------------------------------------------------
  if s3.valid & !s3_hold then
    e := s3_entry;
    found := e != ENTRY_COUNT;
    if found then
      found := entry[e].valid;
    endif;
    if found then
      assert entry[e].line = s3.line "snoop decided on another line's entry";
      if s3.replay then
        assert entry[e].modified "deferred snoop replayed before the merge";
      endif;
      response := Decide(entry[e], true, s3.opcode);
    else
      response := RSPIHITI;
    endif;

    truth := ENTRY_COUNT;
    for i: EntryId do
      if entry[i].valid & entry[i].line = s3.line then
        truth := i;
      endif;
    endfor;
    if truth = ENTRY_COUNT then
      reference := RSPIHITI;
    else
      reference := Decide(entry[truth], true, s3.opcode);
    endif;
    assert response = reference "snoop decision differs from the table";

    switch response
    case RSPIHITSE:
      next[e].owned := false;
      undefine next[e].granted_m;
      next[e].taken := true;
      next[e].discard := true;
    case DEFERRED:
      assert !entry[e].snoop_deferred "second deferred snoop on one entry";
      next[e].snoop_deferred := true;
      next[e].snoop_opcode := s3.opcode;
    case RSPIFWDM:
      next[e].fwd_pending := true;
      next[e].taken := true;
      if !entry[e].evict_sent then
        next[e].req_pending := false;
      endif;
    case RSPVFWDV:
      next[e].fwd_pending := true;
    else
    endswitch;

    if response != DEFERRED then
      new_s4.valid := true;
      new_s4.line := s3.line;
      new_s4.response := response;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- D2H Data selection, forwards first
  -- ---------------------------------------------------------------------------
  data_from := ENTRY_COUNT;
  data_fwd := false;
  for i: EntryId do
    if data_from = ENTRY_COUNT & entry[i].valid & entry[i].fwd_pending then
      data_from := i;
      data_fwd := true;
    endif;
  endfor;
  for i: EntryId do
    if data_from = ENTRY_COUNT & entry[i].valid & entry[i].pull_pending then
      data_from := i;
    endif;
  endfor;
  if data_from != ENTRY_COUNT then
    e := data_from;
    if data_fwd then
      next[e].fwd_pending := false;
    else
      next[e].pull_pending := false;
    endif;
    next[e].in_transit := next[e].in_transit + 1;
    new_tx0.valid := true;
    new_tx0.cqid := e;
    new_tx0.line := entry[e].line;
    new_tx0.slot := entry[e].slot;
    new_tx0.forward := data_fwd;
  endif;

  -- merge-buffer read two cycles before the pins
  if tx[0].valid then
    e := tx[0].cqid;
    assert entry[e].valid & entry[e].line = tx[0].line & entry[e].slot = tx[0].slot
           & slot_used[tx[0].slot] "D2H Data read from a reused slot";
  endif;

  -- data at the pins
  if tx[2].valid then
    e := tx[2].cqid;
    next[e].in_transit := next[e].in_transit - 1;
    l := tx[2].line;
    if tx[2].forward then
      next[e].forwarded := true;
      switch peer[l]
      case PEER_SENT:
        new_peer[l] := PEER_DATA_FIRST;
      case PEER_DATA_DUE:
        new_peer[l] := PEER_IDLE;
      else
        error "forward data without a snoop";
      endswitch;
    else
      next[e].pull_done := true;
      assert host_pull[e] "pull data without a GO_WritePull";
      new_pull[e] := false;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Merge-buffer copies
  -- ---------------------------------------------------------------------------
  if copy[0].valid then
    e := copy[0].cqid;
    if !copy[0].read then
      if !tx[0].valid then
        assert entry[e].valid & entry[e].line = copy[0].line & entry[e].slot = copy[0].slot
               & slot_used[copy[0].slot] "copy read from a reused slot";
        assert next[e].copies > 0 "copy count underflow";
        next[e].copies := next[e].copies - 1;
        copy[0].read := true;
      endif;
    elsif !ReadDataInD4() then
      completions := completions + 1;
      for q: CopyId do
        if q < COPY_DEPTH - 1 then
          copy[q] := copy[q + 1];
        endif;
      endfor;
      undefine copy[COPY_DEPTH - 1];
      copy[COPY_DEPTH - 1].valid := false;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- R5 allocate, copy or stall
  -- ---------------------------------------------------------------------------
  r5_done := false;
  allocated := ENTRY_COUNT;
  if r5.valid then
    for i: EntryId do
      if r5.match[i] & entry[i].valid then
        assert entry[i].line = r5.line "request matched another line's entry";
      endif;
    endfor;
    e := FirstBit(r5.match);
    if e != ENTRY_COUNT then
      if r5_ready then
        next[e].copies := next[e].copies + 1;
        for q: CopyId do
          if !r5_done & !copy[q].valid then
            copy[q].valid := true;
            copy[q].cqid := e;
            copy[q].line := r5.line;
            copy[q].slot := entry[e].slot;
            copy[q].read := false;
            r5_done := true;
          endif;
        endfor;
        assert r5_done "copy queue overflow";
      endif;
    else
      for i: EntryId do
        if allocated = ENTRY_COUNT & !entry[i].valid & entry[i].cooldown = 0 then
          allocated := i;
        endif;
      endfor;
      if allocated != ENTRY_COUNT then
        r5_done := true;
        e := allocated;
        next[e].valid := true;
        next[e].line := r5.line;
        next[e].kind := r5.kind;
        if r5.kind != READ then
          next[e].slot := r5.slot;
        endif;
        next[e].req_pending := true;
        next[e].owned := false;
        next[e].data_owed := false;
        next[e].merged := false;
        next[e].modified := false;
        next[e].evict_sent := false;
        next[e].taken := false;
        next[e].discard := false;
        next[e].pulled := false;
        next[e].pull_pending := false;
        next[e].pull_done := false;
        next[e].fwd_pending := false;
        next[e].forwarded := false;
        next[e].snoop_deferred := false;
        next[e].counted := false;
        next[e].copies := 0;
        next[e].in_transit := 0;
      endif;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Retirement
  -- ---------------------------------------------------------------------------
  for i: EntryId do
    if next[i].valid & !retired[i] & next[i].kind != READ
       & next[i].copies = 0 & !next[i].fwd_pending & next[i].in_transit = 0
       & (next[i].pull_done
          | (next[i].kind = PARTIAL_WRITE & next[i].modified & next[i].taken
             & !next[i].evict_sent & next[i].forwarded)) then
      retired[i] := true;
    endif;
  endfor;

  for i: EntryId do
    if retired[i] then
      assert new_host[i].opcode = NO_REQ & !(input_rsp = i) & !(data_to = i)
             & !(p[0].valid & p[0].cqid = i) & !(p[1].valid & p[1].cqid = i)
             & !(d[0].valid & d[0].cqid = i) & !(d[1].valid & d[1].cqid = i)
             & !(d[2].valid & d[2].cqid = i) & !(d[3].valid & d[3].cqid = i)
             "entry retired while the host can still name its CQID";
      assert !next[i].snoop_deferred & next[i].copies = 0 "entry retired with work pending";
      assert next[i].kind = READ | next[i].counted "write retired without its completion";
      if next[i].kind != READ then
        slot_used[next[i].slot] := false;
      endif;
      ClearEntry(next[i]);
      next[i].cooldown := REUSE_DELAY - 1;
    elsif !entry[i].valid & entry[i].cooldown > 0 then
      next[i].cooldown := entry[i].cooldown - 1;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- Request path registers
  -- ---------------------------------------------------------------------------
  if r5.valid & !r5_done then
    for i: EntryId do
      if retired[i] then
        r5.match[i] := false;
      endif;
    endfor;
  else
    if r4.valid then
      r5 := r4;
      r5.match := Search(r4.line);
      if allocated != ENTRY_COUNT & r4.line = next[allocated].line then
        r5.match[allocated] := true;
      endif;
      if CLEAR_INCOMING then
        for i: EntryId do
          if retired[i] then
            r5.match[i] := false;
          endif;
        endfor;
      endif;
    else
      ClearLineStage(r5);
    endif;
    r4 := r3;
    ClearLineStage(r3);
    if input_issue != NO_ISSUE then
      r3.valid := true;
      r3.line := input_line;
      switch input_issue
      case ISSUE_READ:
        r3.kind := READ;
      case ISSUE_FULL:
        r3.kind := FULL_WRITE;
      case ISSUE_PARTIAL:
        r3.kind := PARTIAL_WRITE;
      else
      endswitch;
      if input_issue != ISSUE_READ then
        slot_used[issue_slot] := true;
        r3.slot := issue_slot;
      endif;
      issued := issued + 1;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Snoop pipeline registers
  -- ---------------------------------------------------------------------------
  for i: EntryId do
    if retired[i] & s3.valid & !s3.replay then
      s3.match[i] := false;
    endif;
    if retired[i] & s2.valid then
      s2.match[i] := false;
    endif;
  endfor;

  -- A deferred snoop goes back into S3 ahead of S2 once its line is modified.
  s3_free := !s3.valid | !s3_hold;
  replay := ENTRY_COUNT;
  for i: EntryId do
    if replay = ENTRY_COUNT & next[i].valid & next[i].snoop_deferred & next[i].modified then
      replay := i;
    endif;
  endfor;

  s2_moves := false;
  if s3_free then
    if replay != ENTRY_COUNT then
      new_s3.valid := true;
      new_s3.line := next[replay].line;
      new_s3.opcode := next[replay].snoop_opcode;
      undefine new_s3.match;
      new_s3.replay := true;
      new_s3.replay_entry := replay;
      next[replay].snoop_deferred := false;
      undefine next[replay].snoop_opcode;
    elsif s2.valid then
      new_s3 := s2;
      s2_moves := true;
    else
      ClearSnoopStage(new_s3);
    endif;
    s3 := new_s3;
  endif;

  s1_moves := false;
  if !s2.valid | s2_moves then
    if s1.valid then
      new_s2 := s1;
      new_s2.match := Search(s1.line);
      if CLEAR_INCOMING then
        for i: EntryId do
          if retired[i] then
            new_s2.match[i] := false;
          endif;
        endfor;
      endif;
      s1_moves := true;
    else
      ClearSnoopStage(new_s2);
    endif;
    s2 := new_s2;
  endif;

  if !s1.valid | s1_moves then
    s1 := s0[0];
    for q: QueueId do
      if q < QUEUE_DEPTH - 1 then
        s0[q] := s0[q + 1];
      endif;
    endfor;
    ClearSnoopStage(s0[QUEUE_DEPTH - 1]);
  endif;

  -- ---------------------------------------------------------------------------
  -- Host
  -- ---------------------------------------------------------------------------
  if s4.valid then
    l := s4.line;
    switch peer[l]
    case PEER_SENT:
      if s4.response = RSPIFWDM | s4.response = RSPVFWDV then
        new_peer[l] := PEER_DATA_DUE;
      else
        new_peer[l] := PEER_IDLE;
      endif;
    case PEER_DATA_FIRST:
      assert s4.response = RSPIFWDM | s4.response = RSPVFWDV "forward data without a forward response";
      new_peer[l] := PEER_IDLE;
    else
      error "snoop response without a snoop";
    endswitch;
  endif;
  s4 := new_s4;

  if input_rsp != ENTRY_COUNT then
    e := input_rsp;
    new_p0.valid := true;
    new_p0.cqid := e;
    new_p0.line := host[e].line;
    if host[e].opcode = RDOWN then
      new_p0.opcode := (input_rsp_m ? GO_M : GO_E);
      new_host[e].go_sent := true;
      if host[e].data_sent | data_to = e then
        undefine new_host[e];
        new_host[e].opcode := NO_REQ;
      endif;
    else
      new_p0.opcode := GO_WRITEPULL;
      new_pull[e] := true;
      undefine new_host[e];
      new_host[e].opcode := NO_REQ;
    endif;
  endif;

  if data_to != ENTRY_COUNT then
    e := data_to;
    new_d0.valid := true;
    new_d0.cqid := e;
    new_d0.line := host[e].line;
    if host[e].opcode = RDOWN & !(host[e].go_sent | input_rsp = e) then
      new_host[e].data_sent := true;
    else
      undefine new_host[e];
      new_host[e].opcode := NO_REQ;
    endif;
  endif;

  if input_snoop then
    found := false;
    for q: QueueId do
      if !found & !s0[q].valid then
        found := true;
        s0[q].valid := true;
        s0[q].line := input_target;
        s0[q].opcode := input_opcode;
        s0[q].replay := false;
      endif;
    endfor;
    assert found "snoop queue overflow";
    new_peer[input_target] := PEER_SENT;
    snoops := snoops + 1;
  endif;

  -- ---------------------------------------------------------------------------
  -- Host receive and transmit pipeline registers
  -- ---------------------------------------------------------------------------
  p[2] := p[1];
  p[1] := p[0];
  p[0] := new_p0;
  for i: 0..3 do
    d[4 - i] := d[3 - i];
  endfor;
  d[0] := new_d0;
  tx[2] := tx[1];
  tx[1] := tx[0];
  tx[0] := new_tx0;

  entry := next;
  host := new_host;
  host_pull := new_pull;
  peer := new_peer;
  completed := completed + completions;

  if quiet then
    assert !(entry = old_entry & slot_used = old_slots
             & r3 = old_lines[3] & r4 = old_lines[4] & r5 = old_lines[5]
             & s0 = old_queue & s1 = old_snoops[1] & s2 = old_snoops[2]
             & s3 = old_snoops[3] & s4 = old_s4 & p = old_p & d = old_d
             & tx = old_tx & copy = old_copy & host = old_host
             & host_pull = old_pull & peer = old_peer)
           "no progress with nothing left to arrive";
  endif;

  phase := 0;
  undefine input_issue;
  undefine input_line;
  undefine input_rsp;
  undefine input_rsp_m;
  undefine input_snoop;
  undefine input_opcode;
  undefine input_target;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one entry per line"
  forall a: EntryId do forall b: EntryId do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "search results name live entries"
  forall i: EntryId do
    ((r5.valid & r5.match[i]) -> entry[i].valid)
    & ((s2.valid & s2.match[i]) -> entry[i].valid)
    & ((s3.valid & !s3.replay & s3.match[i]) -> entry[i].valid)
  endforall;

invariant "entry state is consistent"
  forall e: EntryId do
    (entry[e].valid & entry[e].kind = PARTIAL_WRITE)
      -> ((entry[e].discard -> entry[e].data_owed & entry[e].taken & !entry[e].owned
                               & !entry[e].merged)
          & (entry[e].modified -> entry[e].merged & entry[e].counted)
          & (entry[e].counted -> entry[e].modified)
          & (entry[e].snoop_deferred -> entry[e].owned & entry[e].granted_m)
          & (entry[e].fwd_pending -> entry[e].modified)
          & (entry[e].evict_sent -> entry[e].modified)
          & (entry[e].pulled -> entry[e].evict_sent))
  endforall;

