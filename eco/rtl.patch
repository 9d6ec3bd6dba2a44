--- a/rtl/ebro_lane_buffer.sv
+++ b/rtl/ebro_lane_buffer.sv
@@ -138,9 +138,12 @@
   // requests ahead of it. Late flips are given an entry too and leave it
   // open, so the grants do not wait for the late check. Credits cover every
   // flip until its arrival cycle, so the open entries always suffice.
+  // An entry loads when fewer open entries lie below it than the share has
+  // requests, which keeps the grants out of the entry clock gate enables.
   logic [ENTRIES-1:0]                       entry_valid;
-  logic [SOURCES-1:0][SHARE-1:0][SHARE-1:0] open_entry;
-  logic [SOURCES-1:0][2:0]                  open_count;
+  logic [SOURCES-1:0][SHARE-1:0][2:0]       open_below;
+  logic [SOURCES-1:0][CREDIT_BITS-1:0]      open_count;
+  logic [SOURCES-1:0][2:0]                  request_count;
   logic [ENTRIES-1:0]                       load;
   logic [ENTRIES-1:0]                       insert;
   entry_t [ENTRIES-1:0]                     load_entry;
@@ -149,20 +152,24 @@
   logic [SOURCES-1:0]                       share_overflow;
 
   always_comb begin : allocate
-    logic [SHARE-1:0] open;
     logic [SHARE-1:0] grant;
     logic [2:0]       ahead;
     for (int s = 0; s < SOURCES; s++) begin
-      open          = ~entry_valid[SHARE * s +: SHARE];
       open_count[s] = '0;
       for (int n = 0; n < SHARE; n++) begin
-        open_entry[s][n] = open & (~open + SHARE'(1));
-        open_count[s]    = open_count[s] + 3'(!entry_valid[SHARE * s + n]);
-        open             = open & ~open_entry[s][n];
+        open_below[s][n] = '0;
+        for (int m = 0; m < n; m++)
+          open_below[s][n] = open_below[s][n] + 3'(!entry_valid[SHARE * s + m]);
+        open_count[s] = open_count[s] + CREDIT_BITS'(!entry_valid[SHARE * s + n]);
       end
+
+      request_count[s] = '0;
+      for (int i = 0; i < REQUESTS; i++)
+        request_count[s] = request_count[s] + 3'(request_valid[s][i]);
+      for (int n = 0; n < SHARE; n++)
+        load[SHARE * s + n] = !entry_valid[SHARE * s + n] && open_below[s][n] < request_count[s];
     end
 
-    load           = '0;
     insert         = '0;
     load_entry     = '0;
     load_age       = '0;
@@ -173,17 +180,11 @@
         ahead = '0;
         for (int j = 0; j < i; j++)
           ahead = ahead + 3'(request_valid[s][j]);
-        grant = '0;
-        for (int n = 0; n < SHARE; n++) begin
-          if (ahead == 3'(n))
-            grant = open_entry[s][n];
-        end
-        if (!request_valid[s][i])
-          grant = '0;
-        if (request_valid[s][i] && ahead >= open_count[s])
+        for (int e = 0; e < SHARE; e++)
+          grant[e] = request_valid[s][i] && !entry_valid[SHARE * s + e] && open_below[s][e] == ahead;
+        if (request_valid[s][i] && CREDIT_BITS'(ahead) >= open_count[s])
           share_overflow[s] = 1'b1;
         for (int e = 0; e < SHARE; e++) begin
-          load[SHARE * s + e]       = load[SHARE * s + e] | grant[e];
           insert[SHARE * s + e]     = insert[SHARE * s + e] | (grant[e] & arrival_accept[request_input[s][i]]);
           load_entry[SHARE * s + e] = load_entry[SHARE * s + e]
                                     | ({$bits(entry_t){grant[e]}} & arrival_entry[request_input[s][i]]);
@@ -234,10 +235,8 @@
     end
   end
 
-  // An entry wins its half when no other candidate of that half has an
-  // older chunk, or the same chunk and a lower index. The pairwise compare
-  // keeps the pick shallow.
-  logic [ENTRIES-1:0][ENTRIES-1:0] ahead_of;
+  // The pick grows with the square of the entries of a share rather than of
+  // the queue.
   logic [ENTRIES-1:0]          winner;
   logic [1:0]                  found;
   logic [1:0][6:0]             pick_word;
@@ -245,48 +244,19 @@
   logic [ENTRIES-1:0]          take;
   logic [1:0]                  rmw_start;
 
-  always_comb begin
-    for (int e = 0; e < ENTRIES; e++) begin
-      for (int f = 0; f < ENTRIES; f++) begin
-        if (e < f)
-          ahead_of[e][f] = entry_age[e] <= entry_age[f];
-        else if (e > f)
-          ahead_of[e][f] = entry_age[e] < entry_age[f];
-        else
-          ahead_of[e][f] = 1'b1;
-      end
-    end
-
-    for (int e = 0; e < ENTRIES; e++) begin
-      winner[e] = candidate[e];
-      for (int f = 0; f < ENTRIES; f++) begin
-        if (f != e && candidate[f] && entry_half[f] == entry_half[e] && !ahead_of[e][f])
-          winner[e] = 1'b0;
-      end
-    end
-
-    found     = '0;
-    pick_word = '0;
-    pick_age  = '0;
-    for (int e = 0; e < ENTRIES; e++) begin
-      found[entry_half[e]]     = found[entry_half[e]] | winner[e];
-      pick_word[entry_half[e]] = pick_word[entry_half[e]] | ({7{winner[e]}} & entry_word[e]);
-      pick_age[entry_half[e]]  = pick_age[entry_half[e]] | ({4{winner[e]}} & entry_age[e]);
-    end
+  ebro_lane_pick u_pick (
+    .candidate  (candidate),
+    .entry_half (entry_half),
+    .entry_age  (entry_age),
+    .entry_word (entry_word),
+    .winner     (winner),
+    .found      (found),
+    .pick_word  (pick_word),
+    .pick_age   (pick_age),
+    .take       (take)
+  );
 
-    // An entry is taken with a winner of its word, that is of its half, age
-    // and row. This pairwise match is shallower than a compare against the
-    // picked word.
-    for (int e = 0; e < ENTRIES; e++) begin
-      take[e] = 1'b0;
-      for (int f = 0; f < ENTRIES; f++)
-        take[e] = take[e] | (winner[f] && entry_half[f] == entry_half[e] && entry_age[f] == entry_age[e]
-                             && entry[f].row == entry[e].row);
-      take[e] = take[e] && candidate[e];
-    end
-
-    rmw_start = own_valid ? 2'b00 : found;
-  end
+  assign rmw_start = own_valid ? 2'b00 : found;
 
   // ==========================================================================
   // Queue update
@@ -380,6 +350,10 @@
   // The credits freed in a cycle, with the lane's race discards of that cycle,
   // are registered here, and the lane sends them on without another stage.
   logic [SOURCES-1:0][3:0]     free_count;
+  logic [SOURCES-1:0][3:0]     credit_total;
+  logic [SOURCES-1:0][2:0]     credit_send;
+  logic [SOURCES-1:0]          pending_next;
+  logic [SOURCES-1:0]          pending;
 
   always_comb begin
     for (int s = 0; s < SOURCES; s++) begin
@@ -397,12 +371,32 @@
       late_count = late_count + 4'(arrival_discard[k]);
   end
 
+  // A field carries at most seven credits, and the rest wait for the next
+  // cycle. A source holds at most a share of credits toward this lane, so
+  // no more than one is ever left over and one bit keeps it.
+  always_comb begin
+    for (int s = 0; s < SOURCES; s++) begin
+      credit_total[s] = 4'(race_credit[3 * s +: 3]) + 4'(pending[s]);
+      for (int i = 0; i < 2; i++)
+        credit_total[s] = credit_total[s] + 4'(arrival_discard[2 * s + i]);
+      for (int j = 0; j < LOCAL_FLIPS; j++)
+        credit_total[s] = credit_total[s] + 4'(arrival_discard[8 + j] && (lane_id == 2'(s)));
+      for (int e = 0; e < SHARE; e++)
+        credit_total[s] = credit_total[s] + 4'(leave[SHARE * s + e]);
+      credit_send[s]  = credit_total[s][3] ? 3'(CREDIT_MAX) : credit_total[s][2:0];
+      pending_next[s] = credit_total[s][3] && !credit_total[s][0];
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
@@ -470,17 +464,27 @@
   // Entries that left in the read cycle keep their fields one cycle longer,
   // because a freed entry is refilled at the end of a cycle at the earliest.
   // The merge therefore runs beside the register file access.
-  logic [ENTRIES-1:0]          keep_queued;
   logic [ENTRIES-1:0]          keep;
   logic [127:0]                flip_mask;
   logic                        merge_enable;
   logic                        merge_clk;
 
-  // Two entries of one bit cancel. Of the queued entries of a bit only the
-  // highest is kept, and only when their number is odd, so the mask is an
-  // OR of one-hot columns rather than an XOR over sixteen entries. Every
-  // entry of a word leaves in the same cycle, so this is found over the
-  // whole queue in the read cycle and registered with the leaving entries.
+  // Two entries of one bit cancel, so a bit of the mask is the XOR of the
+  // leaving entries that hold its column. Every entry of a word leaves in
+  // the same cycle, so no entry of another word can cancel one that leaves.
+  // The leaving entries are registered, and the mask is formed beside the
+  // register file read, in groups of MASK_GROUP entries: within a group only
+  // the highest leaving entry of a column is kept, and only when the group
+  // has an odd number of them, so the group's mask is an OR of one-hot
+  // columns, and the groups' masks are XORed.
+  localparam int MASK_GROUP  = 4;
+  localparam int MASK_GROUPS = ENTRIES / MASK_GROUP;
+
+  always_ff @(posedge clk)
+    keep <= leave;
+
+  logic [ENTRIES-1:0]          keep_odd;
+
   always_comb begin : dedupe
     logic same;
     logic later;
@@ -488,25 +492,40 @@
     for (int e = 0; e < ENTRIES; e++) begin
       later  = 1'b0;
       parity = 1'b0;
-      for (int f = 0; f < ENTRIES; f++) begin
-        same = entry_valid[f] && entry_age[f] == entry_age[e] && entry[f].row == entry[e].row
-            && entry[f].column == entry[e].column;
+      for (int f = (e / MASK_GROUP) * MASK_GROUP; f < (e / MASK_GROUP + 1) * MASK_GROUP; f++) begin
+        same = keep[f] && entry[f].column == entry[e].column;
         if (f > e)
           later = later | same;
         if (f < e)
           parity = parity ^ same;
       end
-      keep_queued[e] = !later && !parity;
+      keep_odd[e] = keep[e] && !later && !parity;
     end
   end
 
-  always_ff @(posedge clk)
-    keep <= leave & keep_queued;
+  // Each column is decoded in two parts, so that a bit of a group's mask is
+  // an OR of products of two one-hot parts.
+  logic [ENTRIES-1:0][7:0]            column_high;
+  logic [ENTRIES-1:0][15:0]           column_low;
+  logic [MASK_GROUPS-1:0][127:0]      group_mask;
 
   always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      column_high[e] = {7'd0, keep_odd[e]} << entry[e].column[6:4];
+      column_low[e]  = 16'd1 << entry[e].column[3:0];
+    end
+
+    group_mask = '0;
+    for (int g = 0; g < MASK_GROUPS; g++) begin
+      for (int b = 0; b < 128; b++) begin
+        for (int e = g * MASK_GROUP; e < (g + 1) * MASK_GROUP; e++)
+          group_mask[g][b] = group_mask[g][b] | (column_high[e][b / 16] & column_low[e][b % 16]);
+      end
+    end
+
     flip_mask = '0;
-    for (int e = 0; e < ENTRIES; e++)
-      flip_mask = flip_mask | (keep[e] ? 128'd1 << entry[e].column : 128'd0);
+    for (int g = 0; g < MASK_GROUPS; g++)
+      flip_mask = flip_mask ^ group_mask[g];
   end
 
   assign merge_enable = own_q1 || (|rmw_q1);
@@ -581,7 +600,16 @@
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
@@ -520,19 +520,23 @@
   end
 
   // ---- fit of every combination -------------------------------------------
-  logic [COMBOS-1:0] credit_fits;
+  // Credits of every set of claimants, shared by the fit checks and the
+  // credit update
+  logic [(1 << CLAIMANTS)-1:0][3:0][3:0] set_credit;
+  logic [COMBOS-1:0]                     credit_fits;
 
   always_comb begin
+    set_credit[0] = '0;
+    for (int j = 0; j < CLAIMANTS; j++)
+      for (int m = 0; m < (1 << j); m++)
+        for (int dest = 0; dest < 4; dest++)
+          set_credit[(1 << j) + m][dest] = set_credit[m][dest] + 4'(claim_credit[j][dest]);
+
     for (int j = 0; j < CLAIMANTS; j++) begin
       for (int m = 0; m < (1 << j); m++) begin
         automatic logic fits = claim_shape[(1 << j) - 1 + m];
         for (int dest = 0; dest < 4; dest++) begin
-          automatic logic [3:0] credits = 4'(claim_credit[j][dest]);
-          for (int i = 0; i < j; i++) begin
-            if (m[i])
-              credits = credits + 4'(claim_credit[i][dest]);
-          end
-          if (credits > 4'(credit[dest]))
+          if (set_credit[(1 << j) + m][dest] > 4'(credit[dest]))
             fits = 1'b0;
         end
         credit_fits[(1 << j) - 1 + m] = fits;
@@ -572,17 +576,15 @@
   assign chase_cycles = commit[0] ? chase_age : 6'd0;
 
   // ---- credits -------------------------------------------------------------
+  // The credits used are those of the set that commits, selected rather than
+  // added up, because the last commit is late.
   always_ff @(posedge clk) begin
     for (int dest = 0; dest < 4; dest++) begin
-      automatic logic [2:0] used = '0;
-      for (int j = 0; j < CLAIMANTS; j++) begin
-        if (commit[j])
-          used = used + claim_credit[j][dest];
-      end
       if (!rst_n)
-        credit[dest] <= 3'(QUEUE_SHARE);
+        credit[dest] <= CREDIT_BITS'(QUEUE_SHARE);
       else
-        credit[dest] <= credit[dest] - used + credit_return[3*dest +: 3];
+        credit[dest] <= credit[dest] + CREDIT_BITS'(credit_return[3*dest +: 3])
+                      - CREDIT_BITS'(set_credit[commit][dest]);
     end
   end
 
@@ -846,7 +848,7 @@
 
   for (genvar dest = 0; dest < 4; dest++) begin : g_credit
     a_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
-      credit[dest] <= 3'(QUEUE_SHARE));
+      credit[dest] <= CREDIT_BITS'(QUEUE_SHARE));
   end
 
   for (genvar j = 0; j < CLAIMANTS; j++) begin : g_clear
--- a/rtl/ebro_lane_pick.sv
+++ b/rtl/ebro_lane_pick.sv
@@ -0,0 +1,150 @@
+// ============================================================================
+// ebro_lane_pick.sv : flip queue pick and take in two levels
+// ============================================================================
+
+module ebro_lane_pick
+  import ebro_pkg::*;
+#(
+  localparam int ENTRIES  = QUEUE_DEPTH,
+  localparam int SHARE    = QUEUE_SHARE,
+  localparam int SOURCES  = 4,
+  localparam int AGES     = 16
+) (
+  input  logic [ENTRIES-1:0]              candidate,
+  input  logic [ENTRIES-1:0]              entry_half,
+  input  logic [ENTRIES-1:0][3:0]         entry_age,
+  input  logic [ENTRIES-1:0][6:0]         entry_word,
+  output logic [ENTRIES-1:0]              winner,
+  output logic [1:0]                      found,
+  output logic [1:0][6:0]                 pick_word,
+  output logic [1:0][3:0]                 pick_age,
+  output logic [ENTRIES-1:0]              take
+);
+
+  // Within each source's share an entry wins its half when no other
+  // candidate of that half in the share has an older chunk, or the same
+  // chunk and a lower index. Of the share winners of a half the oldest wins,
+  // ties to the lower share. Shares hold consecutive entries, so this is the
+  // oldest candidate of the half with ties to the lower entry, as one pick
+  // over the whole queue would give.
+  logic [ENTRIES-1:0]                   share_winner;
+  logic [ENTRIES-1:0]                   share_tie;
+  logic [SOURCES-1:0][1:0]              share_found;
+  logic [SOURCES-1:0][1:0][6:0]         share_word;
+  logic [ENTRIES-1:0][AGES-2:0]         age_within;
+  logic [SOURCES-1:0][1:0][AGES-2:0]    share_within;
+  logic [1:0][AGES-2:0]                 half_within;
+  logic [1:0][SOURCES-1:0][SOURCES-1:0] share_older;
+  logic [SOURCES-1:0][1:0]              share_pick;
+  logic [SOURCES-1:0][1:0]              share_oldest;
+  logic [ENTRIES-1:0][SOURCES-1:0]      row_match;
+
+  // ---- winner of each share ------------------------------------------------
+  // An entry ties when no candidate of its half in the share is older.
+  always_comb begin
+    for (int s = 0; s < SOURCES; s++) begin
+      for (int n = 0; n < SHARE; n++) begin
+        share_winner[SHARE * s + n] = candidate[SHARE * s + n];
+        share_tie[SHARE * s + n]    = candidate[SHARE * s + n];
+        for (int m = 0; m < SHARE; m++) begin
+          if (m != n && candidate[SHARE * s + m] && entry_half[SHARE * s + m] == entry_half[SHARE * s + n]) begin
+            if (m < n ? entry_age[SHARE * s + m] <= entry_age[SHARE * s + n]
+                      : entry_age[SHARE * s + m] < entry_age[SHARE * s + n])
+              share_winner[SHARE * s + n] = 1'b0;
+            if (entry_age[SHARE * s + m] < entry_age[SHARE * s + n])
+              share_tie[SHARE * s + n] = 1'b0;
+          end
+        end
+      end
+    end
+  end
+
+  // ---- word of each share winner -------------------------------------------
+  always_comb begin
+    share_found = '0;
+    share_word  = '0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      share_found[e / SHARE][entry_half[e]] = share_found[e / SHARE][entry_half[e]] | candidate[e];
+      share_word[e / SHARE][entry_half[e]]  = share_word[e / SHARE][entry_half[e]]
+                                            | ({7{share_winner[e]}} & entry_word[e]);
+    end
+  end
+
+  // ---- oldest share of each half -------------------------------------------
+  // The ages of a share's candidates are kept as a thermometer, bit a set
+  // when one of them has age a or less, so that the shares are compared
+  // straight from the entries rather than behind the winner multiplexer. A
+  // share is oldest when no share of the half is older, and picked when it
+  // is also the lowest such share.
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++)
+      for (int a = 0; a < AGES - 1; a++)
+        age_within[e][a] = entry_age[e] <= 4'(a);
+
+    share_within = '0;
+    for (int e = 0; e < ENTRIES; e++)
+      share_within[e / SHARE][entry_half[e]] = share_within[e / SHARE][entry_half[e]]
+                                             | ({(AGES - 1){candidate[e]}} & age_within[e]);
+
+    for (int h = 0; h < 2; h++) begin
+      for (int r = 0; r < SOURCES; r++)
+        for (int s = 0; s < SOURCES; s++)
+          share_older[h][r][s] = |(share_within[r][h] & ~share_within[s][h]);
+
+      for (int s = 0; s < SOURCES; s++) begin
+        share_pick[s][h]   = share_found[s][h];
+        share_oldest[s][h] = share_found[s][h];
+        for (int r = 0; r < SOURCES; r++) begin
+          if (r != s && (r < s ? share_found[r][h] && !share_older[h][s][r] : share_older[h][r][s]))
+            share_pick[s][h] = 1'b0;
+          if (r != s && share_older[h][r][s])
+            share_oldest[s][h] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // ---- winners, picked words and ages --------------------------------------
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++)
+      winner[e] = share_winner[e] && share_pick[e / SHARE][entry_half[e]];
+
+    for (int h = 0; h < 2; h++) begin
+      found[h]       = 1'b0;
+      half_within[h] = '0;
+      pick_word[h]   = '0;
+      for (int s = 0; s < SOURCES; s++) begin
+        found[h]       = found[h] | share_found[s][h];
+        half_within[h] = half_within[h] | share_within[s][h];
+        pick_word[h]   = pick_word[h] | ({7{share_pick[s][h]}} & share_word[s][h]);
+      end
+
+      pick_age[h] = '0;
+      if (found[h]) begin
+        pick_age[h] = 4'(AGES - 1);
+        for (int a = AGES - 2; a >= 0; a--)
+          if (half_within[h][a])
+            pick_age[h] = 4'(a);
+      end
+    end
+  end
+
+  // An entry is taken with a winner of its word, that is of its half, age
+  // and row. A tying entry of an oldest share has the age of the picked
+  // word, so only its row is matched, with the row of each share winner of
+  // its half beside the second level, which then only selects the match.
+  // Ties go to the lower share, so only the entry's own share and the shares
+  // below it are matched.
+  always_comb begin
+    row_match = '0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      take[e] = 1'b0;
+      for (int s = 0; s <= e / SHARE; s++) begin
+        row_match[e][s] = share_word[s][entry_half[e]][2:0] == entry_word[e][2:0];
+        take[e]         = take[e] | (share_pick[s][entry_half[e]] && row_match[e][s]);
+      end
+      take[e] = take[e] && share_tie[e] && share_oldest[e / SHARE][entry_half[e]];
+    end
+  end
+
+endmodule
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
