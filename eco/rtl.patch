diff -ruN a/rtl/flag_counter.sv b/rtl/flag_counter.sv
--- a/rtl/flag_counter.sv
+++ b/rtl/flag_counter.sv
@@ -0,0 +1,104 @@
+// Flagged beats of each lane in every frame. We follow the frames again on
+// the flag port registers, which carry each beat's markers exactly 7 cycles
+// after the front end's pin registers, and take the fit engine's clear_done
+// through seven flops, so every beat gets the front end's decision. At the
+// frame end the running counts and the frame sequence are published together.
+module flag_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        clear_done,
+
+  input  logic [1:0]  flag_tvalid,
+  input  logic [1:0]  flag_tuser,
+  input  logic [1:0]  flag_tlast,
+  input  logic [1:0]  flag_bit,
+
+  output logic [15:0] flag_count0,
+  output logic [15:0] flag_count1,
+  output logic [31:0] frame_sequence
+);
+
+  // clear_done at the flag ports
+  logic [6:0] clear_delay;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_delay <= '0;
+    end else begin
+      clear_delay <= {clear_delay[5:0], clear_done};
+    end
+  end
+
+  // frame tracking on lane 0
+  logic       in_frame;
+  logic [4:0] line_count;
+  logic       opens_frame;
+  logic [1:0] belongs;
+  logic       frame_end;
+
+  assign opens_frame = flag_tvalid[0] & flag_tuser[0] & clear_delay[6];
+  assign belongs[0] = flag_tvalid[0] & (opens_frame | in_frame);
+  assign belongs[1] = flag_tvalid[1] & (flag_tvalid[0] ? belongs[0] : in_frame);
+  assign frame_end = belongs[0] & flag_tlast[0] & ~flag_tuser[0] & (line_count == 5'd31);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_frame <= 1'b0;
+      line_count <= '0;
+    end else begin
+      if (opens_frame) begin
+        in_frame <= 1'b1;
+      end else if (frame_end) begin
+        in_frame <= 1'b0;
+      end
+
+      if (belongs[0]) begin
+        line_count <= (flag_tuser[0] ? 5'd0 : line_count) + {4'd0, flag_tlast[0]};
+      end
+    end
+  end
+
+  // running counts
+  // The increment and the saturation test read only the registers, so the frame
+  // markers reach the count through the final select alone.
+  logic [1:0]       counted;
+  logic [1:0][15:0] incremented;
+  logic [1:0][15:0] running;
+  logic [1:0][15:0] running_next;
+
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      counted[lane] = belongs[lane] & flag_bit[lane];
+      incremented[lane] = running[lane] + 16'd1;
+      if (opens_frame) begin
+        running_next[lane] = {15'd0, counted[lane]};
+      end else if (counted[lane] & ~(&running[lane])) begin
+        running_next[lane] = incremented[lane];
+      end else begin
+        running_next[lane] = running[lane];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      running <= '0;
+    end else begin
+      running <= running_next;
+    end
+  end
+
+  // published at the frame end
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_count0 <= '0;
+      flag_count1 <= '0;
+      frame_sequence <= '0;
+    end else if (frame_end) begin
+      flag_count0 <= running_next[0];
+      flag_count1 <= running_next[1];
+      frame_sequence <= frame_sequence + 32'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/kasungu_ate.sv b/rtl/kasungu_ate.sv
--- a/rtl/kasungu_ate.sv
+++ b/rtl/kasungu_ate.sv
@@ -538,6 +538,24 @@
     .cfg_probe_bin(cfg_probe_bin)
   );
 
+  // flag counts per frame
+  logic [15:0] flag_count0;
+  logic [15:0] flag_count1;
+  logic [31:0] frame_sequence;
+
+  flag_counter u_flag_counter (
+    .clk(pix_clk),
+    .rst_n(pix_rst_local_n),
+    .clear_done(clear_done),
+    .flag_tvalid({flag1_tvalid, flag0_tvalid}),
+    .flag_tuser({flag1_tuser, flag0_tuser}),
+    .flag_tlast({flag1_tlast, flag0_tlast}),
+    .flag_bit({flag1_tdata[16], flag0_tdata[16]}),
+    .flag_count0(flag_count0),
+    .flag_count1(flag_count1),
+    .frame_sequence(frame_sequence)
+  );
+
   readback_responder #(
     .SEGMENTS(SEGMENTS)
   ) u_readback_responder (
@@ -556,6 +574,9 @@
     .fit_cycles_last(fit_cycles_last),
     .fit_cycles_max(fit_cycles_max),
     .pixel_status(pixel_status),
+    .flag_count0(flag_count0),
+    .flag_count1(flag_count1),
+    .frame_sequence(frame_sequence),
     .rb_hold_data(rb_hold_data),
     .rb_hold_error(rb_hold_error),
     .rb_ack_toggle(rb_ack_toggle)
diff -ruN a/rtl/readback_responder.sv b/rtl/readback_responder.sv
--- a/rtl/readback_responder.sv
+++ b/rtl/readback_responder.sv
@@ -20,6 +20,9 @@
   input  logic [23:0]              fit_cycles_last,
   input  logic [23:0]              fit_cycles_max,
   input  logic [6:0]               pixel_status,
+  input  logic [15:0]              flag_count0,
+  input  logic [15:0]              flag_count1,
+  input  logic [31:0]              frame_sequence,
   output logic [31:0]              rb_hold_data,
   output logic                     rb_hold_error,
   output logic                     rb_ack_toggle
@@ -37,6 +40,9 @@
   localparam logic [4:0] ITEM_FIT_CYCLES_LAST = 5'h04;
   localparam logic [4:0] ITEM_FIT_CYCLES_MAX  = 5'h05;
   localparam logic [4:0] ITEM_PIXEL_STATUS    = 5'h06;
+  localparam logic [4:0] ITEM_FLAG_COUNT0     = 5'h07;
+  localparam logic [4:0] ITEM_FLAG_COUNT1     = 5'h08;
+  localparam logic [4:0] ITEM_FRAME_SEQUENCE  = 5'h09;
 
   logic request_sync;
   logic request_seen;
@@ -115,6 +121,28 @@
     end
   end
 
+  // flag count items
+  // They are selected after the release 1.2 items rather than inside their case,
+  // so the item select above is the same logic as before and the layout change
+  // stays at the holding register's inputs.
+  logic        count_item;
+  logic [31:0] answer_value;
+  logic        answer_error;
+
+  always_comb begin
+    count_item = (group == GROUP_FIT) && (member >= ITEM_FLAG_COUNT0) && (member <= ITEM_FRAME_SEQUENCE);
+    answer_value = item_value;
+    answer_error = item_error;
+    if (count_item) begin
+      answer_error = 1'b0;
+      case (member)
+        ITEM_FLAG_COUNT0: answer_value = {16'd0, flag_count0};
+        ITEM_FLAG_COUNT1: answer_value = {16'd0, flag_count1};
+        default:          answer_value = frame_sequence;
+      endcase
+    end
+  end
+
   // answer toggle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -135,8 +163,8 @@
   // reset must never change an answer already given.
   always_ff @(posedge clk) begin
     if (capture && !ring_in_reset) begin
-      rb_hold_data  <= item_value;
-      rb_hold_error <= item_error;
+      rb_hold_data  <= answer_value;
+      rb_hold_error <= answer_error;
     end
   end
 
