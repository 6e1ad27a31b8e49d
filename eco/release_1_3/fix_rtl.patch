--- a/rtl/qmv_engine.sv
+++ b/rtl/qmv_engine.sv
@@ -815,7 +815,7 @@
     assign ev_vd_valid[p] = cm_valid[p];
     assign ev_opened[p] = cm_valid[p] && verdict_word[p][4];
     assign ev_validated[p] = cm_valid[p] && verdict_word[p][5];
-    assign ev_untracked[p] = cm_valid[p] && cm_untracked[p];
+    assign ev_untracked[p] = cm_valid[p] && (cm_untracked[p] || cm_other_address[p]);
   end
 
   assign vd0_valid = verdict_valid[0];
