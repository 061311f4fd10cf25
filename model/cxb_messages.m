-- CONFIGURATION

const
  FIX_GO_RECORDED : true;   -- GO enters the phase flops in the cycle it arrives
  VALUES : 3;               -- data is a counter modulo VALUES

type
  Node : scalarset(2);
  Value : 0..VALUES-1;

  CacheState : enum { C_I, C_SC, C_UC, C_UD };
  Pending : enum { PEND_NONE, PEND_READ, PEND_WRITEBACK, PEND_EVICT };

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
    state : CacheState;     -- granted, final or copy-back state
    data : Value;
    dirty : boolean;        -- PassDirty
    resperr : boolean;      -- RespErr
  end;

  CxlOp : enum {
    CXL_NONE,
    RdShared, RdOwn, RdCurr, DirtyEvict,
    GO, GO_WritePull,
    SnpData, SnpInv, SnpCur,
    RspIHitI, RspSHitSE, RspVHitV, RspIFwdM, RspVFwdV,
    H2DData, D2HData
  };

  GoState : enum { GO_I, GO_S, GO_E, GO_ERR };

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

  Kind : enum { K_READSHARED, K_READUNIQUE, K_READONCE, K_WRITEBACK };

  Phase : enum {
    PH_FREE,
    PH_PEER,                -- snoop to the other requester in flight
    PH_WAITGO,              -- D2H request sent
    PH_GORECORDED,          -- GO in the phase flops, CompData not yet sent
    PH_WAITACK,
    PH_WAITPULL,            -- DirtyEvict sent, no GO_WritePull yet
    PH_WAITWBDATA           -- CompDBIDResp sent
  };

  Entry : record
    phase : Phase;
    kind : Kind;
    requester : Node;
    peerkept : boolean;     -- the other requester kept a copy
    go : GoState;
    gopending : boolean;    -- GO received but still queued for TXRSP
    hasdata : boolean;
    data : Value;
    poison : boolean;
  end;

  Tracker : record
    op : CxlOp;             -- host snoop in the mesh
    waiting : array [Node] of boolean;
    hasdata : boolean;
    data : Value;
    dirty : boolean;
    kept : boolean;
  end;

  HostView : enum { HV_I, HV_S, HV_E };

var
  -- REQUESTERS
  cache : array [Node] of Cache;

  -- CHI CHANNELS, ONE SLOT EACH
  chireq : array [Node] of ChiMsg;      -- RXREQ
  chisnp : array [Node] of ChiMsg;      -- TXSNP
  chicomp : array [Node] of ChiMsg;     -- TXRSP and TXDAT
  chisnpresp : array [Node] of ChiMsg;  -- RXRSP and RXDAT, snoop responses
  chiack : array [Node] of ChiMsg;      -- RXRSP and RXDAT, CompAck and copy-back

  -- SLICE
  entry : Entry;
  tracker : Tracker;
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

-- HELPERS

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

procedure TrackerClear();
begin
  undefine tracker;
  tracker.op := CXL_NONE;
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

function MeshSnoop(op : CxlOp) : ChiOp;
begin
  switch op
  case SnpInv: return SnpUnique;
  case SnpData: return SnpShared;
  else return SnpOnce;
  endswitch;
end;

function Unique(s : CacheState) : boolean;
begin
  return s = C_UC | s = C_UD;
end;

-- A host snoop goes to the mesh at once unless the line has a peer snoop
-- in flight or a recorded GO whose CompAck is not back.
function SnoopMayGo() : boolean;
begin
  return entry.phase = PH_FREE | entry.phase = PH_WAITGO | entry.phase = PH_WAITPULL |
         entry.phase = PH_WAITWBDATA & entry.peerkept;
end;

procedure SnoopToMesh(op : CxlOp);
begin
  assert tracker.op = CXL_NONE "snoop tracker busy";
  undefine tracker;
  tracker.op := op;
  tracker.hasdata := false;
  tracker.kept := false;
  for n : Node do
    SendChi(chisnp[n], MeshSnoop(op));
    tracker.waiting[n] := true;
  endfor;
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
    ChiClear(chireq[n]);
    ChiClear(chisnp[n]);
    ChiClear(chicomp[n]);
    ChiClear(chisnpresp[n]);
    ChiClear(chiack[n]);
  endfor;
  EntryClear();
  TrackerClear();
  hold := CXL_NONE;
  for i : 0..1 do
    CxlClear(h2d[i]);
  endfor;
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
    cache[r].pending = PEND_NONE & cache[r].state = C_I
  ==>
  begin
    SendChi(chireq[r], ReadShared);
    cache[r].pending := PEND_READ;
  end;

  rule "CHI.REQ ReadUnique"
    cache[r].pending = PEND_NONE & (cache[r].state = C_I | cache[r].state = C_SC)
  ==>
  begin
    SendChi(chireq[r], ReadUnique);
    cache[r].pending := PEND_READ;
  end;

  rule "CHI.REQ ReadOnce"
    cache[r].pending = PEND_NONE & cache[r].state = C_I
  ==>
  begin
    SendChi(chireq[r], ReadOnce);
    cache[r].pending := PEND_READ;
  end;

  rule "CHI.REQ WriteBackFull"
    cache[r].pending = PEND_NONE & cache[r].state = C_UD
  ==>
  begin
    SendChi(chireq[r], WriteBackFull);
    cache[r].pending := PEND_WRITEBACK;
  end;

  rule "CHI.REQ Evict"
    cache[r].pending = PEND_NONE & (cache[r].state = C_SC | cache[r].state = C_UC)
  ==>
  begin
    SendChi(chireq[r], Evict);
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
      if cache[r].pending != PEND_READ then
        error "CompData without a read";
      endif;
      if m.resperr then
        cache[r].state := C_I;
        undefine cache[r].data;
      elsif m.state = C_I then
        -- ReadOnce leaves the line as it was
      else
        if m.data != latest then
          error "requester installs stale data";
        endif;
        cache[r].state := m.state;
        cache[r].data := m.data;
      endif;
      if m.state != C_I | m.resperr then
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

  rule "RN receives TXSNP"
    chisnp[r].op != CHI_NONE
  ==>
  var
    s : CacheState;
    op : ChiOp;
  begin
    s := cache[r].state;
    op := chisnp[r].op;
    ChiClear(chisnp[r]);
    SendChi(chisnpresp[r], SnpResp);
    if s = C_UD & op != SnpOnce then
      chisnpresp[r].op := SnpRespData;
      chisnpresp[r].data := cache[r].data;
      chisnpresp[r].dirty := true;
      chisnpresp[r].state := C_I;
    elsif s = C_UD then
      chisnpresp[r].op := SnpRespData;
      chisnpresp[r].data := cache[r].data;
      chisnpresp[r].dirty := false;
      chisnpresp[r].state := C_UD;
    elsif op = SnpUnique | s = C_I then
      chisnpresp[r].state := C_I;
    elsif op = SnpShared then
      chisnpresp[r].state := C_SC;
    else
      chisnpresp[r].state := s;
    endif;
    cache[r].state := chisnpresp[r].state;
    if cache[r].state = C_I then
      undefine cache[r].data;
    endif;
  end;

endruleset;

-- SLICE, REQUEST SIDE

ruleset r : Node do

  rule "slice accepts Evict"
    chireq[r].op = Evict
  ==>
  begin
    ChiClear(chireq[r]);
    SendChi(chicomp[r], Comp);
  end;

  -- A request meets a busy line, a snoop in the tracker or a held snoop:
  -- it stays in the replay queue, which is the REQ slot here.
  rule "slice allocates"
    chireq[r].op != CHI_NONE & chireq[r].op != Evict &
    entry.phase = PH_FREE & tracker.op = CXL_NONE & hold = CXL_NONE
  ==>
  var
    op : ChiOp;
  begin
    op := chireq[r].op;
    ChiClear(chireq[r]);
    undefine entry;
    entry.requester := r;
    entry.gopending := false;
    entry.hasdata := false;
    switch op
    case ReadShared: entry.kind := K_READSHARED;
    case ReadUnique: entry.kind := K_READUNIQUE;
    case ReadOnce: entry.kind := K_READONCE;
    else entry.kind := K_WRITEBACK;
    endswitch;
    entry.phase := PH_PEER;
    for o : Node do
      if o != r then
        switch op
        case ReadShared: SendChi(chisnp[o], SnpShared);
        case ReadUnique: SendChi(chisnp[o], SnpUnique);
        else SendChi(chisnp[o], SnpOnce);
        endswitch;
      endif;
    endfor;
  end;

  rule "slice receives snoop response"
    chisnpresp[r].op != CHI_NONE
  ==>
  var
    m : ChiMsg;
  begin
    m := chisnpresp[r];
    ChiClear(chisnpresp[r]);
    if tracker.op != CXL_NONE then
      if !tracker.waiting[r] then
        error "snoop response without a host snoop";
      endif;
      tracker.waiting[r] := false;
      if m.op = SnpRespData then
        tracker.hasdata := true;
        tracker.data := m.data;
        tracker.dirty := m.dirty;
      endif;
      if m.state != C_I then
        tracker.kept := true;
      endif;
    elsif entry.phase = PH_PEER & entry.requester != r & entry.kind = K_WRITEBACK then
      -- The writeback crossed a snoop that moved the line to the other
      -- requester, so the copy-back is empty and the host must not hear
      -- of it.
      entry.peerkept := m.state != C_I;
      if entry.peerkept then
        SendChi(chicomp[entry.requester], CompDBIDResp);
        entry.phase := PH_WAITWBDATA;
      else
        entry.phase := PH_WAITPULL;
        if d2hreq.op != CXL_NONE then
          error "D2H request slot busy";
        endif;
        undefine d2hreq;
        d2hreq.op := DirtyEvict;
      endif;
    elsif entry.phase = PH_PEER & entry.requester != r then
      if m.op = SnpRespData then
        -- the other requester held the line dirty, so the device keeps
        -- ownership and the host sees nothing
        SendChi(chicomp[entry.requester], CompData);
        chicomp[entry.requester].data := m.data;
        chicomp[entry.requester].resperr := false;
        if entry.kind = K_READONCE then
          chicomp[entry.requester].state := C_I;
          Retire();
        else
          chicomp[entry.requester].state := C_UD;
          entry.phase := PH_WAITACK;
        endif;
      else
        entry.peerkept := m.state != C_I;
        entry.phase := PH_WAITGO;
        if d2hreq.op != CXL_NONE then
          error "D2H request slot busy";
        endif;
        undefine d2hreq;
        switch entry.kind
        case K_READSHARED: d2hreq.op := RdShared;
        case K_READUNIQUE: d2hreq.op := RdOwn;
        else d2hreq.op := RdCurr;
        endswitch;
      endif;
    else
      error "unexpected snoop response";
    endif;
  end;

  rule "slice receives CompAck/CopyBackWrData"
    chiack[r].op != CHI_NONE
  ==>
  var
    m : ChiMsg;
  begin
    m := chiack[r];
    ChiClear(chiack[r]);
    if m.op = CompAck & entry.phase = PH_WAITACK & entry.requester = r then
      Retire();
    elsif m.op = CopyBackWrData & entry.phase = PH_WAITWBDATA & entry.requester = r &
          entry.peerkept then
      if m.state != C_I then
        error "valid copy-back beside another owner";
      endif;
      Retire();
    elsif m.op = CopyBackWrData & entry.phase = PH_WAITWBDATA & entry.requester = r then
      if d2hdata.op != CXL_NONE then
        error "D2H data slot busy";
      endif;
      undefine d2hdata;
      d2hdata.op := D2HData;
      d2hdata.flag := m.state = C_I;
      if m.state != C_I then
        d2hdata.data := m.data;
      endif;
      Retire();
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
    if entry.phase = PH_WAITGO & !entry.gopending &
       (entry.kind = K_READSHARED | entry.kind = K_READUNIQUE) then
      entry.go := m.go;
      if FIX_GO_RECORDED then
        entry.phase := PH_GORECORDED;
      else
        entry.gopending := true;
      endif;
    else
      error "unexpected GO";
    endif;
  case GO_WritePull:
    if entry.phase = PH_WAITPULL then
      SendChi(chicomp[entry.requester], CompDBIDResp);
      entry.phase := PH_WAITWBDATA;
    else
      error "unexpected GO_WritePull";
    endif;
  case SnpInv, SnpData, SnpCur:
    if hold != CXL_NONE | tracker.op != CXL_NONE then
      error "second host snoop to one line";
    elsif entry.phase = PH_WAITWBDATA & !entry.peerkept then
      error "host snoop after GO_WritePull";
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

-- Host data that arrives ahead of its GO stays in the skid buffer.
rule "slice receives H2D data"
  h2ddata.op != CXL_NONE &
  !(entry.phase = PH_WAITGO & entry.kind != K_READONCE)
==>
begin
  if entry.phase = PH_GORECORDED & !entry.hasdata |
     entry.phase = PH_WAITGO & !entry.hasdata & entry.kind = K_READONCE then
    entry.hasdata := true;
    entry.data := h2ddata.data;
    entry.poison := h2ddata.flag;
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
    case GO_E:
      if entry.kind = K_READSHARED & entry.peerkept then
        chicomp[r].state := C_SC;
      else
        chicomp[r].state := C_UC;
      endif;
    case GO_S:
      if entry.kind = K_READUNIQUE then
        error "GO-S for RdOwn";
      endif;
      chicomp[r].state := C_SC;
    else
      error "GO-I for a read";
    endswitch;
    entry.phase := PH_WAITACK;
  endif;
end;

rule "slice releases held snoop"
  hold != CXL_NONE & tracker.op = CXL_NONE & SnoopMayGo()
==>
begin
  SnoopToMesh(hold);
  hold := CXL_NONE;
end;

rule "slice sends snoop response"
  tracker.op != CXL_NONE & forall n : Node do !tracker.waiting[n] endforall
==>
begin
  if d2hrsp.op != CXL_NONE then
    error "D2H response slot busy";
  endif;
  undefine d2hrsp;
  if tracker.hasdata & tracker.dirty then
    d2hrsp.op := RspIFwdM;
    d2hrsp.data := tracker.data;
  elsif tracker.hasdata then
    d2hrsp.op := RspVFwdV;
    d2hrsp.data := tracker.data;
  elsif !tracker.kept then
    d2hrsp.op := RspIHitI;
  elsif tracker.op = SnpData then
    d2hrsp.op := RspSHitSE;
  else
    d2hrsp.op := RspVHitV;
  endif;
  TrackerClear();
end;

-- HOST

ruleset g : GoState do
  rule "H2D GO for a read"
    d2hreq.op != CXL_NONE & d2hreq.op != DirtyEvict & d2hreq.op != RdCurr &
    hostsnoop = CXL_NONE & !hostpull & h2dcount < 2 & h2ddata.op = CXL_NONE &
    g != GO_I & (g != GO_S | d2hreq.op = RdShared)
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
    case GO_E: view := HV_E;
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
    hostsnoop = CXL_NONE & !hostpull & view != HV_I & h2dcount < 2
  ==>
  begin
    H2dPush(op, GO_I);
    hostsnoop := op;
  end;
endruleset;

rule "host receives D2H response"
  d2hrsp.op != CXL_NONE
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
  case RspVFwdV:
    if hostsnoop != SnpCur then
      error "RspVFwdV for an invalidating snoop";
    endif;
  case RspSHitSE:
    view := HV_S;
  case RspVHitV:
  case RspIHitI:
    if hostsnoop != SnpCur then
      view := HV_I;
    endif;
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
  entry.phase = PH_FREE & tracker.op = CXL_NONE & hold = CXL_NONE &
  h2dcount = 0 & h2ddata.op = CXL_NONE & d2hreq.op = CXL_NONE &
  d2hrsp.op = CXL_NONE & d2hdata.op = CXL_NONE &
  hostsnoop = CXL_NONE & !hostpull &
  forall n : Node do
    cache[n].pending = PEND_NONE & chireq[n].op = CHI_NONE &
    chisnp[n].op = CHI_NONE & chicomp[n].op = CHI_NONE &
    chisnpresp[n].op = CHI_NONE & chiack[n].op = CHI_NONE
  endforall;
