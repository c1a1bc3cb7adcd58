-- Tag protocol message model

const
  LINES: 3;
  WAYS: 2;
  SLOTS: 2;
  IDS: 3;
  TIDS: 2;
  PWS: 2;
  REQS: 3;
  MEMQ: 4;
  DIRTY_VALUE: REQS + 1;
  UERR_LINE: 2;

  -- Deadlock fixes, each of which can be set false to show its counterexample
  PRED_CLEARED_ON_MERGE: true;
  VICTIM_GUARD_LOOKED_ONLY: true;

  CORE_RESET: false;
  FLUSH: true;

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Slot: 0..SLOTS-1;
  Id: 0..IDS-1;
  Tid: 0..TIDS-1;
  Pw: 0..PWS-1;
  Seq: 0..REQS-1;
  Count: 0..REQS;
  Value: 0..DIRTY_VALUE;
  LineData: array[Slot] of Value;
  QueueIndex: 0..MEMQ-1;
  QueueCount: 0..MEMQ;

  Stage: enum { QUEUED, FILLWAIT, LOOKED, TAGGED };

  Request: record
    live: boolean;
    stage: Stage;
    write: boolean;
    line: Line;
    slot: Slot;
    id: Id;
    expect: Value;
    tid: Tid;
    tag: Value;
    tagBad: boolean;
    lineHere: boolean;
    lineMac: Value;
  end;

  CacheWay: record
    valid: boolean;
    dirty: boolean;
    uerr: boolean;
    line: Line;
    data: LineData;
  end;

  TrackerEntry: record
    busy: boolean;
    fetch: boolean;
    issued: boolean;
    filled: boolean;
    line: Line;
    way: Way;
  end;

  PendingWrite: record
    busy: boolean;
    seq: Seq;
    id: Id;
    line: Line;
    slot: Slot;
    hasPred: boolean;
    pred: Pw;
    looked: boolean;
    way: Way;
    macHere: boolean;
    mac: Value;
  end;

  MemCommand: record
    fetch: boolean;
    tid: Tid;
    line: Line;
    data: LineData;
  end;

  FetchReturn: record
    valid: boolean;
    line: Line;
    data: LineData;
  end;

  CipherReturn: record
    valid: boolean;
    write: boolean;
    id: Id;
    mac: Value;
  end;

  IdUse: record
    busy: boolean;
    seq: Seq;
  end;

  FlushState: enum { FL_IDLE, FL_DRAIN, FL_WALK };

var
  req: array[Seq] of Request;
  issuedCount: Count;
  ids: array[Id] of IdUse;

  ways: array[Way] of CacheWay;
  lru: Way;
  tracker: array[Tid] of TrackerEntry;
  pw: array[Pw] of PendingWrite;

  mem: array[Line] of LineData;
  memq: array[QueueIndex] of MemCommand;
  memqCount: QueueCount;
  rd: array[Tid] of FetchReturn;
  cipher: array[Seq] of CipherReturn;

  ghost: array[Line] of LineData;
  merged: array[Line] of LineData;

  flush: FlushState;
  flushUsed: boolean;
  walkWay: WayOrNone;
  resetUsed: boolean;

-- Table queries

function wayOf(l: Line): WayOrNone;
begin
  for w: Way do
    if ways[w].valid & ways[w].line = l then return w; endif;
  endfor;
  return WAYS;
end;

function trackerOf(l: Line): 0..TIDS;
begin
  for t: Tid do
    if tracker[t].busy & tracker[t].line = l then return t; endif;
  endfor;
  return TIDS;
end;

function freeTrackers(): 0..TIDS;
var n: 0..TIDS;
begin
  n := 0;
  for t: Tid do
    if !tracker[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function fetchInto(w: Way): boolean;
begin
  for t: Tid do
    if tracker[t].busy & tracker[t].fetch & tracker[t].way = w then return true; endif;
  endfor;
  return false;
end;

function writebackOf(w: Way): boolean;
begin
  for t: Tid do
    if tracker[t].busy & !tracker[t].fetch & tracker[t].way = w then return true; endif;
  endfor;
  return false;
end;

function reserved(w: Way): boolean;
begin
  for p: Pw do
    if pw[p].busy & pw[p].line = ways[w].line
       & (!VICTIM_GUARD_LOOKED_ONLY | pw[p].looked) then
      return true;
    endif;
  endfor;
  return false;
end;

function slotReservedBefore(n: Seq): boolean;
begin
  for p: Pw do
    if pw[p].busy & pw[p].line = req[n].line & pw[p].slot = req[n].slot
       & pw[p].seq < n then
      return true;
    endif;
  endfor;
  return false;
end;

function eligible(w: Way): boolean;
begin
  if fetchInto(w) then return false; endif;
  if ways[w].valid & reserved(w) then return false; endif;
  return true;
end;

function victim(): WayOrNone;
begin
  for w: Way do
    if !ways[w].valid & eligible(w) then return w; endif;
  endfor;
  if eligible(lru) then return lru; endif;
  for w: Way do
    if eligible(w) then return w; endif;
  endfor;
  return WAYS;
end;

function pwOf(n: Seq): 0..PWS;
begin
  for p: Pw do
    if pw[p].busy & pw[p].seq = n then return p; endif;
  endfor;
  return PWS;
end;

function pwFree(): boolean;
begin
  for p: Pw do
    if !pw[p].busy then return true; endif;
  endfor;
  return false;
end;

function isHead(n: Seq): boolean;
begin
  if !(req[n].live & req[n].stage = QUEUED) then return false; endif;
  for m: Seq do
    if m < n & req[m].live & req[m].stage = QUEUED then return false; endif;
  endfor;
  return true;
end;

function firstWaiter(t: Tid): 0..REQS;
begin
  for n: Seq do
    if req[n].live & req[n].stage = FILLWAIT & req[n].tid = t then return n; endif;
  endfor;
  return REQS;
end;

function memView(l: Line): LineData;
var d: LineData;
begin
  d := mem[l];
  for i: QueueIndex do
    if i < memqCount & !memq[i].fetch & memq[i].line = l then d := memq[i].data; endif;
  endfor;
  return d;
end;

function tidInFlight(t: Tid): boolean;
begin
  if rd[t].valid then return true; endif;
  for i: QueueIndex do
    if i < memqCount & memq[i].fetch & memq[i].tid = t then return true; endif;
  endfor;
  return false;
end;

function quiescent(): boolean;
begin
  for n: Seq do
    if req[n].live | cipher[n].valid then return false; endif;
  endfor;
  for t: Tid do
    if tracker[t].busy | rd[t].valid then return false; endif;
  endfor;
  for p: Pw do
    if pw[p].busy then return false; endif;
  endfor;
  return memqCount = 0 & flush = FL_IDLE;
end;

function lookupStalls(n: Seq): boolean;
var t: 0..TIDS; w: WayOrNone; v: WayOrNone;
begin
  t := trackerOf(req[n].line);
  if t != TIDS then
    return !tracker[t].fetch;
  endif;
  w := wayOf(req[n].line);
  if w != WAYS then
    return !req[n].write & slotReservedBefore(n);
  endif;
  v := victim();
  if v = WAYS then return true; endif;
  if ways[v].valid & ways[v].dirty then
    return freeTrackers() < 2;
  endif;
  return freeTrackers() < 1;
end;

-- Table updates

procedure touch(w: Way);
begin
  lru := (w = 0) ? 1 : 0;
end;

procedure allocTracker(fetch: boolean; l: Line; w: Way; var got: Tid);
var done: boolean;
begin
  done := false;
  for t: Tid do
    if !done & !tracker[t].busy then
      tracker[t].busy := true;
      tracker[t].fetch := fetch;
      tracker[t].issued := false;
      tracker[t].filled := false;
      tracker[t].line := l;
      tracker[t].way := w;
      got := t;
      done := true;
    endif;
  endfor;
  assert done "tracker allocation without a free entry";
end;

procedure freeTracker(t: Tid);
begin
  undefine tracker[t];
  tracker[t].busy := false;
end;

procedure releaseId(i: Id);
begin
  undefine ids[i];
  ids[i].busy := false;
end;

procedure retire(n: Seq);
begin
  undefine req[n];
  req[n].live := false;
end;

procedure release(n: Seq);
begin
  assert req[n].lineMac = req[n].tag "check fails on a good line";
  releaseId(req[n].id);
  retire(n);
end;

procedure giveTag(n: Seq; w: Way);
begin
  req[n].stage := TAGGED;
  req[n].tag := ways[w].data[req[n].slot];
  req[n].tagBad := ways[w].uerr;
  assert req[n].tag = req[n].expect "expected tag differs from the writes before the read";

  -- send a held line out with its tag
  if req[n].lineHere then release(n); endif;
end;

procedure hit(n: Seq; w: Way);
var p: 0..PWS;
begin
  touch(w);
  undefine req[n].tid;
  if req[n].write then
    p := pwOf(n);
    assert p != PWS "write looked up without a pending-write entry";
    pw[p].looked := true;
    pw[p].way := w;
    req[n].stage := LOOKED;
  else
    giveTag(n, w);
  endif;
end;

-- Start with an empty cache, or with a dirty way and a clean way

ruleset preload: boolean do
  startstate "start"
    undefine req;
    for n: Seq do
      req[n].live := false;
      cipher[n].valid := false;
    endfor;
    issuedCount := 0;
    undefine ids;
    for i: Id do ids[i].busy := false; endfor;
    undefine tracker;
    undefine rd;
    for t: Tid do
      tracker[t].busy := false;
      rd[t].valid := false;
    endfor;
    undefine pw;
    for p: Pw do pw[p].busy := false; endfor;
    undefine memq;
    memqCount := 0;
    for l: Line do
      for s: Slot do
        mem[l][s] := 0;
        ghost[l][s] := 0;
        merged[l][s] := 0;
      endfor;
    endfor;
    undefine ways;
    for w: Way do
      ways[w].valid := false;
      ways[w].dirty := false;
      ways[w].uerr := false;
    endfor;
    lru := 0;
    if preload then
      ways[0].valid := true;
      ways[0].dirty := true;
      ways[0].line := 0;
      ways[1].valid := true;
      ways[1].line := 1;
      for s: Slot do
        ways[0].data[s] := DIRTY_VALUE;
        ways[1].data[s] := 0;
        ghost[0][s] := DIRTY_VALUE;
        merged[0][s] := DIRTY_VALUE;
      endfor;
    endif;
    flush := FL_IDLE;
    flushUsed := false;
    walkWay := 0;
    resetUsed := false;
  endstartstate;
endruleset;

-- Scheduler

ruleset l: Line; s: Slot; write: boolean do
  rule "request"
    issuedCount < REQS & flush = FL_IDLE & (s = 0 | l = 0)
    & exists i: Id do !ids[i].busy endexists
    & (!write | pwFree())
  ==>
  var n: Seq; i: Id; done: boolean; p: Pw; found: boolean;
  begin
    n := issuedCount;
    issuedCount := issuedCount + 1;

    -- take the lowest free id
    done := false;
    for k: Id do
      if !done & !ids[k].busy then i := k; done := true; endif;
    endfor;
    ids[i].busy := true;
    ids[i].seq := n;

    req[n].live := true;
    req[n].stage := QUEUED;
    req[n].write := write;
    req[n].line := l;
    req[n].slot := s;
    req[n].id := i;
    req[n].lineHere := false;

    cipher[n].valid := true;
    cipher[n].write := write;
    cipher[n].id := i;

    if write then
      -- each write carries its own MAC value so that lost or reordered merges show
      cipher[n].mac := n + 1;
      ghost[l][s] := n + 1;

      -- allocate the pending-write entry and link the youngest earlier one
      found := false;
      for q: Pw do
        if pw[q].busy & pw[q].line = l & pw[q].slot = s then
          if !found | pw[q].seq > pw[p].seq then p := q; found := true; endif;
        endif;
      endfor;
      done := false;
      for q: Pw do
        if !done & !pw[q].busy then
          pw[q].busy := true;
          pw[q].seq := n;
          pw[q].id := i;
          pw[q].line := l;
          pw[q].slot := s;
          pw[q].hasPred := found;
          if found then pw[q].pred := p; endif;
          pw[q].looked := false;
          pw[q].macHere := false;
          done := true;
        endif;
      endfor;
    else
      req[n].expect := ghost[l][s];
      cipher[n].mac := ghost[l][s];
    endif;
  endrule;
endruleset;

-- Lookup at the head of the in-order queue

ruleset n: Seq do
  rule "lookup"
    isHead(n) & !lookupStalls(n)
  ==>
  var t: 0..TIDS; w: WayOrNone; v: WayOrNone; f: Tid; b: Tid;
  begin
    t := trackerOf(req[n].line);
    w := wayOf(req[n].line);
    if t != TIDS then
      -- join the fetch, in request order
      req[n].stage := FILLWAIT;
      req[n].tid := t;
    elsif w != WAYS then
      hit(n, w);
    else
      v := victim();
      if ways[v].valid & ways[v].dirty then
        allocTracker(false, ways[v].line, v, b);
      elsif !writebackOf(v) then
        undefine ways[v].data;
      endif;
      ways[v].valid := false;
      ways[v].dirty := false;
      ways[v].uerr := false;
      undefine ways[v].line;
      allocTracker(true, req[n].line, v, f);
      req[n].stage := FILLWAIT;
      req[n].tid := f;
    endif;
  endrule;
endruleset;

-- Tracker issue on tag_, in any order

ruleset t: Tid do
  rule "issue"
    tracker[t].busy & !tracker[t].issued & memqCount < MEMQ
  ==>
  begin
    memq[memqCount].fetch := tracker[t].fetch;
    memq[memqCount].tid := t;
    memq[memqCount].line := tracker[t].line;
    if tracker[t].fetch then
      assert !tidInFlight(t) "tag id reused while in flight";
      undefine memq[memqCount].data;
      tracker[t].issued := true;
    else
      memq[memqCount].data := ways[tracker[t].way].data;
      assert ways[tracker[t].way].data = merged[tracker[t].line]
        "writeback data misses a merged MAC";
      if !ways[tracker[t].way].valid then undefine ways[tracker[t].way].data; endif;
      freeTracker(t);
    endif;
    memqCount := memqCount + 1;
  endrule;
endruleset;

-- Memory side keeps same-address order only

ruleset i: QueueIndex do
  rule "memory"
    i < memqCount
    & !exists j: QueueIndex do j < i & memq[j].line = memq[i].line endexists
  ==>
  begin
    if memq[i].fetch then
      assert !rd[memq[i].tid].valid "two returns with one tag id";
      rd[memq[i].tid].valid := true;
      rd[memq[i].tid].line := memq[i].line;
      rd[memq[i].tid].data := mem[memq[i].line];
    else
      mem[memq[i].line] := memq[i].data;
    endif;
    for j: QueueIndex do
      if j >= i & j + 1 < memqCount then memq[j] := memq[j + 1]; endif;
    endfor;
    memqCount := memqCount - 1;
    undefine memq[memqCount];
  endrule;
endruleset;

-- Fill lands once the writeback of its way has read its data

function fillMatches(t: Tid): boolean;
begin
  return tracker[t].busy & tracker[t].fetch & tracker[t].issued & !tracker[t].filled
         & tracker[t].line = rd[t].line;
end;

ruleset t: Tid do
  rule "unexpected fill"
    rd[t].valid & !fillMatches(t)
  ==>
  begin
    error "fill without a matching fetch";
  endrule;
endruleset;

ruleset t: Tid; uerr: boolean do
  rule "fill"
    rd[t].valid & fillMatches(t) & !writebackOf(tracker[t].way)
    & (!uerr | rd[t].line = UERR_LINE)
  ==>
  var w: Way;
  begin
    assert uerr | rd[t].data = merged[rd[t].line] "fill returns a stale tag line";
    w := tracker[t].way;
    ways[w].valid := true;
    ways[w].dirty := false;
    ways[w].uerr := uerr;
    ways[w].line := rd[t].line;
    ways[w].data := rd[t].data;
    touch(w);
    tracker[t].filled := true;
    undefine rd[t];
    rd[t].valid := false;
  endrule;
endruleset;

-- Replay the waiters of a landed fill in order

ruleset t: Tid do
  rule "replay"
    tracker[t].busy & tracker[t].fetch & tracker[t].filled
    & firstWaiter(t) != REQS
    & !(!req[firstWaiter(t)].write & slotReservedBefore(firstWaiter(t)))
  ==>
  var n: Seq; w: WayOrNone;
  begin
    n := firstWaiter(t);
    w := wayOf(req[n].line);
    assert w = tracker[t].way "replayed line is not in its way";
    hit(n, w);
    if firstWaiter(t) = REQS then freeTracker(t); endif;
  endrule;
endruleset;

-- Cipher partition returns in any order

ruleset n: Seq do
  rule "cipher"
    cipher[n].valid
  ==>
  var p: 0..PWS; i: Id;
  begin
    i := cipher[n].id;
    if cipher[n].write then
      p := PWS;
      for q: Pw do
        if pw[q].busy & !pw[q].macHere & pw[q].id = i then p := q; endif;
      endfor;
      if p = PWS then error "write MAC without a waiting entry"; endif;
      assert pw[p].seq = n "write MAC taken by a later write of the same id";
      pw[p].macHere := true;
      pw[p].mac := cipher[n].mac;
      releaseId(i);
    else
      if !(ids[i].busy & ids[i].seq = n) then error "decrypted line for a stale id"; endif;
      if !(req[n].live & !req[n].write & !req[n].lineHere) then
        error "decrypted line not expected";
      endif;
      req[n].lineHere := true;
      req[n].lineMac := cipher[n].mac;

      -- a direct line leaves at once
      if req[n].stage = TAGGED then release(n); endif;
    endif;
    undefine cipher[n];
    cipher[n].valid := false;
  endrule;
endruleset;

-- Merge a write MAC into its slot

ruleset p: Pw do
  rule "merge"
    pw[p].busy & pw[p].looked & pw[p].macHere
    & (!pw[p].hasPred | (!PRED_CLEARED_ON_MERGE & !pw[pw[p].pred].busy))
  ==>
  var n: Seq; w: Way;
  begin
    n := pw[p].seq;
    w := pw[p].way;
    assert ways[w].valid & ways[w].line = pw[p].line "merge into a way without its line";
    ways[w].data[pw[p].slot] := pw[p].mac;
    ways[w].dirty := true;
    merged[pw[p].line][pw[p].slot] := pw[p].mac;
    if PRED_CLEARED_ON_MERGE then
      for q: Pw do
        if pw[q].busy & pw[q].hasPred & pw[q].pred = p then
          pw[q].hasPred := false;
          undefine pw[q].pred;
        endif;
      endfor;
    endif;
    undefine pw[p];
    pw[p].busy := false;
    retire(n);
  endrule;
endruleset;

-- Flush

rule "flush start"
  FLUSH & !flushUsed & flush = FL_IDLE & issuedCount > 0
==>
begin
  flush := FL_DRAIN;
  flushUsed := true;
endrule;

rule "flush walk start"
  flush = FL_DRAIN
  & !exists p: Pw do pw[p].busy endexists
  & !exists t: Tid do tracker[t].busy endexists
==>
begin
  flush := FL_WALK;
  walkWay := 0;
endrule;

rule "flush walk"
  flush = FL_WALK & walkWay < WAYS
  & (!(ways[walkWay].valid & ways[walkWay].dirty) | freeTrackers() > 0)
==>
var b: Tid;
begin
  if ways[walkWay].valid & ways[walkWay].dirty then
    allocTracker(false, ways[walkWay].line, walkWay, b);
    ways[walkWay].dirty := false;
  endif;
  walkWay := walkWay + 1;
endrule;

rule "flush done"
  flush = FL_WALK & walkWay = WAYS
  & !exists t: Tid do tracker[t].busy & !tracker[t].fetch endexists
==>
begin
  for l: Line do
    assert memView(l) = ghost[l] "memory after flush misses a write";
  endfor;
  flush := FL_IDLE;
  walkWay := 0;
endrule;

-- Core reset drops everything, and the memory side and cipher discard their queues

rule "core reset"
  CORE_RESET & !resetUsed & !quiescent()
==>
begin
  resetUsed := true;
  undefine req;
  undefine cipher;
  for n: Seq do
    req[n].live := false;
    cipher[n].valid := false;
  endfor;
  undefine ids;
  for i: Id do ids[i].busy := false; endfor;
  undefine tracker;
  undefine rd;
  for t: Tid do
    tracker[t].busy := false;
    rd[t].valid := false;
  endfor;
  undefine pw;
  for p: Pw do pw[p].busy := false; endfor;
  undefine memq;
  memqCount := 0;
  undefine ways;
  for w: Way do
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].uerr := false;
  endfor;
  lru := 0;
  ghost := mem;
  merged := mem;
  flush := FL_IDLE;
  walkWay := 0;
endrule;

rule "idle"
  issuedCount = REQS & quiescent()
==>
begin
endrule;

-- Properties

invariant "no fetch and writeback of one line"
  forall a: Tid do forall b: Tid do
    a = b | !(tracker[a].busy & tracker[b].busy) | tracker[a].line != tracker[b].line
  endforall endforall;

invariant "no victim with a reserved slot"
  forall p: Pw do
    !pw[p].busy | !pw[p].looked
    | (ways[pw[p].way].valid & ways[pw[p].way].line = pw[p].line)
  endforall;

invariant "merges follow request order"
  forall a: Pw do forall b: Pw do
    !(pw[a].busy & pw[b].busy & pw[a].line = pw[b].line & pw[a].slot = pw[b].slot
      & pw[a].seq < pw[b].seq & !pw[a].hasPred & !pw[b].hasPred)
  endforall endforall;

liveness "every request completes"
  quiescent();
