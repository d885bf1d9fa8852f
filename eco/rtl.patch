BIST controller input hold of the functional ECO, for patch -p1 in a copy of the tree (eco/eco.mk)

--- a/rtl/ogw_bist_controller.sv
+++ b/rtl/ogw_bist_controller.sv
@@ -130,12 +130,17 @@
           end
         end
 
+        // Open the input when no start is pending
+        // A start that kept the input closed at the end of a stopped run's clear can itself be stopped before this
+        // state sees it, and the input then opens here.
         STATE_IDLE: begin
           if (request) begin
             bist_select <= run_mask;
             run_aborted <= 1'b0;
             bist_hold_input <= 1'b1;
             state <= STATE_DRAIN;
+          end else begin
+            bist_hold_input <= 1'b0;
           end
         end
 
@@ -176,9 +181,13 @@
           end
         end
 
+        // Clear the tables after a stopped run
+        // A start written while the stopped run drained keeps the input closed for its own run.
         STATE_CLEAR_STOP: begin
           if (!table_init_busy) begin
-            bist_hold_input <= 1'b0;
+            if (!request) begin
+              bist_hold_input <= 1'b0;
+            end
             state <= STATE_IDLE;
           end
         end
