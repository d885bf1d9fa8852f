BIST controller input hold of the functional ECO, for patch -p1 in a copy of the tree (eco/eco.mk)

--- a/rtl/ogw_bist_controller.sv
+++ b/rtl/ogw_bist_controller.sv
@@ -176,9 +176,13 @@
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
