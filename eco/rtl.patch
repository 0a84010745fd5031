diff -ruN a/rtl/mca_config.sv b/rtl/mca_config.sv
--- a/rtl/mca_config.sv
+++ b/rtl/mca_config.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] ADDRESS_LIVE_SLOTS = 8'h18;
   localparam logic [7:0] ADDRESS_NEXT_SLOT = 8'h1C;
 
-  localparam logic [31:0] IDENTIFIER = 32'h4D43_4101;
+  localparam logic [31:0] IDENTIFIER = 32'h4D43_4111;
 
   logic        packet;
   logic        write;
diff -ruN a/rtl/mca_credit_fifo.sv b/rtl/mca_credit_fifo.sv
--- a/rtl/mca_credit_fifo.sv
+++ b/rtl/mca_credit_fifo.sv
@@ -8,6 +8,8 @@
   input  logic [6:0] write_data,
   input  logic       clk,
   input  logic       reset,
+  input  logic       restore,
+  input  logic [2:0] restore_class,
   output logic       return_valid,
   output logic [2:0] return_class,
   output logic [3:0] return_count
@@ -67,25 +69,30 @@
     .sync_out (write_seen)
   );
 
-  // Read one entry a cycle into the return register
+  // Read one entry a cycle into the return register. A restored credit of one takes the
+  // register first, and the entry waits a cycle.
   logic [1:0] read_pointer;
   logic       filled;
+  logic       take_entry;
 
   assign filled = write_seen != read_pointer;
+  assign take_entry = filled & ~restore;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       read_pointer <= '0;
       return_valid <= 1'b0;
     end else begin
-      return_valid <= filled;
-      if (filled)
+      return_valid <= filled | restore;
+      if (take_entry)
         read_pointer <= gray_next(read_pointer);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (filled)
+    if (restore)
+      {return_class, return_count} <= {restore_class, 4'd1};
+    else if (filled)
       {return_class, return_count} <= entry[gray_index(read_pointer)];
   end
 
diff -ruN a/rtl/mca_out_queue.sv b/rtl/mca_out_queue.sv
--- a/rtl/mca_out_queue.sv
+++ b/rtl/mca_out_queue.sv
@@ -7,6 +7,7 @@
   input  logic                   reset,
   input  logic                   scan_en,
   input  logic                   reserve,
+  input  logic                   drop,
   input  logic                   push,
   input  logic [RECORD_BITS-1:0] push_record,
   input  logic                   egr_ready,
@@ -22,16 +23,15 @@
 
   assign pop = head_valid & egr_ready;
 
-  // Count entries reserved by grants and bypasses, reads in flight included
+  // Count entries reserved by grants and bypasses, reads in flight included. A dropped
+  // copy gives its entry back, possibly in the cycle of a pop.
   logic [1:0] reserved;
 
   always_ff @(posedge clk) begin
     if (reset)
       reserved <= '0;
-    else if (reserve && !pop)
-      reserved <= reserved + 1'b1;
-    else if (pop && !reserve)
-      reserved <= reserved - 1'b1;
+    else
+      reserved <= reserved + 2'(reserve) - 2'(pop) - 2'(drop);
   end
 
   assign free = ~reserved[1];
@@ -95,6 +95,8 @@
         assert (free);
       if (push)
         assert (!(head_valid && tail_valid && !pop));
+      if (drop)
+        assert (!push && reserved != '0);
     end
   end
 
diff -ruN a/rtl/mca_read_path.sv b/rtl/mca_read_path.sv
--- a/rtl/mca_read_path.sv
+++ b/rtl/mca_read_path.sv
@@ -3,18 +3,24 @@
 module mca_read_path
   import mca_pkg::*;
 (
-  input  logic                       clk,
-  input  logic                       reset,
-  input  logic                       scan_en,
-  input  logic [PORTS_PER_SLICE-1:0] grant,
-  input  logic [PORTS_PER_SLICE-1:0] bypass,
-  input  logic [CODE_BITS-1:0]       store_read_data,
-  input  logic [CODE_BITS-1:0]       write_code,
-  output logic                       correct_valid,
-  output logic [PORTS_PER_SLICE-1:0] correct_mask,
-  output logic [RECORD_BITS-1:0]     correct_record,
-  output logic [2:0]                 ecc_corrected,
-  output logic [2:0]                 ecc_uncorrectable
+  input  logic                               clk,
+  input  logic                               reset,
+  input  logic                               credit_reset,
+  input  logic                               scan_en,
+  input  logic [PORTS_PER_SLICE-1:0]         grant,
+  input  logic [PORTS_PER_SLICE-1:0]         bypass,
+  input  logic [PORTS_PER_SLICE-1:0][2:0]    pick_class,
+  input  logic [2:0]                         write_class,
+  input  logic [CODE_BITS-1:0]               store_read_data,
+  input  logic [CODE_BITS-1:0]               write_code,
+  output logic                               correct_valid,
+  output logic [PORTS_PER_SLICE-1:0]         correct_mask,
+  output logic [RECORD_BITS-1:0]             correct_record,
+  output logic [PORTS_PER_SLICE-1:0]         drop,
+  output logic [PORTS_PER_SLICE-1:0]         restore,
+  output logic [2:0]                         restore_class,
+  output logic [2:0]                         ecc_corrected,
+  output logic [2:0]                         ecc_uncorrectable
 );
 
   // Note a read granted or a write bypassed at this edge
@@ -34,6 +40,14 @@
     end
   end
 
+  // Note every port's pick class at the access, since the search may load a new pick at
+  // the grant
+  logic [PORTS_PER_SLICE-1:0][2:0] launch_class;
+
+  always_ff @(posedge clk) begin
+    launch_class <= pick_class;
+  end
+
   // Load the read data from the store or from the write
   logic                       read_clock;
   logic                       read_valid;
@@ -65,6 +79,35 @@
     end
   end
 
+  // Take the class that the access charged: the write's for a bypass, which still holds
+  // its codeword in this cycle, else the granted port's pick class
+  logic [2:0] access_class;
+  logic [2:0] read_class;
+  logic       read_live;
+
+  always_comb begin
+    access_class = '0;
+    for (int p = 0; p < PORTS_PER_SLICE; p++)
+      if (launch_mask[p])
+        access_class = access_class | launch_class[p];
+    if (launch_bypass)
+      access_class = write_class;
+  end
+
+  always_ff @(posedge clk) begin
+    read_class <= access_class;
+  end
+
+  // Cancel the restore of an access that meets a credit reset, because the counters are
+  // restated after either reset. A credit reset lasts several cycles, so an access in its
+  // first cycle, whose charge the reset clears, still meets it here.
+  always_ff @(posedge clk) begin
+    if (credit_reset)
+      read_live <= 1'b0;
+    else
+      read_live <= launch_valid;
+  end
+
   // Check and correct the codeword
   logic [RECORD_BITS-1:0] decoded_record;
   logic                   decoded_corrected;
@@ -92,17 +135,40 @@
     correct_record <= decoded_record;
   end
 
+  // Pass the copy on, or drop it when the codeword is uncorrectable
+  logic correct_drop;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       correct_valid <= 1'b0;
+      correct_drop <= 1'b0;
       correct_mask <= '0;
     end else begin
-      correct_valid <= read_valid;
+      correct_valid <= read_valid & ~decoded_uncorrectable;
+      correct_drop <= read_valid & decoded_uncorrectable;
       correct_mask <= read_mask;
     end
   end
 
-  // Count the copies that pass with an error
+  assign drop = correct_mask & {PORTS_PER_SLICE{correct_drop}};
+
+  // Give the credit of each dropped copy back to its class
+  logic restore_live;
+
+  always_ff @(posedge clk) begin
+    restore_class <= read_class;
+  end
+
+  always_ff @(posedge clk) begin
+    if (credit_reset)
+      restore_live <= 1'b0;
+    else
+      restore_live <= read_live & decoded_uncorrectable;
+  end
+
+  assign restore = correct_mask & {PORTS_PER_SLICE{restore_live}};
+
+  // Count the copies that pass with a corrected error or are dropped
   logic [2:0] copies;
 
   always_comb begin
diff -ruN a/rtl/mca_slice.sv b/rtl/mca_slice.sv
--- a/rtl/mca_slice.sv
+++ b/rtl/mca_slice.sv
@@ -203,19 +203,24 @@
   logic                                                     correct_valid;
   logic [PORTS_PER_SLICE-1:0]                               correct_mask;
   logic [RECORD_BITS-1:0]                                   correct_record;
+  logic [PORTS_PER_SLICE-1:0]                               drop;
+  logic [PORTS_PER_SLICE-1:0]                               restore;
+  logic [2:0]                                               restore_class;
 
   for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : port
     mca_credit_fifo u_credit_fifo (
-      .mac_clk      (mac_clk),
-      .mac_reset    (crossing_reset),
-      .scan_en      (scan_en),
-      .write        (return_input_valid[p] & window_open),
-      .write_data   (return_input_data[7*p +: 7]),
-      .clk          (clk),
-      .reset        (credit_reset),
-      .return_valid (return_valid[p]),
-      .return_class (return_class[p]),
-      .return_count (return_count[p])
+      .mac_clk       (mac_clk),
+      .mac_reset     (crossing_reset),
+      .scan_en       (scan_en),
+      .write         (return_input_valid[p] & window_open),
+      .write_data    (return_input_data[7*p +: 7]),
+      .clk           (clk),
+      .reset         (credit_reset),
+      .restore       (restore[p]),
+      .restore_class (restore_class),
+      .return_valid  (return_valid[p]),
+      .return_class  (return_class[p]),
+      .return_count  (return_count[p])
     );
 
     mca_credit u_credit (
@@ -261,6 +266,7 @@
       .reset       (core_reset),
       .scan_en     (scan_en),
       .reserve     (grant[p] | bypass[p]),
+      .drop        (drop[p]),
       .push        (correct_valid & correct_mask[p]),
       .push_record (correct_record),
       .egr_ready   (egr_ready[p]),
@@ -314,14 +320,20 @@
   mca_read_path u_read_path (
     .clk               (clk),
     .reset             (core_reset),
+    .credit_reset      (credit_reset),
     .scan_en           (scan_en),
     .grant             (grant),
     .bypass            (bypass),
+    .pick_class        (pick_class),
+    .write_class       (in_class),
     .store_read_data   (store_read_data),
     .write_code        (in_code),
     .correct_valid     (correct_valid),
     .correct_mask      (correct_mask),
     .correct_record    (correct_record),
+    .drop              (drop),
+    .restore           (restore),
+    .restore_class     (restore_class),
     .ecc_corrected     (ecc_corrected),
     .ecc_uncorrectable (ecc_uncorrectable)
   );
