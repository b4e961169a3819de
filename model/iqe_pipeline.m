-- Scoreboard allocation pipeline, wait slots and completion match of the
-- invalidation queue engine, cycle by cycle.
--
-- Two devices, each on its own root port, so two completions can clear
-- entries in one cycle. Three scoreboard entries carry ITag entry mod 2, so
-- entries 0 and 2 share ITag 0. Two wait slots.
--
-- Each rule is one clock cycle with its inputs: the item that decode hands
-- to stage one (nothing, an invalidation for either device, or a wait with
-- or without its fence), and the ITag vector that each root port's
-- completion carries (nothing, or any ITags of its device). Everything a
-- cycle computes reads the registers as they were at its start, and the
-- registers change together at its end. The stalls are stage two waiting for
-- an entry or a slot, which holds stage one and decode, and decode holding
-- behind a fenced wait. The one bypass is stage two's allocation into stage
-- one's compare.
--
-- Left out: timeouts, reserved entries and the core reset (the message
-- model has them), the ATS issue queues and the time a request takes to
-- reach the device (a device may answer from the cycle after allocation),
-- IOTLB and cache work, status writes after a wait retires, and a
-- completion naming an ITag that the device does not hold.

const
  DEVICES : 2;
  ENTRIES : 3;
  ITAGS : 2;
  SLOTS : 2;

  -- Design rules. Each value here is the one the model checks, and the
  -- README gives the setting that brings each failing case back.

  -- Back-to-back allocations to one device must see each other, so stage
  -- one adds the entry that stage two allocates in the same cycle
  FIX_STAGE_TWO_BYPASS : true;

  -- An invalidation waits in stage two while its device holds every ITag
  -- (design review R2). With the ITag vector that stage one built it never
  -- sees them come free, so stage two keeps stage one's per-entry match
  -- bits and masks them with the live valid bits.
  FIX_STAGE_TWO_LIVE_VALID : true;

  -- A fenced wait behind an invalidation stalled in allocation took its
  -- snapshot without it and retired before it was sent (design review R2)
  FIX_WAITS_IN_PIPELINE : true;

  -- A wait snapshotted entries 0 and 1, each completed and was refilled by
  -- younger work, and "snapshot and live valid" never reached zero (design
  -- review R1)
  FIX_PENDING_CLEARS_ON_FREE : true;

  -- A wait that takes its slot in the cycle a completion clears an entry
  -- must not load that entry's bit, since no later free pulse clears it
  FIX_LOAD_MASKS_FREE : true;

  -- Slots retire oldest first
  FIX_RETIRE_IN_ORDER : true;

type
  DeviceId : 0..DEVICES-1;
  EntryId : 0..ENTRIES-1;
  ItagId : 0..ITAGS-1;
  SlotId : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  ItagVector : 0..3;

  ItemKind : enum { INVALIDATION, WAIT };
  DecodeInput : enum { NO_ITEM, INVALIDATE_0, INVALIDATE_1, PLAIN_WAIT, FENCED_WAIT };

  -- waits is a ghost: the wait slots that need this invalidation done
  Item : record
    valid : boolean;
    kind : ItemKind;
    device : DeviceId;
    fence : boolean;
    waits : array[SlotId] of boolean;
  end;

  -- match: entry e was valid for the same device when stage one compared,
  -- or was allocated to it by stage two in that cycle
  StageTwo : record
    item : Item;
    match : array[EntryId] of boolean;
  end;

  Entry : record
    valid : boolean;
    device : DeviceId;
    waits : array[SlotId] of boolean;
  end;

  Slot : record
    valid : boolean;
    fence : boolean;
    pending : array[EntryId] of boolean;
  end;

  Completion : record
    valid : boolean;
    vector : ItagVector;
  end;

var
  stage_one : Item;
  stage_two : StageTwo;
  entries : array[EntryId] of Entry;
  slots : array[SlotId] of Slot;
  oldest : SlotId;
  completions : array[DeviceId] of Completion;

function itag(e : EntryId) : ItagId;
begin
  return e % ITAGS;
end;

function bit_set(vector : ItagVector; t : ItagId) : boolean;
begin
  return ((vector >> t) & 1) = 1;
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

function free_slot() : SlotId;
var chosen : SlotId;
begin
  chosen := (oldest + slot_count()) % SLOTS;
  return chosen;
end;

-- A slot is complete when its pending vector is empty. Before the fix it
-- kept its snapshot and tested it against the live valid bits.
function slot_complete(s : SlotId) : boolean;
begin
  if FIX_PENDING_CLEARS_ON_FREE then
    return forall e : EntryId do !slots[s].pending[e] endforall;
  else
    return forall e : EntryId do
      !(slots[s].pending[e] & entries[e].valid)
    endforall;
  endif;
end;

function fence_outstanding() : boolean;
begin
  return stage_one.valid & stage_one.kind = WAIT & stage_one.fence
       | stage_two.item.valid & stage_two.item.kind = WAIT
         & stage_two.item.fence
       | exists s : SlotId do slots[s].valid & slots[s].fence endexists;
end;

-- Entry e is cleared in this cycle by the registered completion of its port
function cleared(e : EntryId) : boolean;
begin
  return entries[e].valid & completions[entries[e].device].valid
         & bit_set(completions[entries[e].device].vector, itag(e));
end;

-- The ITag vector that stage two tests, from its stage-one match bits
function in_use(t : ItagId) : boolean;
begin
  return exists e : EntryId do
    itag(e) = t & stage_two.match[e]
    & (entries[e].valid | !FIX_STAGE_TWO_LIVE_VALID)
  endexists;
end;

function allocatable(e : EntryId) : boolean;
begin
  return !entries[e].valid & !in_use(itag(e));
end;

function device_holds(d : DeviceId; t : ItagId) : boolean;
begin
  return exists e : EntryId do
    entries[e].valid & entries[e].device = d & itag(e) = t
  endexists;
end;

procedure clear_item(var item : Item);
begin
  item.valid := false;
  undefine item.kind;
  undefine item.device;
  undefine item.fence;
  for s : SlotId do
    item.waits[s] := false;
  endfor;
end;

procedure clear_stage_two();
begin
  clear_item(stage_two.item);
  for e : EntryId do
    stage_two.match[e] := false;
  endfor;
end;

procedure clear_entry(e : EntryId);
begin
  entries[e].valid := false;
  undefine entries[e].device;
  for s : SlotId do
    entries[e].waits[s] := false;
  endfor;
end;

procedure clear_slot(s : SlotId);
begin
  slots[s].valid := false;
  undefine slots[s].fence;
  for e : EntryId do
    slots[s].pending[e] := false;
  endfor;
  for e : EntryId do
    entries[e].waits[s] := false;
  endfor;
  stage_one.waits[s] := false;
  stage_two.item.waits[s] := false;
end;

startstate
begin
  for s : SlotId do
    slots[s].valid := false;
  endfor;
  clear_item(stage_one);
  clear_stage_two();
  for e : EntryId do
    clear_entry(e);
  endfor;
  for s : SlotId do
    clear_slot(s);
  endfor;
  oldest := 0;
  for d : DeviceId do
    completions[d].valid := false;
    undefine completions[d].vector;
  endfor;
end;

ruleset input : DecodeInput; answer_0 : ItagVector; answer_1 : ItagVector do
rule "clock cycle"
  -- decode holds its item while stage one is full or a fenced wait is out
  (input = NO_ITEM | !fence_outstanding())
  -- a device answers only ITags it holds and has not answered yet
  & (forall t : ItagId do
       !bit_set(answer_0, t)
       | device_holds(0, t)
         & !(completions[0].valid & bit_set(completions[0].vector, t))
     endforall)
  & (forall t : ItagId do
       !bit_set(answer_1, t)
       | device_holds(1, t)
         & !(completions[1].valid & bit_set(completions[1].vector, t))
     endforall)
==>
var clearing : array[EntryId] of boolean;
var allocated : boolean;
var chosen : EntryId;
var stage_two_moves : boolean;
var stage_one_moves : boolean;
var wait_loads : boolean;
var direct_wait : boolean;
var next_one : Item;
var next_two : StageTwo;
var load_slot : SlotId;
var retire : boolean;
var retire_slot : SlotId;
var cleared_count : 0..ENTRIES;
begin
  -- Completion match, one cycle after the completion was registered
  cleared_count := 0;
  for e : EntryId do
    clearing[e] := cleared(e);
    if clearing[e] then
      cleared_count := cleared_count + 1;
    endif;
  endfor;
  cover "two completions clear entries in one cycle"
    exists e : EntryId do
      exists f : EntryId do
        clearing[e] & clearing[f] & entries[e].device != entries[f].device
      endexists
    endexists;
  cover "one completion clears two entries"
    exists e : EntryId do
      exists f : EntryId do
        e != f & clearing[e] & clearing[f] & entries[e].device = entries[f].device
      endexists
    endexists;

  -- Stage two
  allocated := false;
  wait_loads := false;
  stage_two_moves := !stage_two.item.valid;
  if stage_two.item.valid & stage_two.item.kind = INVALIDATION then
    for e : EntryId do
      if !allocated & allocatable(e) then
        chosen := e;
        allocated := true;
      endif;
    endfor;
    stage_two_moves := allocated;
    cover "stage two waits for an ITag" !allocated
      & exists e : EntryId do !entries[e].valid endexists;
    cover "allocation skips an entry whose ITag the device holds"
      allocated & chosen > 0 & !entries[0].valid;
  elsif stage_two.item.valid & stage_two.item.kind = WAIT then
    wait_loads := slot_count() < SLOTS;
    stage_two_moves := wait_loads;
  endif;

  -- Before the fix a wait took its slot as it left decode
  direct_wait := !FIX_WAITS_IN_PIPELINE
    & (input = PLAIN_WAIT | input = FENCED_WAIT) & slot_count() < SLOTS;

  -- Stage one, with the bypass from an allocation in this cycle
  stage_one_moves := stage_two_moves | !stage_one.valid;
  clear_item(next_two.item);
  for e : EntryId do
    next_two.match[e] := false;
  endfor;
  if stage_two_moves & stage_one.valid then
    next_two.item := stage_one;
    if stage_one.kind = INVALIDATION then
      for e : EntryId do
        next_two.match[e] := entries[e].valid
          & entries[e].device = stage_one.device;
      endfor;
      if allocated & stage_two.item.device = stage_one.device then
        cover "back-to-back allocations to one device" true;
        if FIX_STAGE_TWO_BYPASS then
          next_two.match[chosen] := true;
        endif;
      endif;
    endif;
  endif;

  -- Decode
  clear_item(next_one);
  if stage_one_moves & input != NO_ITEM & !direct_wait then
    next_one.valid := true;
    if input = INVALIDATE_0 | input = INVALIDATE_1 then
      next_one.kind := INVALIDATION;
      next_one.device := (input = INVALIDATE_0) ? 0 : 1;
    else
      next_one.kind := WAIT;
      next_one.fence := input = FENCED_WAIT;
    endif;
  endif;
  -- An item that decode cannot hand on stays in decode, which is the same
  -- as not having presented it
  if !stage_one_moves & input != NO_ITEM & !direct_wait then
    return;
  endif;
  if !FIX_WAITS_IN_PIPELINE & (input = PLAIN_WAIT | input = FENCED_WAIT)
     & !direct_wait then
    return;
  endif;

  -- Retirement reads the pending vectors as registered, so it sees a
  -- completion's clear one cycle after the match
  retire := false;
  if FIX_RETIRE_IN_ORDER then
    if slots[oldest].valid & slot_complete(oldest) then
      retire := true;
      retire_slot := oldest;
    endif;
  else
    for s : SlotId do
      if !retire & slots[s].valid & slot_complete(s) then
        retire := true;
        retire_slot := s;
      endif;
    endfor;
  endif;
  if retire then
    -- Order
    assert retire_slot = oldest "waits retire out of order";
    -- Data
    for e : EntryId do
      assert !entries[e].waits[retire_slot]
        "wait retires while an older invalidation is incomplete";
    endfor;
    assert !stage_one.waits[retire_slot] & !stage_two.item.waits[retire_slot]
      "wait retires while an older invalidation is incomplete";
    cover "wait retires with younger work in the scoreboard"
      exists e : EntryId do entries[e].valid endexists;
  endif;

  -- End of cycle: slots
  if wait_loads | direct_wait then
    load_slot := free_slot();
  endif;
  if retire then
    clear_slot(retire_slot);
    oldest := (oldest + 1) % SLOTS;
  endif;
  for s : SlotId do
    if slots[s].valid & FIX_PENDING_CLEARS_ON_FREE then
      for e : EntryId do
        if clearing[e] then
          slots[s].pending[e] := false;
        endif;
      endfor;
    endif;
  endfor;
  if wait_loads | direct_wait then
    slots[load_slot].valid := true;
    slots[load_slot].fence := wait_loads
      ? stage_two.item.fence : input = FENCED_WAIT;
    for e : EntryId do
      slots[load_slot].pending[e] := entries[e].valid
        & (!clearing[e] | !FIX_LOAD_MASKS_FREE);
      -- ghost: every older invalidation not completing in this cycle
      entries[e].waits[load_slot] := entries[e].valid & !clearing[e];
    endfor;
    if direct_wait then
      stage_one.waits[load_slot] :=
        stage_one.valid & stage_one.kind = INVALIDATION;
      stage_two.item.waits[load_slot] :=
        stage_two.item.valid & stage_two.item.kind = INVALIDATION;
      next_two.item.waits[load_slot] :=
        next_two.item.valid & next_two.item.kind = INVALIDATION;
    endif;
    cover "wait loads in the cycle an entry it sees is cleared"
      exists e : EntryId do clearing[e] endexists;
  endif;

  -- End of cycle: entries
  for e : EntryId do
    if clearing[e] then
      clear_entry(e);
    endif;
  endfor;
  if allocated then
    entries[chosen].valid := true;
    entries[chosen].device := stage_two.item.device;
    for s : SlotId do
      entries[chosen].waits[s] := stage_two.item.waits[s];
    endfor;
  endif;

  -- End of cycle: pipeline registers
  if stage_two_moves then
    stage_two := next_two;
  endif;
  if stage_one_moves then
    stage_one := next_one;
  endif;

  -- End of cycle: completion input registers
  completions[0].valid := answer_0 != 0;
  completions[1].valid := answer_1 != 0;
  if answer_0 = 0 then
    undefine completions[0].vector;
  else
    completions[0].vector := answer_0;
  endif;
  if answer_1 = 0 then
    undefine completions[1].vector;
  else
    completions[1].vector := answer_1;
  endif;
end;
end;

-- Properties

-- Ownership. Back-to-back allocations to one device must see each other.
invariant "an ITag is held at most once for one device"
  forall e : EntryId do
    forall f : EntryId do
      e = f | !entries[e].valid | !entries[f].valid
      | entries[e].device != entries[f].device | itag(e) != itag(f)
    endforall
  endforall;

-- A wait snapshotted entries 0 and 1, each completed and was refilled by
-- younger work, and "snapshot and live valid" never reached zero (design
-- review R1). Once every older invalidation has completed, the wait is
-- complete.
invariant "a wait waits only on older invalidations"
  forall s : SlotId do
    slots[s].valid
    & (forall e : EntryId do !entries[e].waits[s] endforall)
    & !stage_one.waits[s] & !stage_two.item.waits[s]
    -> slot_complete(s)
  endforall;

-- Deadlock. An invalidation that waits in stage two for an ITag of a device
-- that holds all of them must see the ITags come free (design review R2).
liveness "work in flight can always finish"
  !stage_one.valid & !stage_two.item.valid
  & (forall s : SlotId do !slots[s].valid endforall)
  & (forall e : EntryId do !entries[e].valid endforall);
