-- Slice pick pipeline

const
  SLOTS : 6;
  GROUP : 2;
  GROUPS : SLOTS / GROUP;
  PARTS : GROUPS + 1;
  CLASSES : 2;
  CREDITS : 2;
  QUEUE : 2;
  NO_SLOT : SLOTS;

  -- Broadcast choices seen by port 0
  QUIET : 0;
  EMPTY : 1;
  OTHER : 2;
  OWED : 3;
  NO_RETURN : CLASSES;
  ZERO_RETURN : CLASSES + 1;
  MAC_RESET : CLASSES + 2;

  -- Core cycles after a MAC reset in which credit returns are ignored
  RESET_WINDOW : 2;

  -- Review fixes, each turned off by one run that must fail
  DISCARD_HELD : true;
  SPLIT_OLDEST : true;
  DROP_NO_CREDIT : true;

  -- Copies whose codeword may be uncorrectable
  UNCORRECTABLE : true;

  -- Credit returns of count 0
  ZERO_COUNT : true;

  -- Release 1.1 drop and restore, each turned off by one run that must fail
  DROP_UNCORRECTABLE : true;
  RELEASE_ON_DROP : true;
  RESTORE : true;
  CANCEL_RESTORE : true;
  RESTORE_BLOCKS_BYPASS : true;

type
  slot_t : 0..SLOTS-1;
  slot_choice_t : 0..SLOTS;
  port_t : 0..1;
  class_t : 0..CLASSES-1;
  credit_t : 0..CREDITS;
  count_t : 0..SLOTS;
  group_t : 0..GROUPS-1;
  part_t : 0..PARTS-1;
  queue_t : 0..QUEUE;
  window_t : 0..RESET_WINDOW;

  entry_t : record
    valid : boolean;
    slot : slot_t;
  end;

  -- A copy in the access, read data or corrector stage, with the class that
  -- it charged and the live bit that either credit reset clears
  copy_t : record
    valid : boolean;
    live : boolean;
    class : class_t;
  end;

  return_t : record
    valid : boolean;
    class : class_t;
  end;

var
  -- Slot arrays of port 0
  pending : array [slot_t] of boolean;
  slot_class : array [slot_t] of class_t;
  oldest : slot_t;
  wrote_last : boolean;

  -- Port 0 search and credit
  credit : array [class_t] of credit_t;
  quiet : window_t;
  owed : array [class_t] of count_t;
  pick : entry_t;
  stage1 : array [part_t] of entry_t;
  turn : port_t;

  -- Port 0 copies in the store access, read data and corrector stages
  access : copy_t;
  read_data : copy_t;
  corrected : copy_t;
  queue : queue_t;
  reserved : queue_t;

  -- Port 0 return register while it holds a restore, and the bypass block
  restore : return_t;
  return_owed : boolean;

  -- Credits that the MAC can still return to port 0, by class
  mac : array [class_t] of credit_t;

function age (s : slot_t) : slot_t;
begin
  return (s + SLOTS - oldest) % SLOTS;
end;

function copies () : 0..QUEUE+3;
var
  n : 0..QUEUE+3;
begin
  n := queue;
  if access.valid then n := n + 1; end;
  if read_data.valid then n := n + 1; end;
  if corrected.valid then n := n + 1; end;
  return n;
end;

-- Count the credits of one class that live copies and restores hold
function charged (k : class_t) : 0..4;
var
  n : 0..4;
begin
  n := 0;
  if access.valid & access.live & access.class = k then n := n + 1; end;
  if read_data.valid & read_data.live & read_data.class = k then n := n + 1; end;
  if corrected.valid & corrected.live & corrected.class = k then n := n + 1; end;
  if restore.valid & restore.class = k then n := n + 1; end;
  return n;
end;

procedure clear_copy (var c : copy_t);
begin
  c.valid := false;
  undefine c.live;
  undefine c.class;
end;

function held (s : slot_t) : boolean;
begin
  return pick.valid & pick.slot = s;
end;

-- Register the first eligible slot of each part
procedure search_stage1 (var parts : array [part_t] of entry_t);
var
  g : group_t;
  s : slot_t;
  limit : array [class_t] of 0..1;
  eligible : array [slot_t] of boolean;
begin
  -- Count credit net of the held pick
  for k : class_t do
    limit[k] := 0;
  end;
  if pick.valid then
    limit[slot_class[pick.slot]] := 1;
  end;
  for t : slot_t do
    eligible[t] := pending[t] & !held(t) & credit[slot_class[t]] > limit[slot_class[t]];
  end;

  g := oldest / GROUP;
  for x : part_t do
    parts[x].valid := false;
    undefine parts[x].slot;
  end;
  for x : group_t do
    for i : 0..GROUP-1 do
      s := x * GROUP + i;
      if !parts[x].valid & (x != g | !SPLIT_OLDEST | s >= oldest) & eligible[s] then
        parts[x].valid := true;
        parts[x].slot := s;
      end;
    end;
  end;
  if SPLIT_OLDEST then
    for i : 0..GROUP-1 do
      s := g * GROUP + i;
      if !parts[GROUPS].valid & s < oldest & eligible[s] then
        parts[GROUPS].valid := true;
        parts[GROUPS].slot := s;
      end;
    end;
  end;
end;

-- Take the first valid part in age order
function search_stage2 () : slot_choice_t;
var
  g : group_t;
  x : part_t;
begin
  g := oldest / GROUP;
  for n : 0..GROUPS-1 do
    x := (g + n) % GROUPS;
    if stage1[x].valid then
      return stage1[x].slot;
    end;
  end;
  if stage1[GROUPS].valid then
    return stage1[GROUPS].slot;
  end;
  return NO_SLOT;
end;

function idle (k : class_t) : boolean;
begin
  if pick.valid | credit[k] = 0 | reserved >= QUEUE then
    return false;
  end;
  for c : class_t do
    if owed[c] > 0 & credit[c] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- Decide the bypass as the slice does, from the last stage 1 result. A return
-- or a restore added at the last edge is not in that result yet.
function bypass_ready (k : class_t) : boolean;
begin
  return !pick.valid
       & !(exists x : part_t do stage1[x].valid end)
       & reserved < QUEUE
       & credit[k] > 0
       & !return_owed;
end;

function grantable () : boolean;
begin
  return pick.valid
       & pending[pick.slot]
       & credit[slot_class[pick.slot]] > 0
       & reserved < QUEUE;
end;

function other_class_ready () : boolean;
var
  k : class_t;
begin
  k := slot_class[pick.slot];
  for s : slot_t do
    if pending[s] & slot_class[s] != k & credit[slot_class[s]] > 0 then
      return true;
    end;
  end;
  return false;
end;

function shifted (s : slot_t) : slot_t;
begin
  return (s + SLOTS - GROUP) % SLOTS;
end;

-- Renumber the slots so that the oldest slot stays in group 0
procedure rotate ();
var
  saved_pending : array [slot_t] of boolean;
  saved_class : array [slot_t] of class_t;
  saved_stage1 : array [part_t] of entry_t;
begin
  saved_pending := pending;
  saved_class := slot_class;
  saved_stage1 := stage1;
  for s : slot_t do
    pending[shifted(s)] := saved_pending[s];
    if saved_pending[s] then
      slot_class[shifted(s)] := saved_class[s];
    else
      undefine slot_class[shifted(s)];
    end;
  end;
  for x : part_t do
    if x < GROUPS then
      stage1[x] := saved_stage1[(x + 1) % GROUPS];
    end;
    if stage1[x].valid then
      stage1[x].slot := shifted(stage1[x].slot);
    end;
  end;
  if pick.valid then
    pick.slot := shifted(pick.slot);
  end;
  oldest := shifted(oldest);
end;

function owed_slots (k : class_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for s : slot_t do
    if pending[s] & slot_class[s] = k then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "reset"
begin
  for s : slot_t do
    pending[s] := false;
    undefine slot_class[s];
  end;
  oldest := 0;
  wrote_last := false;

  for k : class_t do
    credit[k] := 0;
    owed[k] := 0;
  end;
  quiet := 0;
  pick.valid := false;
  undefine pick.slot;
  for x : part_t do
    stage1[x].valid := false;
    undefine stage1[x].slot;
  end;
  turn := 0;

  clear_copy(access);
  clear_copy(read_data);
  clear_copy(corrected);
  queue := 0;
  reserved := 0;

  restore.valid := false;
  undefine restore.class;
  return_owed := false;
  for k : class_t do
    mac[k] := CREDITS;
  end;
end;

-- Port 1 is reduced to a request for the store in any cycle. A request that
-- cannot change the round robin is pruned. A return of count 0 takes the
-- return register like any other and adds nothing.
ruleset broadcast : QUIET..OWED; new_class : class_t; request : boolean;
        credit_return : 0..MAC_RESET; ready : boolean; uncorrectable : boolean do
rule "clock edge"
  (!ready | queue > 0)
  & (credit_return = NO_RETURN | credit_return = MAC_RESET
     | (quiet = 0 & !restore.valid & (credit_return = ZERO_RETURN | mac[credit_return] > 0)))
  & (credit_return != ZERO_RETURN | ZERO_COUNT)
  & (!uncorrectable | (UNCORRECTABLE & corrected.valid))
  & (!request | (turn = 1 & (broadcast = QUIET | broadcast = EMPTY)))
  & (new_class = 0 | broadcast = OWED)
  & (broadcast = QUIET | (!wrote_last & !pending[oldest]))
==>
var
  write : boolean;
  winner : 0..2;
  s : slot_t;
  k : class_t;
  result : slot_choice_t;
  parts : array [part_t] of entry_t;
  bypass : boolean;
  keep : boolean;
  mac_reset : boolean;
  cancel : boolean;
  drop : boolean;
  restoring : boolean;
  restore_class : class_t;
  count : 0..QUEUE+1;
  owed_before : array [class_t] of count_t;
begin
  write := broadcast = OTHER | broadcast = OWED;
  owed_before := owed;
  mac_reset := credit_return = MAC_RESET;
  cancel := mac_reset & CANCEL_RESTORE;

  -- Sample the search pipeline
  result := search_stage2();
  search_stage1(parts);

  -- Grant one port round robin, never in a cycle that takes the store for a broadcast
  winner := 2;
  if !write then
    if grantable() & (turn = 0 | !request) then
      winner := 0;
    elsif request then
      winner := 1;
    end;
  end;

  -- Decide the write bypass from the state before the edge
  bypass := broadcast = OWED & bypass_ready(new_class);
  assert !bypass | idle(new_class) "bypass taken by a port that is not idle";

  cover "grant held off by a write" write & grantable();
  cover "grant lost to port 1" winner = 1 & grantable();
  cover "write bypass" bypass;

  -- Check order and launch the grant
  if winner = 0 then
    s := pick.slot;
    k := slot_class[s];
    cover "grant passes an older slot of another class"
      exists t : slot_t do pending[t] & slot_class[t] != k & age(t) < age(s) end;
    assert pending[s] "grant without its pending bit";
    for t : slot_t do
      assert !(pending[t] & slot_class[t] = k & age(t) < age(s))
        "grant passes an older slot of its class";
    end;
    pending[s] := false;
    undefine slot_class[s];
    credit[k] := credit[k] - 1;
    owed[k] := owed[k] - 1;
    turn := 1;
  elsif winner = 1 then
    turn := 0;
  end;

  -- Update the pick register
  keep := pick.valid & winner != 0;
  if keep & DROP_NO_CREDIT & credit[slot_class[pick.slot]] = 0 then
    cover "pick dropped without credit" true;
    keep := false;
  end;
  assert !(keep & credit[slot_class[pick.slot]] = 0 & other_class_ready())
    "pick without credit held while another class is eligible";
  if !keep then
    cover "stage 2 result discarded" result != NO_SLOT & pick.valid & pick.slot = result;
    if result != NO_SLOT & !(DISCARD_HELD & pick.valid & pick.slot = result) then
      pick.valid := true;
      pick.slot := result;
    else
      pick.valid := false;
      undefine pick.slot;
    end;
  end;
  stage1 := parts;
  cover "oldest group split with owed slots on both sides"
    parts[oldest / GROUP].valid & parts[GROUPS].valid;

  -- Push the corrected copy, or drop it and raise its restore
  drop := corrected.valid & uncorrectable & DROP_UNCORRECTABLE;
  restoring := drop & corrected.live & RESTORE;
  if restoring then
    restore_class := corrected.class;
  else
    undefine restore_class;
  end;
  cover "copy dropped" drop;
  cover "copy dropped in the cycle of a pop" drop & ready;
  cover "copy dropped after a MAC reset cancelled its restore" drop & !corrected.live;
  if ready then
    queue := queue - 1;
  end;
  cover "output queue full" queue = QUEUE & !ready;
  if corrected.valid & !drop then
    assert queue < QUEUE "output queue overflow";
    assert !uncorrectable "uncorrectable copy reaches the output queue";
    queue := queue + 1;
    if corrected.live then
      mac[corrected.class] := mac[corrected.class] + 1;
    end;
  end;

  -- Reserve an entry at the access, release it at the pop or the drop
  count := reserved;
  if winner = 0 | bypass then
    count := count + 1;
  end;
  if ready then
    count := count - 1;
  end;
  if drop & RELEASE_ON_DROP then
    count := count - 1;
  end;
  reserved := count;

  -- Shift the copy pipeline, with the class that each access charged
  if read_data.valid then
    corrected := read_data;
    corrected.live := read_data.live & !cancel;
  else
    clear_copy(corrected);
  end;
  if access.valid then
    read_data := access;
    read_data.live := access.live & !cancel;
  else
    clear_copy(read_data);
  end;
  assert !(winner = 0 & bypass) "bypass and grant in one cycle";
  if winner = 0 then
    access.valid := true;
    access.live := !cancel;
    access.class := k;
  elsif bypass then
    access.valid := true;
    access.live := !cancel;
    access.class := new_class;
  else
    clear_copy(access);
  end;

  -- Write the broadcast slot
  if broadcast = OWED then
    s := oldest;
    if bypass then
      assert owed[new_class] = 0 "bypass passes an older slot of its class";
      credit[new_class] := credit[new_class] - 1;
    else
      pending[s] := true;
      slot_class[s] := new_class;
      owed[new_class] := owed[new_class] + 1;
    end;
  end;
  if broadcast != QUIET then
    oldest := (oldest + 1) % SLOTS;
    if oldest = GROUP then
      rotate();
    end;
  end;
  wrote_last := broadcast != QUIET;

  -- Add the return register to its counter, then load it with the restore,
  -- which takes it ahead of a waiting credit return. A non-zero count blocks
  -- the next bypass only when the port owed its class before this edge, as
  -- the slice's owed flags are a cycle old.
  cover "restore and grant of one class in one cycle" restore.valid & winner = 0 & k = restore.class;
  cover "restore added to an empty counter" restore.valid & credit[restore.class] = 0;
  cover "restore to a class that the port does not owe" restore.valid & owed_before[restore.class] = 0;
  cover "return to a class that the port does not owe" credit_return < NO_RETURN & owed_before[credit_return] = 0;
  cover "return of count 0" credit_return = ZERO_RETURN;
  return_owed := (credit_return < NO_RETURN & owed_before[credit_return] > 0)
               | (restore.valid & owed_before[restore.class] > 0 & RESTORE_BLOCKS_BYPASS);
  if restore.valid then
    credit[restore.class] := credit[restore.class] + 1;
  end;
  if credit_return < NO_RETURN then
    credit[credit_return] := credit[credit_return] + 1;
    mac[credit_return] := mac[credit_return] - 1;
  end;
  if restoring then
    restore.valid := true;
    restore.class := restore_class;
  else
    restore.valid := false;
    undefine restore.class;
  end;

  -- Clear the credit state on a MAC reset, after which the MAC states its
  -- whole space again
  if quiet > 0 then
    quiet := quiet - 1;
  end;
  if mac_reset then
    cover "restore cancelled by a MAC reset" restoring;
    for c : class_t do
      credit[c] := 0;
      mac[c] := CREDITS;
    end;
    quiet := RESET_WINDOW;
    restore.valid := false;
    undefine restore.class;
    return_owed := false;
  end;

  -- Undefine the bypass block when no broadcast can follow or the next
  -- bypass is refused anyway, since only the bypass reads it
  if wrote_last
     | pick.valid
     | (exists x : part_t do stage1[x].valid end)
     | reserved >= QUEUE
     | (forall c : class_t do credit[c] = 0 end) then
    undefine return_owed;
  end;
end;
end;

invariant "a held pick has its pending bit"
  pick.valid -> pending[pick.slot];

invariant "owed counters match the pending bits"
  forall k : class_t do owed[k] = owed_slots(k) end;

invariant "a held pick lacks credit only just after a MAC reset"
  pick.valid -> (credit[slot_class[pick.slot]] > 0 | quiet > 0);

invariant "output queue never over-reserved"
  copies() <= QUEUE;

invariant "output queue reservation matches its copies"
  reserved = copies();

invariant "credit conservation"
  forall k : class_t do credit[k] + charged(k) + mac[k] = CREDITS end;

-- Reach a grant or an empty port from every state. A slot that could never be
-- granted would stall the ring, so this also shows that every owed copy leaves.
liveness "copies keep leaving"
  access.valid | grantable() | forall s : slot_t do !pending[s] end;

-- Reach a port that owes nothing from every state, so that no class keeps an
-- owed copy for good while another class goes on
liveness "owed copies drain"
  forall s : slot_t do !pending[s] end;
