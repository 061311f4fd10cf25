-- CONFIGURATION

const
  FIX_STAGE3_COMPARE : true;   -- stage 3 compares the last two cycles' allocations
  FIX_ADMISSION : true;        -- free replay entries must outnumber requests in stages 1 to 3
  FIX_BANK_STEAL : true;       -- an aged row write takes its bank from the lookup
  FIX_WINDOW_ADMISSION : true; -- free window entries must outnumber requests in stages 1 to 3
  FIX_WAKE_PIPELINE : true;    -- a retire also wakes the requests in stages 1 to 3
  FIX_SUPERSEDE : true;        -- a reallocated way hides its older window entry
  FIX_PENDING_WAY : true;      -- stage 2 leaves out the way allocated in the previous cycle
  TRACKER_DEPTH : 2;
  HOLD_DEPTH : 2;

  -- A way is allocated again at least three cycles after its retire, so the
  -- superseded-window run needs a window entry that outlives three lookups.
  -- It gets a deeper window and replay queue, a later bank steal and one snoop.
  AGE_LIMIT : FIX_SUPERSEDE ? 1 : 3;
  WINDOW_DEPTH : FIX_SUPERSEDE ? 2 : 4;
  REPLAY_DEPTH : FIX_SUPERSEDE ? 2 : 3;

  -- The window-full stall needs a third line to fill the window, and runs
  -- without snoops to stay small.
  LINES : FIX_WINDOW_ADMISSION ? 2 : 3;      -- lines 0 and 1 share set 0, line 2 is in set 1
  NO_LINE : LINES;                           -- input choice for an idle cycle
  REQUESTS : FIX_WINDOW_ADMISSION ? 4 : 3;   -- requests and snoops offered in one run
  SNOOPS : !FIX_WINDOW_ADMISSION ? 0 : (FIX_SUPERSEDE ? 3 : 1);

type
  Line : 0..LINES-1;
  SetIndex : 0..1;             -- set bit 0 is the bank
  Way : 0..1;
  Input : 0..NO_LINE;
  Stage : 1..3;
  Copy : enum { COPY_REQ, COPY_SNP };
  WindowIndex : 0..WINDOW_DEPTH-1;
  Tags : array [Way] of Line;  -- undefined way: never written

  ReqStage : record
    valid : boolean;
    line : Line;
    hit : boolean;             -- window, table, tracker or hold, read in stage 1
    row : Tags;                -- request copy row read in stage 1
    before : array [WindowIndex] of boolean;   -- read before that entry's row write
    woken : boolean;           -- a retire happened after the lookup
    free : array [Way] of boolean;             -- free ways of its set, narrowed in stages 2 and 3
  end;

  SnpStage : record
    valid : boolean;
    line : Line;
    hit : boolean;
    way : Way;
  end;

  Phase : enum { PH_WAITGO, PH_GORECORDED };

  TableEntry : record
    valid : boolean;
    line : Line;               -- the tag, kept here for the properties
    phase : Phase;
  end;

  WindowEntry : record
    valid : boolean;
    line : Line;
    way : Way;
    pending : array [Copy] of boolean;
    superseded : boolean;      -- its way was retired and allocated again
  end;

  RowWrite : record
    valid : boolean;
    set : SetIndex;
    row : Tags;
    slot : WindowIndex;
    age : 0..AGE_LIMIT+1;
  end;

  Allocation : record
    valid : boolean;
    line : Line;
    way : Way;
  end;

  Entry : record
    valid : boolean;
    set : SetIndex;
    way : Way;
  end;

  LineSlot : record
    valid : boolean;
    line : Line;
    ready : boolean;           -- replay only: a retire happened since it waited
  end;

var
  reqpipe : array [Stage] of ReqStage;
  snppipe : array [Stage] of SnpStage;
  table : array [SetIndex] of array [Way] of TableEntry;
  sram : array [Copy] of array [SetIndex] of Tags;
  window : array [WindowIndex] of WindowEntry;
  writeq : array [Copy] of array [0..WINDOW_DEPTH-1] of RowWrite;
  replay : array [0..REPLAY_DEPTH-1] of LineSlot;
  tracker : array [0..TRACKER_DEPTH-1] of LineSlot;
  hold : array [0..HOLD_DEPTH-1] of LineSlot;
  reqalloc : array [1..2] of Allocation;   -- reqalloc[1] is written to the table at the next edge
  snpalloc : array [1..2] of Allocation;
  gostage : Entry;             -- GO in the response stage, written at the next edge
  stalled : boolean;           -- request stage 3 waits for a replay or window entry
  requestsleft : 0..REQUESTS;
  snoopsleft : 0..SNOOPS;
  finished : boolean;

-- FUNCTIONS

function SetOf(l : Line) : SetIndex;
begin
  if l = 2 then return 1; else return 0; endif;
end;

procedure ClearReq(var s : ReqStage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearSnp(var s : SnpStage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearSlot(var s : LineSlot);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearAlloc(var a : Allocation);
begin
  undefine a;
  a.valid := false;
end;

function InSlots(l : Line; tr : boolean) : boolean;
begin
  if tr then
    for i : 0..TRACKER_DEPTH-1 do
      if tracker[i].valid & tracker[i].line = l then return true; endif;
    endfor;
  else
    for i : 0..HOLD_DEPTH-1 do
      if hold[i].valid & hold[i].line = l then return true; endif;
    endfor;
  endif;
  return false;
end;

function TrackerFree() : 0..TRACKER_DEPTH;
var n : 0..TRACKER_DEPTH;
begin
  n := 0;
  for i : 0..TRACKER_DEPTH-1 do
    if !tracker[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function HoldFree() : 0..HOLD_DEPTH;
var n : 0..HOLD_DEPTH;
begin
  n := 0;
  for i : 0..HOLD_DEPTH-1 do
    if !hold[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function SnoopsInFlight() : 0..3;
var n : 0..3;
begin
  n := 0;
  for s : Stage do
    if snppipe[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function ReplayFree() : 0..REPLAY_DEPTH;
var n : 0..REPLAY_DEPTH;
begin
  n := 0;
  for i : 0..REPLAY_DEPTH-1 do
    if !replay[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function WindowFree() : 0..WINDOW_DEPTH;
var n : 0..WINDOW_DEPTH;
begin
  n := 0;
  for i : WindowIndex do
    if !window[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function RequestsInFlight() : 0..3;
var n : 0..3;
begin
  n := 0;
  for s : Stage do
    if reqpipe[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Tag of one way as a lookup sees it: the window entry of that way
-- overrides the SRAM row, which may still hold the previous tag.
function SeenTag(c : Copy; st : SetIndex; w : Way; var t : Line) : boolean;
begin
  for i : WindowIndex do
    if window[i].valid & !window[i].superseded &
       SetOf(window[i].line) = st & window[i].way = w then
      t := window[i].line;
      return true;
    endif;
  endfor;
  if isundefined(sram[c][st][w]) then
    return false;
  endif;
  t := sram[c][st][w];
  return true;
end;

function PendingWay(a : Allocation; st : SetIndex; w : Way) : boolean;
begin
  return a.valid & SetOf(a.line) = st & a.way = w;
end;

-- Stage 2 reads the entry states, which by then hold every allocation made
-- before stage 1, also the one that is still pending at this edge.
function TableHit(c : Copy; l : Line; pending : Allocation; var way : Way) : boolean;
var t : Line;
begin
  for w : Way do
    if (table[SetOf(l)][w].valid | PendingWay(pending, SetOf(l), w)) &
       SeenTag(c, SetOf(l), w, t) then
      if t = l then
        way := w;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function RecordedGo(l : Line) : boolean;
begin
  for w : Way do
    if table[SetOf(l)][w].valid & table[SetOf(l)][w].line = l &
       table[SetOf(l)][w].phase = PH_GORECORDED then
      return true;
    endif;
  endfor;
  return false;
end;

procedure SendToMesh(l : Line);
var done : boolean;
begin
  if RecordedGo(l) then
    error "snoop passes a recorded GO";
  endif;
  done := false;
  for i : 0..TRACKER_DEPTH-1 do
    if !done & !tracker[i].valid then
      tracker[i].valid := true;
      tracker[i].line := l;
      done := true;
    endif;
  endfor;
  assert done "tracker overflow";
end;

-- A retire also marks the requests in stages 1 to 3, which may have read
-- the entry before it retired and would otherwise wait for a wake-up that
-- already happened.
procedure WakeReplays();
begin
  for i : 0..REPLAY_DEPTH-1 do
    if replay[i].valid then replay[i].ready := true; endif;
  endfor;
  if FIX_WAKE_PIPELINE then
    for s : Stage do
      if reqpipe[s].valid then reqpipe[s].woken := true; endif;
    endfor;
  endif;
end;

function Quiet() : boolean;
begin
  return !stalled & !reqalloc[1].valid & !gostage.valid &
    (forall s : Stage do !reqpipe[s].valid & !snppipe[s].valid endforall) &
    (forall i : 0..REPLAY_DEPTH-1 do !replay[i].valid endforall) &
    (forall i : 0..TRACKER_DEPTH-1 do !tracker[i].valid endforall) &
    (forall i : 0..HOLD_DEPTH-1 do !hold[i].valid endforall) &
    (forall i : WindowIndex do !window[i].valid endforall) &
    (forall c : Copy do !writeq[c][0].valid endforall) &
    (forall st : SetIndex do forall w : Way do !table[st][w].valid endforall endforall);
end;

-- START

startstate
begin
  for s : Stage do
    ClearReq(reqpipe[s]);
    ClearSnp(snppipe[s]);
  endfor;
  for st : SetIndex do
    for w : Way do
      undefine table[st][w];
      table[st][w].valid := false;
    endfor;
  endfor;
  undefine sram;
  for i : WindowIndex do
    undefine window[i];
    window[i].valid := false;
  endfor;
  for c : Copy do
    for i : 0..WINDOW_DEPTH-1 do
      undefine writeq[c][i];
      writeq[c][i].valid := false;
    endfor;
  endfor;
  for i : 0..REPLAY_DEPTH-1 do ClearSlot(replay[i]); endfor;
  for i : 0..TRACKER_DEPTH-1 do ClearSlot(tracker[i]); endfor;
  for i : 0..HOLD_DEPTH-1 do ClearSlot(hold[i]); endfor;
  for i : 1..2 do
    ClearAlloc(reqalloc[i]);
    ClearAlloc(snpalloc[i]);
  endfor;
  undefine gostage;
  gostage.valid := false;
  stalled := false;
  requestsleft := REQUESTS;
  snoopsleft := SNOOPS;
  finished := false;
end;

-- CLOCK

ruleset reqin : Input; snpin : Input do
rule "cycle"
  (reqin = NO_LINE | requestsleft > 0) & (snpin = NO_LINE | snoopsleft > 0)
==>
var
  newalloc : Allocation;     -- request path allocation this cycle
  snpnew : Allocation;       -- snoop path allocation this cycle
  reqstall : boolean;
  way : Way;
  found : boolean;
  t : Line;
  row : Tags;
  slot : WindowIndex;
  reqline : Line;
  reqfrom : 0..REPLAY_DEPTH;  -- REPLAY_DEPTH means a new request
  snpline : Line;
  reqenter : boolean;
  snpenter : boolean;
  bank : array [Copy] of SetIndex;
  busy : array [Copy] of boolean;
  free : 0..REPLAY_DEPTH;
  inflight : 0..3;
  wfree : 0..WINDOW_DEPTH;
  snoops : 0..3;
begin
  ClearAlloc(newalloc);
  ClearAlloc(snpnew);

  -- HELD SNOOPS
  -- A release leaves a tracker entry for every snoop in stages 1 to 3, so
  -- stage 3 never waits.
  for i : 0..HOLD_DEPTH-1 do
    if hold[i].valid & !RecordedGo(hold[i].line) & TrackerFree() > SnoopsInFlight() then
      SendToMesh(hold[i].line);
      ClearSlot(hold[i]);
    endif;
  endfor;

  -- SNOOP STAGE 3
  if snppipe[3].valid then
    snpline := snppipe[3].line;
    if FIX_STAGE3_COMPARE then
      for i : 1..2 do
        if reqalloc[i].valid & reqalloc[i].line = snpline then
          snppipe[3].hit := true;
          snppipe[3].way := reqalloc[i].way;
        endif;
      endfor;
    endif;
    found := false;
    if snppipe[3].hit then
      found := table[SetOf(snpline)][snppipe[3].way].valid &
               table[SetOf(snpline)][snppipe[3].way].line = snpline &
               table[SetOf(snpline)][snppipe[3].way].phase = PH_GORECORDED;
    endif;
    if found | InSlots(snpline, false) then
      found := false;
      for i : 0..HOLD_DEPTH-1 do
        if !found & !hold[i].valid then
          hold[i].valid := true;
          hold[i].line := snpline;
          found := true;
        endif;
      endfor;
      if !found then
        error "snoop waits in stage 3 for a hold entry";
      endif;
    elsif TrackerFree() > 0 then
      SendToMesh(snpline);
    else
      error "snoop waits in stage 3 for a tracker entry";
    endif;
    snpnew.valid := true;
    snpnew.line := snpline;
    ClearSnp(snppipe[3]);
  endif;

  -- REQUEST STAGE 3
  reqstall := false;
  if reqpipe[3].valid then
    reqline := reqpipe[3].line;
    found := reqpipe[3].hit;
    for s : Stage do
      if snppipe[s].valid & snppipe[s].line = reqline then found := true; endif;
    endfor;
    if snpnew.valid & snpnew.line = reqline then found := true; endif;
    if stalled & (InSlots(reqline, true) | InSlots(reqline, false)) then found := true; endif;
    if FIX_STAGE3_COMPARE then
      for i : 1..2 do
        if reqalloc[i].valid & reqalloc[i].line = reqline then found := true; endif;
        if snpalloc[i].valid & snpalloc[i].line = reqline then found := true; endif;
      endfor;
    endif;

    -- way choice
    reqfrom := 0;
    if !found then
      found := true;
      for w : Way do
        if found & reqpipe[3].free[w] & !PendingWay(reqalloc[1], SetOf(reqline), w) then
          way := w;
          found := false;
        endif;
      endfor;
    endif;

    if found then
      reqstall := true;
      for i : 0..REPLAY_DEPTH-1 do
        if reqstall & !replay[i].valid then
          replay[i].valid := true;
          replay[i].line := reqline;
          replay[i].ready := reqpipe[3].woken;
          reqstall := false;
        endif;
      endfor;
      if reqstall & FIX_ADMISSION then
        error "replay queue overflow";
      endif;
      -- the replay decision is held while stage 3 waits for an entry
      reqpipe[3].hit := true;
    else
      if InSlots(reqline, true) | InSlots(reqline, false) then
        error "request allocated beside a snoop of its line";
      endif;
      if WindowFree() = 0 then
        if FIX_WINDOW_ADMISSION then
          error "window overflow";
        endif;
        reqstall := true;
      endif;
    endif;
    if !found & !reqstall then
      if table[SetOf(reqline)][way].valid | PendingWay(reqalloc[1], SetOf(reqline), way) then
        error "request allocated a taken way";
      endif;

      -- compose the row from the stage 1 read, the window and the new way
      for w : Way do
        if w = way then
          row[w] := reqline;
        elsif SeenTag(COPY_REQ, SetOf(reqline), w, t) then
          found := false;
          for i : WindowIndex do
            if window[i].valid & !window[i].superseded &
               SetOf(window[i].line) = SetOf(reqline) & window[i].way = w then
              found := true;
            endif;
          endfor;
          if found then
            row[w] := t;
          elsif isundefined(reqpipe[3].row[w]) then
            undefine row[w];
          else
            row[w] := reqpipe[3].row[w];
          endif;
        elsif isundefined(reqpipe[3].row[w]) then
          undefine row[w];
        else
          row[w] := reqpipe[3].row[w];
        endif;
      endfor;

      found := false;
      for i : WindowIndex do
        if !found & !window[i].valid then
          slot := i;
          found := true;
        endif;
      endfor;
      for i : WindowIndex do
        if FIX_SUPERSEDE & window[i].valid &
           SetOf(window[i].line) = SetOf(reqline) & window[i].way = way then
          window[i].superseded := true;
        endif;
      endfor;
      window[slot].valid := true;
      window[slot].superseded := false;
      window[slot].line := reqline;
      window[slot].way := way;
      for c : Copy do
        window[slot].pending[c] := true;
        found := false;
        for i : 0..WINDOW_DEPTH-1 do
          if !found & !writeq[c][i].valid then
            writeq[c][i].valid := true;
            writeq[c][i].set := SetOf(reqline);
            writeq[c][i].row := row;
            writeq[c][i].slot := slot;
            writeq[c][i].age := 0;
            found := true;
          endif;
        endfor;
        assert found "row write queue overflow";
      endfor;

      -- every lookup now in the pipeline read before this write
      for s : Stage do
        if reqpipe[s].valid then reqpipe[s].before[slot] := true; endif;
      endfor;

      newalloc.valid := true;
      newalloc.line := reqline;
      newalloc.way := way;
    endif;
    if !reqstall then
      ClearReq(reqpipe[3]);
    endif;
  endif;
  stalled := reqstall;

  -- STATE WRITES
  -- The allocation of the previous cycle and the GOs in the response stage
  -- reach the entry state flops at this edge.
  if reqalloc[1].valid then
    table[SetOf(reqalloc[1].line)][reqalloc[1].way].valid := true;
    table[SetOf(reqalloc[1].line)][reqalloc[1].way].line := reqalloc[1].line;
    table[SetOf(reqalloc[1].line)][reqalloc[1].way].phase := PH_WAITGO;
  endif;
  if gostage.valid then
    table[gostage.set][gostage.way].phase := PH_GORECORDED;
    undefine gostage;
    gostage.valid := false;
  endif;

  -- STAGE 2
  -- The entry state flops still read the way allocated in the previous
  -- cycle as free, so it is taken out here and, one cycle later, in stage 3.
  if FIX_PENDING_WAY & reqpipe[2].valid & !reqpipe[2].hit then
    for w : Way do
      if PendingWay(reqalloc[1], SetOf(reqpipe[2].line), w) then
        reqpipe[2].free[w] := false;
      endif;
    endfor;
  endif;

  -- ADVANCE
  snppipe[3] := snppipe[2];
  snppipe[2] := snppipe[1];
  ClearSnp(snppipe[1]);
  if !reqstall then
    if !reqpipe[3].valid then
      reqpipe[3] := reqpipe[2];
      ClearReq(reqpipe[2]);
    endif;
    if !reqpipe[2].valid then
      reqpipe[2] := reqpipe[1];
      ClearReq(reqpipe[1]);
    endif;
  endif;

  -- STAGE 1 CANDIDATES
  -- Replays go first. A request enters only while the free replay and
  -- window entries outnumber the requests in stages 1 to 3, and a snoop
  -- only while the free tracker and hold entries outnumber the snoops.
  reqenter := false;
  if !reqstall & !reqpipe[1].valid then
    reqfrom := REPLAY_DEPTH;
    for i : 0..REPLAY_DEPTH-1 do
      if reqfrom = REPLAY_DEPTH & replay[i].valid & replay[i].ready then
        reqfrom := i;
      endif;
    endfor;
    if reqfrom < REPLAY_DEPTH then
      reqline := replay[reqfrom].line;
      reqenter := true;
    elsif reqin != NO_LINE then
      reqline := reqin;
      reqenter := true;
    endif;
    free := ReplayFree();
    if reqfrom < REPLAY_DEPTH then free := free + 1; endif;
    inflight := RequestsInFlight();
    if FIX_ADMISSION & free <= inflight then reqenter := false; endif;
    wfree := WindowFree();
    if FIX_WINDOW_ADMISSION & wfree <= inflight then reqenter := false; endif;
  endif;
  snoops := SnoopsInFlight();
  snpenter := snpin != NO_LINE & TrackerFree() > snoops & HoldFree() > snoops;
  if snpenter then snpline := snpin; endif;

  -- BANKS
  -- The lookup reads its bank in stage 1. The head row write takes the
  -- other bank, or this one once it has waited AGE_LIMIT cycles.
  busy[COPY_REQ] := reqenter;
  if reqenter then bank[COPY_REQ] := SetOf(reqline); endif;
  busy[COPY_SNP] := snpenter;
  if snpenter then bank[COPY_SNP] := SetOf(snpline); endif;
  for c : Copy do
    if writeq[c][0].valid then
      if busy[c] & bank[c] = writeq[c][0].set &
         !(FIX_BANK_STEAL & writeq[c][0].age >= AGE_LIMIT) then
        if writeq[c][0].age <= AGE_LIMIT then
          writeq[c][0].age := writeq[c][0].age + 1;
        endif;
      else
        if busy[c] & bank[c] = writeq[c][0].set then
          if c = COPY_REQ then reqenter := false; else snpenter := false; endif;
        endif;
        sram[c][writeq[c][0].set] := writeq[c][0].row;
        window[writeq[c][0].slot].pending[c] := false;
        for i : 0..WINDOW_DEPTH-2 do
          writeq[c][i] := writeq[c][i+1];
        endfor;
        undefine writeq[c][WINDOW_DEPTH-1];
        writeq[c][WINDOW_DEPTH-1].valid := false;
      endif;
    endif;
  endfor;

  -- STAGE 1
  if reqenter then
    if reqfrom < REPLAY_DEPTH then
      ClearSlot(replay[reqfrom]);
    else
      requestsleft := requestsleft - 1;
    endif;
    reqpipe[1].valid := true;
    reqpipe[1].line := reqline;
    reqpipe[1].hit := TableHit(COPY_REQ, reqline, newalloc, way) |
                      InSlots(reqline, true) | InSlots(reqline, false);
    if !reqpipe[1].hit then
      for w : Way do
        reqpipe[1].free[w] := !table[SetOf(reqline)][w].valid &
                              !PendingWay(newalloc, SetOf(reqline), w);
      endfor;
    endif;
    reqpipe[1].row := sram[COPY_REQ][SetOf(reqline)];
    reqpipe[1].woken := false;
    for i : WindowIndex do
      reqpipe[1].before[i] := window[i].valid & window[i].pending[COPY_REQ];
    endfor;
  endif;
  if snpenter then
    snoopsleft := snoopsleft - 1;
    snppipe[1].valid := true;
    snppipe[1].line := snpline;
    snppipe[1].hit := TableHit(COPY_SNP, snpline, newalloc, way);
    if snppipe[1].hit then
      snppipe[1].way := way;
    endif;
  endif;

  -- WINDOW RETIRE
  for i : WindowIndex do
    if window[i].valid & !window[i].pending[COPY_REQ] & !window[i].pending[COPY_SNP] then
      found := false;
      for s : Stage do
        if reqpipe[s].valid & reqpipe[s].before[i] then found := true; endif;
      endfor;
      if !found then
        undefine window[i];
        window[i].valid := false;
        for s : Stage do
          if reqpipe[s].valid then reqpipe[s].before[i] := false; endif;
        endfor;
      endif;
    endif;
  endfor;

  -- HISTORY
  reqalloc[2] := reqalloc[1];
  reqalloc[1] := newalloc;
  snpalloc[2] := snpalloc[1];
  snpalloc[1] := snpnew;
end;
endruleset;

-- The finished flag keeps the quiet final state from reading as a
-- deadlock, which rumur reports when every rule leaves the state unchanged.
rule "end of run"
  requestsleft = 0 & snoopsleft = 0 & Quiet()
==>
begin
  finished := !finished;
end;

-- HOST AND MESH
-- The GO rule stands for a GO in the response stage behind the H2D response
-- skid buffer, two cycles after it reached the port. Its decision sees an
-- allocation whose write is still pending, as the RTL does.

ruleset st : SetIndex; w : Way do
  rule "GO"
    !gostage.valid &
    ((table[st][w].valid & table[st][w].phase = PH_WAITGO) | PendingWay(reqalloc[1], st, w))
  ==>
  begin
    gostage.valid := true;
    gostage.set := st;
    gostage.way := w;
  end;

  rule "CompAck"
    table[st][w].valid & table[st][w].phase = PH_GORECORDED
  ==>
  begin
    undefine table[st][w];
    table[st][w].valid := false;
    WakeReplays();
  end;
endruleset;

ruleset i : 0..TRACKER_DEPTH-1 do
  rule "snoop response"
    tracker[i].valid
  ==>
  begin
    ClearSlot(tracker[i]);
    WakeReplays();
  end;
endruleset;

-- PROPERTIES

invariant "one allocation per line"
  forall a : SetIndex do forall x : Way do forall b : SetIndex do forall y : Way do
    (a = b & x = y) | !(table[a][x].valid & table[b][y].valid &
                        table[a][x].line = table[b][y].line)
  endforall endforall endforall endforall;

invariant "rows written in allocation order"
  forall st : SetIndex do forall w : Way do forall c : Copy do
    !table[st][w].valid |
    (exists i : WindowIndex do window[i].valid & window[i].line = table[st][w].line endexists) |
    (!isundefined(sram[c][st][w]) & sram[c][st][w] = table[st][w].line)
  endforall endforall endforall;

invariant "row write waits at most AGE_LIMIT cycles"
  forall c : Copy do forall i : 0..WINDOW_DEPTH-1 do
    !writeq[c][i].valid | writeq[c][i].age <= AGE_LIMIT
  endforall endforall;

liveness "pipeline can drain"
  Quiet();
