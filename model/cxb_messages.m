-- CONFIGURATION

const
  FIX_GO_RECORDED : true;     -- GO enters the phase flops in the cycle it arrives
  FIX_PULL_FIRST : true;      -- CompDBIDResp only after GO_WritePull
  FIX_DATA_AFTER_GO : true;   -- H2D data is taken only once its GO is recorded
  FIX_MESH_ORDER : true;      -- the mesh sends a read only when no other requester holds the line or reads it
  VALUES : 3;                 -- data is a counter modulo VALUES

type
  Node : scalarset(2);
  Value : 0..VALUES-1;

  CacheState : enum { C_I, C_SC, C_UC, C_UD };
  Pending : enum { PEND_NONE, PEND_READ, PEND_READONCE, PEND_WRITEBACK, PEND_EVICT };

  ChiOp : enum {
    CHI_NONE,
    ReadShared, ReadUnique, ReadOnce, WriteBackFull, Evict,
    SnpShared, SnpUnique, SnpOnce,
    CompData, Comp, CompDBIDResp,
    SnpResp, SnpRespData,
    CompAck, CopyBackWrData
  };

  ChiMsg : record
    op : ChiOp;
    node : Node;            -- requester, on the shared REQ channel only
    state : CacheState;     -- granted, final or copy-back state
    data : Value;
    dirty : boolean;        -- PassDirty
    resperr : boolean;      -- RespErr
  end;

  CxlOp : enum {
    CXL_NONE,
    RdShared, RdOwn, RdCurr, DirtyEvict, CleanEvictNoData,
    GO, GO_WritePull,
    SnpData, SnpInv, SnpCur,
    RspIHitI, RspSHitSE, RspIHitSE, RspVHitV, RspIFwdM, RspSFwdM, RspVFwdV,
    H2DData, D2HData
  };

  GoState : enum { GO_I, GO_S, GO_E, GO_M, GO_ERR };

  CxlMsg : record
    op : CxlOp;
    go : GoState;
    data : Value;
    flag : boolean;         -- Poison on H2D data, Bogus on D2H data
  end;

  Cache : record
    state : CacheState;
    data : Value;
    pending : Pending;
  end;

  Kind : enum { K_READSHARED, K_READUNIQUE, K_READONCE, K_WRITEBACK, K_EVICT };

  Phase : enum {
    PH_FREE,
    PH_WAITGO,              -- D2H request sent
    PH_GORECORDED,          -- GO in the phase flops, CompData or Comp not yet sent
    PH_WAITACK,
    PH_WAITPULL,            -- DirtyEvict sent, no GO_WritePull yet
    PH_WAITWBDATA           -- CompDBIDResp sent
  };

  Entry : record
    phase : Phase;
    kind : Kind;
    requester : Node;
    go : GoState;
    gopending : boolean;    -- GO received but still queued for TXRSP
    hasdata : boolean;
    data : Value;
    poison : boolean;
    early : boolean;        -- CompData sent before the GO
    acked : boolean;        -- CompAck back before the GO
  end;

  HostView : enum { HV_I, HV_S, HV_E };

var
  -- REQUESTERS
  cache : array [Node] of Cache;

  -- CHI CHANNELS
  reqq : array [0..1] of ChiMsg;        -- RXREQ, in order
  reqcount : 0..2;
  chisnp : ChiMsg;                      -- TXSNP to the snoop target node
  chisnpresp : ChiMsg;                  -- its combined answer on RXRSP or RXDAT
  chicomp : array [Node] of ChiMsg;     -- TXRSP and TXDAT
  chiack : array [Node] of ChiMsg;      -- RXRSP and RXDAT, CompAck and copy-back

  -- SLICE
  entry : Entry;
  tracker : CxlOp;
  hold : CxlOp;

  -- CXL CHANNELS
  h2d : array [0..1] of CxlMsg;         -- H2D response and request, in order
  h2dcount : 0..2;
  h2ddata : CxlMsg;
  d2hreq : CxlMsg;
  d2hrsp : CxlMsg;
  d2hdata : CxlMsg;

  -- HOST
  view : HostView;
  memory : Value;
  latest : Value;                        -- last value written anywhere
  hostsnoop : CxlOp;
  hostpull : boolean;                    -- GO_WritePull sent, data not back

-- FUNCTIONS

procedure ChiClear(var m : ChiMsg);
begin
  undefine m;
  m.op := CHI_NONE;
end;

procedure CxlClear(var m : CxlMsg);
begin
  undefine m;
  m.op := CXL_NONE;
end;

procedure EntryClear();
begin
  undefine entry;
  entry.phase := PH_FREE;
end;

procedure H2dPush(op : CxlOp; go : GoState);
begin
  assert h2dcount < 2 "H2D overflow";
  undefine h2d[h2dcount];
  h2d[h2dcount].op := op;
  if op = GO then
    h2d[h2dcount].go := go;
  endif;
  h2dcount := h2dcount + 1;
end;

procedure H2dPop();
begin
  h2d[0] := h2d[1];
  undefine h2d[1];
  h2d[1].op := CXL_NONE;
  h2dcount := h2dcount - 1;
end;

procedure SendChi(var slot : ChiMsg; op : ChiOp);
begin
  assert slot.op = CHI_NONE "CHI slot busy";
  undefine slot;
  slot.op := op;
end;

procedure SendReq(r : Node; op : ChiOp);
begin
  assert reqcount < 2 "RXREQ overflow";
  undefine reqq[reqcount];
  reqq[reqcount].op := op;
  reqq[reqcount].node := r;
  reqcount := reqcount + 1;
end;

procedure SendD2hReq(op : CxlOp);
begin
  if d2hreq.op != CXL_NONE then
    error "D2H request slot busy";
  endif;
  undefine d2hreq;
  d2hreq.op := op;
end;

procedure SendD2hData(bogus : boolean; data : Value);
begin
  if d2hdata.op != CXL_NONE then
    error "D2H data slot busy";
  endif;
  undefine d2hdata;
  d2hdata.op := D2HData;
  d2hdata.flag := bogus;
  if !bogus then
    d2hdata.data := data;
  endif;
end;

function Unique(s : CacheState) : boolean;
begin
  return s = C_UC | s = C_UD;
end;

-- The mesh's duty towards the slice. With the fix a read is sent only when
-- no other requester holds the line or has a read of it outstanding, unless
-- that requester's WriteBackFull has already been sent. Without it, the
-- weaker rule that covers UC, UD and SC holders only.
function MeshAllows(r : Node; op : ChiOp) : boolean;
begin
  for o : Node do
    if o != r then
      if FIX_MESH_ORDER then
        if cache[o].pending = PEND_READ |
           cache[o].state != C_I & cache[o].pending != PEND_WRITEBACK then
          return false;
        endif;
      else
        if Unique(cache[o].state) & cache[o].pending != PEND_WRITEBACK |
           op = ReadUnique & cache[o].state = C_SC then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- A host snoop goes to the mesh at once unless the line has a recorded GO
-- whose CompData, Comp or CompAck is not yet done.
function SnoopMayGo() : boolean;
begin
  return entry.phase = PH_FREE | entry.phase = PH_WAITGO | entry.phase = PH_WAITPULL |
         entry.phase = PH_WAITWBDATA;
end;

procedure SnoopToMesh(op : CxlOp);
begin
  assert tracker = CXL_NONE "snoop tracker busy";
  tracker := op;
  switch op
  case SnpInv: SendChi(chisnp, SnpUnique);
  case SnpData: SendChi(chisnp, SnpShared);
  else SendChi(chisnp, SnpOnce);
  endswitch;
end;

procedure Retire();
begin
  EntryClear();
end;

-- START

startstate
begin
  for n : Node do
    undefine cache[n];
    cache[n].state := C_I;
    cache[n].pending := PEND_NONE;
    ChiClear(chicomp[n]);
    ChiClear(chiack[n]);
  endfor;
  for i : 0..1 do
    ChiClear(reqq[i]);
    CxlClear(h2d[i]);
  endfor;
  reqcount := 0;
  ChiClear(chisnp);
  ChiClear(chisnpresp);
  EntryClear();
  tracker := CXL_NONE;
  hold := CXL_NONE;
  h2dcount := 0;
  CxlClear(h2ddata);
  CxlClear(d2hreq);
  CxlClear(d2hrsp);
  CxlClear(d2hdata);
  view := HV_I;
  memory := 0;
  latest := 0;
  hostsnoop := CXL_NONE;
  hostpull := false;
end;

-- REQUESTERS

ruleset r : Node do

  rule "CHI.REQ ReadShared"
    cache[r].pending = PEND_NONE & cache[r].state = C_I & MeshAllows(r, ReadShared)
  ==>
  begin
    SendReq(r, ReadShared);
    cache[r].pending := PEND_READ;
  end;

  rule "CHI.REQ ReadUnique"
    cache[r].pending = PEND_NONE & (cache[r].state = C_I | cache[r].state = C_SC) &
    MeshAllows(r, ReadUnique)
  ==>
  begin
    SendReq(r, ReadUnique);
    cache[r].pending := PEND_READ;
  end;

  rule "CHI.REQ ReadOnce"
    cache[r].pending = PEND_NONE & cache[r].state = C_I
  ==>
  begin
    SendReq(r, ReadOnce);
    cache[r].pending := PEND_READONCE;
  end;

  rule "CHI.REQ WriteBackFull"
    cache[r].pending = PEND_NONE & cache[r].state = C_UD
  ==>
  begin
    SendReq(r, WriteBackFull);
    cache[r].pending := PEND_WRITEBACK;
  end;

  rule "CHI.REQ Evict"
    cache[r].pending = PEND_NONE & (cache[r].state = C_SC | cache[r].state = C_UC)
  ==>
  begin
    SendReq(r, Evict);
    cache[r].pending := PEND_EVICT;
    cache[r].state := C_I;
    undefine cache[r].data;
  end;

  rule "RN store"
    cache[r].pending = PEND_NONE & Unique(cache[r].state)
  ==>
  begin
    latest := (latest + 1) % VALUES;
    cache[r].data := latest;
    cache[r].state := C_UD;
  end;

  rule "RN receives TXRSP/TXDAT"
    chicomp[r].op != CHI_NONE
  ==>
  var
    m : ChiMsg;
  begin
    m := chicomp[r];
    ChiClear(chicomp[r]);
    switch m.op
    case CompData:
      if cache[r].pending != PEND_READ & cache[r].pending != PEND_READONCE then
        error "CompData without a read";
      endif;
      if m.resperr then
        cache[r].state := C_I;
        undefine cache[r].data;
      elsif m.state != C_I then
        if m.data != latest then
          error "requester installs stale data";
        endif;
        cache[r].state := m.state;
        cache[r].data := m.data;
      endif;
      if cache[r].pending = PEND_READ then
        if chiack[r].op != CHI_NONE then
          error "CompAck slot busy";
        endif;
        SendChi(chiack[r], CompAck);
      endif;
      cache[r].pending := PEND_NONE;
    case Comp:
      if cache[r].pending != PEND_EVICT then
        error "Comp without an Evict";
      endif;
      cache[r].pending := PEND_NONE;
    case CompDBIDResp:
      if cache[r].pending != PEND_WRITEBACK then
        error "CompDBIDResp without a writeback";
      endif;
      SendChi(chiack[r], CopyBackWrData);
      if cache[r].state = C_UD then
        chiack[r].state := C_UD;
        chiack[r].data := cache[r].data;
      else
        chiack[r].state := C_I;
      endif;
      cache[r].state := C_I;
      undefine cache[r].data;
      cache[r].pending := PEND_NONE;
    else
      error "requester gets an unexpected response";
    endswitch;
  end;

endruleset;

-- SNOOP TARGET NODE
-- Forwards the snoop to both requesters in one step and combines their
-- answers. At most one of them can hold dirty data.

rule "snoop target node"
  chisnp.op != CHI_NONE & chisnpresp.op = CHI_NONE
==>
var
  op : ChiOp;
  kept : CacheState;
  s : CacheState;
begin
  op := chisnp.op;
  ChiClear(chisnp);
  SendChi(chisnpresp, SnpResp);
  chisnpresp.dirty := false;
  kept := C_I;
  for n : Node do
    s := cache[n].state;
    if s = C_UD then
      chisnpresp.op := SnpRespData;
      chisnpresp.data := cache[n].data;
    endif;
    if s = C_UD & op != SnpOnce then
      chisnpresp.dirty := true;
      s := C_I;
    elsif op = SnpUnique then
      s := C_I;
    elsif op = SnpShared & s != C_I then
      s := C_SC;
    endif;
    cache[n].state := s;
    if s = C_I then
      undefine cache[n].data;
    endif;
    if s = C_SC & kept = C_I | Unique(s) then
      kept := s;
    endif;
  endfor;
  if kept = C_UD then
    chisnpresp.state := C_UC;
  else
    chisnpresp.state := kept;
  endif;
end;

-- SLICE, REQUEST SIDE

-- A request meets a busy line, a snoop in the tracker or a held snoop:
-- it stays at the head of RXREQ, which stands for the replay queue.
rule "slice allocates"
  reqcount > 0 & entry.phase = PH_FREE & tracker = CXL_NONE & hold = CXL_NONE
==>
var
  op : ChiOp;
  r : Node;
begin
  op := reqq[0].op;
  r := reqq[0].node;
  reqq[0] := reqq[1];
  ChiClear(reqq[1]);
  reqcount := reqcount - 1;
  undefine entry;
  entry.requester := r;
  entry.gopending := false;
  entry.hasdata := false;
  entry.early := false;
  entry.acked := false;
  entry.phase := PH_WAITGO;
  switch op
  case ReadShared:
    entry.kind := K_READSHARED;
    SendD2hReq(RdShared);
  case ReadUnique:
    entry.kind := K_READUNIQUE;
    SendD2hReq(RdOwn);
  case ReadOnce:
    entry.kind := K_READONCE;
    SendD2hReq(RdCurr);
  case Evict:
    entry.kind := K_EVICT;
    SendD2hReq(CleanEvictNoData);
  else
    entry.kind := K_WRITEBACK;
    entry.phase := PH_WAITPULL;
    SendD2hReq(DirtyEvict);
    if !FIX_PULL_FIRST then
      SendChi(chicomp[r], CompDBIDResp);
    endif;
  endswitch;
end;

rule "slice receives snoop response"
  chisnpresp.op != CHI_NONE
==>
var
  m : ChiMsg;
begin
  m := chisnpresp;
  ChiClear(chisnpresp);
  if tracker = CXL_NONE then
    error "snoop response without a host snoop";
  endif;
  if d2hrsp.op != CXL_NONE then
    error "D2H response slot busy";
  endif;
  undefine d2hrsp;
  if tracker = SnpCur & m.dirty then
    d2hrsp.op := RspVFwdV;
  elsif tracker = SnpCur then
    d2hrsp.op := RspVHitV;
  elsif m.dirty & m.state = C_SC then
    d2hrsp.op := RspSFwdM;
  elsif m.dirty then
    d2hrsp.op := RspIFwdM;
  elsif m.state = C_SC then
    d2hrsp.op := RspSHitSE;
  elsif m.state = C_UC then
    d2hrsp.op := RspIHitSE;
  else
    d2hrsp.op := RspIHitI;
  endif;
  if m.dirty then
    d2hrsp.data := m.data;
  endif;
  tracker := CXL_NONE;
end;

ruleset r : Node do

  rule "slice receives CompAck/CopyBackWrData"
    chiack[r].op != CHI_NONE
  ==>
  var
    m : ChiMsg;
  begin
    m := chiack[r];
    ChiClear(chiack[r]);
    if entry.phase = PH_FREE | entry.requester != r then
      error "CompAck or copy-back data for no entry";
    elsif m.op = CompAck & entry.phase = PH_WAITACK then
      Retire();
    elsif m.op = CompAck & entry.phase = PH_WAITGO & entry.early then
      entry.acked := true;
    elsif m.op = CopyBackWrData & entry.phase = PH_WAITWBDATA then
      SendD2hData(m.state = C_I, m.data);
      Retire();
    elsif m.op = CopyBackWrData & entry.phase = PH_WAITPULL & !FIX_PULL_FIRST then
      -- copy-back ahead of the pull waits in the data buffer
      entry.hasdata := true;
      entry.poison := m.state = C_I;
      if m.state != C_I then
        entry.data := m.data;
      endif;
    else
      error "unexpected CompAck or copy-back data";
    endif;
  end;

endruleset;

-- SLICE, HOST SIDE

rule "slice receives H2D head"
  h2dcount > 0
==>
var
  m : CxlMsg;
begin
  m := h2d[0];
  H2dPop();
  switch m.op
  case GO:
    if entry.phase != PH_WAITGO | entry.gopending | entry.kind = K_READONCE then
      error "unexpected GO";
    elsif entry.kind = K_EVICT & m.go != GO_I then
      error "CleanEvictNoData answered with a GO other than GO-I";
    elsif entry.kind = K_READUNIQUE & (m.go = GO_I | m.go = GO_S) then
      error "RdOwn answered with GO-I or GO-S";
    elsif entry.early & entry.acked then
      Retire();
    elsif entry.early then
      entry.phase := PH_WAITACK;
    else
      entry.go := m.go;
      if FIX_GO_RECORDED then
        entry.phase := PH_GORECORDED;
      else
        entry.gopending := true;
      endif;
    endif;
  case GO_WritePull:
    if entry.phase != PH_WAITPULL then
      error "unexpected GO_WritePull";
    elsif entry.hasdata then
      SendD2hData(entry.poison, entry.data);
      Retire();
    else
      if FIX_PULL_FIRST then
        SendChi(chicomp[entry.requester], CompDBIDResp);
      endif;
      entry.phase := PH_WAITWBDATA;
    endif;
  case SnpInv, SnpData, SnpCur:
    if hold != CXL_NONE | tracker != CXL_NONE then
      error "second host snoop to one line";
    elsif SnoopMayGo() then
      SnoopToMesh(m.op);
    else
      hold := m.op;
    endif;
  else
    error "unexpected H2D message";
  endswitch;
end;

-- Without the fix the GO waits here for a TXRSP credit, and the phase
-- flops still say the entry waits for GO.
rule "slice records queued GO"
  entry.phase = PH_WAITGO & entry.gopending
==>
begin
  entry.gopending := false;
  entry.phase := PH_GORECORDED;
end;

-- Host data that arrives ahead of its GO stays at the port.
rule "slice receives H2D data"
  h2ddata.op != CXL_NONE &
  (FIX_DATA_AFTER_GO -> !(entry.phase = PH_WAITGO & entry.kind != K_READONCE))
==>
var
  r : Node;
begin
  r := entry.requester;
  if entry.phase = PH_GORECORDED & !entry.hasdata & entry.kind != K_EVICT |
     entry.phase = PH_WAITGO & !entry.hasdata & entry.kind = K_READONCE then
    entry.hasdata := true;
    entry.data := h2ddata.data;
    entry.poison := h2ddata.flag;
    CxlClear(h2ddata);
  elsif entry.phase = PH_WAITGO & !entry.early & !entry.gopending &
        (entry.kind = K_READSHARED | entry.kind = K_READUNIQUE) then
    -- the data goes on at once with the state that the request implies
    SendChi(chicomp[r], CompData);
    chicomp[r].data := h2ddata.data;
    chicomp[r].resperr := h2ddata.flag;
    if entry.kind = K_READSHARED then
      chicomp[r].state := C_SC;
    else
      chicomp[r].state := C_UC;
    endif;
    entry.early := true;
    CxlClear(h2ddata);
  else
    error "unexpected H2D data";
  endif;
end;

rule "slice sends CompData"
  (entry.phase = PH_GORECORDED | entry.phase = PH_WAITGO & entry.kind = K_READONCE) &
  entry.hasdata
==>
var
  r : Node;
begin
  r := entry.requester;
  SendChi(chicomp[r], CompData);
  chicomp[r].data := entry.data;
  chicomp[r].resperr := entry.poison;
  if entry.kind = K_READONCE then
    chicomp[r].state := C_I;
    Retire();
  else
    switch entry.go
    case GO_ERR:
      chicomp[r].state := C_I;
      chicomp[r].resperr := true;
    case GO_M:
      chicomp[r].state := C_UD;
      chicomp[r].dirty := true;
    case GO_E:
      chicomp[r].state := C_UC;
    case GO_S:
      chicomp[r].state := C_SC;
    else
      chicomp[r].state := C_I;
    endswitch;
    entry.phase := PH_WAITACK;
  endif;
end;

rule "slice sends Comp"
  entry.phase = PH_GORECORDED & entry.kind = K_EVICT
==>
begin
  SendChi(chicomp[entry.requester], Comp);
  chicomp[entry.requester].state := C_I;
  Retire();
end;

rule "slice releases held snoop"
  hold != CXL_NONE & tracker = CXL_NONE & SnoopMayGo()
==>
begin
  SnoopToMesh(hold);
  hold := CXL_NONE;
end;

-- HOST

ruleset g : GoState do
  rule "H2D GO for a read"
    (d2hreq.op = RdShared | d2hreq.op = RdOwn) &
    hostsnoop = CXL_NONE & !hostpull & h2dcount < 2 & h2ddata.op = CXL_NONE &
    (d2hreq.op = RdShared | g != GO_I & g != GO_S)
  ==>
  begin
    if memory != latest then
      error "host serves stale memory";
    endif;
    CxlClear(d2hreq);
    H2dPush(GO, g);
    undefine h2ddata;
    h2ddata.op := H2DData;
    h2ddata.data := memory;
    h2ddata.flag := g = GO_ERR;
    switch g
    case GO_E, GO_M: view := HV_E;
    case GO_S: view := HV_S;
    else
    endswitch;
  end;
endruleset;

rule "H2D data for RdCurr"
  d2hreq.op = RdCurr & h2ddata.op = CXL_NONE
==>
begin
  CxlClear(d2hreq);
  undefine h2ddata;
  h2ddata.op := H2DData;
  h2ddata.data := memory;
  h2ddata.flag := false;
end;

rule "H2D GO for CleanEvictNoData"
  d2hreq.op = CleanEvictNoData & hostsnoop = CXL_NONE & !hostpull & h2dcount < 2
==>
begin
  CxlClear(d2hreq);
  H2dPush(GO, GO_I);
  view := HV_I;
end;

rule "H2D GO_WritePull"
  d2hreq.op = DirtyEvict & hostsnoop = CXL_NONE & !hostpull & h2dcount < 2
==>
begin
  CxlClear(d2hreq);
  H2dPush(GO_WritePull, GO_I);
  hostpull := true;
end;

ruleset op : CxlOp do
  rule "H2D snoop"
    (op = SnpInv | op = SnpData | op = SnpCur) &
    hostsnoop = CXL_NONE & view != HV_I & h2dcount < 2
  ==>
  begin
    H2dPush(op, GO_I);
    hostsnoop := op;
  end;
endruleset;

-- A snoop that the host sent after GO_WritePull completes only once the
-- pulled data is in memory.
rule "host receives D2H response"
  d2hrsp.op != CXL_NONE & !hostpull
==>
var
  m : CxlMsg;
begin
  m := d2hrsp;
  CxlClear(d2hrsp);
  if hostsnoop = CXL_NONE then
    error "snoop response without a snoop";
  endif;
  switch m.op
  case RspIFwdM:
    memory := m.data;
    view := HV_I;
  case RspSFwdM:
    memory := m.data;
    view := HV_S;
  case RspVFwdV:
    if hostsnoop != SnpCur then
      error "RspVFwdV for an invalidating snoop";
    endif;
  case RspSHitSE:
    view := HV_S;
  case RspVHitV:
    if hostsnoop != SnpCur then
      error "RspVHitV for an invalidating snoop";
    endif;
  case RspIHitI, RspIHitSE:
    view := HV_I;
  else
    error "unexpected D2H response";
  endswitch;
  -- SnpCur leaves the device free to store again, so only the other two
  -- snoops are reads that must see the latest value
  if hostsnoop != SnpCur & memory != latest then
    error "host reads stale data";
  endif;

  -- the snoop was for a host store
  if hostsnoop = SnpInv then
    if view != HV_I then
      error "device keeps a copy after SnpInv";
    endif;
    latest := (latest + 1) % VALUES;
    memory := latest;
  endif;
  hostsnoop := CXL_NONE;
end;

rule "host receives D2H data"
  d2hdata.op != CXL_NONE
==>
begin
  if !hostpull then
    error "D2H data without GO_WritePull";
  endif;
  if !d2hdata.flag then
    if view != HV_E then
      error "writeback from a device that does not own the line";
    endif;
    memory := d2hdata.data;
  endif;
  CxlClear(d2hdata);
  view := HV_I;
  hostpull := false;
end;

rule "host store"
  view = HV_I & hostsnoop = CXL_NONE & !hostpull
==>
begin
  latest := (latest + 1) % VALUES;
  memory := latest;
end;

-- PROPERTIES

invariant "one unique copy"
  forall a : Node do forall b : Node do
    a = b | !(Unique(cache[a].state) & cache[b].state != C_I)
  endforall endforall;

invariant "host view covers the device"
  forall n : Node do
    (Unique(cache[n].state) -> view = HV_E) &
    (cache[n].state = C_SC -> view != HV_I)
  endforall;

invariant "every copy holds the latest value"
  forall n : Node do
    cache[n].state = C_I | cache[n].data = latest
  endforall;

invariant "clean copies match memory"
  forall n : Node do
    (cache[n].state = C_SC | cache[n].state = C_UC) -> memory = latest
  endforall;

liveness "line can go quiet"
  entry.phase = PH_FREE & tracker = CXL_NONE & hold = CXL_NONE & reqcount = 0 &
  h2dcount = 0 & h2ddata.op = CXL_NONE & d2hreq.op = CXL_NONE &
  d2hrsp.op = CXL_NONE & d2hdata.op = CXL_NONE &
  chisnp.op = CHI_NONE & chisnpresp.op = CHI_NONE &
  hostsnoop = CXL_NONE & !hostpull &
  forall n : Node do
    cache[n].pending = PEND_NONE &
    chicomp[n].op = CHI_NONE & chiack[n].op = CHI_NONE
  endforall;
