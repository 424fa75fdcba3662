-- ============================================================================
-- wpq_retry_protocol.m : write, read, retry and remap messages of one channel
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and plan rules
-- ----------------------------------------------------------------------------

const
  LINES              : 1;
  SPARES             : 2;
  WRITES             : 3;
  READS              : 2;
  ENTRIES            : 3;
  TRACKERS           : 2;
  REMAPS             : 2;
  PHY_DEPTH          : 2;
  RESETS             : 1;

  -- Each rule below is a fix of the plan. Clearing one brings back the
  -- failure that it closes.
  READ_BEFORE_WRITE  : true;
  KEEP_REMAP_ENTRY   : true;
  WAIT_LIVE_SPARE    : true;
  FREE_AFTER_E4      : true;
  RESET_DRAIN        : true;
  SPARE_RELOAD       : true;

  ADDRESSES          : LINES + SPARES;
  REQUESTS           : WRITES + READS;
  BAD                : WRITES + 1;

type
  Line        : 0..LINES-1;
  Address     : 0..ADDRESSES-1;
  SpareCursor : LINES..ADDRESSES;
  WriteId     : 0..WRITES;
  Data        : 0..BAD;
  Entry       : 0..ENTRIES-1;
  Tracker     : 0..TRACKERS-1;
  RemapIndex  : 0..REMAPS-1;
  PipeIndex   : 0..REQUESTS-1;
  PhyIndex    : 0..PHY_DEPTH-1;
  Tag         : 0..ENTRIES-1;

  EntryState  : enum { ENTRY_FREE, ENTRY_QUEUED, ENTRY_ISSUED, ENTRY_WAITING };
  ReadState   : enum { READ_FREE, READ_WAITING, READ_ISSUED };
  RemapState  : enum { REMAP_IDLE, REMAP_REISSUE, REMAP_REPORT, REMAP_DRAIN };

  -- accepted and not yet through E4; a read carries its expected write
  Request : record
    write   : boolean;
    address : Address;
    line    : Line;
    id      : WriteId;
    before  : boolean;
  end;

  MatchEntry : record
    state : EntryState;
    key   : Address;
    line  : Line;
    id    : WriteId;
  end;

  ReadTracker : record
    state    : ReadState;
    key      : Address;
    line     : Line;
    expected : WriteId;
  end;

  -- stale marks a command sent before the last core reset
  Command : record
    valid   : boolean;
    write   : boolean;
    tag     : Tag;
    address : Address;
    data    : WriteId;
    line    : Line;
    stale   : boolean;
  end;

  RemapEntry : record
    state : RemapState;
    line  : Address;
    spare : Address;
    entry : Entry;
    failed : boolean;
    owner : Line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  host_address   : array [Line] of Address;
  host_spare     : SpareCursor;
  writes_sent    : WriteId;
  reads_sent     : 0..READS;
  youngest       : array [Line] of WriteId;
  completed      : array [WriteId] of boolean;
  lost           : array [WriteId] of boolean;
  resets         : 0..RESETS;

  pipe           : array [PipeIndex] of Request;
  pipe_count     : 0..REQUESTS;

  entries        : array [Entry] of MatchEntry;
  trackers       : array [Tracker] of ReadTracker;
  remap          : array [RemapIndex] of RemapEntry;
  next_spare     : SpareCursor;
  spare_loaded   : boolean;

  tx             : Command;
  phy            : array [PhyIndex] of Command;
  drop_count     : 0..PHY_DEPTH;

  media          : array [Address] of Data;
  landed         : array [Line] of WriteId;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(var m : MatchEntry);
begin
  undefine m;
  m.state := ENTRY_FREE;
end;

procedure clear_tracker(var t : ReadTracker);
begin
  undefine t;
  t.state := READ_FREE;
end;

procedure clear_remap(var r : RemapEntry);
begin
  undefine r;
  r.state := REMAP_IDLE;
end;

procedure clear_command(var c : Command);
begin
  undefine c;
  c.valid := false;
end;

function live(r : RemapEntry) : boolean;
begin
  return r.state != REMAP_IDLE;
end;

function translate(address : Address) : Address;
begin
  for i : RemapIndex do
    if live(remap[i]) & remap[i].line = address then
      return remap[i].spare;
    end;
  end;
  return address;
end;

function busy_entries() : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for i : Entry do
    if entries[i].state != ENTRY_FREE then count := count + 1; end;
  end;
  for p : PipeIndex do
    if p < pipe_count & pipe[p].write then count := count + 1; end;
  end;
  return count;
end;

function busy_trackers() : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  for i : Tracker do
    if trackers[i].state != READ_FREE then count := count + 1; end;
  end;
  for p : PipeIndex do
    if p < pipe_count & !pipe[p].write then count := count + 1; end;
  end;
  return count;
end;

function reissue_of(e : Entry) : 0..REMAPS;
begin
  for i : RemapIndex do
    if remap[i].state = REMAP_REISSUE & remap[i].entry = e then
      return i;
    end;
  end;
  return REMAPS;
end;

function free_remap() : 0..REMAPS;
begin
  for i : RemapIndex do
    if !live(remap[i]) then return i; end;
  end;
  return REMAPS;
end;

function spare_busy(key : Address) : boolean;
begin
  return exists i : RemapIndex do live(remap[i]) & remap[i].spare = key end;
end;

-- issue order of writes: acceptance order per key, and no older missed read
function write_issuable(e : Entry) : boolean;
begin
  if entries[e].state != ENTRY_QUEUED | tx.valid then return false; end;
  if RESET_DRAIN & drop_count > 0 then return false; end;
  if exists i : Entry do
       i != e & entries[i].state != ENTRY_FREE & entries[i].key = entries[e].key
       & entries[i].id < entries[e].id
     end then
    return false;
  end;
  return !exists t : Tracker do
    (trackers[t].state = READ_WAITING
     | (READ_BEFORE_WRITE & trackers[t].state = READ_ISSUED))
    & trackers[t].key = entries[e].key & trackers[t].expected < entries[e].id
  end;
end;

procedure rekey(old_key : Address; new_key : Address);
begin
  for i : Entry do
    if entries[i].state != ENTRY_FREE & entries[i].key = old_key then
      entries[i].key := new_key;
    end;
  end;
end;

-- spare exhaustion drops the write and releases the held writes to the line
procedure drop(e : Entry; r : RemapIndex);
begin
  lost[entries[e].id] := true;
  rekey(remap[r].spare, remap[r].line);
  remap[r].state := REMAP_REPORT;
  remap[r].spare := remap[r].line;
  remap[r].failed := true;
  undefine remap[r].entry;
  clear_entry(entries[e]);
end;

-- a first failure takes a remap entry, or waits
function remap_possible(e : Entry) : boolean;
begin
  if !spare_loaded | free_remap() = REMAPS then return false; end;
  if WAIT_LIVE_SPARE & spare_busy(entries[e].key) then return false; end;
  return true;
end;

procedure take_remap(e : Entry);
var r : RemapIndex;
begin
  r := free_remap();
  remap[r].line := entries[e].key;
  remap[r].owner := entries[e].line;
  remap[r].failed := false;
  remap[r].entry := e;
  remap[r].state := REMAP_REISSUE;
  if next_spare < ADDRESSES then
    remap[r].spare := next_spare;
    next_spare := next_spare + 1;
    rekey(remap[r].line, remap[r].spare);
    entries[e].state := ENTRY_QUEUED;
  else
    remap[r].spare := remap[r].line;
    drop(e, r);
  end;
end;

procedure write_failed(e : Entry);
var r : 0..REMAPS;
var old_spare : Address;
begin
  r := reissue_of(e);
  if KEEP_REMAP_ENTRY & r < REMAPS then
    if next_spare < ADDRESSES then
      old_spare := remap[r].spare;
      remap[r].spare := next_spare;
      next_spare := next_spare + 1;
      rekey(old_spare, remap[r].spare);
      entries[e].state := ENTRY_QUEUED;
    else
      drop(e, r);
    end;
  else
    entries[e].state := ENTRY_WAITING;
    if remap_possible(e) then
      take_remap(e);
    end;
  end;
end;

procedure write_done(e : Entry);
var r : 0..REMAPS;
begin
  r := reissue_of(e);
  if r < REMAPS then
    remap[r].state := REMAP_REPORT;
    undefine remap[r].entry;
  end;
  completed[entries[e].id] := true;
  clear_entry(entries[e]);
end;

function writes_in_flight(l : Line) : 0..PHY_DEPTH+1;
var count : 0..PHY_DEPTH+1;
begin
  count := 0;
  if tx.valid & tx.write & tx.line = l then count := count + 1; end;
  for i : PhyIndex do
    if phy[i].valid & phy[i].write & phy[i].line = l then count := count + 1; end;
  end;
  return count;
end;

function quiescent() : boolean;
begin
  return writes_sent = WRITES & reads_sent = READS & pipe_count = 0 & !tx.valid
    & spare_loaded
    & (forall i : Entry do entries[i].state = ENTRY_FREE end)
    & (forall i : Tracker do trackers[i].state = READ_FREE end)
    & (forall i : RemapIndex do !live(remap[i]) end)
    & (forall i : PhyIndex do !phy[i].valid end);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  for l : Line do
    host_address[l] := l;
    youngest[l] := 0;
    landed[l] := 0;
  end;
  host_spare := LINES;
  writes_sent := 0;
  reads_sent := 0;
  for w : WriteId do
    completed[w] := false;
    lost[w] := false;
  end;
  resets := 0;
  for p : PipeIndex do
    undefine pipe[p];
  end;
  pipe_count := 0;
  for i : Entry do
    clear_entry(entries[i]);
  end;
  for i : Tracker do
    clear_tracker(trackers[i]);
  end;
  for i : RemapIndex do
    clear_remap(remap[i]);
  end;
  next_spare := LINES;
  spare_loaded := true;
  clear_command(tx);
  for i : PhyIndex do
    clear_command(phy[i]);
  end;
  drop_count := 0;
  for a : Address do
    media[a] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host requests, accepted in order
-- ----------------------------------------------------------------------------

ruleset l : Line do
  rule "host write accepted"
    writes_sent < WRITES & busy_entries() < ENTRIES
  ==>
  begin
    writes_sent := writes_sent + 1;
    youngest[l] := writes_sent;
    pipe[pipe_count].write := true;
    pipe[pipe_count].address := host_address[l];
    pipe[pipe_count].line := l;
    pipe[pipe_count].id := writes_sent;
    pipe[pipe_count].before := false;
    pipe_count := pipe_count + 1;
  end;

  rule "host read accepted"
    reads_sent < READS & busy_trackers() < TRACKERS
  ==>
  begin
    reads_sent := reads_sent + 1;
    pipe[pipe_count].write := false;
    pipe[pipe_count].address := host_address[l];
    pipe[pipe_count].line := l;
    pipe[pipe_count].id := youngest[l];
    pipe[pipe_count].before := false;
    pipe_count := pipe_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Search: translation at E4, compare and select, allocation
-- ----------------------------------------------------------------------------

rule "search"
  pipe_count > 0
==>
var request : Request;
var key     : Address;
var hit     : WriteId;
var found   : boolean;
var slot    : 0..ENTRIES;
begin
  request := pipe[0];
  for p : PipeIndex do
    if p + 1 < pipe_count then
      pipe[p] := pipe[p + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
  key := translate(request.address);

  if request.write then
    slot := ENTRIES;
    for i : Entry do
      if slot = ENTRIES & entries[i].state = ENTRY_FREE then slot := i; end;
    end;
    assert slot < ENTRIES "write credit guarantees a free entry";
    entries[slot].state := ENTRY_QUEUED;
    entries[slot].key := key;
    entries[slot].line := request.line;
    entries[slot].id := request.id;
  else
    found := false;
    hit := 0;
    for i : Entry do
      if entries[i].state != ENTRY_FREE & entries[i].key = key & entries[i].id >= hit then
        found := true;
        hit := entries[i].id;
      end;
    end;
    if found then
      assert lost[request.id] | hit = request.id "hit returns the youngest earlier write";
    else
      slot := TRACKERS;
      for i : Tracker do
        if slot = TRACKERS & trackers[i].state = READ_FREE then slot := i; end;
      end;
      assert slot < TRACKERS "read credit guarantees a free tracker";
      trackers[slot].state := READ_WAITING;
      trackers[slot].key := key;
      trackers[slot].line := request.line;
      trackers[slot].expected := request.id;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue into the one-line tx FIFO, then to the PHY
-- ----------------------------------------------------------------------------

ruleset e : Entry do
  rule "issue write"
    write_issuable(e)
  ==>
  begin
    entries[e].state := ENTRY_ISSUED;
    tx.valid := true;
    tx.write := true;
    tx.tag := e;
    tx.address := entries[e].key;
    tx.data := entries[e].id;
    tx.line := entries[e].line;
    tx.stale := false;
  end;

  rule "failed write takes a remap entry"
    entries[e].state = ENTRY_WAITING & remap_possible(e)
  ==>
  begin
    take_remap(e);
  end;
end;

ruleset t : Tracker do
  rule "issue read"
    trackers[t].state = READ_WAITING & !tx.valid & !(RESET_DRAIN & drop_count > 0)
  ==>
  begin
    trackers[t].state := READ_ISSUED;
    tx.valid := true;
    tx.write := false;
    tx.tag := t;
    tx.address := trackers[t].key;
    undefine tx.data;
    tx.line := trackers[t].line;
    tx.stale := false;
  end;
end;

ruleset p : PhyIndex do
  rule "tx FIFO to PHY"
    tx.valid & !phy[p].valid & (p = 0 | phy[p - 1].valid)
  ==>
  begin
    phy[p] := tx;
    clear_command(tx);
  end;
end;

-- ----------------------------------------------------------------------------
-- Media access and response, in any order
-- ----------------------------------------------------------------------------

ruleset p : PhyIndex; fail : boolean do
  rule "media access and response"
    phy[p].valid & (phy[p].write | !fail)
  ==>
  var command : Command;
  var value   : Data;
  begin
    command := phy[p];
    for q : PhyIndex do
      if q >= p & q < PHY_DEPTH - 1 then
        phy[q] := phy[q + 1];
      end;
    end;
    clear_command(phy[PHY_DEPTH - 1]);

    if command.write then
      if fail then
        media[command.address] := BAD;
      else
        assert command.data > landed[command.line] "media writes to one line land in acceptance order";
        landed[command.line] := command.data;
        media[command.address] := command.data;
      end;
    else
      value := media[command.address];
    end;

    if drop_count > 0 then
      assert command.stale "only responses from before the reset are dropped";
      drop_count := drop_count - 1;
    else
      assert !command.stale "a response from before the reset reaches the queue";
      if command.write then
        assert entries[command.tag].state = ENTRY_ISSUED "write response expected by its entry";
        if fail then
          write_failed(command.tag);
        else
          write_done(command.tag);
        end;
      else
        assert trackers[command.tag].state = READ_ISSUED "read response expected by its tracker";
        assert lost[trackers[command.tag].expected] | value = trackers[command.tag].expected
          "missed read returns media data older than every later write";
        clear_tracker(trackers[command.tag]);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Remap report, acceptance and entry release
-- ----------------------------------------------------------------------------

ruleset r : RemapIndex do
  rule "host accepts remap report"
    remap[r].state = REMAP_REPORT
    & !exists i : RemapIndex do i < r & remap[i].state = REMAP_REPORT end
  ==>
  var owner : 0..LINES;
  begin
    if remap[r].failed then
      assert exists w : WriteId do lost[w] end "error report follows a dropped write";
    else
      owner := LINES;
      for l : Line do
        if host_address[l] = remap[r].line then owner := l; end;
      end;
      assert owner < LINES "report names a line that the host addresses";
      host_address[owner] := remap[r].spare;
      if remap[r].spare >= host_spare then
        host_spare := remap[r].spare + 1;
      end;
    end;
    for q : PipeIndex do
      if q < pipe_count then pipe[q].before := true; end;
    end;
    remap[r].state := REMAP_DRAIN;
    if !FREE_AFTER_E4 then
      clear_remap(remap[r]);
    end;
  end;

  rule "remap entry freed"
    remap[r].state = REMAP_DRAIN
    & !exists q : PipeIndex do q < pipe_count & pipe[q].before end
  ==>
  begin
    clear_remap(remap[r]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset and spare allocator reload
-- ----------------------------------------------------------------------------

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;

  -- accepted writes not yet on the media, and unreported remaps, are lost
  for w : WriteId do
    if w > 0 & !completed[w] then lost[w] := true; end;
  end;
  for i : RemapIndex do
    if remap[i].state = REMAP_REISSUE | remap[i].state = REMAP_REPORT then
      for w : WriteId do
        if w > 0 & w <= youngest[remap[i].owner] then lost[w] := true; end;
      end;
    end;
  end;

  for p : PipeIndex do
    undefine pipe[p];
  end;
  pipe_count := 0;
  for i : Entry do
    clear_entry(entries[i]);
  end;
  for i : Tracker do
    clear_tracker(trackers[i]);
  end;
  for i : RemapIndex do
    clear_remap(remap[i]);
  end;
  clear_command(tx);
  drop_count := 0;
  for i : PhyIndex do
    if phy[i].valid then
      phy[i].stale := true;
      drop_count := drop_count + 1;
    end;
  end;
  if SPARE_RELOAD then
    spare_loaded := false;
  else
    next_spare := LINES;
  end;
end;

rule "host loads the spare allocator"
  !spare_loaded
==>
begin
  next_spare := host_spare;
  spare_loaded := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line never holds two remap entries"
  forall i : RemapIndex do
    forall j : RemapIndex do
      (i != j & live(remap[i]) & live(remap[j]))
        -> (remap[i].line != remap[j].line & remap[i].owner != remap[j].owner)
    end
  end;

invariant "a match entry or tracker is never owned by two commands"
  forall i : PhyIndex do
    forall j : PhyIndex do
      (i != j & phy[i].valid & phy[j].valid & !phy[i].stale & !phy[j].stale)
        -> !(phy[i].write = phy[j].write & phy[i].tag = phy[j].tag)
    end
    & ((tx.valid & phy[i].valid & !phy[i].stale)
        -> !(tx.write = phy[i].write & tx.tag = phy[i].tag))
  end;

invariant "at most one media write in flight per line"
  forall l : Line do
    writes_in_flight(l) <= 1
  end;

cover "spares exhausted, write dropped and reported"
  exists i : RemapIndex do remap[i].state = REMAP_REPORT & remap[i].failed end;

cover "released write fails at a live spare and waits"
  exists i : Entry do entries[i].state = ENTRY_WAITING & spare_busy(entries[i].key) end;

cover "write waits for an older missed read"
  exists i : Entry do
    entries[i].state = ENTRY_QUEUED & !tx.valid & drop_count = 0
    & !write_issuable(i)
    & exists t : Tracker do trackers[t].state != READ_FREE & trackers[t].key = entries[i].key end
  end;

-- runs without a reset mark these two as reached
cover "responses from before the reset still outstanding"
  RESETS = 0 | (drop_count > 0 & pipe_count > 0);

cover "failed write waits for the spare allocator load"
  RESETS = 0 | (!spare_loaded & exists i : Entry do entries[i].state = ENTRY_WAITING end);

cover "request accepted before the report still ahead of E4"
  exists i : RemapIndex do remap[i].state = REMAP_DRAIN end
  & exists q : PipeIndex do q < pipe_count & pipe[q].before end;

liveness "every accepted request retires" quiescent();
