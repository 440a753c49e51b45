-- Queue entry life cycle

const
  ENTRIES : 3;

  -- Set by make model to run the known faults
  SINGLE_WAIT_INDEX : false;
  FREE_AT_PICK : false;

type
  Master : scalarset(2);
  Index : 0..ENTRIES-1;
  Count : 0..ENTRIES;

  -- Columns 0-3, 4-7 and 0-7 of one bank and row
  Span : enum { LOW, HIGH, FULL };

  Phase : enum { FREE, QUEUED, PICKED };

  Tag : record
    phase : Phase;
    master : Master;
    span : Span;
    write : boolean;
    rank : Index;
    wait : Count;
    waitfor : Index;
  end;

var
  entry : array [Index] of Tag;
  free_list : array [Index] of boolean;
  free_message : array [Index] of boolean;
  release_message : array [Index] of boolean;
  fifo : array [Index] of Index;
  fifo_count : Count;
  eligible : array [Master] of boolean;

function Overlap(a : Span; b : Span) : boolean;
begin
  return a = FULL | b = FULL | a = b;
end;

function Conflict(i : Index; j : Index) : boolean;
begin
  return Overlap(entry[i].span, entry[j].span)
       & (entry[i].write | entry[j].write);
end;

function OlderConflict(j : Index; i : Index) : boolean;
begin
  return j != i
       & entry[j].phase = QUEUED
       & entry[j].rank < entry[i].rank
       & Conflict(i, j);
end;

function Unreleased(j : Index; i : Index) : boolean;
begin
  return OlderConflict(j, i)
       | (release_message[j] & entry[j].rank < entry[i].rank & Conflict(i, j));
end;

function OlderCount(i : Index) : Count;
var count : Count;
begin
  count := 0;
  for j : Index do
    if Unreleased(j, i) then
      count := count + 1;
    end;
  end;
  return count;
end;

function InUse() : Count;
var count : Count;
begin
  count := 0;
  for i : Index do
    if entry[i].phase != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearEntry(i : Index);
begin
  undefine entry[i];
  entry[i].phase := FREE;
end;

startstate "reset"
begin
  for i : Index do
    ClearEntry(i);
    free_list[i] := true;
    free_message[i] := false;
    release_message[i] := false;
    undefine fifo[i];
  end;
  for m : Master do
    eligible[m] := true;
  end;
  fifo_count := 0;
end;

-- Allocate at S4
-- Any free index may be taken, which covers every subset pointer policy.
ruleset m : Master; span : Span; write : boolean; k : Index do
  rule "allocate"
    free_list[k]
  ==>
  var youngest : Count;
  begin
    free_list[k] := false;

    -- write the tag
    if entry[k].phase != FREE then
      error "entry reallocated before its payload read";
    end;
    entry[k].rank := InUse();
    entry[k].phase := QUEUED;
    entry[k].master := m;
    entry[k].span := span;
    entry[k].write := write;

    -- count older conflicting entries
    -- A picked entry whose release is still on its way is counted, because
    -- that release will reach the new entry.
    entry[k].wait := 0;
    youngest := ENTRIES;
    for j : Index do
      if Unreleased(j, k) then
        entry[k].wait := entry[k].wait + 1;
        if youngest = ENTRIES then
          youngest := j;
        elsif entry[j].rank > entry[youngest].rank then
          youngest := j;
        end;
      end;
    end;
    if SINGLE_WAIT_INDEX & entry[k].wait > 0 then
      entry[k].wait := 1;
      entry[k].waitfor := youngest;
    end;
  end;
end;

-- Pick a candidate and charge its master
ruleset m : Master; i : Index; exhausted : boolean do
  rule "pick"
    entry[i].phase = QUEUED & entry[i].master = m
    & entry[i].wait = 0 & eligible[m] & fifo_count < ENTRIES
  ==>
  begin
    if entry[i].phase != QUEUED | entry[i].master != m then
      error "pick of an entry not queued";
    end;
    if entry[i].wait != 0 then
      error "pick of an entry that waits";
    end;
    for j : Index do
      if OlderConflict(j, i) then
        error "conflicting group picked ahead of an older one";
      end;
    end;

    entry[i].phase := PICKED;
    release_message[i] := true;
    fifo[fifo_count] := i;
    fifo_count := fifo_count + 1;
    if FREE_AT_PICK then
      free_message[i] := true;
    end;
    if exhausted then
      eligible[m] := false;
    end;
  end;
end;

-- Release the entries that wait for a picked one
-- Every queued entry that conflicts is released, with no age compare, as
-- in the queue.
ruleset i : Index do
  rule "release"
    release_message[i]
  ==>
  begin
    if entry[i].phase != PICKED then
      error "release of an entry not picked";
    end;
    for j : Index do
      if j != i & entry[j].phase = QUEUED & Conflict(i, j) then
        if SINGLE_WAIT_INDEX then
          if entry[j].wait = 1 & entry[j].waitfor = i then
            entry[j].wait := 0;
            undefine entry[j].waitfor;
          end;
        else
          if entry[j].wait = 0 then
            error "release of an entry that does not wait";
          end;
          entry[j].wait := entry[j].wait - 1;
        end;
      end;
    end;
    release_message[i] := false;
  end;
end;

-- Read the payload for issue
-- The release goes first. In the queue the payload read can come first,
-- but it changes no wait count, and the index returns to the free list
-- only after the release.
rule "payload read"
  fifo_count > 0 & !release_message[fifo[0]]
==>
var i : Index;
begin
  i := fifo[0];
  if entry[i].phase != PICKED then
    error "payload read of an entry not picked";
  end;
  for j : Index do
    if j != i & entry[j].phase != FREE & entry[j].rank < entry[i].rank & Conflict(i, j) then
      error "conflicting group issued ahead of an older one";
    end;
  end;

  -- close the ranks
  for j : Index do
    if entry[j].phase != FREE & entry[j].rank > entry[i].rank then
      entry[j].rank := entry[j].rank - 1;
    end;
  end;
  ClearEntry(i);

  -- shift the issue queue
  for k : Index do
    if k + 1 < fifo_count then
      fifo[k] := fifo[k + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  if !FREE_AT_PICK then
    if free_message[i] then
      error "second free message for one entry";
    end;
    free_message[i] := true;
  end;
end;

-- Return an index to the free list
ruleset i : Index do
  rule "free"
    free_message[i]
  ==>
  begin
    if free_list[i] then
      error "free of an index already free";
    end;
    free_message[i] := false;
    free_list[i] := true;
  end;
end;

-- Slack report
ruleset m : Master do
  rule "slack report"
    !eligible[m]
  ==>
  begin
    eligible[m] := true;
  end;
end;

invariant "free index is not in use"
  forall i : Index do
    free_list[i] -> entry[i].phase = FREE
  end;

invariant "picked entries are in the issue queue once"
  forall i : Index do
    (entry[i].phase = PICKED)
    = (exists k : Index do k < fifo_count & fifo[k] = i end)
  end
  & forall k : Index do
      forall l : Index do
        (k < fifo_count & l < fifo_count & k != l) -> fifo[k] != fifo[l]
      end
    end;

invariant "ranks give the acceptance order"
  forall i : Index do
    entry[i].phase != FREE ->
      (entry[i].rank < InUse()
       & forall j : Index do
           (j != i & entry[j].phase != FREE) -> entry[j].rank != entry[i].rank
         end)
  end;

invariant "wait counts every older conflicting entry not yet released"
  SINGLE_WAIT_INDEX
  | forall i : Index do
      entry[i].phase = QUEUED ->
        entry[i].wait = OlderCount(i)
    end;

liveness "queue drains"
  forall i : Index do
    entry[i].phase = FREE & free_list[i]
  end;
