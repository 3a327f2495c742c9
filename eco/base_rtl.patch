diff --git a/rtl/memory_test.sv b/rtl/memory_test.sv
index 37fd0c9..5de8463 100644
--- a/rtl/memory_test.sv
+++ b/rtl/memory_test.sv
@@ -106,19 +106,15 @@ module memory_test (
   // A ring reset toggles the request as it clears it, and its synchronizer can
   // resolve a cycle after the request's. A request therefore waits three cycles
   // before it is committed, and a ring reset seen in that time drops it and
-  // returns the state it found, results included. The backgrounds are copied
-  // at the capture, since a ring reset that the pixel side sees only after the
-  // commit has cleared the ring register by then.
-  logic       was_done;
-  logic [5:0] requested_backgrounds;
+  // returns the state it found, results included.
+  logic was_done;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      state                 <= STATE_IDLE;
-      hold                  <= 1'b0;
-      commit_count          <= '0;
-      was_done              <= 1'b0;
-      requested_backgrounds <= '0;
+      state        <= STATE_IDLE;
+      hold         <= 1'b0;
+      commit_count <= '0;
+      was_done     <= 1'b0;
     end else begin
       case (state)
         STATE_WAITING: begin
@@ -141,10 +137,9 @@ module memory_test (
         end
         default: begin
           if (capture) begin
-            state                 <= STATE_WAITING;
-            commit_count          <= 2'd3;
-            was_done              <= state == STATE_DONE;
-            requested_backgrounds <= test_backgrounds;
+            state        <= STATE_WAITING;
+            commit_count <= 2'd3;
+            was_done     <= state == STATE_DONE;
           end
         end
       endcase
@@ -273,7 +268,7 @@ module memory_test (
       op_write      <= 1'b0;
     end else begin
       if (commit) begin
-        remaining <= requested_backgrounds;
+        remaining <= test_backgrounds;
       end else if (issue) begin
         remaining <= remaining_next;
       end
@@ -337,7 +332,7 @@ module memory_test (
       failure_element    <= '0;
       failure_background <= '0;
     end else if (commit) begin
-      backgrounds        <= requested_backgrounds;
+      backgrounds        <= test_backgrounds;
       fail_bits          <= '0;
       pass               <= 1'b0;
       fail               <= 1'b0;
