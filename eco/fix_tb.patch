--- a/tb/qmv_tb.sv
+++ b/tb/qmv_tb.sv
@@ -89,6 +89,7 @@
   `include "qmv_tb_token.svh"
   `include "qmv_tb_status.svh"
   `include "qmv_tb_merge.svh"
+  `include "qmv_tb_fix.svh"
 
   // CLOCKS
   // clk_ring starts at a phase that no clk_core edge ever meets.
@@ -136,7 +137,11 @@
     start_up();
     case (test_name)
       "workload": test_workload();
-      "migration": test_migration();
+      "migration": begin
+        test_migration();
+        test_old_address();
+      end
+      "old_address": test_old_address();
       "same_path": begin
         test_same_path();
         test_credit();
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -11,6 +11,7 @@
 PERIOD := +period_ns=0.888
 RUNS += test=merge
 VFLAGS += +define+MERGE_REVISION
+VFLAGS += +define+FIX_REVISION
 
 .PHONY: bench token-wait path-map-test trace trace-compare trace-reference
 
--- a/design.json
+++ b/design.json
@@ -86,7 +86,8 @@
       "+test=merge"
     ],
     "defines": [
-      "MERGE_REVISION"
+      "MERGE_REVISION",
+      "FIX_REVISION"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/qmv_tb_fix.svh
+++ b/tb/qmv_tb_fix.svh
@@ -0,0 +1,65 @@
+  // TEST: OLD-ADDRESS COUNT
+  // A NAT rebinding whose packets from the old address arrive late on both pipes, among
+  // packets of another connection on the same path index. Counter 14 is read over the ring
+  // before and after, and must rise by the untracked verdicts, and in the third revision
+  // by the other-address verdicts as well.
+  int sent_untracked = 0;
+  int sent_other = 0;
+
+  task automatic send_counted(int p, bit [383:0] desc, int at, bit [7:0] want);
+    send_rx(p, desc, at, want);
+    sent_untracked += int'(want[2]);
+    sent_other += int'(want[3]);
+  endtask
+
+  task automatic test_old_address();
+    conn_t a;
+    conn_t b;
+    bit [143:0] a2;
+    bit [63:0] token;
+    bit [31:0] count_start;
+    bit [31:0] count_end;
+    int expected;
+    int t;
+    watchdog_cycles = cyc + 6000;
+    sent_untracked = 0;
+    sent_other = 0;
+    snapshot_check("before the old-address packets");
+    ring_read(8'h1E, count_start);
+
+    a = conn_on(fresh_path(), 0);
+    b = conn_on(a.path, 1);
+    a2 = addr_other_than(a.addr);
+    token = random64();
+    t = cyc + 6;
+    send_counted(0, pkt(a, a.addr, 100), t, want_rx(VD_FORWARD, 1));
+    send_counted(1, pkt(b, b.addr, 100), t + 3, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
+    send_counted(0, pkt(a, a2, 200), t + 6, want_rx(VD_HOLD, 1, 0, 1));
+    send_counted(1, pkt(a, a.addr, 80), t + 9, want_rx(VD_FORWARD, 0, 0, 0, 1));
+
+    // two late packets in one cycle, then one beside an untracked packet
+    send_counted(0, pkt(a, a.addr, 80), t + 12, want_rx(VD_FORWARD, 0, 0, 0, 1));
+    send_counted(1, pkt(a, a.addr, 90), t + 12, want_rx(VD_FORWARD, 0, 0, 0, 1));
+    send_tx(a.path, 300, 1'b1, token, t + 15, WANT_GRANT);
+    send_counted(0, pkt(b, b.addr, 100), t + 18, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
+    send_counted(1, pkt(a, a.addr, 80), t + 18, want_rx(VD_FORWARD, 0, 0, 0, 1));
+
+    // challenge answered between late packets
+    send_counted(0, pkt(a, a2, 50), t + 21, want_rx(VD_HOLD, 1));
+    send_counted(1, pkt(a, a.addr, 70), t + 24, want_rx(VD_FORWARD, 0, 0, 0, 1));
+    send_counted(0, resp(a, a2, token, 60), t + 27, want_rx(VD_FORWARD, 1, 1));
+
+    // Once the path is validated, a late packet opens the old address again (R5), which is
+    // not counted, and the new address is then the other one.
+    send_counted(1, pkt(a, a.addr, 80), t + 30, want_rx(VD_HOLD, 1, 0, 1));
+    send_counted(0, pkt(a, a2, 80), t + 33, want_rx(VD_FORWARD, 0, 0, 0, 1));
+
+    snapshot_check("after the old-address packets");
+    ring_read(8'h1E, count_end);
+    expected = sent_untracked + (fix_revision ? sent_other : 0);
+    $display("- counter 14 rose by %0d over %0d untracked and %0d other-address verdicts", count_end - count_start,
+             sent_untracked, sent_other);
+    check(count_end - count_start == 32'(expected),
+          $sformatf("counter 14 rose by %0d over %0d untracked and %0d other-address verdicts, expected %0d",
+                    count_end - count_start, sent_untracked, sent_other, expected));
+  endtask
