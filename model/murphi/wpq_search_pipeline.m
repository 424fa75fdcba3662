-- ============================================================================
-- wpq_search_pipeline.m : match array search pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and plan rules
-- ----------------------------------------------------------------------------

const
  ENTRIES          : 3;
  SLOTS            : 4;
  REMAPS           : 2;
  SPARES           : 2;
  WRITES           : 3;
  READS            : 2;
  RELEASE_DELAY    : 2;

  -- Each rule below is a fix of the plan. Clearing one brings back the
  -- failure that it closes.
  BYPASS_OVERRIDE  : true;
  REKEY_IN_FLIGHT  : true;
  WAIT_LIVE_SPARE  : true;
  FREE_AFTER_E4    : true;
  KEEP_FREED_SLOT  : true;
  RESERVE_SKIPS_STORE : true;

  LINE             : 0;
  BAD              : WRITES + 1;

type
  Entry      : 0..ENTRIES-1;
  Slot       : 0..SLOTS-1;
  RemapIndex : 0..REMAPS-1;
  Address    : 0..SPARES;
  WriteId    : 0..WRITES;
  Data       : 0..BAD;
  Countdown  : 0..RELEASE_DELAY;
  Vector     : array [Entry] of boolean;

  RemapState : enum { REMAP_IDLE, REMAP_REISSUE, REMAP_REPORT, REMAP_DRAIN };

  -- write: id is the write; read: id is the youngest earlier write
  Stage : record
    valid : boolean;
    write : boolean;
    key   : Address;
    id    : WriteId;
    slot  : Slot;
  end;

  SelectStage : record
    valid : boolean;
    write : boolean;
    key   : Address;
    id    : WriteId;
    slot    : Slot;
    reserve : Entry;
    match   : Vector;
  end;

  HitStage : record
    valid : boolean;
    id    : WriteId;
    slot  : Slot;
  end;

  MatchEntry : record
    valid      : boolean;
    key        : Address;
    slot       : Slot;
    superseded : boolean;
    successor  : Entry;
    waiting    : boolean;
    id         : WriteId;
  end;

  RemapEntry : record
    state : RemapState;
    line  : Address;
    spare : Address;
    entry : Entry;
  end;

  SlotState : record
    free      : boolean;
    countdown : Countdown;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  host_address  : Address;
  writes_sent   : WriteId;
  reads_sent    : 0..READS;
  e3            : Stage;
  e4            : Stage;
  e5            : SelectStage;
  e6            : HitStage;
  e7            : HitStage;
  entries       : array [Entry] of MatchEntry;
  remap         : array [RemapIndex] of RemapEntry;
  next_spare    : 1..SPARES+1;
  slots         : array [Slot] of SlotState;
  sram          : array [Slot] of WriteId;
  media         : array [Address] of Data;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_select(var s : SelectStage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_hit(var s : HitStage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(var m : MatchEntry);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_remap(var r : RemapEntry);
begin
  undefine r;
  r.state := REMAP_IDLE;
end;

function live(r : RemapEntry) : boolean;
begin
  return r.state != REMAP_IDLE;
end;

-- key at E4 for a host address
function translate(address : Address) : Address;
begin
  for i : RemapIndex do
    if live(remap[i]) & remap[i].line = address then
      return remap[i].spare;
    end;
  end;
  return address;
end;

-- where the line's queued writes belong now
function target() : Address;
begin
  return translate(host_address);
end;

function writes_in_flight() : 0..3;
var count : 0..3;
begin
  count := 0;
  if e3.valid & e3.write then count := count + 1; end;
  if e4.valid & e4.write then count := count + 1; end;
  if e5.valid & e5.write then count := count + 1; end;
  return count;
end;

function valid_entries() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for i : Entry do
    if entries[i].valid then count := count + 1; end;
  end;
  return count;
end;

function oldest_of_key(e : Entry) : boolean;
begin
  return !exists i : Entry do
    i != e & entries[i].valid & entries[i].key = entries[e].key & entries[i].id < entries[e].id
  end;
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

function spare_busy(key : Address) : boolean;
begin
  return exists i : RemapIndex do live(remap[i]) & remap[i].spare = key end;
end;

function free_remap() : 0..REMAPS;
begin
  for i : RemapIndex do
    if !live(remap[i]) then return i; end;
  end;
  return REMAPS;
end;

function first_in_state(state : RemapState) : 0..REMAPS;
begin
  for i : RemapIndex do
    if remap[i].state = state then return i; end;
  end;
  return REMAPS;
end;

-- priority encoder over free entries, without the entry stored at this edge
function free_entry(stored : 0..ENTRIES) : 0..ENTRIES;
begin
  for i : Entry do
    if !entries[i].valid & (i != stored | !RESERVE_SKIPS_STORE) then return i; end;
  end;
  return ENTRIES;
end;

-- media events: 0 none, 1..ENTRIES completion, ENTRIES+1..2*ENTRIES failure
function completes(event : 0..2*ENTRIES) : boolean;
begin
  return event >= 1 & event <= ENTRIES;
end;

function fails(event : 0..2*ENTRIES) : boolean;
begin
  return event > ENTRIES;
end;

function event_entry(event : 0..2*ENTRIES) : Entry;
begin
  if event > ENTRIES then
    return event - ENTRIES - 1;
  end;
  return event - 1;
end;

function media_event_legal(event : 0..2*ENTRIES) : boolean;
var e : Entry;
var r : 0..REMAPS;
begin
  if event = 0 then return true; end;
  e := event_entry(event);
  if !entries[e].valid | entries[e].waiting then return false; end;
  if completes(event) then return true; end;
  if next_spare > SPARES then return false; end;
  r := reissue_of(e);
  if r < REMAPS then return true; end;

  -- a released write failing at a live spare waits until that entry is freed
  if WAIT_LIVE_SPARE & spare_busy(entries[e].key) then return false; end;
  return free_remap() < REMAPS;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

procedure clock(source : 0..2; pick : Slot; event : 0..2*ENTRIES;
                accept : boolean; release : boolean);
var new_e3     : Stage;
var new_e4     : Stage;
var new_e5     : SelectStage;
var new_e6     : HitStage;
var hits       : 0..ENTRIES;
var hit        : Entry;
var allocate   : 0..ENTRIES;
var rekey      : boolean;
var old_key    : Address;
var new_key    : Address;
var e          : Entry;
var r          : 0..REMAPS;
var reporting  : 0..REMAPS;
var draining   : 0..REMAPS;
var saved      : Slot;
var bypass     : boolean;
var freeing    : 0..ENTRIES;
var before     : 0..ENTRIES;
var candidates : 0..ENTRIES;
begin
  -- E8 SRAM read of a forwarded hit
  if e7.valid then
    assert sram[e7.slot] = e7.id "hit returns the youngest earlier write";
  end;

  -- E6 select
  clear_hit(new_e6);
  if e5.valid & !e5.write then
    hits := 0;
    for i : Entry do
      if e5.match[i] then
        hits := hits + 1;
        hit := i;
      end;
    end;
    assert hits <= 1 "at most one candidate at select";
    if hits = 1 then
      cover "hit selects an entry freed after E5" !entries[hit].valid;
      assert !isundefined(entries[hit].slot) "selected entry still names its slot";
      new_e6.valid := true;
      new_e6.id := e5.id;
      new_e6.slot := entries[hit].slot;
    else
      assert media[e5.key] = e5.id "miss reads the youngest earlier write from the media";
    end;
  end;

  -- E5 compare with the bypass of the entry being written
  -- entry reserved at E5 is written at E6
  allocate := ENTRIES;
  before := ENTRIES;
  if e5.valid & e5.write then
    allocate := e5.reserve;
    assert !entries[allocate].valid "reserved entry is still free when the write is stored";
    candidates := 0;
    for i : Entry do
      if e5.match[i] then
        candidates := candidates + 1;
        before := i;
      end;
    end;
    assert candidates <= 1 "a write has at most one predecessor";
  end;
  clear_select(new_e5);
  if e4.valid then
    new_e5.valid := true;
    new_e5.write := e4.write;
    new_e5.key := e4.key;
    new_e5.id := e4.id;
    if e4.write then
      new_e5.slot := e4.slot;
      new_e5.reserve := free_entry(allocate);
      assert new_e5.reserve < ENTRIES "write credit guarantees a free entry";
    end;
    for i : Entry do
      new_e5.match[i] := entries[i].valid & entries[i].key = e4.key & !entries[i].superseded;
    end;
    bypass := e5.valid & e5.write & e5.key = e4.key;
    cover "read compares during the write of its line" bypass & !e4.write;
    if bypass then
      if BYPASS_OVERRIDE then
        for i : Entry do
          new_e5.match[i] := false;
        end;
      end;
      new_e5.match[allocate] := true;
    end;
  end;

  -- E4 translation through the pending-remap table
  clear_stage(new_e4);
  if e3.valid then
    new_e4 := e3;
    new_e4.key := translate(e3.key);
  end;

  -- E3 search register
  clear_stage(new_e3);
  if source = 1 then
    writes_sent := writes_sent + 1;
    new_e3.valid := true;
    new_e3.write := true;
    new_e3.key := host_address;
    new_e3.id := writes_sent;
    new_e3.slot := pick;
    slots[pick].free := false;
    undefine slots[pick].countdown;
    sram[pick] := writes_sent;
  elsif source = 2 then
    reads_sent := reads_sent + 1;
    new_e3.valid := true;
    new_e3.write := false;
    new_e3.key := host_address;
    new_e3.id := writes_sent;
  end;

  -- slot release delay
  for s : Slot do
    if !slots[s].free & !isundefined(slots[s].countdown) then
      if slots[s].countdown = 1 then
        slots[s].free := true;
        undefine slots[s].countdown;
      else
        slots[s].countdown := slots[s].countdown - 1;
      end;
    end;
  end;

  -- E6 link to the predecessor, unless it is freed at this edge
  freeing := ENTRIES;
  if event != 0 & completes(event) then
    freeing := event_entry(event);
  end;
  if before < ENTRIES then
    if !entries[before].valid | before = freeing then
      before := ENTRIES;
    else
      entries[before].superseded := true;
      entries[before].successor := allocate;
    end;
  end;

  -- media completion or failure
  rekey := false;
  if event != 0 then
    e := event_entry(event);
    r := reissue_of(e);
    if completes(event) then
      media[entries[e].key] := entries[e].id;
      if r < REMAPS then
        remap[r].state := REMAP_REPORT;
        undefine remap[r].entry;
      end;
      saved := entries[e].slot;
      slots[saved].countdown := RELEASE_DELAY;
      if entries[e].superseded then
        entries[entries[e].successor].waiting := false;
      end;
      clear_entry(entries[e]);
      if KEEP_FREED_SLOT then
        entries[e].slot := saved;
      end;
    else
      media[entries[e].key] := BAD;
      old_key := entries[e].key;
      new_key := next_spare;
      next_spare := next_spare + 1;
      rekey := true;
      if r < REMAPS then
        remap[r].spare := new_key;
      else
        r := free_remap();
        remap[r].state := REMAP_REISSUE;
        remap[r].line := old_key;
        remap[r].spare := new_key;
        remap[r].entry := e;
      end;
    end;
  end;

  -- report accepted, entry freed once earlier requests passed E4
  draining := first_in_state(REMAP_DRAIN);
  reporting := first_in_state(REMAP_REPORT);
  if release then
    clear_remap(remap[draining]);
  end;
  if accept then
    cover "request for the old line at E3 when the report is accepted" e3.valid & e3.key != remap[reporting].spare;
    host_address := remap[reporting].spare;
    remap[reporting].state := REMAP_DRAIN;
    if !FREE_AFTER_E4 then
      clear_remap(remap[reporting]);
    end;
  end;

  if allocate < ENTRIES then
    entries[allocate].valid := true;
    entries[allocate].key := e5.key;
    entries[allocate].slot := e5.slot;
    entries[allocate].superseded := false;
    undefine entries[allocate].successor;
    entries[allocate].waiting := before < ENTRIES;
    entries[allocate].id := e5.id;
  end;

  -- re-key, also applied to keys loaded at E4 and E5 in this cycle
  if rekey then
    cover "re-key with a request entering E4" new_e4.valid & new_e4.key = old_key;
    cover "re-key with a write entering E5" new_e5.valid & new_e5.write & new_e5.key = old_key;
    cover "re-key of the entry being written" allocate < ENTRIES & e5.key = old_key;
    cover "reissue fails again" remap[r].state = REMAP_REISSUE & remap[r].line != old_key;
    for i : Entry do
      if entries[i].valid & entries[i].key = old_key then
        if REKEY_IN_FLIGHT | i != allocate then
          entries[i].key := new_key;
        end;
      end;
    end;
    if REKEY_IN_FLIGHT then
      if new_e4.valid & new_e4.key = old_key then
        new_e4.key := new_key;
      end;
      if new_e5.valid & new_e5.key = old_key then
        new_e5.key := new_key;
      end;
    end;
  end;

  -- pipeline advance
  e7 := e6;
  e6 := new_e6;
  e5 := new_e5;
  e4 := new_e4;
  e3 := new_e3;

  -- freed entries keep their slot only while a read at E5 still points at them
  for i : Entry do
    if !entries[i].valid & !isundefined(entries[i].slot) then
      if !(e5.valid & !e5.write & e5.match[i]) then
        undefine entries[i].slot;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and cycle rules
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  host_address := LINE;
  writes_sent := 0;
  reads_sent := 0;
  clear_stage(e3);
  clear_stage(e4);
  clear_select(e5);
  clear_hit(e6);
  clear_hit(e7);
  for i : Entry do
    clear_entry(entries[i]);
  end;
  for i : RemapIndex do
    clear_remap(remap[i]);
  end;
  next_spare := 1;
  for s : Slot do
    slots[s].free := true;
    undefine slots[s].countdown;
    sram[s] := 0;
  end;
  for a : Address do
    media[a] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scenarios that must be reached
-- ----------------------------------------------------------------------------

cover "released write fails at a live spare"
  exists i : Entry do
    entries[i].valid & spare_busy(entries[i].key) & reissue_of(i) = REMAPS & oldest_of_key(i)
    & first_in_state(REMAP_REISSUE) = REMAPS
  end;

cover "slot reused after its release delay"
  writes_sent = WRITES & exists s : Slot do sram[s] = WRITES & exists i : Entry do
    !entries[i].valid & !isundefined(entries[i].slot) & entries[i].slot = s end end;

ruleset source : 0..2; pick : Slot; event : 0..2*ENTRIES;
        accept : boolean; release : boolean do
  rule "cycle"
    (source = 1 | pick = 0)
    & (source = 0 | source = 1 | reads_sent < READS)
    & (source != 1 | (writes_sent < WRITES & slots[pick].free
                      & valid_entries() + writes_in_flight() < ENTRIES))
    & media_event_legal(event)
    & (!accept | first_in_state(REMAP_REPORT) < REMAPS)
    & (!release | first_in_state(REMAP_DRAIN) < REMAPS)
  ==>
  begin
    clock(source, pick, event, accept, release);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "queued writes and keys in flight follow the line"
  forall i : Entry do
    entries[i].valid -> entries[i].key = target()
  end
  & (e4.valid -> e4.key = target())
  & (e5.valid -> e5.key = target());

invariant "flags link the queued writes of a key in acceptance order"
  forall i : Entry do
    entries[i].valid ->
      ((entries[i].waiting = !oldest_of_key(i))
       & (entries[i].superseded = exists j : Entry do
            entries[j].valid & entries[j].key = entries[i].key & entries[j].id > entries[i].id end)
       & (entries[i].superseded ->
            (entries[entries[i].successor].valid
             & entries[entries[i].successor].key = entries[i].key
             & !exists j : Entry do
                 entries[j].valid & entries[j].key = entries[i].key
                 & entries[j].id > entries[i].id & entries[j].id < entries[entries[i].successor].id
               end)))
  end;

invariant "a line never holds two remap entries"
  forall i : RemapIndex do
    forall j : RemapIndex do
      (i != j & live(remap[i]) & live(remap[j])) -> remap[i].line != remap[j].line
    end
  end
  & forall i : RemapIndex do
    forall j : RemapIndex do
      (i != j) -> !(live(remap[i]) & live(remap[j]))
    end
  end;

invariant "a slot is never owned twice"
  forall i : Entry do
    forall j : Entry do
      (i != j & entries[i].valid & entries[j].valid) -> entries[i].slot != entries[j].slot
    end
    & (entries[i].valid -> !slots[entries[i].slot].free
                           & isundefined(slots[entries[i].slot].countdown))
    & (entries[i].valid & e3.valid & e3.write -> entries[i].slot != e3.slot)
    & (entries[i].valid & e4.valid & e4.write -> entries[i].slot != e4.slot)
    & (entries[i].valid & e5.valid & e5.write -> entries[i].slot != e5.slot)
  end;
