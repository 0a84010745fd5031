-- Slot ring and release

const
  SLOTS : 3;
  PORTS : 2;
  COLUMNS : 4;
  SEGMENTS : 3;
  NO_SLOT : SLOTS;
  NO_BITMAP : 4;

  -- Edges from the west broadcast register to the edge that sets the armed bit
  ARM_DELAY : 9;

type
  slot_t : 0..SLOTS-1;
  slot_choice_t : 0..SLOTS;
  port_t : 0..PORTS-1;
  column_t : 0..COLUMNS-1;
  segment_t : 0..SEGMENTS-1;
  tag_t : 0..1;
  age_t : 0..ARM_DELAY;
  bitmap_t : array [port_t] of boolean;

  broadcast_t : record
    valid : boolean;
    slot : slot_t;
    tag : tag_t;
    bits : bitmap_t;
  end;

  report_t : record
    segment : segment_t;
    done : boolean;
  end;

  release_t : record
    valid : boolean;
    slot : slot_t;
  end;

var
  -- Buffer manager
  bm_next : slot_t;
  bm_held : array [slot_t] of boolean;
  bm_tag : array [slot_t] of tag_t;

  -- Top ingress and broadcast pipeline
  ingress : broadcast_t;
  west : broadcast_t;
  spine : broadcast_t;
  slice_input : broadcast_t;
  next_slot : slot_t;

  -- Top slot state
  live : array [slot_t] of boolean;
  age : array [slot_t] of age_t;
  done : array [slot_t] of boolean;
  free_reg : release_t;

  -- Slices, one port a column
  pending : array [port_t] of array [slot_t] of boolean;
  owed_tag : array [port_t] of array [slot_t] of tag_t;
  store : array [port_t] of array [slot_t] of tag_t;

  -- Segment select and report chain
  segment : segment_t;
  select : array [column_t] of segment_t;
  boundary : array [column_t] of segment_t;
  answer : array [column_t] of report_t;
  report : array [column_t] of report_t;
  west_report : report_t;

-- Port 0 sits in the west column and port 1 in the east column
function column_of (p : port_t) : column_t;
begin
  if p = 0 then
    return 0;
  else
    return COLUMNS - 1;
  end;
end;

function segment_back (s : segment_t; n : 0..16) : segment_t;
begin
  return (s + 16 * SEGMENTS - n) % SEGMENTS;
end;

function column_writes (c : column_t; b : broadcast_t) : boolean;
begin
  if !b.valid then
    return false;
  end;
  for p : port_t do
    if column_of(p) = c & b.bits[p] then
      return true;
    end;
  end;
  return false;
end;

-- One slot a segment, so the segment index names the slot
function column_done (c : column_t; g : segment_t) : boolean;
begin
  for p : port_t do
    if column_of(p) = c & pending[p][g] then
      return false;
    end;
  end;
  return true;
end;

function in_flight (s : slot_t) : boolean;
begin
  return (west.valid & west.slot = s)
       | (spine.valid & spine.slot = s)
       | (slice_input.valid & slice_input.slot = s);
end;

function releasable (s : slot_t) : boolean;
begin
  return live[s] & age[s] = ARM_DELAY & done[s];
end;

function release_choices () : 0..SLOTS;
var
  n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if releasable(s) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_broadcast (var b : broadcast_t);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.tag;
  undefine b.bits;
end;

startstate "reset"
begin
  bm_next := 0;
  for s : slot_t do
    bm_held[s] := false;
    bm_tag[s] := 0;
    live[s] := false;
    undefine age[s];
    undefine done[s];
    for p : port_t do
      pending[p][s] := false;
      undefine owed_tag[p][s];
      undefine store[p][s];
    end;
  end;

  clear_broadcast(ingress);
  clear_broadcast(west);
  clear_broadcast(spine);
  clear_broadcast(slice_input);
  next_slot := 0;
  free_reg.valid := false;
  undefine free_reg.slot;

  -- Start the select pipeline as if the counter had always run
  segment := 0;
  for c : column_t do
    select[c] := segment_back(0, COLUMNS - c);
    boundary[c] := segment_back(0, COLUMNS - c + 1);
    answer[c].segment := segment_back(0, COLUMNS - c + 2);
    answer[c].done := false;
    report[c].segment := segment_back(0, COLUMNS - c + 3);
    report[c].done := false;
  end;
  west_report.segment := segment_back(0, COLUMNS + 4);
  west_report.done := false;
end;

-- Each edge chooses a descriptor bitmap or none, free_ready, the slot at which
-- the release search starts, and a slot for each port to clear. Choices that
-- cannot change the next state are pruned in the guard.
ruleset send : 0..NO_BITMAP; take : boolean; first : slot_t;
        grant0 : slot_choice_t; grant1 : slot_choice_t do
rule "clock edge"
  (grant0 = NO_SLOT | (pending[0][grant0] & !column_writes(column_of(0), slice_input)))
  & (grant1 = NO_SLOT | (pending[1][grant1] & !column_writes(column_of(1), slice_input)))
  & (send = NO_BITMAP | (!ingress.valid & !bm_held[bm_next]))
  & (!take | free_reg.valid)
  & (first = 0 | ((!free_reg.valid | take) & release_choices() >= 2))
==>
var
  transferred : boolean;
  ingress_live : boolean;
  candidate : slot_choice_t;
  s : slot_t;
  g : slot_choice_t;
begin
  ingress_live := ingress.valid & live[ingress.slot];

  -- Return a slot to the buffer manager
  transferred := free_reg.valid & take;
  if transferred then
    assert bm_held[free_reg.slot] "release of a slot that the buffer manager does not hold";
    bm_held[free_reg.slot] := false;
  end;

  -- Move one live, armed, done slot to the free-slot register
  candidate := NO_SLOT;
  for k : slot_t do
    s := (first + k) % SLOTS;
    if candidate = NO_SLOT & releasable(s) then
      candidate := s;
    end;
  end;
  cover "release waits for free_ready" candidate != NO_SLOT & free_reg.valid & !take;
  cover "two slots ready for release" release_choices() >= 2;
  if candidate != NO_SLOT & (!free_reg.valid | transferred) then
    s := candidate;
    for p : port_t do
      assert !pending[p][s] "slot released while a slice holds a pending bit for it";
    end;
    assert !in_flight(s) "slot released while its broadcast is in flight";
    free_reg.valid := true;
    free_reg.slot := s;
    live[s] := false;
    undefine age[s];
    undefine done[s];
  elsif transferred then
    free_reg.valid := false;
    undefine free_reg.slot;
  end;

  -- Set done from the west report register
  for k : slot_t do
    cover "report from before the write reaches a slot not yet armed"
      live[k] & age[k] < ARM_DELAY & west_report.segment = k & west_report.done
      & exists p : port_t do pending[p][k] end;
    if live[k] & age[k] = ARM_DELAY & west_report.segment = k & west_report.done then
      done[k] := true;
    end;
  end;

  -- Age the live slots
  for k : slot_t do
    if live[k] & age[k] < ARM_DELAY then
      age[k] := age[k] + 1;
    end;
  end;

  -- Shift the report chain westward
  west_report := report[0];
  for c : column_t do
    if c < COLUMNS - 1 then
      assert answer[c].segment = report[c + 1].segment "report chain out of step";
      report[c].segment := answer[c].segment;
      report[c].done := answer[c].done & report[c + 1].done;
    else
      report[c] := answer[c];
    end;
  end;
  for c : column_t do
    answer[c].segment := boundary[c];
    answer[c].done := column_done(c, boundary[c]);
    boundary[c] := select[c];
  end;
  for c : column_t do
    if c < COLUMNS - 1 then
      select[c] := select[c + 1];
    else
      select[c] := segment;
    end;
  end;
  segment := (segment + 1) % SEGMENTS;

  -- Grant one copy a port
  for p : port_t do
    if p = 0 then
      g := grant0;
    else
      g := grant1;
    end;
    if g != NO_SLOT then
      cover "copy read from a reused slot" owed_tag[p][g] = 0;
      assert store[p][g] = owed_tag[p][g] "copy read from another lifetime of the slot";
      pending[p][g] := false;
      undefine owed_tag[p][g];
      undefine store[p][g];
    end;
  end;

  -- Write the slice store and pending bits
  if slice_input.valid then
    s := slice_input.slot;
    for p : port_t do
      if slice_input.bits[p] then
        assert !pending[p][s] "broadcast for a slot that a port still owes";
        pending[p][s] := true;
        owed_tag[p][s] := slice_input.tag;
        store[p][s] := slice_input.tag;
      end;
    end;
  end;

  -- Shift the broadcast pipeline
  slice_input := spine;
  spine := west;
  if ingress.valid then
    s := ingress.slot;
    assert s = next_slot & !ingress_live "descriptor for a live slot or out of ring order";
    west := ingress;
    live[s] := true;
    age[s] := 0;
    done[s] := false;
    next_slot := (next_slot + 1) % SLOTS;
  else
    clear_broadcast(west);
  end;

  -- Accept a descriptor for the next slot in ring order
  if send != NO_BITMAP then
    s := bm_next;
    bm_held[s] := true;
    bm_tag[s] := 1 - bm_tag[s];
    ingress.valid := true;
    ingress.slot := s;
    ingress.tag := bm_tag[s];
    for p : port_t do
      ingress.bits[p] := ((send >> p) & 1) = 1;
    end;
    bm_next := (bm_next + 1) % SLOTS;
  else
    clear_broadcast(ingress);
  end;
end;
end;

invariant "store holds the owed lifetime"
  forall p : port_t do forall s : slot_t do
    pending[p][s] -> store[p][s] = owed_tag[p][s]
  end end;

invariant "a live slot is held by the buffer manager"
  forall s : slot_t do live[s] -> bm_held[s] end;

liveness "ring advances"
  !ingress.valid & !bm_held[bm_next];
