diff -ruN a/model/mca_pick.m b/model/mca_pick.m
--- a/model/mca_pick.m
+++ b/model/mca_pick.m
@@ -26,6 +26,16 @@
   SPLIT_OLDEST : true;
   DROP_NO_CREDIT : true;
 
+  -- Copies whose codeword may be uncorrectable
+  UNCORRECTABLE : true;
+
+  -- Release 1.1 drop and restore, each turned off by one run that must fail
+  DROP_UNCORRECTABLE : true;
+  RELEASE_ON_DROP : true;
+  RESTORE : true;
+  CANCEL_RESTORE : true;
+  RESTORE_BLOCKS_BYPASS : true;
+
 type
   slot_t : 0..SLOTS-1;
   slot_choice_t : 0..SLOTS;
@@ -43,6 +53,19 @@
     slot : slot_t;
   end;
 
+  -- A copy in the access, read data or corrector stage, with the class that
+  -- it charged and the live bit that either credit reset clears
+  copy_t : record
+    valid : boolean;
+    live : boolean;
+    class : class_t;
+  end;
+
+  return_t : record
+    valid : boolean;
+    class : class_t;
+  end;
+
 var
   -- Slot arrays of port 0
   pending : array [slot_t] of boolean;
@@ -59,27 +82,55 @@
   turn : port_t;
 
   -- Port 0 copies in the store access, read data and corrector stages
-  access : boolean;
-  read_data : boolean;
-  corrected : boolean;
+  access : copy_t;
+  read_data : copy_t;
+  corrected : copy_t;
   queue : queue_t;
+  reserved : queue_t;
+
+  -- Port 0 return register while it holds a restore, and the bypass block
+  restore : return_t;
+  return_added : boolean;
+
+  -- Credits that the MAC can still return to port 0, by class
+  mac : array [class_t] of credit_t;
 
 function age (s : slot_t) : slot_t;
 begin
   return (s + SLOTS - oldest) % SLOTS;
 end;
 
-function reserved () : 0..QUEUE+3;
+function copies () : 0..QUEUE+3;
 var
   n : 0..QUEUE+3;
 begin
   n := queue;
-  if access then n := n + 1; end;
-  if read_data then n := n + 1; end;
-  if corrected then n := n + 1; end;
+  if access.valid then n := n + 1; end;
+  if read_data.valid then n := n + 1; end;
+  if corrected.valid then n := n + 1; end;
   return n;
 end;
 
+-- Count the credits of one class that live copies and restores hold
+function charged (k : class_t) : 0..4;
+var
+  n : 0..4;
+begin
+  n := 0;
+  if access.valid & access.live & access.class = k then n := n + 1; end;
+  if read_data.valid & read_data.live & read_data.class = k then n := n + 1; end;
+  if corrected.valid & corrected.live & corrected.class = k then n := n + 1; end;
+  if restore.valid & restore.class = k then n := n + 1; end;
+  return n;
+end;
+
+procedure clear_copy (var c : copy_t);
+begin
+  c.valid := false;
+  undefine c.live;
+  undefine c.class;
+end;
+
 function held (s : slot_t) : boolean;
 begin
   return pick.valid & pick.slot = s;
@@ -150,7 +201,7 @@
 
 function idle (k : class_t) : boolean;
 begin
-  if pick.valid | credit[k] = 0 | reserved() >= QUEUE then
+  if pick.valid | credit[k] = 0 | reserved >= QUEUE then
     return false;
   end;
   for c : class_t do
@@ -161,12 +212,23 @@
   return true;
 end;
 
+-- Decide the bypass as the slice does, from the last stage 1 result. A return
+-- or a restore added at the last edge is not in that result yet.
+function bypass_ready (k : class_t) : boolean;
+begin
+  return !pick.valid
+       & !(exists x : part_t do stage1[x].valid end)
+       & !return_added
+       & reserved < QUEUE
+       & credit[k] > 0;
+end;
+
 function grantable () : boolean;
 begin
   return pick.valid
        & pending[pick.slot]
        & credit[slot_class[pick.slot]] > 0
-       & reserved() < QUEUE;
+       & reserved < QUEUE;
 end;
 
 function other_class_ready () : boolean;
@@ -254,19 +316,28 @@
   end;
   turn := 0;
 
-  access := false;
-  read_data := false;
-  corrected := false;
+  clear_copy(access);
+  clear_copy(read_data);
+  clear_copy(corrected);
   queue := 0;
+  reserved := 0;
+
+  restore.valid := false;
+  undefine restore.class;
+  return_added := false;
+  for k : class_t do
+    mac[k] := CREDITS;
+  end;
 end;
 
 -- Port 1 is reduced to a request for the store in any cycle. A request that
 -- cannot change the round robin is pruned.
 ruleset broadcast : QUIET..OWED; new_class : class_t; request : boolean;
-        credit_return : 0..MAC_RESET; ready : boolean do
+        credit_return : 0..MAC_RESET; ready : boolean; uncorrectable : boolean do
 rule "clock edge"
   (!ready | queue > 0)
-  & (credit_return >= NO_RETURN | (quiet = 0 & credit[credit_return] < CREDITS))
+  & (credit_return >= NO_RETURN | (quiet = 0 & mac[credit_return] > 0 & !restore.valid))
+  & (!uncorrectable | (UNCORRECTABLE & corrected.valid))
   & (!request | (turn = 1 & (broadcast = QUIET | broadcast = EMPTY)))
   & (new_class = 0 | broadcast = OWED)
   & (broadcast = QUIET | (!wrote_last & !pending[oldest]))
@@ -280,8 +351,16 @@
   parts : array [part_t] of entry_t;
   bypass : boolean;
   keep : boolean;
+  mac_reset : boolean;
+  cancel : boolean;
+  drop : boolean;
+  restoring : boolean;
+  restore_class : class_t;
+  count : 0..QUEUE+1;
 begin
   write := broadcast = OTHER | broadcast = OWED;
+  mac_reset := credit_return = MAC_RESET;
+  cancel := mac_reset & CANCEL_RESTORE;
 
   -- Sample the search pipeline
   result := search_stage2();
@@ -298,7 +377,8 @@
   end;
 
   -- Decide the write bypass from the state before the edge
-  bypass := broadcast = OWED & idle(new_class);
+  bypass := broadcast = OWED & bypass_ready(new_class);
+  assert !bypass | idle(new_class) "bypass taken by a port that is not idle";
 
   cover "grant held off by a write" write & grantable();
   cover "grant lost to port 1" winner = 1 & grantable();
@@ -346,19 +426,68 @@
   cover "oldest group split with owed slots on both sides"
     parts[oldest / GROUP].valid & parts[GROUPS].valid;
 
-  -- Shift the copy pipeline into the output queue
+  -- Push the corrected copy, or drop it and raise its restore
+  drop := corrected.valid & uncorrectable & DROP_UNCORRECTABLE;
+  restoring := drop & corrected.live & RESTORE;
+  if restoring then
+    restore_class := corrected.class;
+  else
+    undefine restore_class;
+  end;
+  cover "copy dropped" drop;
+  cover "copy dropped in the cycle of a pop" drop & ready;
+  cover "copy dropped after a MAC reset cancelled its restore" drop & !corrected.live;
   if ready then
     queue := queue - 1;
   end;
   cover "output queue full" queue = QUEUE & !ready;
-  if corrected then
+  if corrected.valid & !drop then
     assert queue < QUEUE "output queue overflow";
+    assert !uncorrectable "uncorrectable copy reaches the output queue";
     queue := queue + 1;
+    if corrected.live then
+      mac[corrected.class] := mac[corrected.class] + 1;
+    end;
+  end;
+
+  -- Reserve an entry at the access, release it at the pop or the drop
+  count := reserved;
+  if winner = 0 | bypass then
+    count := count + 1;
+  end;
+  if ready then
+    count := count - 1;
+  end;
+  if drop & RELEASE_ON_DROP then
+    count := count - 1;
+  end;
+  reserved := count;
+
+  -- Shift the copy pipeline, with the class that each access charged
+  if read_data.valid then
+    corrected := read_data;
+    corrected.live := read_data.live & !cancel;
+  else
+    clear_copy(corrected);
+  end;
+  if access.valid then
+    read_data := access;
+    read_data.live := access.live & !cancel;
+  else
+    clear_copy(read_data);
   end;
-  corrected := read_data;
-  read_data := access;
-  access := winner = 0 | bypass;
   assert !(winner = 0 & bypass) "bypass and grant in one cycle";
+  if winner = 0 then
+    access.valid := true;
+    access.live := !cancel;
+    access.class := k;
+  elsif bypass then
+    access.valid := true;
+    access.live := !cancel;
+    access.class := new_class;
+  else
+    clear_copy(access);
+  end;
 
   -- Write the broadcast slot
   if broadcast = OWED then
@@ -380,17 +509,47 @@
   end;
   wrote_last := broadcast != QUIET;
 
-  -- Take a credit return or clear the counters on a MAC reset
+  -- Add the return register to its counter, then load it with the restore,
+  -- which takes it ahead of a waiting credit return
+  cover "restore and grant of one class in one cycle" restore.valid & winner = 0 & k = restore.class;
+  cover "restore added to an empty counter" restore.valid & credit[restore.class] = 0;
+  return_added := credit_return < NO_RETURN | (restore.valid & RESTORE_BLOCKS_BYPASS);
+  if restore.valid then
+    credit[restore.class] := credit[restore.class] + 1;
+  end;
+  if credit_return < NO_RETURN then
+    credit[credit_return] := credit[credit_return] + 1;
+    mac[credit_return] := mac[credit_return] - 1;
+  end;
+  if restoring then
+    restore.valid := true;
+    restore.class := restore_class;
+  else
+    restore.valid := false;
+    undefine restore.class;
+  end;
+
+  -- Clear the credit state on a MAC reset, after which the MAC states its
+  -- whole space again
   if quiet > 0 then
     quiet := quiet - 1;
   end;
-  if credit_return = MAC_RESET then
+  if mac_reset then
+    cover "restore cancelled by a MAC reset" restoring;
     for c : class_t do
       credit[c] := 0;
+      mac[c] := CREDITS;
     end;
     quiet := RESET_WINDOW;
-  elsif credit_return != NO_RETURN then
-    credit[credit_return] := credit[credit_return] + 1;
+    restore.valid := false;
+    undefine restore.class;
+    return_added := false;
+  end;
+
+  -- Undefine the bypass block when no broadcast can follow, since only the
+  -- bypass reads it
+  if wrote_last then
+    undefine return_added;
   end;
 end;
 end;
@@ -405,9 +564,20 @@
   pick.valid -> (credit[slot_class[pick.slot]] > 0 | quiet > 0);
 
 invariant "output queue never over-reserved"
-  reserved() <= QUEUE;
+  copies() <= QUEUE;
+
+invariant "output queue reservation matches its copies"
+  reserved = copies();
+
+invariant "credit conservation"
+  forall k : class_t do credit[k] + charged(k) + mac[k] = CREDITS end;
 
 -- Reach a grant or an empty port from every state. A slot that could never be
 -- granted would stall the ring, so this also shows that every owed copy leaves.
 liveness "copies keep leaving"
-  access | grantable() | forall s : slot_t do !pending[s] end;
+  access.valid | grantable() | forall s : slot_t do !pending[s] end;
+
+-- Reach a port that owes nothing from every state, so that no class keeps an
+-- owed copy for good while another class goes on
+liveness "owed copies drain"
+  forall s : slot_t do !pending[s] end;
diff -ruN a/model/run.sh b/model/run.sh
--- a/model/run.sh
+++ b/model/run.sh
@@ -62,9 +62,11 @@
 check mca_slots_y8 mca_slots.m "slot released while a slice holds a pending bit for it" \
   -e 's/^  ARM_DELAY : 9;/  ARM_DELAY : 8;/'
 
-# Check the pick pipeline at six slots, and deadlock at four because rumur's
-# liveness pass runs on one thread and would take longer than the safety run
-check mca_pick mca_pick.m pass -e '/^liveness/,$d'
+# Check the pick pipeline at six slots with every copy correctable, and the
+# drop, the restore and deadlock at four. Uncorrectable copies take the
+# six-slot run past the time limit, and rumur's liveness pass runs on one thread.
+check mca_pick mca_pick.m pass -e 's/^  UNCORRECTABLE : true;/  UNCORRECTABLE : false;/' \
+  -e '/cover "\(copy\|restore\)/d' -e '/^liveness/,$d'
 check mca_pick_4 mca_pick.m pass -e 's/^  SLOTS : 6;/  SLOTS : 4;/'
 
 # Turn off each review fix and each margin in turn
@@ -79,6 +81,24 @@
   -e 's/^  RESET_WINDOW : 2;/  RESET_WINDOW : 0;/' \
   -e '/^invariant "a held pick lacks credit/,/;$/d' -e '/^liveness/,$d'
 
+# Turn off each part of the drop and restore in turn
+check mca_pick_send_uncorrectable mca_pick.m "uncorrectable copy reaches the output queue" \
+  -e 's/^  DROP_UNCORRECTABLE : true;/  DROP_UNCORRECTABLE : false;/' -e '/^liveness/,$d'
+check mca_pick_no_release mca_pick.m "output queue reservation matches its copies" \
+  -e 's/^  RELEASE_ON_DROP : true;/  RELEASE_ON_DROP : false;/' -e '/^liveness/,$d'
+check mca_pick_no_cancel mca_pick.m "credit conservation" \
+  -e 's/^  CANCEL_RESTORE : true;/  CANCEL_RESTORE : false;/' -e '/^liveness/,$d'
+
+# Without the restore a dropped copy's credit comes back only at a MAC reset,
+# so that run has no MAC reset and none of the covers that need one
+check mca_pick_no_restore mca_pick.m "deadlock" \
+  -e 's/^  SLOTS : 6;/  SLOTS : 4;/' -e 's/^  RESTORE : true;/  RESTORE : false;/' \
+  -e 's/credit_return : 0..MAC_RESET;/credit_return : 0..NO_RETURN;/' \
+  -e '/^invariant "credit conservation"/,/;$/d' -e '/^ *cover "[^;]*$/,/;$/d' -e '/^ *cover "/d'
+check mca_pick_no_block mca_pick.m "bypass passes an older slot of its class" \
+  -e 's/^  RESTORE_BLOCKS_BYPASS : true;/  RESTORE_BLOCKS_BYPASS : false;/' \
+  -e '/"bypass taken by a port that is not idle"/d' -e '/^liveness/,$d'
+
 if [ "$failures" -ne 0 ]; then
   echo "model: $failures unexpected result(s)" >&2
   exit 1
