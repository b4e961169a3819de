-- Messages of the invalidation queue engine at the smallest size where they
-- collide: descriptors into decode, ATS requests and completions, IOTLB
-- acknowledgments, cache lookups and fills against walks, timeouts, one core
-- reset with its quarantine, and wait status.
--
-- Two devices share one root port. Two scoreboard entries carry ITags 0 and
-- 1, so one device can hold both and answer them in one completion. There
-- are two wait slots, one fetched descriptor, one IOTLB slice that can hold
-- two invalidations, one cache of a single line whose one lookup client
-- presents a request every cycle, and at most one core reset per run.
--
-- Time advances in ticks of the age prescaler (4,096 cycles). PERIOD is
-- ATS_TIMEOUT in ticks, 2 in the first configuration below and 1 in the
-- second. A counter that starts between two ticks has seen between k-1 and
-- k ticks of real time when it reads k, so a full period needs a count of
-- PERIOD + 1 and two full periods a count of 2 PERIOD + 1. A device answers
-- a request at most two periods after the root port accepted it, or never.
-- A slice acknowledges within the same two periods. A request still
-- outstanding at the reset is taken as accepted just before it, the latest
-- its answer can come.
--
-- The model runs in two configurations, because the lookup client and the
-- device work share only the wait slots and the reset, and both at full
-- size take too long. The first has the device work at the size above with
-- the client idle (walks still run). The second has the client with one
-- device, one wait slot and one slice place, and it alone runs the deadlock
-- search, which takes longer than the states themselves.
--
-- Left out: the allocation pipeline, the fence check timing and the per-cycle
-- completion match (the pipeline model has them), an ITag shared by two
-- entries, a second root port, more than one IOTLB slice, the second cache
-- and its own sequence number, walk lengths (a walk clears the line when it
-- starts), the four-cycle port occupancy of a fill, the SW and IF flags of a
-- wait and the event after its status write, page requests, faults,
-- register-domain resets and the AXI drain (a core reset is one step that
-- leaves nothing outstanding on the AXI master). The port may send queued
-- requests in any order, which covers its first-in first-out queue.

const
  DEVICES : 2;
  ENTRIES : 2;
  ITAGS : 2;
  SLOTS : 2;
  ORPHANS : 3;
  SLICE_DEPTH : 2;
  LOOKUP_DEPTH : 1;

  -- ATS_TIMEOUT in prescaler ticks
  PERIOD : 2;
  TICK_LIMIT : 2 * PERIOD + 1;
  TIMEOUT_TICKS : PERIOD + 1;
  ANSWER_WINDOW : 2 * PERIOD;
  RESERVE_TICKS : 2 * PERIOD + 1;

  -- Design rules. Each value here is the one the model checks, and the
  -- README gives the setting that brings each failing case back.

  -- A core reset emptied the scoreboard, a new invalidation took entry 0
  -- with ITag 0, and the old completion for ITag 0 cleared it; a late IOTLB
  -- acknowledgment underflowed the cleared count (design review R7). One
  -- period of quarantine is not enough for a completion up to two periods
  -- late (design review D3).
  QUARANTINE_TICKS : 2 * PERIOD + 1;

  -- A timeout cleared the entry, the wait's vector emptied, and the wait
  -- wrote success for an invalidation that never completed (design review R8)
  FIX_TIMEOUT_ABORTS_WAITS : true;

  -- A timed-out entry stays reserved with its ITag until its late completion
  -- or a second period (design review R7)
  FIX_TIMED_OUT_KEEPS_ITAG : true;

  -- A timed-out entry was released while its number waited in a stalled
  -- port's issue queue (design review D5)
  FIX_RELEASE_AFTER_ISSUE_QUEUE : true;

  -- A device may answer two periods after the port accepted its request,
  -- so the age restarts at acceptance and a timed-out entry is held for two
  -- full periods from there. Counted from the timeout, the second period
  -- ends too early for a request accepted late in the first one, and for a
  -- request still on the port at the timeout it ends one period after
  -- acceptance.
  FIX_RESERVE_FROM_ACCEPTANCE : true;
  LATE_ACCEPT_RESERVE_TICKS : 2 * PERIOD + 1;

  -- A wait decoded after a timeout loaded the reserved entry, and its
  -- release left the wait hung (design review D1)
  FIX_PENDING_SKIPS_RESERVED : true;

  -- Lookups every cycle kept a walk from starting, and a fill accepted as a
  -- walk was requested wrote after the walk cleared the set (design review
  -- R4)
  FIX_WALK_DROPS_READY : true;
  FIX_WALK_WAITS_FOR_FILLS : true;
  FIX_FILL_EPOCH_CHECK : true;

  -- The core reset restarted the cache epoch, so a fill held across the
  -- reset presented the current epoch and landed in the clean cache (design
  -- review D2)
  FIX_EPOCH_KEPT_BY_RESET : true;
  FIX_EPOCH_ADVANCES_AFTER_RESET : true;

  -- Waits aborted by a timeout: every wait, or the one holding the entry and
  -- every one behind it
  ABORT_EVERY_WAIT : true;

  -- A device may send a second copy of a completion after the engine has
  -- given the ITag to a newer invalidation
  LATE_REPEATS : false;

  -- Parts
  DEVICE_TLB_WORK : true;
  IOTLB_WORK : true;
  CACHE_CLIENT : false;
  CHECK_DEADLOCK : false;

type
  DeviceId : scalarset(DEVICES);
  EntryId : 0..ENTRIES-1;
  ItagId : 0..ITAGS-1;
  SlotId : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  OrphanId : scalarset(ORPHANS);
  SliceCount : 0..SLICE_DEPTH;
  SliceIndex : 0..SLICE_DEPTH-1;
  LookupIndex : 0..LOOKUP_DEPTH-1;
  Ticks : 0..TICK_LIMIT;
  ItagVector : 1..3;

  DescriptorKind : enum { DEVICE_TLB, IOTLB, CACHE, WAIT };
  IssueState : enum { NOT_QUEUED, QUEUED, DRIVEN };
  WalkState : enum { WALK_IDLE, WALK_DRAIN, WALK_RUN };

  Descriptor : record
    valid : boolean;
    kind : DescriptorKind;
    device : DeviceId;
    fence : boolean;
  end;

  -- waits is a ghost: the wait slots that need this invalidation done
  Entry : record
    valid : boolean;
    device : DeviceId;
    issue : IssueState;
    sent : boolean;
    timed_out : boolean;
    late_accept : boolean;
    age : Ticks;
    request_age : Ticks;
    waits : array[SlotId] of boolean;
  end;

  -- A request that a device holds and may still answer, whose entry has
  -- been freed
  Orphan : record
    valid : boolean;
    device : DeviceId;
    itag : ItagId;
    age : Ticks;
    answered : boolean;
  end;

  SliceRecord : record
    before_reset : boolean;
    waits : array[SlotId] of boolean;
  end;

  Slot : record
    valid : boolean;
    fence : boolean;
    pending : array[EntryId] of boolean;
    iotlb : SliceCount;
    walk : boolean;
    lost : boolean;
  end;

  -- stale is a ghost: the data was read before the latest table update
  Line : record
    valid : boolean;
    stale : boolean;
  end;

  -- current: the epoch of the miss response is still the cache's epoch
  Miss : record
    valid : boolean;
    current : boolean;
    stale : boolean;
  end;

var
  running : boolean;
  fetched : Descriptor;
  entries : array[EntryId] of Entry;
  orphans : array[OrphanId] of Orphan;
  driving : boolean;
  slots : array[SlotId] of Slot;
  iotlb_count : SliceCount;
  slice_count : SliceCount;
  slice : array[SliceIndex] of SliceRecord;
  quarantine : Ticks;
  reset_done : boolean;

  walk : WalkState;
  walk_waits : array[SlotId] of boolean;
  walk_covers : boolean;
  update_uncovered : boolean;
  lookups : array[LookupIndex] of boolean;
  fill : Line;
  line : Line;
  miss : Miss;

function itag(e : EntryId) : ItagId;
begin
  return e % ITAGS;
end;

function in_quarantine() : boolean;
begin
  return quarantine < QUARANTINE_TICKS;
end;

function bit_set(vector : ItagVector; t : ItagId) : boolean;
begin
  return ((vector >> t) & 1) = 1;
end;

function itag_held(d : DeviceId; t : ItagId) : boolean;
begin
  return exists e : EntryId do
    entries[e].valid & entries[e].device = d & itag(e) = t
  endexists;
end;

function answerable_entry(e : EntryId) : boolean;
begin
  return entries[e].valid & entries[e].sent
         & entries[e].request_age <= ANSWER_WINDOW;
end;

function answerable_orphan(o : OrphanId) : boolean;
begin
  return orphans[o].valid & orphans[o].age <= ANSWER_WINDOW
         & (!orphans[o].answered | LATE_REPEATS);
end;

function device_holds(d : DeviceId; t : ItagId) : boolean;
begin
  return (exists e : EntryId do
            answerable_entry(e) & entries[e].device = d & itag(e) = t
          endexists)
       | (exists o : OrphanId do
            answerable_orphan(o) & orphans[o].device = d & orphans[o].itag = t
          endexists);
end;

function slot_count() : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : SlotId do
    if slots[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fenced() : boolean;
begin
  return exists s : SlotId do slots[s].valid & slots[s].fence endexists;
end;

function slot_complete(s : SlotId) : boolean;
begin
  return slots[s].iotlb = 0 & !slots[s].walk
         & (forall e : EntryId do !slots[s].pending[e] endforall);
end;

-- Age at which a timed-out entry is released. The age counts from
-- acceptance once the request has been sent, and otherwise from allocation.
-- Before the fix it counted from the timeout.
function release_ticks(e : EntryId) : Ticks;
begin
  if entries[e].late_accept then
    return LATE_ACCEPT_RESERVE_TICKS;
  elsif FIX_RESERVE_FROM_ACCEPTANCE then
    return RESERVE_TICKS;
  else
    return PERIOD + 1;
  endif;
end;

procedure clear_entry(e : EntryId);
begin
  entries[e].valid := false;
  if entries[e].issue = NOT_QUEUED then
    undefine entries[e].device;
  endif;
  undefine entries[e].sent;
  undefine entries[e].timed_out;
  undefine entries[e].late_accept;
  undefine entries[e].age;
  undefine entries[e].request_age;
  for s : SlotId do
    entries[e].waits[s] := false;
  endfor;
end;

procedure clear_slot(s : SlotId);
begin
  slots[s].valid := false;
  undefine slots[s].fence;
  undefine slots[s].iotlb;
  undefine slots[s].walk;
  undefine slots[s].lost;
  for e : EntryId do
    slots[s].pending[e] := false;
  endfor;
  for e : EntryId do
    entries[e].waits[s] := false;
  endfor;
  for i : SliceIndex do
    if i < slice_count then
      slice[i].waits[s] := false;
    endif;
  endfor;
  walk_waits[s] := false;
end;

procedure clear_fetched();
begin
  fetched.valid := false;
  undefine fetched.kind;
  undefine fetched.device;
  undefine fetched.fence;
end;

procedure clear_miss();
begin
  miss.valid := false;
  undefine miss.current;
  undefine miss.stale;
end;

procedure add_orphan(d : DeviceId; t : ItagId; age : Ticks);
var placed : boolean;
begin
  placed := false;
  for o : OrphanId do
    if !placed & !orphans[o].valid then
      orphans[o].valid := true;
      orphans[o].device := d;
      orphans[o].itag := t;
      orphans[o].age := age;
      orphans[o].answered := false;
      placed := true;
    endif;
  endfor;
  assert placed "model bound: too many requests outstanding without an entry";
end;

procedure drop_orphan(o : OrphanId);
begin
  orphans[o].valid := false;
  undefine orphans[o].device;
  undefine orphans[o].itag;
  undefine orphans[o].age;
  undefine orphans[o].answered;
end;

-- Entry e leaves the scoreboard. A request that the device may still
-- answer stays with the device as an orphan, and waits that needed it
-- unanswered have lost it.
procedure free_entry(e : EntryId; answered : boolean);
begin
  if !answered then
    for s : SlotId do
      if entries[e].waits[s] then
        slots[s].lost := true;
      endif;
    endfor;
    if answerable_entry(e) then
      add_orphan(entries[e].device, itag(e), entries[e].request_age);
    endif;
  endif;
  clear_entry(e);
end;

-- Free pulse of entry e: bit e clears in every pending vector
procedure free_pulse(e : EntryId);
begin
  for s : SlotId do
    if slots[s].valid then
      slots[s].pending[e] := false;
    endif;
  endfor;
end;

-- The epoch is wide enough that it never wraps onto a miss that a client
-- still holds, so only whether it moved since the miss matters
procedure advance_epoch();
begin
  if miss.valid then
    miss.current := false;
  endif;
end;

procedure request_walk();
begin
  cover "walk requested as a fill is accepted" fill.valid | !CACHE_CLIENT;
  walk := WALK_DRAIN;
  advance_epoch();
  walk_covers := update_uncovered;
  update_uncovered := false;
  for s : SlotId do
    walk_waits[s] := false;
  endfor;
end;

-- Timeout abort
procedure abort_waits(e : EntryId);
var from : SlotCount;
begin
  from := SLOTS;
  for s : SlotId do
    if slots[s].valid & from = SLOTS
       & (ABORT_EVERY_WAIT | slots[s].pending[e]) then
      from := s;
    endif;
  endfor;
  for s : SlotId do
    if s >= from then
      clear_slot(s);
    endif;
  endfor;
end;

procedure time_out(e : EntryId);
begin
  cover "timeout while the request is queued" entries[e].issue = QUEUED;
  cover "timeout while the request is on the port" entries[e].issue = DRIVEN;
  cover "timeout after the request was sent" entries[e].sent;

  if !FIX_TIMEOUT_ABORTS_WAITS then
    -- The timeout clears the entry as if it had completed, and its
    -- request if unsent
    if entries[e].issue = DRIVEN then
      driving := false;
    endif;
    entries[e].issue := NOT_QUEUED;
    free_pulse(e);
    free_entry(e, false);
    return;
  endif;

  cover "timeout aborts a wait" slot_count() > 0;
  abort_waits(e);
  clear_fetched();
  running := false;

  entries[e].timed_out := true;
  entries[e].late_accept := false;
  if !FIX_RESERVE_FROM_ACCEPTANCE then
    entries[e].age := 0;
  endif;
  for s : SlotId do
    entries[e].waits[s] := false;
  endfor;

  if FIX_RELEASE_AFTER_ISSUE_QUEUE & entries[e].issue = QUEUED then
    entries[e].issue := NOT_QUEUED;
  endif;

  if !FIX_TIMED_OUT_KEEPS_ITAG & entries[e].issue = NOT_QUEUED then
    free_entry(e, false);
  endif;
end;

procedure core_reset();
begin
  -- Requests already sent, or on the port as the reset starts, stay with
  -- their devices. Each is taken as sent just before the reset, the latest
  -- its answer can come.
  for e : EntryId do
    if entries[e].issue = DRIVEN then
      add_orphan(entries[e].device, itag(e), 0);
    elsif answerable_entry(e) then
      add_orphan(entries[e].device, itag(e), 0);
    endif;
    entries[e].issue := NOT_QUEUED;
    clear_entry(e);
  endfor;
  driving := false;

  for s : SlotId do
    clear_slot(s);
  endfor;
  clear_fetched();
  running := false;
  iotlb_count := 0;
  for i : SliceIndex do
    if i < slice_count then
      slice[i].before_reset := true;
    endif;
  endfor;
  quarantine := 0;

  -- The line keeps its old data until the walk after the reset clears it,
  -- and the client still holds its miss
  for i : LookupIndex do
    lookups[i] := false;
  endfor;
  fill.valid := false;
  undefine fill.stale;
  if line.valid then
    line.stale := true;
  endif;
  if miss.valid then
    miss.stale := true;
  endif;
  walk := WALK_DRAIN;
  if FIX_EPOCH_ADVANCES_AFTER_RESET then
    advance_epoch();
  endif;
  -- An epoch cleared by the reset and advanced for the walk can come back
  -- to the value of a miss taken before the reset
  if !FIX_EPOCH_KEPT_BY_RESET & miss.valid then
    miss.current := true;
  endif;
  walk_covers := true;
  update_uncovered := false;
  for s : SlotId do
    walk_waits[s] := false;
  endfor;

  reset_done := true;
end;

startstate
begin
  running := true;
  clear_fetched();
  for e : EntryId do
    entries[e].issue := NOT_QUEUED;
    clear_entry(e);
  endfor;
  for o : OrphanId do
    drop_orphan(o);
  endfor;
  driving := false;
  iotlb_count := 0;
  slice_count := 0;
  for i : SliceIndex do
    undefine slice[i].before_reset;
    for s : SlotId do
      slice[i].waits[s] := false;
    endfor;
  endfor;
  for s : SlotId do
    walk_waits[s] := false;
    clear_slot(s);
  endfor;
  quarantine := TICK_LIMIT;
  reset_done := false;

  walk := WALK_IDLE;
  walk_covers := false;
  update_uncovered := false;
  for i : LookupIndex do
    lookups[i] := false;
  endfor;
  fill.valid := false;
  undefine fill.stale;
  line.valid := false;
  undefine line.stale;
  clear_miss();
end;

-- Software

ruleset d : DeviceId do
  rule "software posts a device-TLB invalidation"
    DEVICE_TLB_WORK & running & !fetched.valid
  ==>
  begin
    fetched.valid := true;
    fetched.kind := DEVICE_TLB;
    fetched.device := d;
  end;
end;

rule "software posts an IOTLB invalidation"
  IOTLB_WORK & running & !fetched.valid
==>
begin
  fetched.valid := true;
  fetched.kind := IOTLB;
end;

-- Software changes the table in memory and then posts the invalidation
rule "software updates the table and posts a cache invalidation"
  running & !fetched.valid
==>
begin
  fetched.valid := true;
  fetched.kind := CACHE;
  if line.valid then
    line.stale := true;
  endif;
  if fill.valid then
    fill.stale := true;
  endif;
  if miss.valid then
    miss.stale := true;
  endif;
  update_uncovered := true;
end;

ruleset fence : boolean do
  rule "software posts a wait"
    running & !fetched.valid
  ==>
  begin
    fetched.valid := true;
    fetched.kind := WAIT;
    fetched.fence := fence;
  end;
end;

rule "software restarts the queue"
  !running
==>
begin
  running := true;
end;

-- Decode

rule "decode a device-TLB invalidation"
  running & fetched.valid & fetched.kind = DEVICE_TLB & !fenced()
  & !in_quarantine()
  & (exists e : EntryId do
       !entries[e].valid & !itag_held(fetched.device, itag(e))
     endexists)
==>
var chosen : EntryId;
var found : boolean;
begin
  found := false;
  for e : EntryId do
    if !found & !entries[e].valid & !itag_held(fetched.device, itag(e)) then
      chosen := e;
      found := true;
    endif;
  endfor;
  entries[chosen].valid := true;
  entries[chosen].device := fetched.device;
  entries[chosen].issue := QUEUED;
  entries[chosen].sent := false;
  entries[chosen].timed_out := false;
  entries[chosen].late_accept := false;
  entries[chosen].age := 0;
  undefine entries[chosen].request_age;
  clear_fetched();
end;

rule "decode an IOTLB invalidation"
  running & fetched.valid & fetched.kind = IOTLB & !fenced()
  & !in_quarantine() & slice_count < SLICE_DEPTH & iotlb_count < SLICE_DEPTH
==>
begin
  slice[slice_count].before_reset := false;
  for s : SlotId do
    slice[slice_count].waits[s] := false;
  endfor;
  slice_count := slice_count + 1;
  iotlb_count := iotlb_count + 1;
  clear_fetched();
end;

rule "decode a cache invalidation"
  running & fetched.valid & fetched.kind = CACHE & !fenced() & walk = WALK_IDLE
==>
begin
  request_walk();
  clear_fetched();
end;

rule "decode a wait"
  running & fetched.valid & fetched.kind = WAIT & !fenced()
  & slot_count() < SLOTS
==>
var s : SlotId;
begin
  s := slot_count();
  slots[s].valid := true;
  slots[s].fence := fetched.fence;
  slots[s].iotlb := iotlb_count;
  slots[s].walk := walk != WALK_IDLE;
  slots[s].lost := false;
  for e : EntryId do
    slots[s].pending[e] := entries[e].valid
      & (!entries[e].timed_out | !FIX_PENDING_SKIPS_RESERVED);
    entries[e].waits[s] := entries[e].valid & !entries[e].timed_out;
  endfor;
  for i : SliceIndex do
    if i < slice_count then
      slice[i].waits[s] := !slice[i].before_reset;
    endif;
  endfor;
  walk_waits[s] := walk != WALK_IDLE;
  cover "wait behind a reserved entry"
    exists e : EntryId do entries[e].valid & entries[e].timed_out endexists;
  clear_fetched();
end;

-- Root port

ruleset e : EntryId do
  rule "root port starts driving a request"
    entries[e].issue = QUEUED & !driving
  ==>
  begin
    entries[e].issue := DRIVEN;
    driving := true;
  end;
end;

ruleset e : EntryId do
  rule "root port accepts a request"
    entries[e].issue = DRIVEN
  ==>
  begin
    entries[e].issue := NOT_QUEUED;
    driving := false;
    if entries[e].valid then
      entries[e].sent := true;
      entries[e].request_age := 0;
      entries[e].late_accept := entries[e].timed_out;
      if entries[e].timed_out | FIX_RESERVE_FROM_ACCEPTANCE then
        entries[e].age := 0;
      endif;
      cover "request accepted after its timeout" entries[e].timed_out;
    else
      add_orphan(entries[e].device, itag(e), 0);
    endif;
  end;
end;

-- A device answers any of the requests it holds in one completion with a
-- vector of ITags. A bit may also name an ITag that the device holds no
-- request for, as a second copy of an earlier completion does.
ruleset d : DeviceId; vector : ItagVector do
  rule "device sends a completion"
    forall t : ItagId do
      !bit_set(vector, t) | device_holds(d, t) | !itag_held(d, t)
    endforall
  ==>
  var cleared : 0..ENTRIES;
  begin
    cover "completion answers two ITags" vector = 3
      & device_holds(d, 0) & device_holds(d, 1);
    cover "completion matches no entry"
      exists t : ItagId do bit_set(vector, t) & !itag_held(d, t) endexists;

    -- device side
    for o : OrphanId do
      if answerable_orphan(o) & orphans[o].device = d
         & bit_set(vector, orphans[o].itag) then
        if LATE_REPEATS then
          orphans[o].answered := true;
        else
          drop_orphan(o);
        endif;
      endif;
    endfor;

    if reset_done & in_quarantine() then
      cover "completion dropped in quarantine" true;
      for e : EntryId do
        assert !(entries[e].valid & entries[e].device = d
                 & bit_set(vector, itag(e)))
          "a completion dropped in quarantine answered current work";
      endfor;
    else
      cleared := 0;
      for e : EntryId do
        if entries[e].valid & entries[e].device = d
           & bit_set(vector, itag(e)) then
          -- Ownership: the entry's own request must be the one answered
          assert answerable_entry(e)
            "a completion cleared an invalidation that it does not answer";
          if entries[e].timed_out then
            cover "late completion releases a reserved entry" true;
          else
            free_pulse(e);
          endif;
          if LATE_REPEATS then
            add_orphan(d, itag(e), entries[e].request_age);
            for o : OrphanId do
              if orphans[o].valid & orphans[o].device = d
                 & orphans[o].itag = itag(e) then
                orphans[o].answered := true;
              endif;
            endfor;
          endif;
          free_entry(e, true);
          cleared := cleared + 1;
        endif;
      endfor;
      cover "one completion clears two entries" cleared = 2;
    endif;
  end;
end;

-- Timed-out entries

ruleset e : EntryId do
  rule "reserved entry released"
    entries[e].valid & entries[e].timed_out
    & (entries[e].issue = NOT_QUEUED | !FIX_RELEASE_AFTER_ISSUE_QUEUE)
    & entries[e].age >= release_ticks(e)
  ==>
  begin
    cover "reserved entry released after its periods" entries[e].sent;
    -- Release gives no free pulse
    free_entry(e, false);
  end;
end;

-- IOTLB slice

rule "slice acknowledges"
  slice_count > 0
==>
begin
  for i : SliceIndex do
    if i + 1 < slice_count then
      slice[i] := slice[i + 1];
    endif;
  endfor;
  slice_count := slice_count - 1;
  undefine slice[slice_count].before_reset;
  for s : SlotId do
    slice[slice_count].waits[s] := false;
  endfor;

  if reset_done & in_quarantine() then
    cover "acknowledgment dropped in quarantine" true;
  else
    assert iotlb_count > 0 "IOTLB acknowledgment with nothing outstanding";
    iotlb_count := iotlb_count - 1;
    for s : SlotId do
      if slots[s].valid & slots[s].iotlb > 0 then
        slots[s].iotlb := slots[s].iotlb - 1;
      endif;
    endfor;
  endif;
end;

-- Time. A slice acknowledges within two periods, so a tick waits for an
-- acknowledgment that is due. Only acknowledgments owed from before the
-- reset are timed, and they are taken as sent just before it.
rule "a prescaler tick passes"
  forall i : SliceIndex do
    i >= slice_count | !slice[i].before_reset | quarantine < ANSWER_WINDOW
  endforall
==>
begin
  for e : EntryId do
    if entries[e].valid then
      if entries[e].age < TICK_LIMIT then
        entries[e].age := entries[e].age + 1;
      endif;
      if entries[e].sent & entries[e].request_age < TICK_LIMIT then
        entries[e].request_age := entries[e].request_age + 1;
      endif;
    endif;
  endfor;
  for o : OrphanId do
    if orphans[o].valid then
      if orphans[o].age = ANSWER_WINDOW then
        drop_orphan(o);
      else
        orphans[o].age := orphans[o].age + 1;
      endif;
    endif;
  endfor;
  if quarantine < TICK_LIMIT then
    quarantine := quarantine + 1;
  endif;

  for e : EntryId do
    if entries[e].valid then
      if !entries[e].timed_out & entries[e].age >= TIMEOUT_TICKS then
        time_out(e);
      endif;
    endif;
  endfor;
end;

-- Cache

-- One port cycle. The client presents a lookup or, once it has read the
-- table for its miss, the fill, every cycle.
ruleset present_fill : boolean do
rule "lookup port cycle"
  CACHE_CLIENT & (!present_fill | miss.valid)
==>
var answered : boolean;
var ready : boolean;
begin
  if fill.valid then
    line.valid := true;
    line.stale := fill.stale;
    fill.valid := false;
    undefine fill.stale;
  endif;

  answered := lookups[LOOKUP_DEPTH - 1];
  for i : LookupIndex do
    if i > 0 then
      lookups[LOOKUP_DEPTH - i] := lookups[LOOKUP_DEPTH - i - 1];
    endif;
  endfor;
  -- The client reads the table as the miss returns
  if answered & !line.valid & !miss.valid then
    miss.valid := true;
    miss.current := true;
    miss.stale := false;
  endif;

  if FIX_WALK_DROPS_READY then
    ready := walk = WALK_IDLE;
  else
    ready := walk != WALK_RUN;
  endif;

  lookups[0] := false;
  if ready then
    if present_fill then
      if miss.current | !FIX_FILL_EPOCH_CHECK then
        fill.valid := true;
        fill.stale := miss.stale;
      endif;
      clear_miss();
    else
      lookups[0] := true;
    endif;
  endif;
end;
end;

rule "walk starts"
  walk = WALK_DRAIN
  & (forall i : LookupIndex do !lookups[i] endforall)
  & (!fill.valid | !FIX_WALK_WAITS_FOR_FILLS)
==>
begin
  walk := WALK_RUN;
  line.valid := false;
  undefine line.stale;
end;

rule "walk ends"
  walk = WALK_RUN
==>
begin
  cover "walk ends while the client holds a miss from before it"
    miss.valid & !miss.current | !CACHE_CLIENT;
  walk := WALK_IDLE;
  walk_covers := false;
  for s : SlotId do
    if slots[s].valid then
      slots[s].walk := false;
    endif;
    walk_waits[s] := false;
  endfor;
end;

-- Wait status

rule "wait retires and writes status"
  slots[0].valid & slot_complete(0)
==>
begin
  -- Data. A timeout emptied the wait's vector, and the wait wrote success
  -- for an invalidation that never completed (design review R8).
  assert !slots[0].lost
    "wait reports success for an invalidation that was lost";
  for e : EntryId do
    assert !entries[e].waits[0]
      "wait reports success while an older device-TLB invalidation is incomplete";
  endfor;
  for i : SliceIndex do
    assert i >= slice_count | !slice[i].waits[0]
      "wait reports success while an older IOTLB invalidation is unacknowledged";
  endfor;
  assert !walk_waits[0]
    "wait reports success while an older cache walk is unfinished";

  cover "wait retires with another wait behind it"
    SLOTS = 1 | exists s : SlotId do s > 0 & slots[s].valid endexists;

  for s : SlotId do
    if s + 1 < SLOTS then
      slots[s] := slots[s + 1];
      for e : EntryId do
        entries[e].waits[s] := entries[e].waits[s + 1];
      endfor;
      for i : SliceIndex do
        if i < slice_count then
          slice[i].waits[s] := slice[i].waits[s + 1];
        endif;
      endfor;
      walk_waits[s] := walk_waits[s + 1];
    endif;
  endfor;
  clear_slot(SLOTS - 1);
end;

rule "core reset"
  !reset_done
==>
begin
  core_reset();
end;

-- Properties

-- Ownership. A completion from before a reset or a timeout cleared a new
-- invalidation that took the same entry and ITag (design review R7, D3).
invariant "an ITag is held at most once for one device"
  forall d : DeviceId do
    forall t : ItagId do
      !(exists e : EntryId do
          entries[e].valid & entries[e].device = d & itag(e) = t
          & (exists f : EntryId do
               f != e & entries[f].valid & entries[f].device = d
               & itag(f) = t
             endexists
             | exists o : OrphanId do
                 answerable_orphan(o) & orphans[o].device = d
                 & orphans[o].itag = t
               endexists)
        endexists)
    endforall
  endforall;

-- A timed-out entry was released while its number waited in a stalled
-- port's issue queue, so the port later sent another invalidation's payload
-- (design review D5).
invariant "a free entry has no request left to send"
  forall e : EntryId do
    entries[e].valid | entries[e].issue = NOT_QUEUED
  endforall;

-- Data. A fill accepted as a walk was requested wrote after the walk
-- cleared the set, and a fill held across a core reset landed in the clean
-- cache (design review R4, D2).
invariant "a line holds stale data only until its walk has run"
  line.valid & line.stale -> update_uncovered | walk_covers;

invariant "a slot counts no more acknowledgments than are outstanding"
  forall s : SlotId do
    slots[s].valid -> slots[s].iotlb <= iotlb_count
  endforall;

-- Deadlock. Lookups every cycle kept a walk from starting (design review
-- R4), and a wait decoded after a timeout hung on the reserved entry
-- (design review D1). The reset is a way out only once, so the property is
-- asked of the states after it.
liveness "work in flight can always finish"
  !CHECK_DEADLOCK | !reset_done
  | !fetched.valid & walk = WALK_IDLE & iotlb_count = 0 & !slots[0].valid
    & (forall e : EntryId do !entries[e].valid endforall);
