--- a/rtl/qmv_engine.sv
+++ b/rtl/qmv_engine.sv
@@ -135,6 +135,7 @@
   logic             rq_same_01;
   logic             rq_same_02;
   logic             rq_same_12;
+  logic             rq_same_tags;      // pipe 0 and pipe 1 on one path with equal tags
   logic [2:0]       cm_valid;
   logic [2:0]       cm_commit;
   logic [2:0][9:0]  cm_path;
@@ -492,13 +493,39 @@
     );
   end
 
+  // PAIR LENGTH
+  // Pipe 1's L3 copies take the sum of both pipes when the two requests hold
+  // one path with equal tags, so the merge needs no adder in the loop. Such a
+  // pipe 1 merges, retries or commits nothing, so the sum never shows in a
+  // result of its own, even when it wraps. The adder is written bit by bit,
+  // which gave the smallest mapped change of the forms tried.
+  logic             same_path_01;
+  logic             same_tags;
+  logic [16:0]      pair_carry;
+  logic [15:0]      pipe1_len3;
+  logic [1:0][15:0] next_len3;
+
+  assign same_path_01 = rd_path[0] == rd_path[1];
+  assign same_tags = rd_valid[0] && rd_valid[1] && same_path_01 && rd_ctag[0] == rd_ctag[1] && rd_atag[0] == rd_atag[1];
+  assign pair_carry[0] = 1'b0;
+
+  for (genvar i = 0; i < 16; i++) begin : pair_sum
+    assign pipe1_len3[i] = rd_len3[1][i] ^ (same_tags & (rd_len3[0][i] ^ pair_carry[i]));
+    assign pair_carry[i + 1] = (rd_len3[0][i] & rd_len3[1][i]) | (pair_carry[i] & (rd_len3[0][i] | rd_len3[1][i]));
+  end
+
+  assign next_len3 = {pipe1_len3, rd_len3[0]};
+
   // RQ REGISTERS
+  // A pair whose L3 sum needs a seventeenth bit is not merged.
   always_ff @(posedge clk) begin
     if (core_reset) begin
       rq_valid <= 3'b0;
+      rq_same_tags <= 1'b0;
       tx_rq_request <= 1'b0;
     end else begin
       rq_valid <= rd_valid;
+      rq_same_tags <= same_tags && !pair_carry[16];
       tx_rq_request <= tx_rd_request;
     end
   end
@@ -516,7 +543,7 @@
       if (rd_valid[p]) begin
         rq_ctag[p] <= rd_ctag[p];
         rq_atag[p] <= rd_atag[p];
-        rq_len3[p] <= rd_len3[p];
+        rq_len3[p] <= next_len3[p];
         rq_resp[p] <= rd_resp[p];
         rq_match_stored[p] <= match_stored[p];
         rq_match_challenge[p] <= match_challenge[p];
@@ -529,8 +556,8 @@
     end
     if (rd_valid[2] && tx_rd_challenge)
       tx_rq_token <= tx_rd_token;
-    rq_forward_len3 <= rd_len3;
-    rq_same_01 <= rd_path[0] == rd_path[1];
+    rq_forward_len3 <= next_len3;
+    rq_same_01 <= same_path_01;
     rq_same_02 <= rd_path[0] == rd_path[2];
     rq_same_12 <= rd_path[1] == rd_path[2];
   end
@@ -546,9 +573,11 @@
   logic [1:0][7:0]  base_version;
   logic [1:0][23:0] base_credit;
   logic [1:0][1:0]  verdict;
+  logic [1:0][1:0]  unit_verdict;
   logic [1:0]       untracked;
   logic [1:0]       other_address;
   logic [1:0]       opened;
+  logic [1:0]       unit_opened;
   logic [1:0]       validated;
   logic             tx_granted;
   logic [23:0]      tx_base_credit;
@@ -576,10 +605,10 @@
       .base_state        (base_state[p]),
       .base_version      (base_version[p]),
       .base_credit       (base_credit[p]),
-      .verdict           (verdict[p]),
+      .verdict           (unit_verdict[p]),
       .untracked         (untracked[p]),
       .other_address     (other_address[p]),
-      .opened            (opened[p]),
+      .opened            (unit_opened[p]),
       .validated         (validated[p])
     );
 
@@ -622,20 +651,49 @@
     .retry          (retry)
   );
 
-  assign commit_final = commit & ~retry;
+  // SAME-CYCLE MERGE
+  // HOLD and DROP mark pipe 0's commits under R4 without validation and under
+  // R5 or R7. With equal tags pipe 1 falls under the same rule, and its summed
+  // L3 gives the merged entry, so the write moves to pipe 1 and pipe 0's
+  // commit register keeps E' for its verdict.
+  logic [2:0]       unmerged_commit;
+  logic             merge;
+  logic             follow_open;
+  logic [1:0]       verdict_retry;
+
+  assign unmerged_commit = commit & ~retry;
+  assign merge = rq_same_tags && unit_verdict[0] != 2'd0 && !retry[0];
+  assign commit_final = {unmerged_commit[2], unmerged_commit[1] || merge, unmerged_commit[0] && !merge};
+  assign verdict_retry = {retry[1] && !merge, retry[0]};
+
+  // Pipe 1 behind pipe 0's open meets the PENDING entry that the open leaves,
+  // so it is held, or dropped for a PATH_RESPONSE, and opens nothing. Without
+  // a merge such a pipe 1 retries or has nothing to open, so this never shows.
+  assign follow_open = rq_same_tags && unit_opened[1] && rq_resp[1];
+  assign verdict[0] = unit_verdict[0];
+  assign verdict[1] = {unit_verdict[1][1] || follow_open, unit_verdict[1][0] && !follow_open};
+  assign opened = {unit_opened[1] && !rq_same_tags, unit_opened[0]};
 
   // FORWARD SELECTS FOR THE NEXT CM
   // The path match of each request now in RQ is combined here with this
-  // cycle's commits, so the next base select starts from registers.
+  // cycle's commits, so the next base select starts from registers. A merge
+  // moves a take from pipe 0 to pipe 1 on the same path, so the keep flags
+  // are the same as without it.
+  logic [2:0][2:0]  unmerged_take;
+  logic [2:0]       moved_take;
+
   always_comb begin
-    for (int r = 0; r < 3; r++)
-      forward_take[r] = forward_select[r] & commit_final;
+    for (int r = 0; r < 3; r++) begin
+      unmerged_take[r] = forward_select[r] & unmerged_commit;
+      moved_take = merge ? (unmerged_take[r] & 3'b001) : 3'b000;
+      forward_take[r] = (unmerged_take[r] & ~moved_take) | (moved_take << 1);
+    end
   end
 
   always_ff @(posedge clk) begin
     for (int r = 0; r < 3; r++) begin
       rq_forward_take[r] <= forward_take[r];
-      rq_forward_keep[r] <= forward_take[r] == 3'b0;
+      rq_forward_keep[r] <= unmerged_take[r] == 3'b0;
     end
   end
 
@@ -665,7 +723,7 @@
     end
     for (int p = 0; p < 2; p++) begin
       if (rq_valid[p]) begin
-        cm_retry[p] <= retry[p];
+        cm_retry[p] <= verdict_retry[p];
         cm_verdict[p] <= verdict[p];
         cm_untracked[p] <= untracked[p];
         cm_other_address[p] <= other_address[p];
@@ -716,19 +774,25 @@
   logic [1:0]       verdict_valid;
   logic [1:0][63:0] verdict_data;
   logic [1:0]       verdict_ready;
+  logic [1:0]       verdict_commit;
 
   assign verdict_ready = {vd1_ready, vd0_ready};
 
+  // A merged pipe 0 has left its write to pipe 1. HOLD and DROP come only
+  // from a commit, so its verdict still reads as committed.
+  assign verdict_commit[0] = cm_commit[0] || (!cm_retry[0] && cm_verdict[0] != 2'd0);
+  assign verdict_commit[1] = cm_commit[1];
+
   for (genvar p = 0; p < 2; p++) begin : verdicts
     logic committed;
 
-    assign committed = cm_commit[p];
+    assign committed = verdict_commit[p];
 
     assign verdict_word[p][1:0] = cm_retry[p] ? 2'd3 : cm_verdict[p];
     assign verdict_word[p][2] = cm_untracked[p];
     assign verdict_word[p][3] = cm_other_address[p];
     assign verdict_word[p][4] = cm_opened[p] && committed;
-    assign verdict_word[p][5] = cm_validated[p] && committed;
+    assign verdict_word[p][5] = cm_validated[p] && cm_commit[p];   // a merged pipe 0 never validates
     assign verdict_word[p][6] = committed;
     assign verdict_word[p][9:7] = committed ? cm_entry[p][26:24] : cm_base_state[p];
     assign verdict_word[p][17:10] = committed ? cm_entry[p][34:27] : cm_base_version[p];
