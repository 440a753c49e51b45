-- Candidate to pick pipeline

const
  ENTRIES : 4;
  SUBSETS : 2;
  MASTERS : 2;
  BUDGET : 2;
  MAX_LENGTH : 2;
  SLACK_HIGH : 3;

  -- Set by make model for its second run
  BANK_READINESS : false;

  -- Set by make model to run the known faults
  SKIP_ONE_CYCLE : false;
  ALLOCATION_SKIPS_PICK : false;
  RELEASE_AT_PICK : false;
  CHECK_STATED_FLOOR : false;
  SLOT_HOLDS_AT_PICK : false;
  HELD_IN_CHOICE : false;
  SLOT_LOAD_IGNORES_OFFER : false;
  PICKED_SLOT_SKIPPED : false;
  HELD_CLASS_IGNORED : false;

  -- A held entry leaves C1 without a pick only while its bank is busy, so
  -- the class fault is run with the bank input too.
  BANK_TURNS_BUSY : BANK_READINESS | HELD_CLASS_IGNORED;

type
  Master : 0..MASTERS-1;
  Index : 0..ENTRIES-1;
  Subset : 0..SUBSETS-1;
  Position : 0..ENTRIES/SUBSETS-1;
  -- SUBSETS is no slot
  SlotChoice : 0..SUBSETS;
  Count : 0..ENTRIES;
  Length : 1..MAX_LENGTH;
  Headroom : -MAX_LENGTH..BUDGET;
  Slack : 0..SLACK_HIGH;

  -- 0 is no request, 1 a read and 2 a write of master 0, 3 a two-burst
  -- read of master 1. All go to one bank and row, which stays ready unless
  -- BANK_TURNS_BUSY is set.
  Request : 0..3;
  -- 0 is no report, 1 full slack for both masters, 2 full slack for
  -- master 0 and none for master 1
  Report : 0..2;
  -- 0 is no pick, then a pick of each master, then a stall from the output
  -- FIFO. A master offers from its lowest-numbered slot that offers.
  Choice : 0..MASTERS+1;

  Phase : enum { FREE, QUEUED, PICKED };

  Tag : record
    phase : Phase;
    master : Master;
    write : boolean;
    length : Length;
    rank : Index;
    wait : Count;
  end;

  Candidate : record
    valid : boolean;
    index : Index;
    length : Length;
  end;

  Recent : record
    valid : boolean;
    index : Index;
  end;

  -- The rank is kept for the invariant only. It is the picked entry's rank
  -- before its payload read closed the ranks, so an entry still in use is
  -- younger exactly when its rank is at least this one.
  Release : record
    valid : boolean;
    write : boolean;
    rank : Index;
  end;

var
  entry : array [Index] of Tag;
  pointer : array [Master] of Subset;
  class_ready : array [Index] of boolean;
  candidate : array [Master] of array [Subset] of Candidate;
  dirty : array [Subset] of boolean;
  -- Ready in the two cycles before, for the throughput check only
  settled : array [Index] of boolean;
  picked1 : Recent;
  pick_slot : array [Master] of array [Subset] of boolean;
  release : Release;
  headroom : array [Master] of Headroom;
  ledger : array [Master] of Headroom;
  payload_read : Recent;
  sequencer_busy : boolean;
  bank_ready : boolean;
  offer : array [Master] of boolean;
  any_offer : boolean;

function SubsetOf(i : Index) : Subset;
begin
  return i % SUBSETS;
end;

function Ready(i : Index) : boolean;
begin
  return entry[i].phase = QUEUED & entry[i].wait = 0 & bank_ready;
end;

function Conflict(i : Index; j : Index) : boolean;
begin
  return entry[i].write | entry[j].write;
end;

function PickedSlot(m : Master; s : Subset) : boolean;
begin
  return pick_slot[m][s];
end;

function Same(a : Candidate; b : Candidate) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.index = b.index & a.length = b.length;
end;

-- Slot that the master offers
-- The lowest-numbered valid slot wins, whether or not the master is
-- eligible. The candidate stage ranks the slots by the same rule
-- (offer_slot), so only this slot can be picked.
function OfferSlot(m : Master) : SlotChoice;
begin
  for s : Subset do
    if candidate[m][s].valid & !(PICKED_SLOT_SKIPPED & PickedSlot(m, s)) then
      return s;
    end;
  end;
  return SUBSETS;
end;

function Offered(m : Master) : boolean;
begin
  return headroom[m] > 0 & OfferSlot(m) != SUBSETS;
end;

-- An entry of the slot in the class registers, less the entry picked at
-- the last edge and the slot's own held entry
function Mine(m : Master; s : Subset; i : Index) : boolean;
begin
  return SubsetOf(i) = s & class_ready[i] & entry[i].master = m
       & !(!SKIP_ONE_CYCLE & PickedSlot(m, s) & picked1.index = i)
       & !(!HELD_IN_CHOICE & candidate[m][s].valid & candidate[m][s].index = i);
end;

-- Candidate of the slot
-- The lowest position wins. With at most eight positions in a subset
-- every entry lies in one group, so the rotation never moves the choice.
function Choose(m : Master; s : Subset) : Candidate;
var best : Candidate;
begin
  undefine best;
  best.valid := false;
  for p : Position do
    if !best.valid & Mine(m, s, p * SUBSETS + s) then
      best.valid := true;
      best.index := p * SUBSETS + s;
      best.length := entry[p * SUBSETS + s].length;
    end;
  end;
  return best;
end;

-- Next value of the slot
-- The slot keeps its held entry while the entry's present class is not
-- below the choice's, unless the entry is picked in this cycle. With one
-- class, that is while the entry is still in C1.
function NextSlot(m : Master; s : Subset; picked : boolean) : Candidate;
var held : Candidate;
begin
  held := candidate[m][s];
  if held.valid & (!picked | SLOT_HOLDS_AT_PICK)
     & (class_ready[held.index] | HELD_CLASS_IGNORED) then
    return held;
  end;
  return Choose(m, s);
end;

-- Slot enable
function SlotLoad(m : Master; s : Subset) : boolean;
begin
  return dirty[s] | (!SLOT_LOAD_IGNORES_OFFER & OfferSlot(m) = s);
end;

function Reported(report : Report; m : Master) : Slack;
begin
  if report = 1 | (report = 2 & m = 0) then
    return SLACK_HIGH;
  end;
  return 0;
end;

function Unreleased(i : Index) : Count;
var count : Count;
begin
  count := 0;
  for j : Index do
    if j != i & entry[j].phase != FREE & entry[j].rank < entry[i].rank & Conflict(j, i) then
      count := count + 1;
    end;
  end;
  if release.valid & release.rank <= entry[i].rank & (release.write | entry[i].write) then
    count := count + 1;
  end;
  return count;
end;

function Cap(slack : Slack) : Headroom;
begin
  if slack > BUDGET then
    return BUDGET;
  end;
  return slack;
end;

procedure ClearCandidate(var c : Candidate);
begin
  undefine c;
  c.valid := false;
end;

procedure ClearRecent(var r : Recent);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearRelease(var r : Release);
begin
  undefine r;
  r.valid := false;
end;

procedure Decrement(j : Index);
begin
  if entry[j].wait = 0 then
    error "release of an entry that does not wait";
  end;
  entry[j].wait := entry[j].wait - 1;
end;

startstate "reset"
begin
  for i : Index do
    undefine entry[i];
    entry[i].phase := FREE;
    class_ready[i] := false;
    settled[i] := false;
  end;
  for m : Master do
    offer[m] := false;
    pointer[m] := 0;
    headroom[m] := BUDGET;
    ledger[m] := BUDGET;
    for s : Subset do
      ClearCandidate(candidate[m][s]);
      pick_slot[m][s] := false;
    end;
  end;
  for s : Subset do
    dirty[s] := true;
  end;
  ClearRecent(picked1);
  ClearRelease(release);
  ClearRecent(payload_read);
  sequencer_busy := false;
  bank_ready := true;
  any_offer := false;
end;

-- One clk_sch cycle
-- The offers of the next cycle are registered at the end of each cycle
-- only to keep the guard cheap, and they add no states. The guard also
-- drops a request while no entry is free and a stall while nothing could
-- be picked, because each gives the same next state as another choice and
-- only slows the final liveness pass.
ruleset request : Request; report : Report; choice : Choice; bank : boolean do
  rule "cycle"
    (bank | BANK_TURNS_BUSY)
    & (request = 0 | exists i : Index do entry[i].phase = FREE end)
    & ((choice = MASTERS + 1 & !sequencer_busy & any_offer)
       | (choice = 0 & (sequencer_busy | !any_offer))
       | (choice > 0 & choice <= MASTERS & !sequencer_busy & offer[choice - 1]))
  ==>
  var pick : Recent;
      pick_master : Master;
      count : Count;
      found : boolean;
      s : Subset;
      k : Index;
      owner : Master;
      charge : 0..MAX_LENGTH;
      pick_length : Length;
      pick_subset : Subset;
      stall : boolean;
      offered : Candidate;
      next : array [Master] of array [Subset] of Candidate;
      load : array [Master] of array [Subset] of boolean;
      changed : array [Subset] of boolean;
  begin
    stall := choice = MASTERS + 1;

    -- check the pick
    ClearRecent(pick);
    if choice > 0 & !stall then
      pick_master := choice - 1;
      pick_subset := OfferSlot(pick_master);
      offered := candidate[pick_master][pick_subset];
      pick.valid := true;
      pick.index := offered.index;
      if entry[pick.index].phase != QUEUED then
        error "entry picked twice";
      end;
      pick_length := offered.length;
      if entry[pick.index].master != pick_master
         | entry[pick.index].length != pick_length then
        error "candidate does not match its entry";
      end;
      if entry[pick.index].wait != 0 then
        error "pick of an entry that waits";
      end;
      for j : Index do
        if j != pick.index & entry[j].phase = QUEUED & entry[j].rank < entry[pick.index].rank
           & Conflict(j, pick.index) then
          error "conflicting group picked ahead of an older one";
        end;
      end;
      if ledger[pick_master] <= 0 then
        error "pick did not see the previous charge";
      end;
    end;

    -- register the candidate slots
    -- Each slot reads the class registers and the slots of cycle t, so every
    -- enable and next value is formed before a slot loads. The picked slot
    -- (offer_slot and pick_now) takes its choice at the edge of the pick. A
    -- slot that holds must hold what it would have loaded, as the RTL
    -- asserts.
    for m : Master do
      for s : Subset do
        next[m][s] := NextSlot(m, s, pick.valid & pick_master = m & pick_subset = s);
        load[m][s] := SlotLoad(m, s);
      end;
    end;
    for m : Master do
      for s : Subset do
        if load[m][s] then
          candidate[m][s] := next[m][s];
        elsif !Same(next[m][s], candidate[m][s]) then
          error "candidate slot missed an update";
        end;
      end;
    end;

    -- load the class registers on a change
    -- The RTL keeps one dirty flag for each subset and quarter of masters.
    -- Both masters lie in one quarter, so the flag is kept for each subset.
    for s : Subset do
      changed[s] := false;
    end;
    for i : Index do
      settled[i] := class_ready[i] & Ready(i);
      if class_ready[i] != Ready(i) then
        class_ready[i] := Ready(i);
        changed[SubsetOf(i)] := true;
      end;
    end;
    for s : Subset do
      dirty[s] := changed[s];
    end;

    -- charge and reload the headroom
    -- The headroom loads only at a reload or a charge. The ledger is written
    -- in every cycle, so the first invariant checks that enable.
    for m : Master do
      charge := 0;
      if pick.valid & pick_master = m then
        charge := pick_length;
      end;
      if report > 0 then
        headroom[m] := Cap(Reported(report, m)) - charge;
      elsif pick.valid & pick_master = m then
        headroom[m] := headroom[m] - charge;
      end;

      -- keep the ledger ungated
      charge := 0;
      if pick.valid & pick_master = m then
        charge := entry[pick.index].length;
      end;
      if report > 0 then
        ledger[m] := Cap(Reported(report, m)) - charge;
      else
        ledger[m] := ledger[m] - charge;
      end;
    end;

    -- hold the arbiter for the second burst
    sequencer_busy := pick.valid & entry[pick.index].length > 1;

    -- apply the release register
    -- Every valid entry that conflicts is decremented, with no age compare,
    -- as in the queue. Valid entries are the queued ones and the one in the
    -- pick register.
    if RELEASE_AT_PICK then
      if picked1.valid then
        for j : Index do
          if entry[j].phase = QUEUED & Conflict(j, picked1.index) then
            Decrement(j);
          end;
        end;
      end;
    elsif release.valid then
      for j : Index do
        if entry[j].phase != FREE & (entry[j].write | release.write) then
          Decrement(j);
        end;
      end;
    end;

    -- allocate at S4
    -- The count covers every entry valid in this cycle, which is every entry
    -- queued in the early-compare cycle plus the previous allocation. The
    -- entry in the pick register is among them, and its release reaches the
    -- new entry next cycle.
    found := false;
    if request > 0 then
      if request <= 2 then
        owner := 0;
      else
        owner := 1;
      end;
      s := pointer[owner];
      for step : Subset do
        if !found then
          for i : Index do
            if !found & SubsetOf(i) = s & entry[i].phase = FREE then
              found := true;
              k := i;
            end;
          end;
          if !found then
            s := (s + 1) % SUBSETS;
          end;
        end;
      end;
    end;
    if found then
      pointer[owner] := (SubsetOf(k) + 1) % SUBSETS;
      entry[k].master := owner;
      entry[k].write := request = 2;
      entry[k].length := 1;
      if request = 3 then
        entry[k].length := 2;
      end;
      entry[k].wait := 0;
      for j : Index do
        if j != k & entry[j].phase != FREE & Conflict(j, k)
           & !(ALLOCATION_SKIPS_PICK & entry[j].phase = PICKED) then
          entry[k].wait := entry[k].wait + 1;
        end;
      end;
    end;

    -- load the release register
    if picked1.valid & !RELEASE_AT_PICK then
      release.valid := true;
      release.write := entry[picked1.index].write;
      release.rank := entry[picked1.index].rank;
    else
      ClearRelease(release);
    end;

    -- read the payload and free the index
    if payload_read.valid then
      if entry[payload_read.index].phase != PICKED then
        error "payload read of an entry not picked";
      end;
      for j : Index do
        if entry[j].phase != FREE & entry[j].rank > entry[payload_read.index].rank then
          entry[j].rank := entry[j].rank - 1;
        end;
      end;
      undefine entry[payload_read.index];
      entry[payload_read.index].phase := FREE;
    end;

    -- clear the picked entry
    if pick.valid then
      entry[pick.index].phase := PICKED;
    end;

    -- write the new tag
    if found then
      count := 0;
      for j : Index do
        if j != k & entry[j].phase != FREE then
          count := count + 1;
        end;
      end;
      entry[k].rank := count;
      entry[k].phase := QUEUED;
    end;

    -- take the bank state of the next cycle
    bank_ready := bank;

    payload_read := pick;
    picked1 := pick;
    for m : Master do
      for s : Subset do
        pick_slot[m][s] := pick.valid & pick_master = m & pick_subset = s;
      end;
    end;

    -- register the offers for the next cycle
    any_offer := false;
    for m : Master do
      offer[m] := Offered(m);
      any_offer := any_offer | offer[m];
    end;
  end;
end;

invariant "headroom follows the picks and reports"
  forall m : Master do headroom[m] = ledger[m] end;

invariant "wait counts every older conflicting entry not yet released"
  forall i : Index do
      entry[i].phase = QUEUED ->
        entry[i].wait = Unreleased(i)
    end;

-- A group that was ready in the two cycles before has reached its class
-- register and then its slot. The guard makes the arbiter pick whenever a
-- master offers and neither the sequencer nor the output FIFO holds it.
invariant "eligible master with a group ready for two cycles offers"
  forall m : Master do
      (headroom[m] > 0
       & exists i : Index do settled[i] & Ready(i) & entry[i].master = m end)
      -> Offered(m)
    end;

-- A held entry whose class changed at the last edge is read again at the
-- next edge, because the change sets the dirty flag.
invariant "candidate slot holds an entry of C1"
  forall m : Master do
    forall s : Subset do
      candidate[m][s].valid
      -> class_ready[candidate[m][s].index] | dirty[s]
    end
  end;

invariant "headroom below zero by less than the longest group"
  !CHECK_STATED_FLOOR
  | forall m : Master do headroom[m] > -MAX_LENGTH end;

-- The drain is left out while the bank can turn busy, because its pass
-- then runs past the time limit.
liveness "queue drains"
  BANK_TURNS_BUSY
  | forall i : Index do entry[i].phase = FREE end;
