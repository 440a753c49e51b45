-- Candidate to pick pipeline

const
  ENTRIES : 4;
  SUBSETS : 4;
  MASTERS : 2;
  BUDGET : 1;
  MAX_LENGTH : 2;
  SLACK_HIGH : 3;

  -- Set by make model to run the known faults
  SKIP_ONE_CYCLE : false;
  ALLOCATION_SKIPS_PICK : false;
  RELEASE_AT_PICK : false;
  CHECK_STATED_FLOOR : false;
  SLOT_IGNORES_PICK : false;

type
  Master : 0..MASTERS-1;
  Index : 0..ENTRIES-1;
  Subset : 0..SUBSETS-1;
  Count : 0..ENTRIES;
  Length : 1..MAX_LENGTH;
  Headroom : -MAX_LENGTH..BUDGET;
  Slack : 0..SLACK_HIGH;

  -- 0 is no request, 1 a read and 2 a write of master 0, 3 a two-burst
  -- read of master 1. All go to one bank and row.
  Request : 0..3;
  -- 0 is no report, 1 full slack for both masters, 2 full slack for
  -- master 0 and none for master 1
  Report : 0..2;
  -- 0 is no pick, then a pick of each master, then a stall from the output FIFO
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
  c1 : array [Master] of array [Subset] of Candidate;
  c2 : array [Master] of array [Subset] of Candidate;
  dirty : array [Subset] of boolean;
  picked1 : Recent;
  release : Release;
  headroom : array [Master] of Headroom;
  ledger : array [Master] of Headroom;
  payload_read : Recent;
  sequencer_busy : boolean;
  offer : array [Master] of boolean;
  any_offer : boolean;

function SubsetOf(i : Index) : Subset;
begin
  return i % SUBSETS;
end;

function Ready(i : Index) : boolean;
begin
  return entry[i].phase = QUEUED & entry[i].wait = 0;
end;

function Conflict(i : Index; j : Index) : boolean;
begin
  return entry[i].write | entry[j].write;
end;

function Skipped(i : Index) : boolean;
begin
  return picked1.valid & picked1.index = i;
end;

-- The picked entry keeps its tags until its payload read, which comes
-- after the candidate stages in the cycle.
function PickedSlot(m : Master; s : Subset) : boolean;
begin
  return picked1.valid & SubsetOf(picked1.index) = s & entry[picked1.index].master = m;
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

function Offered(m : Master; s : Subset) : boolean;
begin
  return c2[m][s].valid & !Skipped(c2[m][s].index) & headroom[m] > 0;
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
  end;
  for m : Master do
    offer[m] := false;
    pointer[m] := 0;
    headroom[m] := BUDGET;
    ledger[m] := BUDGET;
    for s : Subset do
      ClearCandidate(c1[m][s]);
      ClearCandidate(c2[m][s]);
    end;
  end;
  for s : Subset do
    dirty[s] := true;
  end;
  ClearRecent(picked1);
  ClearRelease(release);
  ClearRecent(payload_read);
  sequencer_busy := false;
  any_offer := false;
end;

-- One clk_sch cycle
-- The offers of the next cycle are registered at the end of each cycle
-- only to keep the guard cheap, and they add no states. The guard also
-- drops a request while no entry is free and a stall while nothing could
-- be picked, because each gives the same next state as another choice and
-- only slows the final liveness pass.
ruleset request : Request; report : Report; choice : Choice do
  rule "cycle"
    (request = 0 | exists i : Index do entry[i].phase = FREE end)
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
      stall : boolean;
      next : Candidate;
      changed : array [Subset] of boolean;
  begin
    stall := choice = MASTERS + 1;

    -- check the pick
    ClearRecent(pick);
    if choice > 0 & !stall then
      pick_master := choice - 1;
      found := false;
      for s : Subset do
        if !found & Offered(pick_master, s) then
          found := true;
          pick.valid := true;
          pick.index := c2[pick_master][s].index;
          pick_length := c2[pick_master][s].length;
        end;
      end;
      if entry[pick.index].phase != QUEUED then
        error "entry picked twice";
      end;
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

    -- check single master throughput
    for m : Master do
      count := 0;
      for s : Subset do
        if c2[m][s].valid then
          count := count + 1;
        end;
      end;
      if count >= 3 & headroom[m] > 0 & !stall & !sequencer_busy & !pick.valid then
        error "master with entries in three subsets not picked";
      end;
    end;

    -- register the candidate stages
    -- C1 stands for the class registers and C2 for the candidate slots. A
    -- slot can choose only the entry of its subset, so C1 is kept per slot,
    -- and it changes only at edges at which the RTL sets the dirty flag of
    -- the slot's subset and quarter of masters. Both masters of the model lie
    -- in one quarter, so the flag is kept for each subset.
    for s : Subset do
      changed[s] := false;
    end;
    for m : Master do
      for s : Subset do
        -- drop the entry picked at the last edge
        next := c1[m][s];
        if !SKIP_ONE_CYCLE & PickedSlot(m, s) & next.valid & next.index = picked1.index then
          ClearCandidate(next);
        end;

        -- load the slot
        -- The RTL's third term, the rotation, has no counterpart here, because
        -- a slot sees one entry and the model has no rotating group priority.
        -- A slot that holds must hold what it would have loaded, as the RTL
        -- asserts.
        if dirty[s] | (PickedSlot(m, s) & !SLOT_IGNORES_PICK) then
          c2[m][s] := next;
        elsif !Same(next, c2[m][s]) then
          error "candidate slot missed an update";
        end;

        -- load the class on a change
        ClearCandidate(next);
        for i : Index do
          if SubsetOf(i) = s & Ready(i) & entry[i].master = m then
            next.valid := true;
            next.index := i;
            next.length := entry[i].length;
          end;
        end;
        if !Same(next, c1[m][s]) then
          changed[s] := true;
          c1[m][s] := next;
        end;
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

    payload_read := pick;
    picked1 := pick;

    -- register the offers for the next cycle
    any_offer := false;
    for m : Master do
      offer[m] := exists s : Subset do Offered(m, s) end;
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

invariant "headroom below zero by less than the longest group"
  !CHECK_STATED_FLOOR
  | forall m : Master do headroom[m] > -MAX_LENGTH end;

liveness "queue drains"
  forall i : Index do entry[i].phase = FREE end;
