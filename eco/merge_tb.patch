--- a/tb/qmv_tb.sv
+++ b/tb/qmv_tb.sv
@@ -88,6 +88,7 @@
   `include "qmv_tb_tests.svh"
   `include "qmv_tb_token.svh"
   `include "qmv_tb_status.svh"
+  `include "qmv_tb_merge.svh"
 
   // CLOCKS
   // clk_ring starts at a phase that no clk_core edge ever meets.
@@ -153,6 +154,12 @@
       end
       "token_wait": test_token_wait();
       "status_reset": test_status_reset();
+      "merge": begin
+        test_merge();
+        test_merge_large_sum();
+      end
+      "merge_large_sum": test_merge_large_sum();
+      "merge_workload": test_merge_workload();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/qmv_tb_tests.svh
+++ b/tb/qmv_tb_tests.svh
@@ -447,7 +447,7 @@
     t += 12;
     for (int d = 0; d <= 5; d++) begin
       send_rx(0, pkt(s, s2, 10), t, want_rx(VD_HOLD, 1));
-      send_rx(1, pkt(s, s2, 10), t + d, (d == 0) ? WANT_RETRY_RX : want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(s, s2, 10), t + d, (d == 0) ? merge_want(want_rx(VD_HOLD, 1)) : want_rx(VD_HOLD, 1));
       t += 14;
       send_rx(0, pkt(s, s2, 10), t, want_rx(VD_HOLD, 1));
       send_tx(s.path, 5, 1'b0, 64'd0, t + 1 + d, (d == 0) ? WANT_RETRY : WANT_GRANT);
@@ -455,7 +455,7 @@
       send_tx(s.path, 5, 1'b0, 64'd0, t + 1, WANT_GRANT);
       send_rx(1, pkt(s, s2, 10), t + d, (d == 0) ? WANT_RETRY_RX : want_rx(VD_HOLD, 1));
       t += 14;
-      send_rx(1, pkt(s, s2, 10), t, (d == 0) ? WANT_RETRY_RX : want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(s, s2, 10), t, (d == 0) ? merge_want(want_rx(VD_HOLD, 1)) : want_rx(VD_HOLD, 1));
       send_rx(0, pkt(s, s2, 10), t + d, want_rx(VD_HOLD, 1));
       t += 80;
     end
@@ -487,7 +487,7 @@
     send_rx(1, pkt(q0, a2, 10), t, want_rx(VD_HOLD, 1));
     t += 14;
     send_rx(0, pkt(q0, a2, 10), t, want_rx(VD_HOLD, 1));
-    send_rx(1, pkt(q0, a2, 10), t, WANT_RETRY_RX);
+    send_rx(1, pkt(q0, a2, 10), t, merge_want(want_rx(VD_HOLD, 1)));
     send_tx(q0.path, 10, 1'b0, 64'd0, t + 1, WANT_RETRY);
     t += 20;
     send_rx(0, pkt(q0, a2, 10), t, WANT_RETRY_RX);
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -9,6 +9,8 @@
 RUNS := test=workload test=migration test=same_path test=conflicts test=sweep test=reset_core \
         test=reset_ring test=reset_both test=ring test=random,seed=7 test=status_reset
 PERIOD := +period_ns=0.888
+RUNS += test=merge
+VFLAGS += +define+MERGE_REVISION
 
 .PHONY: bench token-wait path-map-test trace trace-compare trace-reference
 
--- a/design.json
+++ b/design.json
@@ -82,7 +82,11 @@
       "+test=reset_both",
       "+test=ring",
       "+test=random +seed=7",
-      "+test=status_reset"
+      "+test=status_reset",
+      "+test=merge"
+    ],
+    "defines": [
+      "MERGE_REVISION"
     ]
   },
   "spec": "doc/interface.rst",
--- /dev/null
+++ b/tb/qmv_tb_merge.svh
@@ -0,0 +1,632 @@
+  // TEST: MERGED COMMITS
+  // Each pairing of the two pipes on one path in one CM cycle, on its own path. The same
+  // stimulus runs on both revisions, and only the expected results of pipe 1 and of later
+  // transmit requests depend on the switch.
+  function automatic bit [7:0] merge_want(bit [7:0] merged);
+    return merge_revision ? merged : WANT_RETRY_RX;
+  endfunction
+
+  function automatic bit [2:0] revision_want(bit [2:0] base, bit [2:0] merged);
+    return merge_revision ? merged : base;
+  endfunction
+
+  // kind 0 data, 1 response with the path's token, 2 response with another value
+  function automatic bit [383:0] kind_desc(conn_t c, bit [143:0] addr, int kind, int len);
+    if (kind == 0)
+      return pkt(c, addr, len);
+    return resp(c, addr, (kind == 1) ? c.token : ~c.token, len);
+  endfunction
+
+  function automatic bit [7:0] kind_want(int kind, bit challenged);
+    if (kind == 0)
+      return want_rx(VD_HOLD, 1);
+    if (kind == 1 && challenged)
+      return want_rx(VD_FORWARD, 1, 1);
+    return want_rx(VD_DROP, 1);
+  endfunction
+
+  // BOUND at c.addr from t, then PENDING at a2 with credit 3 x open_len from t+3, then
+  // CHALLENGED with c.token from t+6 when asked.
+  task automatic merge_open(conn_t c, bit [143:0] a2, int open_len, bit challenge, int t);
+    send_rx(0, pkt(c, c.addr, 100), t, want_rx(VD_FORWARD, 1));
+    send_rx(0, pkt(c, a2, open_len), t + 3, want_rx(VD_HOLD, 1, 0, 1));
+    if (challenge)
+      send_tx(c.path, 10, 1'b1, c.token, t + 6, WANT_GRANT);
+  endtask
+
+  task automatic test_merge();
+    int kinds [5][2];
+    int t;
+    int two_responses;
+    string missing;
+    watchdog_cycles = 20000;
+    latency_logging = 1'b1;
+    two_responses = 0;
+    kinds = '{'{0, 0}, '{0, 1}, '{0, 2}, '{1, 0}, '{2, 0}};
+    t = cyc + 8;
+
+    // packet kinds on a CHALLENGED entry
+    foreach (kinds[k]) begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      merge_open(c, a2, 1000, 1'b1, t);
+      send_rx(0, kind_desc(c, a2, kinds[k][0], 100), t + 14, kind_want(kinds[k][0], 1'b1));
+      send_rx(1, kind_desc(c, a2, kinds[k][1], 200), t + 14,
+              (kinds[k][0] == 1) ? WANT_RETRY_RX : merge_want(kind_want(kinds[k][1], 1'b1)));
+      send_rx(0, pkt(c, a2, 10), t + 20);
+      send_tx(c.path, 1, 1'b0, 64'd0, t + 23);
+      t += 30;
+    end
+
+    // packet kinds on a PENDING entry
+    for (int k = 0; k < 3; k++) begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      merge_open(c, a2, 1000, 1'b0, t);
+      send_rx(0, kind_desc(c, a2, k / 2, 100), t + 10, kind_want(k / 2, 1'b0));
+      send_rx(1, kind_desc(c, a2, k % 2, 200), t + 10, merge_want(kind_want(k % 2, 1'b0)));
+      send_rx(0, pkt(c, a2, 10), t + 16);
+      t += 24;
+    end
+
+    // Two PATH_RESPONSEs of one path never pass AR together, so pipe 1 reaches CM one
+    // cycle later and sees pipe 0's commit.
+    for (int k = 0; k < 5; k++) begin
+      conn_t c;
+      bit [143:0] a2;
+      int k0;
+      int k1;
+      bit challenged;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      challenged = (k < 4);
+      k0 = challenged ? 1 + k / 2 : 2;
+      k1 = challenged ? 1 + k % 2 : 2;
+      merge_open(c, a2, 1000, challenged, t);
+      send_rx(0, kind_desc(c, a2, k0, 100), t + 14, kind_want(k0, challenged));
+      send_rx(1, kind_desc(c, a2, k1, 200), t + 14, (k0 == 1) ? want_rx(VD_FORWARD, 0) : kind_want(k1, challenged));
+      wait_quiet(2);
+      check(latency_at(PIPE0, t + 14) == 9 && latency_at(PIPE1, t + 14) == 10,
+            $sformatf("two responses on path %0d took %0d and %0d cycles, expected 9 and 10", c.path,
+                      latency_at(PIPE0, t + 14), latency_at(PIPE1, t + 14)));
+      two_responses += 1;
+      t = cyc + 8;
+    end
+
+    // R1, R5 and pairings of other tags
+    begin
+      conn_t c [8];
+      conn_t other;
+      bit [143:0] a2 [8];
+      bit [143:0] a3;
+      for (int i = 0; i < 8; i++) begin
+        c[i] = conn_on(fresh_path(), 0);
+        a2[i] = addr_other_than(c[i].addr);
+      end
+      other = conn_on(c[1].path, 1);
+      a3 = addr_other_than(a2[7]);
+      send_rx(0, pkt(c[0], c[0].addr, 100), t, want_rx(VD_FORWARD, 1));
+      send_rx(1, pkt(c[0], c[0].addr, 100), t, WANT_RETRY_RX);
+      t += 6;
+      merge_open(c[1], a2[1], 1000, 1'b0, t);
+      send_rx(0, pkt(c[1], a2[1], 10), t + 10, want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(other, other.addr, 10), t + 10, want_rx(VD_FORWARD, 0, 0, 0, 0, 1));
+      t += 16;
+      merge_open(c[2], a2[2], 1000, 1'b0, t);
+      send_rx(0, pkt(c[2], a2[2], 10), t + 10, want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(c[2], c[2].addr, 10), t + 10, want_rx(VD_FORWARD, 0, 0, 0, 1));
+      t += 16;
+      send_rx(0, pkt(c[3], c[3].addr, 100), t, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(c[3], c[3].addr, 10), t + 8, want_rx(VD_FORWARD, 0));
+      send_rx(1, pkt(c[3], a2[3], 10), t + 8, want_rx(VD_HOLD, 1, 0, 1));
+      t += 14;
+      send_rx(0, pkt(c[4], c[4].addr, 100), t, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(c[4], a2[4], 10), t + 8, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, pkt(c[4], a2[4], 20), t + 8, merge_want(want_rx(VD_HOLD, 1)));
+      send_rx(0, pkt(c[4], a2[4], 30), t + 12);
+      t += 18;
+      send_rx(0, pkt(c[5], c[5].addr, 100), t, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(c[5], c[5].addr, 10), t + 8, want_rx(VD_FORWARD, 0));
+      send_rx(1, pkt(c[5], c[5].addr, 10), t + 8, want_rx(VD_FORWARD, 0));
+      t += 14;
+      send_rx(0, pkt(c[6], c[6].addr, 100), t, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(c[6], a2[6], 10), t + 8, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, resp(c[6], a2[6], random64(), 20), t + 8, merge_want(want_rx(VD_DROP, 1)));
+      t += 14;
+      merge_open(c[7], a2[7], 1000, 1'b1, t);
+      send_rx(1, resp(c[7], a2[7], c[7].token, 100), t + 14, want_rx(VD_FORWARD, 1, 1));
+      send_rx(0, pkt(c[7], a3, 10), t + 20, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, pkt(c[7], a3, 20), t + 20, merge_want(want_rx(VD_HOLD, 1)));
+      send_tx(c[7].path, 90, 1'b0, 64'd0, t + 27, revision_want(WANT_DENY, WANT_GRANT));
+      t += 30;
+    end
+
+    // L3 sums of 65,535 and of 65,538, the smallest that needs a seventeenth bit, on PENDING and
+    // CHALLENGED entries under R4 and on BOUND entries under R5, with three splits of the lengths.
+    // Both sums merge.
+    for (int k = 0; k < 18; k++) begin
+      conn_t c;
+      bit [143:0] a2;
+      int lens [3][2];
+      int entry_state;          // 0 PENDING, 1 CHALLENGED, 2 BOUND
+      int len0;
+      int len1;
+      int kind1;
+      bit above;
+      bit [7:0] want1;
+      lens = '{'{10922, 10923}, '{16383, 5462}, '{5462, 16383}};
+      entry_state = k % 3;
+      above = (k / 3) % 2;
+      len0 = lens[k / 6][0];
+      len1 = lens[k / 6][1];
+      if (above && len0 < len1)
+        len0 += 1;
+      else if (above)
+        len1 += 1;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      if (entry_state == 2) begin
+        kind1 = (k / 6 == 2) ? 2 : 0;
+        want1 = (kind1 == 0) ? want_rx(VD_HOLD, 1) : want_rx(VD_DROP, 1);
+        send_rx(0, pkt(c, c.addr, 100), t, want_rx(VD_FORWARD, 1));
+        send_rx(0, pkt(c, a2, len0), t + 14, want_rx(VD_HOLD, 1, 0, 1));
+      end else begin
+        kind1 = (entry_state == 1 && k / 6 > 0) ? 1 : 0;
+        want1 = kind_want(kind1, entry_state == 1);
+        merge_open(c, a2, 1000, entry_state == 1, t);
+        send_rx(0, pkt(c, a2, len0), t + 14, want_rx(VD_HOLD, 1));
+      end
+      send_rx(1, kind_desc(c, a2, kind1, len1), t + 14, merge_want(want1));
+      if (kind1 == 1)
+        send_rx(0, resp(c, a2, c.token, 10), t + 20, merge_revision ? want_rx(VD_FORWARD, 0) : want_rx(VD_FORWARD, 1, 1));
+      else
+        send_rx(0, pkt(c, a2, 10), t + 20);
+      t += 24;
+    end
+
+    // Transmit port on the same path: behind the pipes, then ahead on priority and granted,
+    // then ahead on priority and denied for credit.
+    begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      merge_open(c, a2, 1000, 1'b0, t);
+      send_rx(0, pkt(c, a2, 10), t + 10, want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(c, a2, 10), t + 10, merge_want(want_rx(VD_HOLD, 1)));
+      send_tx(c.path, 5, 1'b0, 64'd0, t + 11, WANT_RETRY);
+      send_rx(0, pkt(c, a2, 10), t + 30, WANT_RETRY_RX);
+      send_rx(1, pkt(c, a2, 10), t + 30, WANT_RETRY_RX);
+      send_tx(c.path, 5, 1'b1, c.token, t + 31, WANT_GRANT);
+      send_rx(0, pkt(c, a2, 10), t + 50, want_rx(VD_HOLD, 1));
+      send_tx(c.path, 5, 1'b0, 64'd0, t + 51, WANT_RETRY);
+      send_rx(0, pkt(c, a2, 10), t + 70, want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(c, a2, 10), t + 70, merge_want(want_rx(VD_HOLD, 1)));
+      send_tx(c.path, 16383, 1'b0, 64'd0, t + 71, WANT_DENY);
+      send_tx(c.path, 1, 1'b0, 64'd0, t + 80, WANT_GRANT);
+      t += 90;
+    end
+
+    // A merge in the cycle after a race: transmit against pipe 0, then the pipes at two new
+    // addresses on a BOUND entry.
+    begin
+      conn_t c;
+      conn_t d;
+      bit [143:0] a2;
+      bit [143:0] d2;
+      bit [143:0] d3;
+      c = conn_on(fresh_path(), 0);
+      d = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      d2 = addr_other_than(d.addr);
+      d3 = addr_other_than(d2);
+      merge_open(c, a2, 1000, 1'b0, t);
+      send_rx(0, pkt(c, a2, 10), t + 10, want_rx(VD_HOLD, 1));
+      send_tx(c.path, 5, 1'b0, 64'd0, t + 11, WANT_RETRY);
+      send_rx(0, pkt(c, a2, 20), t + 11, want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(c, a2, 30), t + 11, merge_want(want_rx(VD_HOLD, 1)));
+      t += 20;
+      send_rx(0, pkt(d, d.addr, 100), t, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(d, d2, 100), t + 8, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, pkt(d, d3, 200), t + 8, WANT_RETRY_RX);
+      send_rx(0, pkt(d, d2, 300), t + 9, want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(d, d2, 400), t + 9, merge_want(want_rx(VD_HOLD, 1)));
+      send_rx(0, pkt(d, d2, 10), t + 10, want_rx(VD_HOLD, 1));
+      t += 20;
+    end
+
+    // A merge onto exhausted credit, then the summed credit spent exactly.
+    begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      merge_open(c, a2, 1000, 1'b0, t);
+      send_tx(c.path, 3000, 1'b0, 64'd0, t + 6, WANT_GRANT);
+      send_tx(c.path, 1, 1'b0, 64'd0, t + 9, WANT_DENY);
+      send_rx(0, pkt(c, a2, 100), t + 14, want_rx(VD_HOLD, 1));
+      send_rx(1, pkt(c, a2, 200), t + 14, merge_want(want_rx(VD_HOLD, 1)));
+      send_tx(c.path, 900, 1'b0, 64'd0, t + 21, revision_want(WANT_DENY, WANT_GRANT));
+      send_tx(c.path, 1, 1'b0, 64'd0, t + 24, revision_want(WANT_GRANT, WANT_DENY));
+      t += 30;
+    end
+    wait_quiet(4);
+    check(last_word[TX][23:0] == (merge_revision ? 24'd0 : 24'd299),
+          $sformatf("credit after the merge onto exhausted credit and two sends reads %0d", last_word[TX][23:0]));
+
+    // Pairs with an L3 sum of 65,535 on one path in every cycle, so that merges meet merges in
+    // flight and the merged credit saturates after 256 of them, the base revision's after 512.
+    // Pairs of maximum length follow, which merge onto the saturated credit.
+    begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      t = cyc + 6;
+      merge_open(c, a2, 1000, 1'b0, t);
+      for (int i = 0; i < 520; i++) begin
+        send_rx(0, pkt(c, a2, 10922), t + 10 + i, want_rx(VD_HOLD, 1));
+        send_rx(1, pkt(c, a2, 10923), t + 10 + i, merge_want(want_rx(VD_HOLD, 1)));
+      end
+      for (int i = 520; i < 528; i++) begin
+        send_rx(0, pkt(c, a2, 16383), t + 10 + i, want_rx(VD_HOLD, 1));
+        send_rx(1, pkt(c, a2, 16383), t + 10 + i, merge_want(want_rx(VD_HOLD, 1)));
+      end
+      wait_quiet(2);
+      check(last_word[PIPE0][63:40] == 24'hFF_FFFF && last_word[PIPE1][63:40] == 24'hFF_FFFF,
+            $sformatf("credit did not saturate under merged pairs: pipe 0 %0d, pipe 1 %0d", last_word[PIPE0][63:40],
+                      last_word[PIPE1][63:40]));
+    end
+
+    // R3 refresh of a BOUND and of a VALIDATED entry one and a half epoch periods on, then
+    // R7 and R1 on stale entries two and a half periods on. Only R7 merges.
+    set_epoch_period(128);
+    sweep_and_wait();
+    begin
+      conn_t b;
+      conn_t v;
+      conn_t o;
+      conn_t x;
+      conn_t y;
+      conn_t m;
+      conn_t n;
+      bit [143:0] v2;
+      bit [143:0] o2;
+      bit [143:0] m2;
+      bit [143:0] n2;
+      b = conn_on(fresh_path(), 0);
+      v = conn_on(fresh_path(), 0);
+      o = conn_on(fresh_path(), 0);
+      x = conn_on(fresh_path(), 0);
+      y = conn_on(x.path, 1);
+      m = conn_on(fresh_path(), 0);
+      n = conn_on(fresh_path(), 0);
+      v2 = addr_other_than(v.addr);
+      o2 = addr_other_than(o.addr);
+      m2 = addr_other_than(m.addr);
+      n2 = addr_other_than(n.addr);
+      t = cyc + 6;
+      send_rx(0, pkt(b, b.addr, 100), t, want_rx(VD_FORWARD, 1));
+      merge_open(v, v2, 1000, 1'b1, t + 2);
+      send_rx(0, pkt(o, o.addr, 100), t + 8, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(o, o2, 100), t + 11, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(0, pkt(m, m.addr, 100), t + 12, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(n, n.addr, 100), t + 13, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(m, m2, 100), t + 15, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(0, pkt(n, n2, 100), t + 16, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, resp(v, v2, v.token, 100), t + 16, want_rx(VD_FORWARD, 1, 1));
+      send_rx(1, pkt(x, x.addr, 100), t + 20, want_rx(VD_FORWARD, 1));
+      send_rx(0, pkt(b, b.addr, 100), t + 192, want_rx(VD_FORWARD, 1));
+      send_rx(1, pkt(b, b.addr, 100), t + 192, WANT_RETRY_RX);
+      send_rx(0, pkt(v, v2, 100), t + 208, want_rx(VD_FORWARD, 1));
+      send_rx(1, pkt(v, v2, 100), t + 208, WANT_RETRY_RX);
+      send_rx(0, pkt(v, v2, 100), t + 214);
+      send_rx(0, pkt(o, o.addr, 100), t + 331, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, pkt(o, o.addr, 200), t + 331, merge_want(want_rx(VD_HOLD, 1)));
+      send_rx(0, pkt(m, m.addr, 16383), t + 334, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, pkt(m, m.addr, 5462), t + 334, merge_want(want_rx(VD_HOLD, 1)));
+      send_rx(0, pkt(n, n.addr, 5463), t + 336, want_rx(VD_HOLD, 1, 0, 1));
+      send_rx(1, pkt(n, n.addr, 16383), t + 336, merge_want(want_rx(VD_HOLD, 1)));
+      send_rx(0, pkt(y, y.addr, 100), t + 340, want_rx(VD_FORWARD, 1));
+      send_rx(1, pkt(y, y.addr, 100), t + 340, WANT_RETRY_RX);
+    end
+    wait_quiet(8);
+    latency_logging = 1'b0;
+    stall_known = 1'b0;
+    snapshot_check("after the merge pairings");
+
+    // tally, then one check for every pairing that can reach CM
+    missing = "";
+    for (int k = 0; k < PAIRINGS; k++) begin
+      if (pairing_reachable(k)) begin
+        $display("- pairing %-56s %0d", pairing_name(k), pairing_count[k]);
+        if (pairing_count[k] == 0)
+          missing = (missing == "") ? pairing_name(k) : {missing, "; ", pairing_name(k)};
+      end
+    end
+    $display("- two responses in one cycle, pipe 1 a cycle later: %0d", two_responses);
+    $display("FIGURE merge_groups %0d", merge_groups);
+    $display("FIGURE merges %0d", merges_seen);
+    check(merges_seen == (merge_revision ? merge_groups : 0),
+          $sformatf("%0d merges seen in %0d groups that meet the merge condition", merges_seen, merge_groups));
+    check(missing == "", $sformatf("pairings never exercised: %s", missing));
+  endtask
+
+  // Two responses of one path never share a CM cycle, so these pairings cannot be driven.
+  function automatic bit pairing_reachable(int k);
+    if (k >= PAIR_CHALLENGED + 4 && k < PAIR_PENDING && k != PAIR_CHALLENGED + 6)
+      return 1'b0;
+    return k != PAIR_PENDING + 3;
+  endfunction
+
+  // MERGES ABOVE 16 BITS
+  // Labels are tallied as each pipe 1 verdict is applied, and one edge can apply several groups.
+  // An edge that also tallies a retried merge group adds none of its large-sum pairs, so a
+  // large-sum pair that retried always leaves the count short.
+  int large_sum_seen = 0;
+  int large_sum_merges = 0;
+  int groups_at_edge = 0;
+  int merges_at_edge = 0;
+
+  always @(core_tick) begin
+    if (merge_groups - groups_at_edge == merges_seen - merges_at_edge)
+      large_sum_merges += pairing_count[PAIR_ABOVE_LIMIT] - large_sum_seen;
+    large_sum_seen = pairing_count[PAIR_ABOVE_LIMIT];
+    groups_at_edge = merge_groups;
+    merges_at_edge = merges_seen;
+  end
+
+  // TEST: MERGE WORKLOAD
+  // The sustained workload with pipe 1 on pipe 0's connection in about one cycle of three,
+  // at the connection's current address. A shared cycle prefers a connection whose
+  // migration is under way, so that its pair merges. About one shared pair in seven carries
+  // two lengths of 9,000 to 13,000 bytes, and about half of those have an L3 sum above 65,535.
+  task automatic test_merge_workload();
+    localparam int CYCLES = 2000;
+    localparam int PER_BANK = 6;
+    int bank_conns [10][PER_BANK];
+    conn_t conns [$];
+    bit moved [$];
+    bit has_token [$];
+    int chal_sram [];
+    int start;
+    int window_lo;
+    int window_hi;
+    int taken_lo;
+    int taken_hi;
+    real rate;
+    watchdog_cycles = 12000;
+    for (int b = 0; b < banks; b++)
+      for (int i = 0; i < PER_BANK; i++) begin
+        bank_conns[b][i] = conns.size();
+        conns.push_back(conn_on(fresh_path_in_bank(b), 0));
+        moved.push_back(1'b0);
+        has_token.push_back(1'b0);
+      end
+    chal_sram = new[CYCLES];
+    start = cyc + 8;
+    for (int t = 0; t < CYCLES; t++) begin
+      int a;
+      int pick [2];
+      int resp_sram;
+      bit shared;
+      bit jumbo;
+      a = start + 3 + t;
+      resp_sram = -1;
+      chal_sram[t] = -1;
+      shared = ($urandom_range(99) < 35);
+      jumbo = shared && ($urandom_range(99) < 15);
+      pick[0] = bank_conns[a % banks][$urandom_range(PER_BANK - 1)];
+      for (int k = 0; k < PER_BANK && shared && !moved[pick[0]]; k++)
+        pick[0] = bank_conns[a % banks][k];
+      pick[1] = shared ? pick[0] : bank_conns[(a + 3) % banks][$urandom_range(PER_BANK - 1)];
+      for (int p = 0; p < 2; p++) begin
+        int i;
+        int r;
+        int len;
+        bit [383:0] d;
+        i = pick[p];
+        r = $urandom_range(99);
+        len = jumbo ? 9000 + $urandom_range(4000) : 40 + $urandom_range(1460);
+        d = pkt(conns[i], conns[i].addr, len);
+        if (!moved[i]) begin
+          if (r < 5 && !(shared && p == 1)) begin
+            conns[i].old_addr = conns[i].addr;
+            conns[i].addr = addr_other_than(conns[i].addr);
+            moved[i] = 1'b1;
+            d = pkt(conns[i], conns[i].addr, len);
+          end else if (r < 10) begin
+            d = pkt(conns[i], conns[i].old_addr, len);
+          end
+        end else begin
+          if (r < 25 && has_token[i] && conns[i].path % 4 != resp_sram &&
+              (t < 3 || conns[i].path % 4 != chal_sram[t - 3])) begin
+            d = resp(conns[i], conns[i].addr, conns[i].token, len);
+            resp_sram = conns[i].path % 4;
+            moved[i] = 1'b0;
+            has_token[i] = 1'b0;
+          end else if (r < 32 && !shared) begin
+            d = pkt(conns[i], conns[i].old_addr, len);
+          end
+        end
+        send_rx(p, d, a - 3);
+      end
+      if ($urandom_range(99) < 75) begin
+        int i;
+        bit chal_valid;
+        i = bank_conns[(a + 1) % banks][$urandom_range(PER_BANK - 1)];
+        chal_valid = moved[i] && ($urandom_range(99) < 40);
+        if (chal_valid) begin
+          conns[i].token = random64();
+          has_token[i] = 1'b1;
+          chal_sram[t] = conns[i].path % 4;
+        end
+        send_tx(conns[i].path, $urandom_range(300), chal_valid, conns[i].token, a - 2);
+      end
+    end
+    latency_limit = 9;
+    window_lo = start + 20;
+    window_hi = start + CYCLES - 20;
+    wait_until(window_lo);
+    taken_lo = rx_taken[0] + rx_taken[1];
+    wait_until(window_hi);
+    taken_hi = rx_taken[0] + rx_taken[1];
+    wait_quiet(16);
+    latency_limit = 0;
+    rate = real'(taken_hi - taken_lo) / real'(window_hi - window_lo);
+    $display("FIGURE descriptors_per_cycle %0.3f", rate);
+    $display("FIGURE merge_groups %0d", merge_groups);
+    $display("FIGURE merges %0d", merges_seen);
+    $display("FIGURE large_sum_pairs %0d", pairing_count[PAIR_ABOVE_LIMIT]);
+    $display("FIGURE large_sum_merges %0d", large_sum_merges);
+    check(rate >= 2.0, $sformatf("sustained rate %0.3f descriptors per cycle, both pipes together, under 2", rate));
+    check(merge_groups >= CYCLES / 20, $sformatf("only %0d pairs in %0d cycles met the merge condition", merge_groups, CYCLES));
+    check(pairing_count[PAIR_ABOVE_LIMIT] >= CYCLES / 200,
+          $sformatf("only %0d pairs in %0d cycles met the merge condition with an L3 sum above 65,535",
+                    pairing_count[PAIR_ABOVE_LIMIT], CYCLES));
+    check(large_sum_merges == (merge_revision ? pairing_count[PAIR_ABOVE_LIMIT] : 0),
+          $sformatf("%0d of %0d pairs with an L3 sum above 65,535 merged", large_sum_merges,
+                    pairing_count[PAIR_ABOVE_LIMIT]));
+    check(merges_seen == (merge_revision ? merge_groups : 0),
+          $sformatf("%0d merges seen in %0d groups that meet the merge condition", merges_seen, merge_groups));
+    snapshot_check("after the merge workload");
+  endtask
+
+  // TEST: MERGED PAIRS ABOVE 16 BITS
+  // Same-tag pairs whose L3 sum needs a seventeenth bit, one at a time on a quiet pipeline. Both
+  // verdict words are checked whole, and a later pipe 0 request of 10 bytes shows the entry as
+  // written.
+  localparam bit [4:0] FLAGS_COMMITTED = 5'b10000;
+  localparam bit [4:0] FLAGS_OPENED = 5'b10100;
+  localparam int CREDIT_FULL = 32'h00FF_FFFF;
+
+  function automatic bit [383:0] plain_desc(conn_t c, bit [143:0] addr, int len);
+    return make_desc(c.cid, addr, 64'd0, 14'(len), 1'b0, 1'b0);
+  endfunction
+
+  function automatic bit [63:0] expected_word(conn_t c, bit [143:0] addr, bit [1:0] verdict, bit [4:0] flags,
+                                             bit [2:0] state, int version, int credit);
+    return {24'(credit), atag_of(addr), 10'(c.path), 8'(version), state, flags, verdict};
+  endfunction
+
+  function automatic void check_word(int p, bit [63:0] want, string what);
+    check(last_word[p] == want, $sformatf("%s: pipe %0d verdict 0x%016h (%s), expected 0x%016h (%s)", what, p,
+                                          last_word[p], word_text(p, last_word[p]), want, word_text(p, want)));
+  endfunction
+
+  // The pair goes in at edge t against entry E (state, version, credit). Pipe 0's write carries
+  // credit_0 and the merged write credit_1, both at E's version plus one.
+  task automatic large_sum_pair(string what, conn_t c, bit [143:0] addr, int len0, int len1, bit opens,
+                                bit [2:0] state, int version, int credit, int credit_0, int credit_1, int t);
+    bit [2:0] written;
+    bit [63:0] want_0;
+    bit [63:0] want_1;
+    int credit_next;
+    written = opens ? ST_PENDING : state;
+    want_0 = expected_word(c, addr, VD_HOLD, opens ? FLAGS_OPENED : FLAGS_COMMITTED, written, version + 1, credit_0);
+    want_1 = merge_revision ? expected_word(c, addr, VD_HOLD, FLAGS_COMMITTED, written, version + 1, credit_1) :
+                              expected_word(c, addr, VD_RETRY, 5'd0, state, version, credit);
+    credit_next = (merge_revision ? credit_1 : credit_0) + 30;
+    if (credit_next > CREDIT_FULL)
+      credit_next = CREDIT_FULL;
+
+    send_rx(0, plain_desc(c, addr, len0), t, want_rx(VD_HOLD, 1, 0, opens));
+    send_rx(1, plain_desc(c, addr, len1), t, merge_want(want_rx(VD_HOLD, 1)));
+    wait_quiet(2);
+    $display("- %s, lengths %0d and %0d: pipe 0 0x%016h, pipe 1 0x%016h", what, len0, len1, last_word[PIPE0],
+             last_word[PIPE1]);
+    check(latency_at(PIPE0, t) == 9 && latency_at(PIPE1, t) == 9,
+          $sformatf("%s: verdicts took %0d and %0d cycles, expected 9", what, latency_at(PIPE0, t),
+                    latency_at(PIPE1, t)));
+    check_word(PIPE0, want_0, what);
+    check_word(PIPE1, want_1, what);
+
+    t = cyc + 4;
+    send_rx(0, plain_desc(c, addr, 10), t, want_rx(VD_HOLD, 1));
+    wait_quiet(2);
+    check_word(PIPE0, expected_word(c, addr, VD_HOLD, FLAGS_COMMITTED, written, version + 2, credit_next),
+               {what, ", next request"});
+  endtask
+
+  task automatic test_merge_large_sum();
+    localparam int PUMPS = 339;
+    conn_t example;
+    bit [143:0] example_new;
+    int t;
+    watchdog_cycles = cyc + 6000;
+    latency_logging = 1'b1;
+    set_epoch_period(EPOCH_DEFAULT);
+    sweep_and_wait();
+
+    // one NAT rebinding seen twice, 11,000 bytes on each pipe
+    example.cid = 160'h0001_0203_0405_0607_0809_0A0B_0C0D_0E0F_1011_1213;
+    example.addr = 144'h2021_2223_2425_2627_2829_2A2B_2C2D_2E2F_3031;
+    example.path = int'(bench_library::path_of_cid(example.cid));
+    example_new = 144'h4041_4243_4445_4647_4849_4A4B_4C4D_4E4F_5051;
+    bench_library::path_used[example.path] = 1'b1;
+    t = cyc + 4;
+    send_rx(0, plain_desc(example, example.addr, 1200), t, want_rx(VD_FORWARD, 1));
+    wait_quiet(2);
+    check_word(PIPE0, expected_word(example, example.addr, VD_FORWARD, FLAGS_COMMITTED, ST_BOUND, 1, 0),
+               "example install");
+    large_sum_pair("R5, example", example, example_new, 11000, 11000, 1'b1, ST_BOUND, 1, 0, 33000, 66000, cyc + 4);
+
+    // R5 at maximum length
+    begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      t = cyc + 4;
+      send_rx(0, plain_desc(c, c.addr, 100), t, want_rx(VD_FORWARD, 1));
+      large_sum_pair("R5", c, a2, 16383, 16383, 1'b1, ST_BOUND, 1, 0, 49149, 98298, t + 8);
+    end
+
+    // R4 on PENDING
+    begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      t = cyc + 4;
+      merge_open(c, a2, 1000, 1'b0, t);
+      large_sum_pair("R4 on PENDING", c, a2, 16383, 16383, 1'b0, ST_PENDING, 2, 3000, 52149, 101298, t + 12);
+    end
+
+    // R4 on CHALLENGED with 16,700,000 of credit, which saturates only with pipe 1's share, and
+    // would not saturate with the pair's L3 sum cut to 16 bits
+    begin
+      conn_t c;
+      bit [143:0] a2;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      t = cyc + 4;
+      merge_open(c, a2, 12833, 1'b1, t);
+      for (int i = 0; i < PUMPS; i++)
+        send_rx(0, plain_desc(c, a2, 16383), t + 10 + i, want_rx(VD_HOLD, 1));
+      large_sum_pair("R4 on CHALLENGED", c, a2, 16383, 16383, 1'b0, ST_CHALLENGED, 3 + PUMPS, 16_700_000,
+                     16_749_149, CREDIT_FULL, t + 16 + PUMPS);
+    end
+
+    // R7, two and a half epoch periods after the path opened
+    set_epoch_period(128);
+    sweep_and_wait();
+    begin
+      conn_t c;
+      bit [143:0] a2;
+      bit [143:0] a3;
+      c = conn_on(fresh_path(), 0);
+      a2 = addr_other_than(c.addr);
+      a3 = addr_other_than(a2);
+      t = cyc + 6;
+      send_rx(0, plain_desc(c, c.addr, 100), t, want_rx(VD_FORWARD, 1));
+      send_rx(0, plain_desc(c, a2, 100), t + 3, want_rx(VD_HOLD, 1, 0, 1));
+      large_sum_pair("R7", c, a3, 16383, 16383, 1'b1, ST_PENDING, 2, 300, 49149, 98298, t + 323);
+    end
+    latency_logging = 1'b0;
+    snapshot_check("after the pairs above 16 bits");
+  endtask
