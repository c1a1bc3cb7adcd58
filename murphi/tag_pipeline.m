-- Tag lookup and fill pipeline model

const
  LINES: 3;
  WAYS: 2;
  SLOTS: 2;
  TIDS: 2;
  PWS: 2;
  REQS: 2;
  MEMQ: 3;
  STAGES: 4;
  DIRTY_VALUE: REQS + 1;

  -- Hazard fixes, each of which can be set false to show its counterexample
  FILL_TAG_BYPASS: true;
  MERGE_WORD_INTERLOCK: true;
  RETRY_AFTER_FILL: true;
  FREE_AFTER_REPLAY_COMPARE: true;
  STALL_REREADS_TAGS: true;

  -- The progress proof takes minutes above two requests, so larger runs turn it off.
  PROGRESS_CHECK: true;

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Slot: 0..SLOTS-1;
  Tid: 0..TIDS-1;
  Pw: 0..PWS-1;
  Seq: 0..REQS-1;
  Count: 0..REQS;
  Value: 0..DIRTY_VALUE;
  LineData: array[Slot] of Value;
  TagWord: array[Way] of Line;
  Stage: 1..STAGES;
  QueueIndex: 0..MEMQ-1;
  QueueCount: 0..MEMQ;

  Phase: enum { QUEUED, INPIPE, FILLWAIT, LOOKED, TAGGED };

  Request: record
    live: boolean;
    phase: Phase;
    write: boolean;
    line: Line;
    slot: Slot;
    expect: Value;
    tid: Tid;
    lineHere: boolean;
  end;

  PipeStage: record
    valid: boolean;
    seq: Seq;
    replay: boolean;
    tid: Tid;
    stale: boolean;
    tags: TagWord;
    hitWay: Way;
    word: Value;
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
    line: Line;
    slot: Slot;
    hasPred: boolean;
    pred: Pw;
    looked: boolean;
    way: Way;
    macHere: boolean;
    mac: Value;
  end;

  TagCommand: record
    valid: boolean;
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

  FillStage: record
    valid: boolean;
    way: Way;
    line: Line;
    tags: TagWord;
  end;

  MergeStage: record
    valid: boolean;
    entry: Pw;
    data: LineData;
  end;

var
  req: array[Seq] of Request;
  issuedCount: Count;
  sreqReady: boolean;
  offer: record valid: boolean; write: boolean; line: Line; slot: Slot; end;

  pipe: array[Stage] of PipeStage;
  tagmem: TagWord;
  valid: array[Way] of boolean;
  dirty: array[Way] of boolean;
  lru: Way;
  data: array[Way] of LineData;
  tracker: array[Tid] of TrackerEntry;
  pw: array[Pw] of PendingWrite;
  tagOut: TagCommand;
  fill: FillStage;
  merge: MergeStage;

  mem: array[Line] of LineData;
  memq: array[QueueIndex] of TagCommand;
  memqCount: QueueCount;
  returned: array[Tid] of FetchReturn;
  rdOffer: record valid: boolean; tid: Tid; end;
  wmacPending: array[Seq] of boolean;
  linePending: array[Seq] of boolean;
  wmacOffer: record valid: boolean; seq: Seq; end;
  lineOffer: record valid: boolean; seq: Seq; end;

  ghost: array[Line] of LineData;
  merged: array[Line] of LineData;

-- Table queries

function wayOf(l: Line): WayOrNone;
begin
  for w: Way do
    if valid[w] & tagmem[w] = l then return w; endif;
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

function reservedWay(w: Way): boolean;
begin
  for p: Pw do
    if pw[p].busy & pw[p].looked & pw[p].way = w then return true; endif;
  endfor;
  return false;
end;

function eligible(w: Way): boolean;
begin
  return !fetchInto(w) & !(valid[w] & reservedWay(w));
end;

function victim(): WayOrNone;
begin
  for w: Way do
    if !valid[w] & eligible(w) then return w; endif;
  endfor;
  if eligible(lru) then return lru; endif;
  for w: Way do
    if eligible(w) then return w; endif;
  endfor;
  return WAYS;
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

function head(): 0..REQS;
begin
  for n: Seq do
    if req[n].live & req[n].phase = QUEUED then return n; endif;
  endfor;
  return REQS;
end;

function firstWaiter(t: Tid): 0..REQS;
begin
  for n: Seq do
    if req[n].live & req[n].phase = FILLWAIT & req[n].tid = t then return n; endif;
  endfor;
  return REQS;
end;

function replayReady(): 0..REQS;
var n: 0..REQS;
begin
  for t: Tid do
    if tracker[t].busy & tracker[t].fetch & tracker[t].filled then
      n := firstWaiter(t);
      if n != REQS then
        if req[n].write | !slotReservedBefore(n) then return n; endif;
      endif;
    endif;
  endfor;
  return REQS;
end;

function tidInFlight(t: Tid): boolean;
begin
  if returned[t].valid then return true; endif;
  for i: QueueIndex do
    if i < memqCount & memq[i].fetch & memq[i].tid = t then return true; endif;
  endfor;
  return false;
end;

function mergeReady(p: Pw; busy: boolean; entry: Pw): boolean;
begin
  if !(pw[p].busy & pw[p].looked & pw[p].macHere & !pw[p].hasPred) then return false; endif;
  if busy & entry = p then return false; endif;

  -- slots 0 and 1 share one 128-bit word, so start no merge while one is writing
  if MERGE_WORD_INTERLOCK & busy then return false; endif;
  return true;
end;

function quiescent(): boolean;
begin
  for n: Seq do
    if req[n].live then return false; endif;
  endfor;
  for t: Tid do
    if tracker[t].busy | returned[t].valid then return false; endif;
  endfor;
  for p: Pw do
    if pw[p].busy then return false; endif;
  endfor;
  return memqCount = 0 & !tagOut.valid & !fill.valid & !merge.valid & !offer.valid;
end;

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

-- Writes record their way at the compare and leave, reads go on to the data read
procedure hitAt(n: Seq; w: Way; here: PipeStage; var next: PipeStage);
var p: 0..PWS;
begin
  touch(w);
  if req[n].write then
    p := pwOf(n);
    assert p != PWS "write looked up without a pending-write entry";
    pw[p].looked := true;
    pw[p].way := w;
    req[n].phase := LOOKED;
  else
    next := here;
    next.hitWay := w;
  endif;
end;

-- Start with an empty cache, or with a dirty way and a clean way

ruleset preload: boolean do
  startstate "start"
    undefine req;
    for n: Seq do
      req[n].live := false;
      wmacPending[n] := false;
      linePending[n] := false;
    endfor;
    issuedCount := 0;
    sreqReady := true;
    undefine offer;
    offer.valid := false;
    undefine pipe;
    for s: Stage do pipe[s].valid := false; endfor;
    undefine tracker;
    undefine returned;
    for t: Tid do
      tracker[t].busy := false;
      returned[t].valid := false;
    endfor;
    undefine pw;
    for p: Pw do pw[p].busy := false; endfor;
    undefine tagOut;
    tagOut.valid := false;
    undefine fill;
    fill.valid := false;
    undefine merge;
    merge.valid := false;
    undefine memq;
    memqCount := 0;
    undefine rdOffer;
    rdOffer.valid := false;
    undefine wmacOffer;
    wmacOffer.valid := false;
    undefine lineOffer;
    lineOffer.valid := false;
    for l: Line do
      for s: Slot do
        mem[l][s] := 0;
        ghost[l][s] := 0;
        merged[l][s] := 0;
      endfor;
    endfor;
    tagmem[0] := 0;
    tagmem[1] := 1;
    undefine data;
    lru := 0;
    for w: Way do
      valid[w] := preload;
      dirty[w] := preload & w = 0;
    endfor;
    if preload then
      for s: Slot do
        data[0][s] := DIRTY_VALUE;
        data[1][s] := 0;
        ghost[0][s] := DIRTY_VALUE;
        merged[0][s] := DIRTY_VALUE;
      endfor;
    endif;
  endstartstate;
endruleset;

-- Scheduler offers a request and holds it until accepted

ruleset l: Line; s: Slot; write: boolean do
  rule "offer request"
    issuedCount < REQS & !offer.valid & (s = 0 | l = 0)
  ==>
  begin
    offer.valid := true;
    offer.write := write;
    offer.line := l;
    offer.slot := s;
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
      assert !returned[memq[i].tid].valid "two returns with one tag id";
      returned[memq[i].tid].valid := true;
      returned[memq[i].tid].line := memq[i].line;
      returned[memq[i].tid].data := mem[memq[i].line];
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

ruleset t: Tid do
  rule "offer fill"
    returned[t].valid & !rdOffer.valid
  ==>
  begin
    rdOffer.valid := true;
    rdOffer.tid := t;
  endrule;
endruleset;

-- Cipher partition returns in any order

ruleset n: Seq do
  rule "offer write MAC"
    wmacPending[n] & !wmacOffer.valid
  ==>
  begin
    wmacPending[n] := false;
    wmacOffer.valid := true;
    wmacOffer.seq := n;
  endrule;

  rule "offer decrypted line"
    linePending[n] & !lineOffer.valid
  ==>
  begin
    linePending[n] := false;
    lineOffer.valid := true;
    lineOffer.seq := n;
  endrule;
endruleset;

-- One clock edge of the slice

ruleset tagReady: boolean; pick: Tid do
  rule "clock"
    (!quiescent() | issuedCount < REQS) & (!tagReady | memqCount < MEMQ)
  ==>
  var n: 0..REQS; w: WayOrNone; v: WayOrNone; t: 0..TIDS; p: 0..PWS;
      f: Tid; b: Tid; done: boolean; rdReady: boolean; old: Value;
      nextPipe: array[Stage] of PipeStage; issue: 0..REQS;
      tagsAtEdge: TagWord; dataAtEdge: array[Way] of LineData;
      mergeBusy: boolean; mergeEntry: Pw; tags: TagWord; stall: boolean;
      fillWroteTags: boolean;
  begin
    -- memories read the contents from before this edge
    tagsAtEdge := tagmem;
    dataAtEdge := data;
    mergeBusy := merge.valid;
    if merge.valid then mergeEntry := merge.entry; endif;
    fillWroteTags := fill.valid;

    -- stage 4 slot select
    if pipe[4].valid then
      n := pipe[4].seq;
      assert !req[n].write "write in the data stages";
      assert pipe[4].word = req[n].expect "expected tag differs from the writes before the read";
      if req[n].lineHere then
        undefine req[n];
        req[n].live := false;
      else
        req[n].phase := TAGGED;
      endif;
    endif;

    -- stage 3 data read
    nextPipe[4] := pipe[3];
    if pipe[3].valid then
      nextPipe[4].word := dataAtEdge[pipe[3].hitWay][req[pipe[3].seq].slot];
    endif;

    -- stage 2 compare and allocate
    undefine nextPipe[3];
    nextPipe[3].valid := false;
    stall := false;
    if pipe[2].valid then
      n := pipe[2].seq;
      tags := pipe[2].tags;
      w := WAYS;
      for u: Way do
        if valid[u] & tags[u] = req[n].line then w := u; endif;
      endfor;
      t := trackerOf(req[n].line);
      if RETRY_AFTER_FILL & pipe[2].stale then
        stall := true;
      elsif pipe[2].replay then
        assert w != WAYS "replayed lookup misses";
        hitAt(n, w, pipe[2], nextPipe[3]);

        -- keep the fetch entry, and so its way, until the last replay has compared
        t := pipe[2].tid;
        if FREE_AFTER_REPLAY_COMPARE & firstWaiter(t) = REQS
           & !(pipe[1].valid & pipe[1].replay & pipe[1].tid = t) then
          undefine tracker[t];
          tracker[t].busy := false;
        endif;
      elsif t != TIDS & tracker[t].fetch then
        req[n].phase := FILLWAIT;
        req[n].tid := t;
      elsif t != TIDS then
        stall := true;
      elsif w != WAYS then
        hitAt(n, w, pipe[2], nextPipe[3]);
      else
        v := victim();
        if v = WAYS then
          stall := true;
        elsif freeTrackers() < ((valid[v] & dirty[v]) ? 2 : 1) then
          stall := true;
        else
          if valid[v] & dirty[v] then
            allocTracker(false, tagmem[v], v, b);
          endif;
          valid[v] := false;
          dirty[v] := false;
          allocTracker(true, req[n].line, v, f);
          req[n].phase := FILLWAIT;
          req[n].tid := f;
        endif;
      endif;
    endif;

    -- stage 1 tag read, held with stage 2 during a stall
    if stall then
      nextPipe[2] := pipe[2];
      nextPipe[1] := pipe[1];

      -- compare a waiting lookup against the tags of this cycle, not those it first read
      if STALL_REREADS_TAGS | pipe[2].stale then nextPipe[2].tags := tagsAtEdge; endif;
      nextPipe[2].stale := fillWroteTags;
    else
      nextPipe[2] := pipe[1];
      if pipe[1].valid then
        nextPipe[2].tags := tagsAtEdge;

        -- a fill that wrote the tags at this edge is missing from the read, so retry
        nextPipe[2].stale := fillWroteTags;
      endif;

      -- issue a replay first, then the queue head
      undefine nextPipe[1];
      nextPipe[1].valid := false;
      issue := replayReady();
      if issue = REQS then
        n := head();
        if n != REQS then
          if req[n].write | !slotReservedBefore(n) then issue := n; endif;
        endif;
      endif;
      if issue != REQS then
        nextPipe[1].valid := true;
        nextPipe[1].seq := issue;
        nextPipe[1].replay := req[issue].phase = FILLWAIT;
        nextPipe[1].stale := false;
        t := (req[issue].phase = FILLWAIT) ? req[issue].tid : TIDS;
        if t != TIDS then nextPipe[1].tid := t; endif;
        req[issue].phase := INPIPE;
        undefine req[issue].tid;
        if t != TIDS & !FREE_AFTER_REPLAY_COMPARE then
          if firstWaiter(t) = REQS then
            undefine tracker[t];
            tracker[t].busy := false;
          endif;
        endif;
      endif;
    endif;

    for s: Stage do
      pipe[s] := nextPipe[s];
    endfor;

    -- sample returns
    rdReady := rdOffer.valid;
    if rdOffer.valid then
      f := rdOffer.tid;
      if !(tracker[f].busy & tracker[f].fetch & tracker[f].issued & !tracker[f].filled) then
        error "fill without a matching fetch";
      endif;
      rdReady := rdReady & !writebackOf(tracker[f].way);
    endif;

    if wmacOffer.valid then
      p := pwOf(wmacOffer.seq);
      if p = PWS then error "write MAC without a waiting entry"; endif;
      pw[p].macHere := true;
      pw[p].mac := wmacOffer.seq + 1;
      undefine wmacOffer;
      wmacOffer.valid := false;
    endif;

    if lineOffer.valid then
      n := lineOffer.seq;
      if !(req[n].live & !req[n].write) then error "decrypted line not expected"; endif;
      if req[n].phase = TAGGED then
        undefine req[n];
        req[n].live := false;
      else
        req[n].lineHere := true;
      endif;
      undefine lineOffer;
      lineOffer.valid := false;
    endif;

    -- tag_ handshake
    if tagOut.valid & tagReady then
      memq[memqCount] := tagOut;
      memqCount := memqCount + 1;
      undefine tagOut;
      tagOut.valid := false;
    endif;

    -- fill tag write, second half of its read-modify-write
    if fill.valid then
      fill.tags[fill.way] := fill.line;
      tagmem := fill.tags;
      valid[fill.way] := true;
      dirty[fill.way] := false;
      for u: Tid do
        if tracker[u].busy & tracker[u].fetch & tracker[u].issued & !tracker[u].filled
           & tracker[u].line = fill.line then
          tracker[u].filled := true;
        endif;
      endfor;
      undefine fill;
      fill.valid := false;
    endif;

    -- fill data write and tag read
    if rdReady then
      f := rdOffer.tid;
      assert returned[f].data = merged[returned[f].line] "fill returns a stale tag line";
      w := tracker[f].way;
      data[w] := returned[f].data;
      touch(w);
      fill.valid := true;
      fill.way := w;
      fill.line := returned[f].line;

      -- take the tag word of a fill still writing it, or two fills back to back lose a way
      if FILL_TAG_BYPASS then fill.tags := tagmem; else fill.tags := tagsAtEdge; endif;
      undefine returned[f];
      returned[f].valid := false;
      undefine rdOffer;
      rdOffer.valid := false;
    endif;

    -- merge word write
    if merge.valid then
      p := merge.entry;
      merge.data[pw[p].slot] := pw[p].mac;
      data[pw[p].way] := merge.data;
      dirty[pw[p].way] := true;
      merged[pw[p].line][pw[p].slot] := pw[p].mac;
      for q: Pw do
        if pw[q].busy & pw[q].hasPred & pw[q].pred = p then
          pw[q].hasPred := false;
          undefine pw[q].pred;
        endif;
      endfor;
      undefine req[pw[p].seq];
      req[pw[p].seq].live := false;
      undefine pw[p];
      pw[p].busy := false;
      undefine merge;
      merge.valid := false;
    endif;

    -- merge word read
    done := false;
    for q: Pw do
      if !done & mergeReady(q, mergeBusy, mergeEntry) then
        assert valid[pw[q].way] & tagmem[pw[q].way] = pw[q].line "merge into a way without its line";
        merge.valid := true;
        merge.entry := q;
        merge.data := dataAtEdge[pw[q].way];
        done := true;
      endif;
    endfor;

    -- tracker issue into the tag_ register, any entry first
    if !tagOut.valid & tracker[pick].busy & !tracker[pick].issued then
      tagOut.valid := true;
      tagOut.fetch := tracker[pick].fetch;
      tagOut.tid := pick;
      tagOut.line := tracker[pick].line;
      if tracker[pick].fetch then
        assert !tidInFlight(pick) "tag id reused while in flight";
        undefine tagOut.data;
        tracker[pick].issued := true;
      else
        tagOut.data := dataAtEdge[tracker[pick].way];
        assert tagOut.data = merged[tracker[pick].line] "writeback data misses a merged MAC";
        undefine tracker[pick];
        tracker[pick].busy := false;
      endif;
    endif;

    -- request port, one request every two cycles
    if offer.valid & sreqReady & (!offer.write | pwFree()) then
      n := issuedCount;
      issuedCount := issuedCount + 1;
      req[n].live := true;
      req[n].phase := QUEUED;
      req[n].write := offer.write;
      req[n].line := offer.line;
      req[n].slot := offer.slot;
      req[n].lineHere := false;
      if offer.write then
        ghost[offer.line][offer.slot] := n + 1;
        wmacPending[n] := true;
        done := false;
        for q: Pw do
          if !done & !pw[q].busy then
            pw[q].busy := true;
            pw[q].seq := n;
            pw[q].line := offer.line;
            pw[q].slot := offer.slot;
            pw[q].hasPred := false;
            for r: Pw do
              if r != q & pw[r].busy & pw[r].line = offer.line & pw[r].slot = offer.slot then
                pw[q].hasPred := true;
                pw[q].pred := r;
              endif;
            endfor;
            pw[q].looked := false;
            pw[q].macHere := false;
            done := true;
          endif;
        endfor;
      else
        req[n].expect := ghost[offer.line][offer.slot];
        linePending[n] := true;
      endif;
      undefine offer;
      offer.valid := false;
      sreqReady := false;
    else
      sreqReady := true;
    endif;
  endrule;
endruleset;

rule "idle"
  issuedCount = REQS & quiescent()
==>
begin
endrule;

-- Properties

invariant "one way per line"
  !(valid[0] & valid[1] & tagmem[0] = tagmem[1]);

invariant "no fetch and writeback of one line"
  forall a: Tid do forall b: Tid do
    a = b | !(tracker[a].busy & tracker[b].busy) | tracker[a].line != tracker[b].line
  endforall endforall;

invariant "no fetch of a resident line"
  forall a: Tid do
    !(tracker[a].busy & tracker[a].fetch & !tracker[a].filled & wayOf(tracker[a].line) != WAYS)
  endforall;

invariant "cache holds the merged slots"
  forall w: Way do
    !valid[w] | fill.valid | data[w] = merged[tagmem[w]]
  endforall;

liveness "every request completes"
  !PROGRESS_CHECK | quiescent();
