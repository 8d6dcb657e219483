-- =============================================================================
-- cab_messages.m : CXL.cache message model of the request tracker
-- =============================================================================

const
  ENTRY_COUNT   : 2;
  LINE_COUNT    : 2;
  REQUEST_LIMIT : 3;
  PEER_LIMIT    : 2;
  PULL_SLOTS    : 3;

  -- Host rule on RdOwn data sent ahead of its GO. Set false to run with the
  -- four conflict rules alone, which loses a peer write.
  DATA_RULE     : true;

type
  EntryId      : 0..ENTRY_COUNT-1;
  LineId       : scalarset(LINE_COUNT);
  RequestId    : 0..REQUEST_LIMIT-1;
  RequestCount : 0..REQUEST_LIMIT;
  PeerCount    : 0..PEER_LIMIT;
  PullId       : 0..PULL_SLOTS-1;
  Tag          : 0..REQUEST_LIMIT+PEER_LIMIT;

  -- Byte 0 stands for the bytes under the AXI strobes of a partial write,
  -- byte 1 for the bytes merged from the host.
  ByteId : 0..1;

  LineValue : record
    bytes  : array [ByteId] of Tag;
    poison : boolean;
  end;

  Kind      : enum { READ, FULL_WRITE, PARTIAL_WRITE };
  ReqOpcode : enum { RDCURR, RDOWN, ITOMWR, DIRTYEVICT };
  GoOpcode  : enum { GO_E, GO_M, GO_ERR };
  RspOpcode : enum { RSP_GO_E, RSP_GO_M, RSP_GO_ERR, RSP_GO_WRITEPULL,
                     RSP_GO_ERR_WRITEPULL };
  SnpOpcode : enum { SNPINV, SNPDATA, SNPCUR };
  SnpRsp    : enum { RSPIHITI, RSPVHITV, RSPIHITSE, RSPIFWDM, RSPVFWDV };

  -- ---------------------------------------------------------------------------
  -- Tracker entry
  -- ---------------------------------------------------------------------------
  Entry : record
    valid          : boolean;
    line           : LineId;
    kind           : Kind;
    request        : RequestId;
    req_pending    : boolean;
    owned          : boolean;
    granted_m      : boolean;
    data_owed      : boolean;
    merged         : boolean;
    modified       : boolean;
    evict_sent     : boolean;
    taken          : boolean;
    discard        : boolean;
    pull_pending   : boolean;
    pull_uqid      : PullId;
    pull_done      : boolean;
    fwd_pending    : boolean;
    snoop_deferred : boolean;
    snoop_opcode   : SnpOpcode;
    failed         : boolean;
    copies         : RequestCount;
    data           : LineValue;
  end;

  -- ---------------------------------------------------------------------------
  -- Channels
  -- ---------------------------------------------------------------------------
  ReqMessage : record
    valid  : boolean;
    opcode : ReqOpcode;
    line   : LineId;
    value  : LineValue;
  end;

  RspMessage : record
    valid  : boolean;
    opcode : RspOpcode;
    line   : LineId;
    uqid   : PullId;
  end;

  DataMessage : record
    valid : boolean;
    line  : LineId;
    value : LineValue;
  end;

  SnpMessage : record
    valid  : boolean;
    opcode : SnpOpcode;
    behind : array [EntryId] of boolean;
  end;

  SnpRspMessage : record
    valid    : boolean;
    opcode   : SnpRsp;
    snapshot : LineValue;
  end;

  ForwardMessage : record
    valid : boolean;
    value : LineValue;
  end;

  PullMessage : record
    valid : boolean;
    bogus : boolean;
    value : LineValue;
  end;

  -- ---------------------------------------------------------------------------
  -- Host
  -- ---------------------------------------------------------------------------
  RdOwnService : record
    valid     : boolean;
    line      : LineId;
    go_sent   : boolean;
    data_sent : boolean;
  end;

  PullTracker : record
    valid        : boolean;
    line         : LineId;
    evict        : boolean;
    failed       : boolean;
    expect_bogus : boolean;
  end;

  PeerAccess : record
    active    : boolean;
    opcode    : SnpOpcode;
    tag       : Tag;
    answered  : boolean;
    response  : SnpRsp;
    snapshot  : LineValue;
    data_seen : boolean;
    value     : LineValue;
  end;

  -- ---------------------------------------------------------------------------
  -- AXI master
  -- ---------------------------------------------------------------------------
  HeadRequest : record
    valid   : boolean;
    request : RequestId;
    kind    : Kind;
    line    : LineId;
  end;

var
  entry        : array [EntryId] of Entry;
  d2h_req      : array [EntryId] of ReqMessage;
  h2d_rsp      : array [EntryId] of RspMessage;
  h2d_data     : array [EntryId] of DataMessage;
  h2d_snp      : array [LineId] of SnpMessage;
  d2h_rsp      : array [LineId] of SnpRspMessage;
  d2h_forward  : array [LineId] of ForwardMessage;
  d2h_pull     : array [PullId] of PullMessage;

  service      : array [EntryId] of RdOwnService;
  pull         : array [PullId] of PullTracker;
  peer         : array [LineId] of PeerAccess;
  memory       : array [LineId] of LineValue;
  memory_stale : array [LineId] of boolean;
  device_owns  : array [LineId] of boolean;
  latest       : array [LineId] of LineValue;
  peer_count   : PeerCount;

  done         : array [RequestId] of boolean;
  issued       : RequestCount;
  head         : HeadRequest;

-- =============================================================================
-- Helpers
-- =============================================================================

function SameValue(a: LineValue; b: LineValue): boolean;
begin
  return a.bytes[0] = b.bytes[0] & a.bytes[1] = b.bytes[1] & a.poison = b.poison;
end;

function WriteTag(r: RequestId): Tag;
begin
  return r + 1;
end;

function SnoopUnanswered(l: LineId): boolean;
begin
  return peer[l].active & !peer[l].answered;
end;

-- A peer access is ordered at its snoop and applied when it completes, so
-- requests to the line wait for it.
function PeerBusy(l: LineId): boolean;
begin
  return peer[l].active;
end;

function PeerReadsMemory(l: LineId): boolean;
begin
  return peer[l].active & peer[l].answered
         & peer[l].response != RSPIFWDM & peer[l].response != RSPVFWDV;
end;

function ForwardOutstanding(l: LineId): boolean;
begin
  return peer[l].active & peer[l].answered & !peer[l].data_seen
         & (peer[l].response = RSPIFWDM | peer[l].response = RSPVFWDV);
end;

function WriteDataOutstanding(l: LineId): boolean;
begin
  return exists p: PullId do
           pull[p].valid & pull[p].line = l & !pull[p].expect_bogus
         endexists;
end;

-- The host completes a write to a line before it serves the next access.
function LineBusy(l: LineId): boolean;
begin
  return WriteDataOutstanding(l) | ForwardOutstanding(l);
end;

function DataAheadOfGo(l: LineId): boolean;
begin
  return exists e: EntryId do
           service[e].valid & service[e].line = l
           & service[e].data_sent & !service[e].go_sent
         endexists;
end;

function FreePull(): boolean;
begin
  return exists p: PullId do !pull[p].valid endexists;
end;

function Holder(l: LineId): boolean;
begin
  return exists e: EntryId do
           entry[e].valid & entry[e].line = l & entry[e].modified
           & ((!entry[e].taken & !entry[e].pull_done) | entry[e].fwd_pending)
         endexists
         | d2h_forward[l].valid | WriteDataOutstanding(l);
end;

-- Ownership ends at a snoop that takes the line or at the GO_WritePull of
-- its DirtyEvict.
function HoldsOwnership(e: EntryId): boolean;
begin
  return entry[e].valid & entry[e].owned & !entry[e].taken
         & !entry[e].pull_pending & !entry[e].pull_done;
end;

-- A copy is served only until the GO_WritePull, after which the host can
-- order a newer write to the line.
function Complete(e: EntryId): boolean;
begin
  return !entry[e].pull_pending & !entry[e].pull_done
         & (entry[e].kind = FULL_WRITE
            | (entry[e].kind = PARTIAL_WRITE & entry[e].modified & !entry[e].taken));
end;

function Quiet(): boolean;
begin
  return issued = REQUEST_LIMIT & !head.valid
         & (forall e: EntryId do
              !entry[e].valid & !d2h_req[e].valid & !h2d_rsp[e].valid
              & !h2d_data[e].valid & !service[e].valid
            endforall)
         & (forall l: LineId do
              !h2d_snp[l].valid & !d2h_rsp[l].valid & !d2h_forward[l].valid
              & !peer[l].active
            endforall)
         & (forall p: PullId do !pull[p].valid & !d2h_pull[p].valid endforall);
end;

-- =============================================================================
-- Entry updates
-- =============================================================================

procedure ClearEntry(e: EntryId);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure CountB(e: EntryId);
var r: RequestId;
begin
  r := entry[e].request;
  assert !done[r] "write completion counted twice";
  done[r] := true;
end;

procedure TryRetire(e: EntryId);
var finished: boolean;
begin
  finished := false;
  if entry[e].copies = 0 & !entry[e].fwd_pending then
    switch entry[e].kind
    case FULL_WRITE:
      finished := entry[e].pull_done;
    case PARTIAL_WRITE:
      finished := entry[e].pull_done
                  | (entry[e].modified & entry[e].taken & !entry[e].evict_sent)
                  | (entry[e].failed & !entry[e].data_owed);
    case READ:
      finished := false;
    endswitch;
  endif;
  if finished then
    assert !d2h_req[e].valid & !service[e].valid & !h2d_rsp[e].valid
           & !h2d_data[e].valid "CQID freed while the host can still name it";
    assert !entry[e].snoop_deferred "entry retired with a deferred snoop";
    if entry[e].failed & entry[e].kind = PARTIAL_WRITE then
      CountB(e);
    endif;
    ClearEntry(e);
  endif;
end;

-- A partial write is ordered when it is both owned and merged. Its strobed
-- bytes must land on the line as last written by anyone.
procedure BecomeModified(e: EntryId);
var l: LineId;
    expected: LineValue;
begin
  l := entry[e].line;
  expected := latest[l];
  expected.bytes[0] := WriteTag(entry[e].request);
  assert SameValue(entry[e].data, expected) "partial write merged into a stale line";
  latest[l] := entry[e].data;
  entry[e].modified := true;
  entry[e].req_pending := true;
  CountB(e);
end;

procedure SendSnoopResponse(l: LineId; opcode: SnpRsp);
begin
  assert !d2h_rsp[l].valid "two snoop responses for one line";
  d2h_rsp[l].valid := true;
  d2h_rsp[l].opcode := opcode;
  d2h_rsp[l].snapshot := latest[l];
end;

-- Snoop decision table
procedure DecideSnoop(l: LineId; opcode: SnpOpcode);
var found: boolean;
    e: EntryId;
begin
  found := false;
  for i: EntryId do
    if entry[i].valid & entry[i].line = l then
      found := true;
      e := i;
    endif;
  endfor;

  if !found then
    SendSnoopResponse(l, RSPIHITI);
  elsif entry[e].kind != PARTIAL_WRITE | !entry[e].owned | entry[e].taken then
    SendSnoopResponse(l, RSPIHITI);
  elsif !entry[e].merged & !entry[e].granted_m then
    if opcode = SNPCUR then
      SendSnoopResponse(l, RSPVHITV);
    else
      SendSnoopResponse(l, RSPIHITSE);
      entry[e].owned := false;
      undefine entry[e].granted_m;
      entry[e].taken := true;
      entry[e].discard := true;
    endif;
  elsif !entry[e].merged then
    assert !entry[e].snoop_deferred "second snoop deferred on one entry";
    entry[e].snoop_deferred := true;
    entry[e].snoop_opcode := opcode;
  elsif entry[e].pull_pending | entry[e].pull_done then
    -- The GO_WritePull is ordered ahead of this snoop, so the line is
    -- already invalid for the host and its pull data is sent valid.
    SendSnoopResponse(l, RSPIHITI);
  else
    assert entry[e].modified "owned and merged line not modified";
    entry[e].fwd_pending := true;
    if opcode = SNPCUR then
      SendSnoopResponse(l, RSPVFWDV);
    else
      SendSnoopResponse(l, RSPIFWDM);
      entry[e].taken := true;
      if !entry[e].evict_sent then
        entry[e].req_pending := false;
      endif;
    endif;
  endif;
end;

-- =============================================================================
-- Start state
-- =============================================================================

-- Memory starts either clean or poisoned on every line.
ruleset poisoned: boolean do
startstate "reset"
begin
  for e: EntryId do
    ClearEntry(e);
    undefine d2h_req[e];
    d2h_req[e].valid := false;
    undefine h2d_rsp[e];
    h2d_rsp[e].valid := false;
    undefine h2d_data[e];
    h2d_data[e].valid := false;
    undefine service[e];
    service[e].valid := false;
  endfor;
  for l: LineId do
    undefine h2d_snp[l];
    h2d_snp[l].valid := false;
    undefine d2h_rsp[l];
    d2h_rsp[l].valid := false;
    undefine d2h_forward[l];
    d2h_forward[l].valid := false;
    undefine peer[l];
    peer[l].active := false;
    memory[l].bytes[0] := 0;
    memory[l].bytes[1] := 0;
    memory[l].poison := poisoned;
    latest[l] := memory[l];
    memory_stale[l] := false;
    device_owns[l] := false;
  endfor;
  for p: PullId do
    undefine pull[p];
    pull[p].valid := false;
    undefine d2h_pull[p];
    d2h_pull[p].valid := false;
  endfor;
  for r: RequestId do
    done[r] := false;
  endfor;
  peer_count := 0;
  issued := 0;
  undefine head;
  head.valid := false;
end;
end;

-- =============================================================================
-- AXI master and request path
-- =============================================================================

ruleset kind: Kind; l: LineId do
  rule "AXI line issued"
    !head.valid & issued < REQUEST_LIMIT
  ==>
  begin
    head.valid := true;
    head.request := issued;
    head.kind := kind;
    head.line := l;
    issued := issued + 1;
  end;
end;

-- Allocate, copy or stall
rule "request allocated or copied"
  head.valid
  & (exists e: EntryId do
       entry[e].valid & entry[e].line = head.line
       & head.kind = READ & entry[e].kind != READ & Complete(e)
     endexists
     | ((forall e: EntryId do
           !entry[e].valid | entry[e].line != head.line
         endforall)
        & exists e: EntryId do !entry[e].valid endexists))
==>
var r: RequestId;
    l: LineId;
    found: boolean;
    e: EntryId;
begin
  r := head.request;
  l := head.line;
  found := false;
  for i: EntryId do
    if entry[i].valid & entry[i].line = l then
      found := true;
      e := i;
    endif;
  endfor;

  if found then
    -- Merge-buffer copy. A full-line write may not be ordered yet, and the
    -- read then returns the bridge's own pending data.
    if entry[e].kind = PARTIAL_WRITE then
      assert SameValue(entry[e].data, latest[l]) "copy of a line that is not the latest";
    endif;
    entry[e].copies := entry[e].copies + 1;
    done[r] := true;
  else
    found := false;
    for i: EntryId do
      if !found & !entry[i].valid then
        found := true;
        e := i;
      endif;
    endfor;
    entry[e].valid := true;
    entry[e].line := l;
    entry[e].kind := head.kind;
    entry[e].request := r;
    entry[e].req_pending := true;
    entry[e].owned := false;
    entry[e].data_owed := false;
    entry[e].merged := false;
    entry[e].modified := false;
    entry[e].evict_sent := false;
    entry[e].taken := false;
    entry[e].discard := false;
    entry[e].pull_pending := false;
    entry[e].pull_done := false;
    entry[e].fwd_pending := false;
    entry[e].snoop_deferred := false;
    entry[e].failed := false;
    entry[e].copies := 0;
    switch head.kind
    case FULL_WRITE:
      entry[e].data.bytes[0] := WriteTag(r);
      entry[e].data.bytes[1] := WriteTag(r);
      entry[e].data.poison := false;
    case PARTIAL_WRITE:
      entry[e].data.bytes[0] := WriteTag(r);
      entry[e].data.bytes[1] := 0;
      entry[e].data.poison := false;
    case READ:
    endswitch;
  endif;

  undefine head;
  head.valid := false;
end;

ruleset e: EntryId do
  rule "merge-buffer copy read"
    entry[e].valid & entry[e].copies > 0
  ==>
  begin
    entry[e].copies := entry[e].copies - 1;
    TryRetire(e);
  end;
end;

-- =============================================================================
-- Device transmit
-- =============================================================================

ruleset e: EntryId do
  rule "D2H Req sent"
    entry[e].valid & entry[e].req_pending
  ==>
  var opcode: ReqOpcode;
  begin
    assert !d2h_req[e].valid "two requests outstanding on one CQID";
    switch entry[e].kind
    case READ:
      opcode := RDCURR;
    case FULL_WRITE:
      opcode := ITOMWR;
    case PARTIAL_WRITE:
      if entry[e].modified then
        opcode := DIRTYEVICT;
        entry[e].evict_sent := true;
      else
        opcode := RDOWN;
        entry[e].data_owed := true;
      endif;
    endswitch;
    entry[e].req_pending := false;
    d2h_req[e].valid := true;
    d2h_req[e].opcode := opcode;
    d2h_req[e].line := entry[e].line;
    if opcode = ITOMWR then
      d2h_req[e].value := entry[e].data;
    endif;
  end;

  rule "D2H Data sent for a pull"
    entry[e].valid & entry[e].pull_pending
  ==>
  var p: PullId;
  begin
    p := entry[e].pull_uqid;
    assert !d2h_pull[p].valid "pull data on a busy UQID";
    d2h_pull[p].valid := true;
    d2h_pull[p].bogus := entry[e].taken;
    d2h_pull[p].value := entry[e].data;
    entry[e].pull_pending := false;
    undefine entry[e].pull_uqid;
    entry[e].pull_done := true;
    TryRetire(e);
  end;

  rule "D2H Data sent for a forward"
    entry[e].valid & entry[e].fwd_pending
  ==>
  var l: LineId;
  begin
    l := entry[e].line;
    assert !d2h_forward[l].valid "two forwards for one line";
    d2h_forward[l].valid := true;
    d2h_forward[l].value := entry[e].data;
    entry[e].fwd_pending := false;
    TryRetire(e);
  end;
end;

-- =============================================================================
-- Device receive
-- =============================================================================

ruleset e: EntryId do
  rule "H2D Rsp received"
    h2d_rsp[e].valid
  ==>
  var m: RspMessage;
  begin
    m := h2d_rsp[e];
    undefine h2d_rsp[e];
    h2d_rsp[e].valid := false;
    for l: LineId do
      if h2d_snp[l].valid then
        h2d_snp[l].behind[e] := false;
      endif;
    endfor;

    assert entry[e].valid "H2D Rsp to a free CQID";
    assert entry[e].line = m.line "H2D Rsp for another line";

    switch m.opcode
    case RSP_GO_E, RSP_GO_M, RSP_GO_ERR:
      assert entry[e].kind = PARTIAL_WRITE & !entry[e].req_pending & !entry[e].owned
             & !entry[e].taken & !entry[e].failed & !entry[e].modified
             & !entry[e].evict_sent "unexpected GO";
      if m.opcode = RSP_GO_ERR then
        entry[e].failed := true;
        TryRetire(e);
      else
        entry[e].owned := true;
        entry[e].granted_m := (m.opcode = RSP_GO_M);
        if entry[e].merged then
          BecomeModified(e);
        endif;
      endif;
    case RSP_GO_WRITEPULL, RSP_GO_ERR_WRITEPULL:
      assert (entry[e].kind = FULL_WRITE | (entry[e].kind = PARTIAL_WRITE & entry[e].evict_sent))
             & !entry[e].req_pending & !entry[e].pull_pending & !entry[e].pull_done
             "unexpected GO_WritePull";
      entry[e].pull_pending := true;
      entry[e].pull_uqid := m.uqid;
      if entry[e].kind = FULL_WRITE then
        if m.opcode = RSP_GO_ERR_WRITEPULL then
          entry[e].failed := true;
        endif;
        CountB(e);
      endif;
    endswitch;
  end;

  rule "H2D Data received"
    h2d_data[e].valid
  ==>
  var m: DataMessage;
      r: RequestId;
  begin
    m := h2d_data[e];
    undefine h2d_data[e];
    h2d_data[e].valid := false;

    assert entry[e].valid "H2D Data to a free CQID";
    assert entry[e].line = m.line "H2D Data for another line";

    switch entry[e].kind
    case READ:
      assert !entry[e].req_pending "read data before RdCurr";
      r := entry[e].request;
      done[r] := true;
      assert !d2h_req[e].valid & !h2d_rsp[e].valid "read retired with a message pending";
      ClearEntry(e);
    case PARTIAL_WRITE:
      assert entry[e].data_owed "unexpected RdOwn data";
      entry[e].data_owed := false;
      if entry[e].discard then
        -- data of the dropped RdOwn, reissue under the same CQID
        entry[e].discard := false;
        entry[e].taken := false;
        entry[e].req_pending := true;
      else
        entry[e].data.bytes[1] := m.value.bytes[1];
        entry[e].data.poison := m.value.poison;
        entry[e].merged := true;
        if entry[e].failed then
          TryRetire(e);
        elsif entry[e].owned then
          BecomeModified(e);
        endif;
      endif;
    case FULL_WRITE:
      error "H2D Data to a full-line write";
    endswitch;
  end;
end;

ruleset l: LineId do
  rule "snoop decided"
    h2d_snp[l].valid
    & (forall e: EntryId do !h2d_snp[l].behind[e] endforall)
  ==>
  var opcode: SnpOpcode;
  begin
    opcode := h2d_snp[l].opcode;
    undefine h2d_snp[l];
    h2d_snp[l].valid := false;
    DecideSnoop(l, opcode);
  end;
end;

ruleset e: EntryId do
  rule "deferred snoop replayed"
    entry[e].valid & entry[e].snoop_deferred & entry[e].modified
  ==>
  var opcode: SnpOpcode;
  begin
    opcode := entry[e].snoop_opcode;
    entry[e].snoop_deferred := false;
    undefine entry[e].snoop_opcode;
    DecideSnoop(entry[e].line, opcode);
  end;
end;

-- =============================================================================
-- Host: device requests
-- =============================================================================

ruleset e: EntryId do
  rule "host serves RdCurr"
    d2h_req[e].valid & d2h_req[e].opcode = RDCURR
    & !PeerBusy(d2h_req[e].line) & !LineBusy(d2h_req[e].line)
  ==>
  var l: LineId;
  begin
    l := d2h_req[e].line;
    assert !device_owns[l] "RdCurr to a line the bridge owns";
    assert !memory_stale[l] & SameValue(memory[l], latest[l]) "read served from stale memory";
    assert !h2d_data[e].valid "two data messages on one CQID";
    h2d_data[e].valid := true;
    h2d_data[e].line := l;
    h2d_data[e].value := memory[l];
    undefine d2h_req[e];
    d2h_req[e].valid := false;
  end;

  rule "host accepts RdOwn"
    d2h_req[e].valid & d2h_req[e].opcode = RDOWN & !service[e].valid
    & !PeerBusy(d2h_req[e].line) & !LineBusy(d2h_req[e].line)
  ==>
  var l: LineId;
  begin
    l := d2h_req[e].line;
    service[e].valid := true;
    service[e].line := l;
    service[e].go_sent := false;
    service[e].data_sent := false;
    undefine d2h_req[e];
    d2h_req[e].valid := false;
  end;

  ruleset go: GoOpcode do
    rule "host sends GO for RdOwn"
      service[e].valid & !service[e].go_sent & !PeerBusy(service[e].line)
    ==>
    var l: LineId;
    begin
      l := service[e].line;
      assert !device_owns[l] "RdOwn to a line the bridge owns";
      assert !h2d_rsp[e].valid "two responses on one CQID";
      h2d_rsp[e].valid := true;
      h2d_rsp[e].line := l;
      switch go
      case GO_E:
        h2d_rsp[e].opcode := RSP_GO_E;
        device_owns[l] := true;
      case GO_M:
        h2d_rsp[e].opcode := RSP_GO_M;
        device_owns[l] := true;
        memory_stale[l] := true;
      case GO_ERR:
        h2d_rsp[e].opcode := RSP_GO_ERR;
      endswitch;
      service[e].go_sent := true;
      if service[e].data_sent then
        undefine service[e];
        service[e].valid := false;
      endif;
    end;
  end;

  rule "host sends RdOwn data"
    service[e].valid & !service[e].data_sent
    & (!DATA_RULE | service[e].go_sent | !PeerBusy(service[e].line))
    & !LineBusy(service[e].line)
  ==>
  var l: LineId;
  begin
    l := service[e].line;
    assert !h2d_data[e].valid "two data messages on one CQID";
    h2d_data[e].valid := true;
    h2d_data[e].line := l;
    h2d_data[e].value := memory[l];
    service[e].data_sent := true;
    if service[e].go_sent then
      undefine service[e];
      service[e].valid := false;
    endif;
  end;

  ruleset go_error: boolean do
    rule "host sends GO_WritePull for ItoMWr"
      d2h_req[e].valid & d2h_req[e].opcode = ITOMWR
      & !PeerBusy(d2h_req[e].line) & !LineBusy(d2h_req[e].line) & FreePull()
    ==>
    var l: LineId;
        p: PullId;
        found: boolean;
    begin
      l := d2h_req[e].line;
      assert !device_owns[l] "ItoMWr to a line the bridge owns";
      found := false;
      for i: PullId do
        if !found & !pull[i].valid then
          found := true;
          p := i;
        endif;
      endfor;
      pull[p].valid := true;
      pull[p].line := l;
      pull[p].evict := false;
      pull[p].failed := go_error;
      pull[p].expect_bogus := false;
      if !go_error then
        -- the write is ordered here and memory waits for its data
        latest[l] := d2h_req[e].value;
      endif;
      h2d_rsp[e].valid := true;
      h2d_rsp[e].line := l;
      h2d_rsp[e].uqid := p;
      h2d_rsp[e].opcode := (go_error ? RSP_GO_ERR_WRITEPULL : RSP_GO_WRITEPULL);
      undefine d2h_req[e];
      d2h_req[e].valid := false;
    end;
  end;

  rule "host sends GO_WritePull for DirtyEvict"
    d2h_req[e].valid & d2h_req[e].opcode = DIRTYEVICT
    & !SnoopUnanswered(d2h_req[e].line) & !PeerReadsMemory(d2h_req[e].line)
    & FreePull()
  ==>
  var l: LineId;
      p: PullId;
      found: boolean;
  begin
    l := d2h_req[e].line;
    found := false;
    for i: PullId do
      if !found & !pull[i].valid then
        found := true;
        p := i;
      endif;
    endfor;
    pull[p].valid := true;
    pull[p].line := l;
    pull[p].evict := true;
    pull[p].failed := false;
    pull[p].expect_bogus := !device_owns[l];
    device_owns[l] := false;
    h2d_rsp[e].valid := true;
    h2d_rsp[e].line := l;
    h2d_rsp[e].uqid := p;
    h2d_rsp[e].opcode := RSP_GO_WRITEPULL;
    undefine d2h_req[e];
    d2h_req[e].valid := false;
  end;
end;

ruleset p: PullId do
  rule "host takes pull data"
    d2h_pull[p].valid
  ==>
  var m: PullMessage;
      l: LineId;
  begin
    m := d2h_pull[p];
    undefine d2h_pull[p];
    d2h_pull[p].valid := false;
    assert pull[p].valid "pull data without a pull";
    l := pull[p].line;
    if pull[p].expect_bogus then
      assert m.bogus "write-back of a line already forwarded";
    else
      assert !m.bogus "Bogus data for a live write-back";
      if !pull[p].failed then
        assert SameValue(m.value, latest[l]) "write-back of a stale line";
        memory[l] := m.value;
        memory_stale[l] := false;
      endif;
    endif;
    undefine pull[p];
    pull[p].valid := false;
  end;
end;

-- =============================================================================
-- Host: peer accesses and snoops
-- =============================================================================

-- SnpData is left out of the host's choices because the bridge answers it
-- exactly as SnpInv.
ruleset l: LineId; opcode: SnpOpcode do
  rule "host sends snoop"
    opcode != SNPDATA & !peer[l].active & peer_count < PEER_LIMIT
    & (!DATA_RULE | !DataAheadOfGo(l))
  ==>
  begin
    peer[l].active := true;
    peer[l].opcode := opcode;
    peer[l].tag := REQUEST_LIMIT + 1 + peer_count;
    peer[l].answered := false;
    peer[l].data_seen := false;
    peer_count := peer_count + 1;
    h2d_snp[l].valid := true;
    h2d_snp[l].opcode := opcode;
    for e: EntryId do
      h2d_snp[l].behind[e] := h2d_rsp[e].valid & h2d_rsp[e].line = l;
    endfor;
  end;
end;

ruleset l: LineId do
  rule "host takes snoop response"
    d2h_rsp[l].valid
  ==>
  var opcode: SnpRsp;
  begin
    opcode := d2h_rsp[l].opcode;
    peer[l].snapshot := d2h_rsp[l].snapshot;
    undefine d2h_rsp[l];
    d2h_rsp[l].valid := false;
    assert peer[l].active & !peer[l].answered "snoop response without a snoop";
    if peer[l].opcode = SNPCUR then
      assert opcode = RSPIHITI | opcode = RSPVHITV | opcode = RSPVFWDV "wrong response to SnpCur";
    else
      assert opcode = RSPIHITI | opcode = RSPIHITSE | opcode = RSPIFWDM "wrong response to SnpInv or SnpData";
      device_owns[l] := false;
    endif;
    if opcode = RSPIFWDM then
      for p: PullId do
        if pull[p].valid & pull[p].line = l & pull[p].evict then
          pull[p].expect_bogus := true;
        endif;
      endfor;
    endif;
    if peer[l].data_seen then
      assert opcode = RSPIFWDM | opcode = RSPVFWDV "forward data without a forward response";
    endif;
    peer[l].answered := true;
    peer[l].response := opcode;
  end;

  rule "host takes forward data"
    d2h_forward[l].valid
  ==>
  begin
    assert peer[l].active & !peer[l].data_seen "forward data without a snoop";
    if peer[l].answered then
      assert peer[l].response = RSPIFWDM | peer[l].response = RSPVFWDV "forward data after a non-forward response";
    endif;
    peer[l].data_seen := true;
    peer[l].value := d2h_forward[l].value;
    undefine d2h_forward[l];
    d2h_forward[l].valid := false;
  end;

  rule "peer access completes"
    peer[l].active & peer[l].answered
    & (peer[l].data_seen | !(peer[l].response = RSPIFWDM | peer[l].response = RSPVFWDV))
    & !WriteDataOutstanding(l)
  ==>
  begin
    -- A peer read is ordered where the bridge answered its snoop.
    if peer[l].data_seen then
      assert SameValue(peer[l].value, peer[l].snapshot) "forward of a stale line";
      if peer[l].response = RSPIFWDM then
        memory[l] := peer[l].value;
        memory_stale[l] := false;
      endif;
    else
      assert SameValue(memory[l], peer[l].snapshot) "peer read stale memory";
      assert !(memory_stale[l] & peer[l].opcode != SNPCUR) "line lost by the snoop";
    endif;

    if peer[l].opcode = SNPINV then
      assert forall e: EntryId do
               !(HoldsOwnership(e) & entry[e].line = l)
             endforall "peer writes a line the bridge owns";
      latest[l].bytes[0] := peer[l].tag;
      latest[l].bytes[1] := peer[l].tag;
      latest[l].poison := false;
      memory[l] := latest[l];
    endif;

    undefine peer[l];
    peer[l].active := false;
  end;
end;

-- =============================================================================
-- End of run
-- =============================================================================

rule "all requests complete"
  Quiet()
==>
begin
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "one entry per line"
  forall a: EntryId do forall b: EntryId do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "host knows the owner"
  forall e: EntryId do
    (entry[e].valid & entry[e].owned & !entry[e].taken & !entry[e].evict_sent)
      -> device_owns[entry[e].line]
  endforall;

invariant "modified line holds the latest write"
  forall e: EntryId do
    (HoldsOwnership(e) & entry[e].modified)
      -> SameValue(entry[e].data, latest[entry[e].line])
  endforall;

invariant "memory or the owner holds the latest write"
  forall l: LineId do
    Holder(l) | (peer[l].active & peer[l].data_seen)
    | (SameValue(memory[l], latest[l])
       & (memory_stale[l]
          -> exists e: EntryId do
               (entry[e].valid & entry[e].line = l & entry[e].owned & entry[e].granted_m)
               | (h2d_rsp[e].valid & h2d_rsp[e].line = l & h2d_rsp[e].opcode = RSP_GO_M)
             endexists))
  endforall;

invariant "every request completes once"
  Quiet()
    -> forall r: RequestId do done[r] endforall
       & forall l: LineId do
           !memory_stale[l] & SameValue(memory[l], latest[l])
         endforall;
