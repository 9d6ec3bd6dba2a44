--- a/rtl/ebro_lane_buffer.sv
+++ b/rtl/ebro_lane_buffer.sv
@@ -140,7 +140,7 @@
   // flip until its arrival cycle, so the open entries always suffice.
   logic [ENTRIES-1:0]                       entry_valid;
   logic [SOURCES-1:0][SHARE-1:0][SHARE-1:0] open_entry;
-  logic [SOURCES-1:0][2:0]                  open_count;
+  logic [SOURCES-1:0][CREDIT_BITS-1:0]      open_count;
   logic [ENTRIES-1:0]                       load;
   logic [ENTRIES-1:0]                       insert;
   entry_t [ENTRIES-1:0]                     load_entry;
@@ -157,7 +157,7 @@
       open_count[s] = '0;
       for (int n = 0; n < SHARE; n++) begin
         open_entry[s][n] = open & (~open + SHARE'(1));
-        open_count[s]    = open_count[s] + 3'(!entry_valid[SHARE * s + n]);
+        open_count[s]    = open_count[s] + CREDIT_BITS'(!entry_valid[SHARE * s + n]);
         open             = open & ~open_entry[s][n];
       end
     end
@@ -180,7 +180,7 @@
         end
         if (!request_valid[s][i])
           grant = '0;
-        if (request_valid[s][i] && ahead >= open_count[s])
+        if (request_valid[s][i] && CREDIT_BITS'(ahead) >= open_count[s])
           share_overflow[s] = 1'b1;
         for (int e = 0; e < SHARE; e++) begin
           load[SHARE * s + e]       = load[SHARE * s + e] | grant[e];
@@ -380,6 +380,10 @@
   // The credits freed in a cycle, with the lane's race discards of that cycle,
   // are registered here, and the lane sends them on without another stage.
   logic [SOURCES-1:0][3:0]     free_count;
+  logic [SOURCES-1:0][3:0]     credit_total;
+  logic [SOURCES-1:0][2:0]     credit_send;
+  logic [SOURCES-1:0]          pending_next;
+  logic [SOURCES-1:0]          pending;
 
   always_comb begin
     for (int s = 0; s < SOURCES; s++) begin
@@ -397,12 +401,26 @@
       late_count = late_count + 4'(arrival_discard[k]);
   end
 
+  // A field carries at most seven credits, and the rest wait for the next
+  // cycle. A source holds at most a share of credits toward this lane, so
+  // no more than one is ever left over and one bit keeps it.
+  always_comb begin
+    for (int s = 0; s < SOURCES; s++) begin
+      credit_total[s] = free_count[s] + 4'(pending[s]);
+      credit_send[s]  = (credit_total[s] > 4'(CREDIT_MAX)) ? 3'(CREDIT_MAX) : 3'(credit_total[s]);
+      pending_next[s] = 1'(credit_total[s] - 4'(credit_send[s]));
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       credit_free <= '0;
-    else
+      pending     <= '0;
+    end else begin
       for (int s = 0; s < SOURCES; s++)
-        credit_free[3 * s +: 3] <= 3'(free_count[s]);
+        credit_free[3 * s +: 3] <= credit_send[s];
+      pending <= pending_next;
+    end
   end
 
   // ==========================================================================
@@ -478,7 +496,7 @@
 
   // Two entries of one bit cancel. Of the queued entries of a bit only the
   // highest is kept, and only when their number is odd, so the mask is an
-  // OR of one-hot columns rather than an XOR over sixteen entries. Every
+  // OR of one-hot columns rather than an XOR over the whole queue. Every
   // entry of a word leaves in the same cycle, so this is found over the
   // whole queue in the read cycle and registered with the leaving entries.
   always_comb begin : dedupe
@@ -581,7 +599,16 @@
   // ---- queue ---------------------------------------------------------------
   for (genvar s = 0; s < SOURCES; s++) begin : g_source_check
     a_credit_sum : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
-      free_count[s] <= 4'(SHARE));
+      5'(free_count[s]) + 5'(pending[s]) <= 5'(SHARE));
+
+    // ---- credits held or owed for the source -------------------------------
+    a_credit_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+      $countones(entry_valid[SHARE * s +: SHARE] & ~leave[SHARE * s +: SHARE]) + int'(free_count[s])
+      + int'(pending[s]) <= SHARE);
+
+    // ---- every credit owed is sent or kept ---------------------------------
+    a_credit_spread : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+      4'(credit_send[s]) + 4'(pending_next[s]) == credit_total[s]);
   end
 
   a_share_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
--- a/rtl/ebro_lane_commit.sv
+++ b/rtl/ebro_lane_commit.sv
@@ -488,7 +488,7 @@
   logic                  chase_flagged;
   logic [5:0]            chase_age;
   logic                  table_free;
-  logic [3:0][2:0]       credit;
+  logic [3:0][CREDIT_BITS-1:0] credit;
 
   // ---- claimants -----------------------------------------------------------
   logic [CLAIMANTS-1:0][4:0]                 claimant_chunk;
@@ -574,13 +574,13 @@
   // ---- credits -------------------------------------------------------------
   always_ff @(posedge clk) begin
     for (int dest = 0; dest < 4; dest++) begin
-      automatic logic [2:0] used = '0;
+      automatic logic [CREDIT_BITS-1:0] used = '0;
       for (int j = 0; j < CLAIMANTS; j++) begin
         if (commit[j])
-          used = used + claim_credit[j][dest];
+          used = used + CREDIT_BITS'(claim_credit[j][dest]);
       end
       if (!rst_n)
-        credit[dest] <= 3'(QUEUE_SHARE);
+        credit[dest] <= CREDIT_BITS'(QUEUE_SHARE);
       else
         credit[dest] <= credit[dest] - used + credit_return[3*dest +: 3];
     end
@@ -846,7 +846,7 @@
 
   for (genvar dest = 0; dest < 4; dest++) begin : g_credit
     a_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
-      credit[dest] <= 3'(QUEUE_SHARE));
+      credit[dest] <= CREDIT_BITS'(QUEUE_SHARE));
   end
 
   for (genvar j = 0; j < CLAIMANTS; j++) begin : g_clear
--- a/rtl/ebro_pkg.sv
+++ b/rtl/ebro_pkg.sv
@@ -19,9 +19,11 @@
   localparam int CHASE_LIMIT   = 40;
 
   // ---- flip queue ---------------------------------------------------------
-  localparam int QUEUE_SHARE   = 4;
+  localparam int QUEUE_SHARE   = 8;
   localparam int QUEUE_DEPTH   = 4 * QUEUE_SHARE;
   localparam int LOCAL_FLIPS   = 4;
+  localparam int CREDIT_BITS   = $clog2(QUEUE_SHARE + 1);
+  localparam int CREDIT_MAX    = 7;
 
   // ---- record {chunk, row, position} --------------------------------------
   localparam int RECORD_BITS   = 16;
