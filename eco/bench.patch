diff -ruN a/tb/mca_ref_pkg.sv b/tb/mca_ref_pkg.sv
--- a/tb/mca_ref_pkg.sv
+++ b/tb/mca_ref_pkg.sv
@@ -21,7 +21,7 @@
   localparam logic [7:0] ADDR_LIVE_SLOTS = 8'h18;
   localparam logic [7:0] ADDR_NEXT_SLOT = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D43_4101;
+  localparam logic [31:0] ID_VALUE = 32'h4D43_4111;
   localparam logic [31:0] ECC_INJECT_MASK = 32'h0003_7F7F;
   localparam int COUNTER_MAX = 65535;
 
@@ -42,6 +42,11 @@
   // Cycles by which an ECC counter may trail a copy that has left
   localparam int ECC_COUNT_LAG = 32;
 
+  // A dropped copy is seen only when the model retires it, at its slot's release or when a
+  // younger copy of its class leaves. The drop came earlier, but a release may come a few
+  // cycles before it, so the idle condition waits this much longer after the retirement.
+  localparam int DROP_RETIRE_MARGIN = 8;
+
   typedef enum int {ECC_NONE, ECC_SINGLE, ECC_DOUBLE} ecc_kind_t;
 
   // Descriptor and record fields
@@ -77,6 +82,8 @@
     ecc_kind_t ecc;
     bit droppable;
     bit sent;
+    bit dropped;
+    bit granted_early;
     longint accept_cycle;
     realtime accept_time;
     bit idle;
@@ -104,7 +111,9 @@
     copy_entry owed [PORT_COUNT][CLASS_COUNT][$];
     int credit [PORT_COUNT][CLASS_COUNT];
     realtime last_return [PORT_COUNT];
+    realtime last_drop [PORT_COUNT];
     logic [119:0] recent [PORT_COUNT][$];
+    int recent_dropped [PORT_COUNT][$];
 
     // Registers
     logic [31:0] port_enable;
@@ -114,6 +123,7 @@
     int protocol_errors;
     int ecc_single_owed;
     int ecc_double_owed;
+    int ecc_double_unsure;
     read_request reads [$];
 
     // Statistics
@@ -174,7 +184,9 @@
           credit[p][c] = 0;
         end
         last_return[p] = -1.0e9;
+        last_drop[p] = -1.0e9;
         recent[p].delete();
+        recent_dropped[p].delete();
       end
       port_enable = 32'hFFFF_FFFF;
       ecc_inject = 32'h0;
@@ -183,6 +195,7 @@
       protocol_errors = 0;
       ecc_single_owed = 0;
       ecc_double_owed = 0;
+      ecc_double_unsure = 0;
       single_cycles.delete();
       double_cycles.delete();
       reads.delete();
@@ -193,13 +206,20 @@
       mac_resetting = 1'b1;
     endfunction
 
-    // MAC reset: only copies that may already hold a grant keep their credit
+    // MAC reset: only copies that may already hold a grant keep their credit. An
+    // uncorrectable copy is dropped, so it keeps none, and its grant may have used credit
+    // from before the reset.
     function void mac_reset();
       int unsent;
       mac_resetting = 1'b0;
       for (int p = 0; p < PORT_COUNT; p++)
         for (int c = 0; c < CLASS_COUNT; c++) begin
-          unsent = owed[p][c].size();
+          unsent = 0;
+          foreach (owed[p][c][i])
+            if (owed[p][c][i].ecc != ECC_DOUBLE)
+              unsent++;
+            else
+              owed[p][c][i].granted_early = 1'b1;
           if (credit[p][c] > unsent)
             credit[p][c] = unsent;
         end
@@ -243,11 +263,41 @@
             end
     endfunction
 
+    // A disabled port's uncorrectable copy may have been granted and counted, or not
     function void retire(copy_entry entry);
       if (entry.ecc == ECC_SINGLE)
         ecc_single_owed--;
-      else if (entry.ecc == ECC_DOUBLE)
+      else if (entry.ecc == ECC_DOUBLE) begin
         ecc_double_owed--;
+        if (entry.droppable && !entry.dropped)
+          ecc_double_unsure++;
+      end
+    endfunction
+
+    // Uncorrectable copy known to be granted, and so dropped
+    function void drop(copy_entry entry, longint cycle);
+      int c;
+      c = entry.traffic_class;
+      foreach (owed[entry.port][c][i])
+        if (owed[entry.port][c][i] == entry) begin
+          owed[entry.port][c].delete(i);
+          break;
+        end
+      entry.dropped = 1'b1;
+      retire(entry);
+      ecc_uncorrectable++;
+      double_cycles.push_back(cycle);
+      last_drop[entry.port] = $realtime;
+      recent_dropped[entry.port].push_back(entry.slot);
+      if (recent_dropped[entry.port].size() > 4)
+        void'(recent_dropped[entry.port].pop_front());
+      if (verbose)
+        $display("TRACE cycle %0d: port %0d dropped slot %0d (uncorrectable)", cycle, entry.port, entry.slot);
+    endfunction
+
+    // Port whose last uncorrectable copy was retired in the last few cycles
+    function bit dropped_lately(int p);
+      return $realtime - last_drop[p] < 64 * period_ns;
     endfunction
 
     // Copies counted by a read, allowing for the counters' unstated update delay
@@ -270,6 +320,8 @@
         return 1'b0;
       if (now - last_return[p] < IDLE_RETURN_BEFORE * period_ns)
         return 1'b0;
+      if (now - last_drop[p] < (IDLE_RETURN_BEFORE + DROP_RETIRE_MARGIN) * period_ns)
+        return 1'b0;
       if (credit[p][c] < 1)
         return 1'b0;
       for (int k = 0; k < CLASS_COUNT; k++)
@@ -300,17 +352,23 @@
 
     function void write_slot(int slot, logic [119:0] record, logic [31:0] bitmap, longint cycle, realtime now);
       logic [31:0] mask;
+      logic [127:0] stored;
       ecc_kind_t ecc;
       copy_entry entry;
       int c;
       int flips;
 
-      // Consume the injection
+      // Consume the injection. The class comes from the codeword as stored, flips included.
       flips = 0;
-      if (ecc_inject[16])
+      stored = {8'h0, record};
+      if (ecc_inject[16]) begin
         flips++;
-      if (ecc_inject[17])
+        stored[ecc_inject[6:0]] = ~stored[ecc_inject[6:0]];
+      end
+      if (ecc_inject[17]) begin
         flips++;
+        stored[ecc_inject[14:8]] = ~stored[ecc_inject[14:8]];
+      end
       if (flips == 2 && ecc_inject[6:0] == ecc_inject[14:8])
         flips = 0;
       ecc = flips == 1 ? ECC_SINGLE : flips == 2 ? ECC_DOUBLE : ECC_NONE;
@@ -325,10 +383,10 @@
 
       // Owe one copy per enabled destination
       mask = bitmap & port_enable;
+      c = int'(stored[119:117]);
       if (verbose)
-        $display("TRACE cycle %0d: slot %0d accepted for ports %h, class %0d, ECC %s", cycle, slot, mask,
-                 record_class(record), ecc.name());
-      c = record_class(record);
+        $display("TRACE cycle %0d: slot %0d accepted for ports %h, class %0d, ECC %s", cycle, slot, mask, c,
+                 ecc.name());
       for (int p = 0; p < PORT_COUNT; p++)
         if (mask[p]) begin
           entry = new();
@@ -340,6 +398,8 @@
           entry.ecc = ecc;
           entry.droppable = 1'b0;
           entry.sent = 1'b0;
+          entry.dropped = 1'b0;
+          entry.granted_early = 1'b0;
           entry.accept_cycle = cycle;
           entry.accept_time = now;
           entry.idle = port_idle(p, c, now);
@@ -382,6 +442,7 @@
           end
           ADDR_ECC_UNCORRECTABLE: begin
             ecc_uncorrectable = 0;
+            ecc_double_unsure = 0;
             double_cycles.delete();
           end
           ADDR_PROTOCOL_ERRORS:
@@ -468,7 +529,7 @@
       if (address == ADDR_ECC_CORRECTED)
         high = saturate(ecc_corrected + ecc_single_owed);
       else if (address == ADDR_ECC_UNCORRECTABLE)
-        high = saturate(ecc_uncorrectable + ecc_double_owed);
+        high = saturate(ecc_uncorrectable + ecc_double_owed + ecc_double_unsure);
       if (int'(data) < request.low || int'(data) > high)
         error($sformatf("read of 0x%02h accepted at cycle %0d returned %0d, expected %0d to %0d (last release at cycle %0d)",
                         address, request.accept_cycle, data, request.low, high, last_release_cycle));
@@ -488,34 +549,26 @@
         end
     endfunction
 
-    // Copy on egr_data; returns its class, or -1
+    // Copy on egr_data; returns the record's class, or -1
     function int copy(int p, logic [119:0] data, longint shown_cycle, longint cycle);
       int c;
       int match;
       int latency;
       copy_entry entry;
+      copy_entry older;
 
-      // Match the oldest owed copy of the record's class
+      // Match the owed copy of the record. It sits in the queue of its stored class, which
+      // differs from the record's class after a corrected flip of a class bit.
       c = record_class(data);
       match = -1;
-      foreach (owed[p][c][i])
-        if (owed[p][c][i].ecc != ECC_DOUBLE && owed[p][c][i].record == data) begin
-          match = i;
-          break;
-        end
-
-      // Otherwise an uncorrectable copy first in its class
-      if (match < 0)
-        for (int k = 0; k < CLASS_COUNT && match < 0; k++)
-          foreach (owed[p][k][i]) begin
-            if (owed[p][k][i].ecc == ECC_DOUBLE) begin
-              c = k;
-              match = i;
-              break;
-            end
-            if (!owed[p][k][i].droppable)
-              break;
+      for (int n = 0; n < CLASS_COUNT && match < 0; n++) begin
+        c = (record_class(data) + n) % CLASS_COUNT;
+        foreach (owed[p][c][i])
+          if (owed[p][c][i].ecc != ECC_DOUBLE && owed[p][c][i].record == data) begin
+            match = i;
+            break;
           end
+      end
 
       if (match < 0) begin
         foreach (recent[p][i])
@@ -523,24 +576,43 @@
             error($sformatf("port %0d sent a second copy of record %h", p, data));
             return -1;
           end
-        error($sformatf("port %0d sent a copy that it does not owe (class %0d, record %h)", p, c, data));
+        for (int k = 0; k < CLASS_COUNT; k++)
+          foreach (owed[p][k][i])
+            if (owed[p][k][i].ecc == ECC_DOUBLE) begin
+              error($sformatf("port %0d sent record %h while its copy of slot %0d has an uncorrectable error",
+                              p, data, owed[p][k][i].slot));
+              return -1;
+            end
+        if (recent_dropped[p].size() != 0) begin
+          error($sformatf("port %0d sent record %h after its copy of slot %0d was dropped with an uncorrectable error",
+                          p, data, recent_dropped[p][$]));
+          return -1;
+        end
+        error($sformatf("port %0d sent a copy that it does not owe (class %0d, record %h)", p, record_class(data),
+                        data));
         return -1;
       end
 
-      // Check class order
+      // Check class order. An older uncorrectable copy of the class was granted first, and dropped.
       entry = owed[p][c][match];
-      for (int i = match - 1; i >= 0; i--)
-        if (owed[p][c][i].droppable) begin
-          retire(owed[p][c][i]);
+      for (int i = match - 1; i >= 0; i--) begin
+        older = owed[p][c][i];
+        if (older.droppable) begin
+          retire(older);
           owed[p][c].delete(i);
           match--;
         end
+        else if (older.ecc == ECC_DOUBLE) begin
+          drop(older, cycle);
+          match--;
+        end
         else
           error($sformatf("port %0d class %0d: copy of slot %0d (descriptor %0d) left before slot %0d (descriptor %0d)",
-                          p, c, entry.slot, entry.serial, owed[p][c][i].slot, owed[p][c][i].serial));
+                          p, c, entry.slot, entry.serial, older.slot, older.serial));
+      end
       owed[p][c].delete(match);
 
-      // Spend one credit
+      // Spend one credit of the class that the grant charged
       if (credit[p][c] < 1)
         error($sformatf("port %0d sent slot %0d of class %0d without credit", p, entry.slot, c));
       else
@@ -557,10 +629,6 @@
         ecc_corrected++;
         single_cycles.push_back(cycle);
       end
-      else if (entry.ecc == ECC_DOUBLE) begin
-        ecc_uncorrectable++;
-        double_cycles.push_back(cycle);
-      end
       recent[p].push_back(entry.record);
       if (recent[p].size() > 16)
         void'(recent[p].pop_front());
@@ -573,12 +641,13 @@
           error($sformatf("idle port %0d: slot %0d copy rose %0d cycles after acceptance, interface gives %0d",
                           p, entry.slot, latency, IDLE_LATENCY));
       end
-      return c;
+      return record_class(data);
     endfunction
 
     // Slot release on the free-slot interface
     function void release_slot(int slot, longint cycle);
       copy_entry entry;
+      copy_entry older;
       int needed;
       releases++;
       last_release_cycle = cycle;
@@ -586,19 +655,28 @@
         error($sformatf("release of slot %0d, which is not live", slot));
         return;
       end
+
+      // Uncorrectable copies hold no credit of the model, so they count only for themselves
       foreach (slot_copies[slot][i]) begin
         entry = slot_copies[slot][i];
-        if (!entry.sent && !entry.droppable) begin
+        if (!entry.sent && !entry.dropped && !entry.droppable) begin
           needed = 0;
           foreach (owed[entry.port][entry.traffic_class][k]) begin
-            if (!owed[entry.port][entry.traffic_class][k].droppable)
+            older = owed[entry.port][entry.traffic_class][k];
+            if (older == entry) begin
               needed++;
-            if (owed[entry.port][entry.traffic_class][k] == entry)
               break;
+            end
+            if (!older.droppable && older.ecc != ECC_DOUBLE)
+              needed++;
           end
-          if (credit[entry.port][entry.traffic_class] < needed)
+          if (credit[entry.port][entry.traffic_class] < needed && !entry.granted_early)
             error($sformatf("slot %0d released while port %0d still owes its copy (class %0d, %0d credits for %0d copies)",
                             slot, entry.port, entry.traffic_class, credit[entry.port][entry.traffic_class], needed));
+
+          // A released uncorrectable copy has been granted, so it was dropped
+          if (entry.ecc == ECC_DOUBLE)
+            drop(entry, cycle);
         end
       end
       slot_copies[slot].delete();
diff -ruN a/tb/mca_tb.sv b/tb/mca_tb.sv
--- a/tb/mca_tb.sv
+++ b/tb/mca_tb.sv
@@ -17,6 +17,14 @@
   // Clk cycles from a sweep's mac_clk anchor to its return, which comes 20 mac_clk cycles later
   localparam int RETURN_CYCLES = 25;
 
+  // Classes of the drop cases. A flip of codeword bit 117 turns the drop class into the flipped one.
+  localparam int DROP_CLASS = 5;
+  localparam int SIDE_CLASS = 6;
+  localparam int FLIPPED_CLASS = 4;
+
+  // Flips of data bits 30 and 70
+  localparam logic [31:0] DOUBLE_FLIPS = 32'h0003_461E;
+
   // Egress ready modes
   localparam int READY_ALWAYS = 0;
   localparam int READY_NEVER = 1;
@@ -288,7 +296,10 @@
   bit window_open = 1'b0;
   longint first_accept_after_reset = -1;
   longint response_count = 0;
+  logic [31:0] last_response_data = '0;
   realtime last_accept_time = 0.0;
+  longint accept_count = 0;
+  longint last_accept_cycle = 0;
 
   always @(posedge clk) begin : core_side
     bit quiet_zone;
@@ -330,7 +341,10 @@
         if (egr_valid[p] && !quiet_zone) begin
           if (!(egress_waiting[p]))
             shown_since[p] = cycle;
-          if (model.port_owed(p) == 0)
+          if (model.port_owed(p) == 0 && model.dropped_lately(p))
+            model.error($sformatf("port %0d raised egr_valid after its copy of slot %0d was dropped with an uncorrectable error",
+                                  p, model.recent_dropped[p][$]));
+          else if (model.port_owed(p) == 0)
             model.error($sformatf("port %0d raised egr_valid while it owes no copy", p));
           else if (egr_ready[p]) begin
             traffic_class = model.copy(p, word, shown_since[p], cycle);
@@ -361,6 +375,7 @@
             model.release_slot(int'(free_data[7:0]), cycle);
           else if (free_data[47:46] == KIND_RESPONSE) begin
             model.response(free_data[39:32], free_data[31:0]);
+            last_response_data = free_data[31:0];
             response_count++;
           end
         end
@@ -378,6 +393,8 @@
           first_accept_after_reset = reset_high_edges;
         model.accept(desc_data, cycle, $realtime);
         last_accept_time = $realtime;
+        last_accept_cycle = cycle;
+        accept_count++;
       end
       accepted_last = handshake && !quiet_zone;
     end
@@ -1510,6 +1527,7 @@
     in_flight_reset(1'b0, 2);
     in_flight_reset(1'b0, 3);
     in_flight_reset(1'b0, 4);
+    drops_across_resets(1'b0);
   endtask
 
   // MAC reset alone
@@ -1571,6 +1589,7 @@
     in_flight_reset(1'b1, 2);
     in_flight_reset(1'b1, 3);
     in_flight_reset(1'b1, 4);
+    drops_across_resets(1'b1);
   endtask
 
   // Returns in flight at the shortest reset
@@ -1739,6 +1758,590 @@
     expect_value("uncorrectable copies after a masked descriptor", model.ecc_uncorrectable, 0);
   endtask
 
+  // Uncorrectable copies
+
+  // Wait for the next acceptance after a count of them
+  task automatic wait_accept(longint count_before);
+    int waited;
+    waited = 0;
+    while (accept_count == count_before && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 1000)
+      model.error($sformatf("no acceptance after %0d cycles", waited));
+  endtask
+
+  // Hold the item last queued until a number of cycles after the acceptance before it
+  task automatic hold_last_item(int gap);
+    items[items.size() - 1].gap = gap;
+  endtask
+
+  task automatic expect_accept_after(string what, longint first, int cycles);
+    if (last_accept_cycle - first != cycles)
+      model.error($sformatf("%s accepted %0d cycles after the uncorrectable descriptor, intended %0d", what,
+                            last_accept_cycle - first, cycles));
+  endtask
+
+  task automatic expect_credit_all(int c, int credits, string step);
+    for (int p = 0; p < PORT_COUNT; p++)
+      expect_value($sformatf("class-%0d credit of port %0d %s", c, p, step), model.credit[p][c], credits);
+  endtask
+
+  // One return to every port at one mac_clk edge, each with its own class and count, then a
+  // free edge so that the next return keeps the MAC's rule of one in two cycles
+  task automatic pulse_each(int classes [PORT_COUNT], int counts [PORT_COUNT]);
+    logic [31:0] ports;
+    ports = '0;
+    @(negedge mac_clk);
+    for (int p = 0; p < PORT_COUNT; p++)
+      if (counts[p] > 0) begin
+        ports[p] = 1'b1;
+        early_data[7 * p +: 7] = {classes[p][2:0], counts[p][3:0]};
+      end
+    early_valid = early_valid | ports;
+    @(posedge mac_clk);
+    #(MAC_PERIOD_NS / 4.0);
+    early_valid = early_valid & ~ports;
+    for (int p = 0; p < PORT_COUNT; p++)
+      if (ports[p])
+        early_data[7 * p +: 7] = 7'h0;
+    @(posedge mac_clk);
+  endtask
+
+  // Return exactly what every port owes in one class, plus a number of credits to keep
+  task automatic pay_owed(int c, int keep);
+    int classes [PORT_COUNT];
+    int counts [PORT_COUNT];
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      classes[p] = c;
+      counts[p] = model.owed[p][c].size() + keep;
+    end
+    pulse_each(classes, counts);
+  endtask
+
+  // Uncorrectable descriptor to 32 idle ports that hold one credit of its class
+  task automatic drop_to_idle_ports();
+    longint count_before;
+    longint responses_before;
+    longint drop_cycle;
+    int waited;
+    $display("[%t] drop: uncorrectable descriptor to 32 idle ports with one class-%0d credit each", $realtime,
+             DROP_CLASS);
+    pulse_credits('1, DROP_CLASS, 1);
+    wait_cycles(40);
+    expect_credit_all(DROP_CLASS, 1, "before the uncorrectable descriptor");
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    wait_items(200);
+    wait_cycles(30);
+
+    // The drops come at the 7th edge after the acceptance, so a read accepted 16 cycles later counts all 32
+    count_before = accept_count;
+    responses_before = response_count;
+    send_data('1, DROP_CLASS);
+    read_register(ADDR_ECC_UNCORRECTABLE);
+    hold_last_item(IDLE_LATENCY + 16 - 1);
+    wait_accept(count_before);
+    drop_cycle = last_accept_cycle;
+    for (int p = 0; p < PORT_COUNT; p++)
+      if (!model.owed[p][DROP_CLASS][$].idle)
+        model.error($sformatf("port %0d was not idle for the uncorrectable descriptor", p));
+    waited = 0;
+    while (response_count == responses_before && waited < 400) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 400)
+      model.error("no response to the ECC_UNCORRECTABLE read after 400 cycles");
+    expect_accept_after("ECC_UNCORRECTABLE read", drop_cycle, IDLE_LATENCY + 16);
+    expect_value("ECC_UNCORRECTABLE 16 cycles after the drops", int'(last_response_data), PORT_COUNT);
+
+    // The restored credit sends one more copy of the class, and only one
+    wait_cycles(20);
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS);
+    wait_items(200);
+    wait_cycles(120);
+    expect_owed_all(DROP_CLASS, 1, "after the drop and two more descriptors");
+    wait_cycles(ECC_COUNT_LAG);
+    check_register(ADDR_ECC_UNCORRECTABLE);
+    expect_value("uncorrectable copies dropped at idle ports", model.ecc_uncorrectable, PORT_COUNT);
+    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
+    pay_owed(DROP_CLASS, 0);
+    wait_quiet(2000);
+    expect_credit_all(DROP_CLASS, 0, "after the idle-port drops");
+  endtask
+
+  // Uncorrectable descriptor that waits in the store for credit, ahead of two more of its class
+  task automatic drop_from_store();
+    $display("[%t] drop: uncorrectable descriptor and two more of class %0d wait for credit, then one credit",
+             $realtime, DROP_CLASS);
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS);
+    wait_items(200);
+    wait_cycles(60);
+    expect_owed_all(DROP_CLASS, 3, "without credit");
+    pulse_credits('1, DROP_CLASS, 1);
+    wait_cycles(150);
+    expect_owed_all(DROP_CLASS, 1, "after one credit");
+    pay_owed(DROP_CLASS, 0);
+    wait_quiet(2000);
+    wait_cycles(ECC_COUNT_LAG + 8);
+    check_register(ADDR_ECC_UNCORRECTABLE);
+    expect_value("uncorrectable copies dropped from the store", model.ecc_uncorrectable, PORT_COUNT);
+    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
+    expect_credit_all(DROP_CLASS, 0, "after the drops from the store");
+  endtask
+
+  // Back-to-back drops on a port alone in its slice, while returns come at the highest rate
+  // that the MAC may send. Each restore delays a return, so the returns queue in the crossing.
+  task automatic drop_burst();
+    logic [31:0] ports;
+    int classes [PORT_COUNT];
+    int counts [PORT_COUNT];
+    ports = 32'h0002_0001;
+    $display("[%t] drop: ports 0 and 17 owe 24 uncorrectable class-%0d copies, then 15 credits and 40 class-%0d returns",
+             $realtime, DROP_CLASS, SIDE_CLASS);
+    for (int i = 0; i < 24; i++) begin
+      write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+      send_data(ports, DROP_CLASS);
+    end
+    wait_items(1000);
+    wait_cycles(40);
+    expect_value("class-5 copies owed by port 0 without credit", model.owed[0][DROP_CLASS].size(), 24);
+
+    // One return at every other mac_clk edge
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      classes[p] = DROP_CLASS;
+      counts[p] = ports[p] ? 15 : 0;
+    end
+    pulse_each(classes, counts);
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      classes[p] = SIDE_CLASS;
+      counts[p] = ports[p] ? 1 : 0;
+    end
+    for (int i = 0; i < 40; i++)
+      pulse_each(classes, counts);
+    wait_cycles(100);
+
+    // Every drop restored and every return counted
+    for (int i = 0; i < 16; i++)
+      send_data(ports, DROP_CLASS);
+    for (int i = 0; i < 41; i++)
+      send_data(ports, SIDE_CLASS);
+    wait_items(1000);
+    wait_cycles(200);
+    for (int p = 0; p < PORT_COUNT; p++)
+      if (ports[p]) begin
+        expect_value($sformatf("class-%0d copies owed by port %0d after the burst", DROP_CLASS, p),
+                     model.owed[p][DROP_CLASS].size(), 1);
+        expect_value($sformatf("class-%0d copies owed by port %0d after the burst", SIDE_CLASS, p),
+                     model.owed[p][SIDE_CLASS].size(), 1);
+      end
+    pay_owed(DROP_CLASS, 0);
+    pay_owed(SIDE_CLASS, 0);
+    wait_quiet(2000);
+    wait_cycles(ECC_COUNT_LAG + 8);
+    check_register(ADDR_ECC_UNCORRECTABLE);
+    expect_value("uncorrectable copies of the burst", model.ecc_uncorrectable, 48);
+    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
+    expect_credit_all(DROP_CLASS, 0, "after the burst");
+    expect_credit_all(SIDE_CLASS, 0, "after the burst");
+  endtask
+
+  // A flipped class bit moves the copy, its credit and its restore to the stored class
+  task automatic flipped_class(string name, logic [31:0] inject);
+    $display("[%t] drop: %s of a class-%0d descriptor, one class-%0d credit and none in class %0d", $realtime, name,
+             DROP_CLASS, FLIPPED_CLASS, DROP_CLASS);
+    pulse_credits('1, FLIPPED_CLASS, 1);
+    wait_cycles(30);
+    write_register(ADDR_ECC_INJECT, inject);
+    send_data('1, DROP_CLASS);
+    send_data('1, FLIPPED_CLASS);
+    send_data('1, DROP_CLASS);
+    wait_items(200);
+    wait_cycles(150);
+    expect_owed_all(FLIPPED_CLASS, inject[17] ? 0 : 1, {"after the ", name});
+    expect_owed_all(DROP_CLASS, 1, {"after the ", name});
+    pay_owed(FLIPPED_CLASS, 0);
+    pay_owed(DROP_CLASS, 0);
+    wait_quiet(2000);
+    expect_credit_all(FLIPPED_CLASS, 0, {"after the ", name});
+    expect_credit_all(DROP_CLASS, 0, {"after the ", name});
+    write_register(ADDR_ECC_CORRECTED, 32'h0);
+    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
+  endtask
+
+  // Restore against a credit return, in the drop class on even ports and in another class on odd ones
+  task automatic drop_meets_return(int delta);
+    realtime return_time;
+    realtime push_time;
+    int classes [PORT_COUNT];
+    int counts [PORT_COUNT];
+    expect_credit_all(DROP_CLASS, 1, $sformatf("before step %0d", delta));
+    expect_credit_all(SIDE_CLASS, 0, $sformatf("before step %0d", delta));
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    wait_items(200);
+    wait_cycles(20);
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      classes[p] = p % 2 == 0 ? DROP_CLASS : SIDE_CLASS;
+      counts[p] = 1;
+    end
+
+    // Return at the 20th mac_clk edge after the anchor, acceptance about delta cycles after it
+    align_mac_phase();
+    return_time = $realtime + 20 * MAC_PERIOD_NS;
+    fork
+      begin
+        wait_cycles(RETURN_CYCLES + delta);
+        push_time = $realtime;
+        send_data('1, DROP_CLASS);
+      end
+      begin
+        repeat (19) @(posedge mac_clk);
+        pulse_each(classes, counts);
+      end
+    join
+    wait_items(400);
+    if (last_accept_time - push_time > 1.6 * period_ns)
+      model.error($sformatf("descriptor at step %0d accepted %0.2f ns after its offer", delta,
+                            last_accept_time - push_time));
+    for (int p = 0; p < PORT_COUNT; p++)
+      if (model.last_return[p] < return_time - 0.1 || model.last_return[p] > return_time + 0.1)
+        model.error($sformatf("port %0d took the return of step %0d at %t, intended %t", p, delta, model.last_return[p],
+                              return_time));
+
+    // Both credits count: two copies of the drop class on even ports, one of each class on odd ports
+    wait_cycles(60);
+    for (int i = 0; i < 3; i++)
+      send_data('1, DROP_CLASS);
+    for (int i = 0; i < 2; i++)
+      send_data('1, SIDE_CLASS);
+    wait_items(400);
+    wait_cycles(150);
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      expect_value($sformatf("class-%0d copies owed by port %0d at step %0d", DROP_CLASS, p, delta),
+                   model.owed[p][DROP_CLASS].size(), p % 2 == 0 ? 1 : 2);
+      expect_value($sformatf("class-%0d copies owed by port %0d at step %0d", SIDE_CLASS, p, delta),
+                   model.owed[p][SIDE_CLASS].size(), p % 2 == 0 ? 2 : 1);
+    end
+
+    // Pay what is owed and keep one credit of the drop class
+    pay_owed(DROP_CLASS, 1);
+    pay_owed(SIDE_CLASS, 0);
+    wait_quiet(2000);
+  endtask
+
+  // Restore against a grant of the same class: two credits on even ports, one on odd ports
+  task automatic drop_meets_grant(int gap);
+    longint count_before;
+    longint drop_cycle;
+    int classes [PORT_COUNT];
+    int counts [PORT_COUNT];
+    expect_credit_all(DROP_CLASS, 1, $sformatf("before gap %0d", gap));
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      classes[p] = DROP_CLASS;
+      counts[p] = p % 2 == 0 ? 1 : 0;
+    end
+    pulse_each(classes, counts);
+    wait_cycles(30);
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    wait_items(200);
+    wait_cycles(20);
+    count_before = accept_count;
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS, gap);
+    wait_accept(count_before);
+    drop_cycle = last_accept_cycle;
+    wait_items(200);
+    expect_accept_after("descriptor behind it", drop_cycle, gap + 1);
+
+    // One credit is left on even ports and none on odd ports
+    wait_cycles(60);
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS);
+    wait_items(400);
+    wait_cycles(150);
+    for (int p = 0; p < PORT_COUNT; p++)
+      expect_value($sformatf("class-%0d copies owed by port %0d with gap %0d", DROP_CLASS, p, gap),
+                   model.owed[p][DROP_CLASS].size(), p % 2 == 0 ? 1 : 2);
+    pay_owed(DROP_CLASS, 1);
+    wait_quiet(2000);
+  endtask
+
+  // Uncorrectable descriptor A on the write bypass with the port's only credit, then B and N of
+  // its class, accepted older and newer cycles after A. A's restore lets B leave, and N must
+  // wait behind B for a return. At the newer offset whose write lands on the edge after the
+  // restore, only the bypass hold-off keeps N behind B.
+  task automatic restore_before_bypass(int older, int newer);
+    longint count_before;
+    longint drop_cycle;
+    logic [119:0] older_record;
+    logic [119:0] newer_record;
+    logic [119:0] word;
+    int older_slot;
+    int newer_slot;
+    int sent [PORT_COUNT];
+    bit older_left [PORT_COUNT];
+    bit overtaken [PORT_COUNT];
+    bit done;
+    string step;
+    step = $sformatf("at offsets %0d and %0d", older, newer);
+    expect_credit_all(DROP_CLASS, 1, {"before ", step});
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    wait_items(200);
+    wait_cycles(20);
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      sent[p] = 0;
+      older_left[p] = 1'b0;
+      overtaken[p] = 1'b0;
+    end
+    older_slot = -1;
+    newer_slot = -1;
+    done = 1'b0;
+
+    count_before = accept_count;
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS, older - 1);
+    older_record = items[items.size() - 1].record;
+    send_data('1, DROP_CLASS, newer - older - 1);
+    newer_record = items[items.size() - 1].record;
+    fork
+      begin
+        wait_accept(count_before);
+        drop_cycle = last_accept_cycle;
+        for (int p = 0; p < PORT_COUNT; p++)
+          if (!model.owed[p][DROP_CLASS][$].idle)
+            model.error($sformatf("port %0d was not idle for the uncorrectable descriptor %s", p, step));
+        wait_accept(count_before + 1);
+        expect_accept_after("second descriptor", drop_cycle, older);
+        older_slot = model.owed[0][DROP_CLASS][$].slot;
+        wait_accept(count_before + 2);
+        expect_accept_after("third descriptor", drop_cycle, newer);
+        newer_slot = model.owed[0][DROP_CLASS][$].slot;
+
+        // Expect B on the restored credit and N waiting without one
+        wait_cycles(150);
+        for (int p = 0; p < PORT_COUNT; p++) begin
+          expect_value($sformatf("copies sent by port %0d %s", p, step), sent[p], 1);
+          expect_value($sformatf("class-%0d copies owed by port %0d %s", DROP_CLASS, p, step),
+                       model.owed[p][DROP_CLASS].size(), 1);
+        end
+        expect_credit_all(DROP_CLASS, 0, step);
+
+        // Send N with one return and keep one credit for the next step
+        pay_owed(DROP_CLASS, 1);
+        wait_quiet(2000);
+        for (int p = 0; p < PORT_COUNT; p++)
+          expect_value($sformatf("copies sent by port %0d after the return %s", p, step), sent[p], 2);
+        done = 1'b1;
+      end
+
+      // Watch the ports at the falling edge, so that a copy of N that overtakes B is reported
+      // when it is offered, ahead of the scoreboard's check at its transfer
+      while (!done) begin
+        @(negedge clk);
+        for (int p = 0; p < PORT_COUNT; p++) begin
+          word = egr_data[120 * p +: 120];
+          if (egr_valid[p] && word == newer_record && !older_left[p] && !overtaken[p]) begin
+            overtaken[p] = 1'b1;
+            model.error($sformatf("port %0d offered slot %0d ahead of older slot %0d of class %0d %s", p, newer_slot,
+                                  older_slot, DROP_CLASS, step));
+          end
+          if (egr_valid[p] && egr_ready[p]) begin
+            sent[p]++;
+            if (word == older_record)
+              older_left[p] = 1'b1;
+          end
+        end
+      end
+    join
+  endtask
+
+  // Odd ports disabled a few cycles after an uncorrectable descriptor, then enabled again
+  task automatic drop_with_disable(int gap);
+    longint count_before;
+    longint drop_cycle;
+    expect_credit_all(DROP_CLASS, 1, $sformatf("before disable gap %0d", gap));
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    wait_items(200);
+    wait_cycles(20);
+    count_before = accept_count;
+    send_data('1, DROP_CLASS);
+    write_register(ADDR_PORT_ENABLE, 32'h5555_5555);
+    hold_last_item(gap);
+    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
+    wait_accept(count_before);
+    drop_cycle = last_accept_cycle;
+    wait_accept(count_before + 1);
+    expect_accept_after("PORT_ENABLE write", drop_cycle, gap + 1);
+    wait_items(200);
+
+    // Granted or not, the copy leaves the port its one credit
+    wait_cycles(60);
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS);
+    wait_items(400);
+    wait_cycles(150);
+    model.forget_droppable();
+    expect_owed_all(DROP_CLASS, 1, $sformatf("after the disable at gap %0d", gap));
+    pay_owed(DROP_CLASS, 1);
+    wait_quiet(2000);
+    wait_cycles(ECC_COUNT_LAG + 8);
+    check_register(ADDR_ECC_UNCORRECTABLE);
+    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
+  endtask
+
+  // Drop while every port holds a class-0 copy that egr_ready keeps waiting, with egr_ready
+  // rising from 4 to 11 cycles after the uncorrectable descriptor's acceptance
+  task automatic drop_behind_held_copy(int delay);
+    longint count_before;
+    expect_credit_all(DROP_CLASS, 1, $sformatf("before ready delay %0d", delay));
+    for (int p = 0; p < PORT_COUNT; p++)
+      ready_mode[p] = READY_NEVER;
+    send_data('1, 0);
+    wait_items(200);
+    wait_cycles(20);
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    wait_items(200);
+    wait_cycles(20);
+    count_before = accept_count;
+    send_data('1, DROP_CLASS);
+    send_data('1, DROP_CLASS);
+    wait_accept(count_before);
+    wait_cycles(3 + delay);
+    all_ready();
+    wait_items(200);
+    wait_cycles(120);
+    expect_owed_all(0, 0, $sformatf("with ready delay %0d", delay));
+    expect_owed_all(DROP_CLASS, 0, $sformatf("with ready delay %0d", delay));
+    pulse_credits('1, DROP_CLASS, 1);
+    wait_quiet(2000);
+  endtask
+
+  task automatic run_drop();
+    int samples_before;
+    set_capacity_all(16);
+    set_drain(5.0);
+    wait_cycles(100);
+    check_register(ADDR_ID);
+
+    // Take the MAC out of the classes under test and hold every other return
+    starve_all(DROP_CLASS);
+    starve_all(SIDE_CLASS);
+    starve_all(FLIPPED_CLASS);
+    all_hold();
+    wait_cycles(40);
+
+    drop_to_idle_ports();
+    drop_from_store();
+    drop_burst();
+    flipped_class("double flip of bits 117 and 40", 32'h0003_2875);
+    flipped_class("single flip of bit 117", flip_first(117));
+
+    $display("[%t] drop: every port with one class-%0d credit, uncorrectable descriptor accepted from 10 cycles before a return to 6 after",
+             $realtime, DROP_CLASS);
+    pulse_credits('1, DROP_CLASS, 1);
+    wait_cycles(30);
+    for (int delta = -10; delta <= 6; delta++)
+      drop_meets_return(delta);
+
+    $display("[%t] drop: a second class-%0d descriptor accepted 2 to 13 cycles after the uncorrectable one",
+             $realtime, DROP_CLASS);
+    for (int gap = 1; gap <= 12; gap++)
+      drop_meets_grant(gap);
+
+    $display("[%t] drop: one class-%0d credit, an uncorrectable descriptor on the write bypass, and two more of its class 2 to 4 and 4 to 8 cycles after it",
+             $realtime, DROP_CLASS);
+    for (int older = 2; older <= 4; older++)
+      for (int newer = older + 2; newer <= 8; newer++)
+        restore_before_bypass(older, newer);
+
+    $display("[%t] drop: odd ports disabled 2 to 10 cycles after an uncorrectable descriptor", $realtime);
+    for (int gap = 1; gap <= 9; gap++)
+      drop_with_disable(gap);
+    model.forget_droppable();
+
+    $display("[%t] drop: every port holds a class-0 copy, egr_ready rises 4 to 11 cycles after an uncorrectable descriptor",
+             $realtime);
+    for (int delay = 0; delay < 8; delay++)
+      drop_behind_held_copy(delay);
+
+    // Idle-port latency after the drops, which must have freed their output queue entries
+    $display("[%t] drop: one all-port descriptor of each of classes 0 to 3 into the idle block", $realtime);
+    wait_cycles(60);
+    samples_before = model.idle_samples;
+    for (int c = 0; c < 4; c++) begin
+      send_data('1, c);
+      wait_quiet(500);
+      wait_cycles(40);
+    end
+    if (model.idle_samples - samples_before < 4 * PORT_COUNT)
+      model.error($sformatf("%0d idle-port samples after the drops, expected %0d", model.idle_samples - samples_before,
+                            4 * PORT_COUNT));
+  endtask
+
+  // Uncorrectable copy in flight at a reset of one domain. After the reset the MAC states
+  // some credits, and exactly that many copies of the class may leave.
+  task automatic drop_across_reset(bit mac, int offset, int credits);
+    longint count_before;
+    string reset_name;
+    reset_name = mac ? "MAC" : "core";
+    $display("[%t] %s: uncorrectable descriptor, %s reset %0d cycles after its acceptance, then %0d class-%0d credits",
+             $realtime, test_name, reset_name, offset, credits, DROP_CLASS);
+    pulse_credits('1, DROP_CLASS, 1);
+    wait_cycles(40);
+    expect_credit_all(DROP_CLASS, 1, "before the uncorrectable descriptor");
+    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
+    wait_items(200);
+    wait_cycles(20);
+    count_before = accept_count;
+    send_data('1, DROP_CLASS);
+    wait_accept(count_before);
+    repeat (offset) @(negedge clk);
+    if (mac)
+      mac_reset(4, 1'b0);
+    else begin
+      #(period_ns * 0.2);
+      rst_n = 1'b0;
+      $display("[%t] %s: rst_n low for 6 cycles", $realtime, test_name);
+      repeat (6) @(negedge clk);
+      #(period_ns * 0.2);
+      rst_n = 1'b1;
+    end
+
+    // Credit window, then the MAC states its space
+    wait_cycles(40);
+    pulse_credits('1, DROP_CLASS, credits);
+    wait_cycles(30);
+    for (int i = 0; i <= credits; i++)
+      send_data('1, DROP_CLASS);
+    wait_items(400);
+    wait_cycles(150);
+    expect_owed_all(DROP_CLASS, 1, $sformatf("after %0d credits", credits));
+    wait_cycles(ECC_COUNT_LAG);
+    check_register(ADDR_ECC_UNCORRECTABLE);
+    expect_value($sformatf("uncorrectable copies counted across the %s reset", reset_name), model.ecc_uncorrectable,
+                 mac ? PORT_COUNT : 0);
+    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
+    pay_owed(DROP_CLASS, 0);
+    wait_quiet(2000);
+    expect_credit_all(DROP_CLASS, 0, $sformatf("after the %s reset", reset_name));
+  endtask
+
+  task automatic drops_across_resets(bit mac);
+    int offsets [8];
+    offsets = mac ? '{0, 1, 2, 3, 4, 5, 6, 8} : '{1, 2, 3, 4, 5, 6, 7, 9};
+    all_eager();
+    starve_all(DROP_CLASS);
+    all_hold();
+    foreach (offsets[i])
+      drop_across_reset(mac, offsets[i], 1 + i % 2);
+    all_eager();
+  endtask
+
   // Registers and configuration packets
   task automatic run_registers();
     int held;
@@ -2001,6 +2604,7 @@
       "reset_core": run_reset_core();
       "reset_mac": run_reset_mac();
       "ecc": run_ecc();
+      "drop": run_drop();
       "registers": run_registers();
       "backpressure": run_backpressure();
       "protocol": run_protocol();
