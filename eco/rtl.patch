--- a/rtl/kasungu_ate.sv
+++ b/rtl/kasungu_ate.sv
@@ -110,6 +110,7 @@
   logic guard_restart;
   logic [1:0] guard_hit;
   logic [6:0] pixel_status;
+  logic status_clear;
 
   pixel_front_end #(
     .SEGMENTS(SEGMENTS)
@@ -128,6 +129,7 @@
     .clear_done(clear_done),
     .fit_waited(fit_waited),
     .guard_hit(guard_hit),
+    .status_clear(status_clear),
     .start(start),
     .start_bank(start_bank),
     .frame_start(frame_start),
@@ -580,6 +582,7 @@
     .fit_cycles_last(fit_cycles_last),
     .fit_cycles_max(fit_cycles_max),
     .pixel_status(pixel_status),
+    .status_clear(status_clear),
     .flag_count0(flag_count0),
     .flag_count1(flag_count1),
     .frame_sequence(frame_sequence),
--- a/rtl/pixel_front_end.sv
+++ b/rtl/pixel_front_end.sv
@@ -2,7 +2,8 @@
 // square, the bin and the segment check, and follow the frames on lane 0 to
 // decide which beats accumulate and into which bank. A frame end starts the
 // fit engine and flips the open bank when the engine is idle. The sticky
-// pixel status bits are kept here as well.
+// pixel status bits are kept here as well, and a read-back of them clears
+// the bits it returns.
 module pixel_front_end #(
   parameter int SEGMENTS = 8
 ) (
@@ -22,6 +23,7 @@
   input  logic clear_done,
   input  logic fit_waited,
   input  logic [1:0] guard_hit,
+  input  logic status_clear,
 
   output logic start,
   output logic start_bank,
@@ -191,9 +193,13 @@
   assign status_set[4] = |(pin_valid & ~belongs);
   assign status_set[5] = |guard_hit;
 
+  // The clear acts at the edge that captures the status for a read-back, and
+  // an event at that edge stays set for the next read.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status <= '0;
+    end else if (status_clear) begin
+      status <= {fit_waited, status_set};
     end else begin
       status <= status | {fit_waited, status_set};
     end
--- a/rtl/readback_responder.sv
+++ b/rtl/readback_responder.sv
@@ -21,6 +21,7 @@
   input  logic [23:0]              fit_cycles_last,
   input  logic [23:0]              fit_cycles_max,
   input  logic [6:0]               pixel_status,
+  output logic                     status_clear,
   input  logic [15:0]              flag_count0,
   input  logic [15:0]              flag_count1,
   input  logic [31:0]              frame_sequence,
@@ -144,6 +145,13 @@
     end
   end
 
+  // status clear
+  // Not registered: the status is captured and cleared at one edge, so an
+  // event at that edge is kept for the next read.
+  localparam logic [7:0] INDEX_PIXEL_STATUS = {GROUP_FIT, ITEM_PIXEL_STATUS};
+
+  assign status_clear = capture && !ring_in_reset && rb_index_held == INDEX_PIXEL_STATUS;
+
   // answer toggle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/ring_slice.sv
+++ b/rtl/ring_slice.sv
@@ -37,7 +37,9 @@
   localparam logic [7:0] ADDRESS_RB_STATUS   = 8'h07;
   localparam logic [7:0] ADDRESS_RING_STATUS = 8'h08;
 
-  localparam logic [31:0] IDENTITY = {16'h4B41, 8'(SEGMENTS), 8'h01};
+  localparam logic [31:0] IDENTITY = {16'h4B41, 8'(SEGMENTS), 8'h02};
+
+  localparam logic [7:0] INDEX_PIXEL_STATUS = 8'h66;
 
   localparam logic [15:0] K2_DEFAULT        = 16'h0900;
   localparam logic [15:0] RATIO_DEFAULT     = 16'h2000;
@@ -102,15 +104,23 @@
   // access check
   logic known_address;
   logic read_only;
+  logic status_read_busy;
   logic access_error;
 
   assign known_address = header_address <= ADDRESS_RING_STATUS;
   assign read_only     = header_address == ADDRESS_IDENTITY
                       || header_address == ADDRESS_RB_DATA
                       || header_address == ADDRESS_RB_STATUS;
+  // The pixel side clears the status bits when it captures them, so a read-back
+  // of the status item is never restarted: its answer would be dropped. A
+  // restart that waits to send the status item counts too, with rb_index
+  // holding it until the older answer arrives.
+  assign status_read_busy = rb_busy
+                         && (rb_index_held == INDEX_PIXEL_STATUS || rb_index == INDEX_PIXEL_STATUS);
   assign access_error  = !known_address
                       || (header_write && read_only)
-                      || (header_write && header_address == ADDRESS_RB_INDEX && pix_in_reset);
+                      || (header_write && header_address == ADDRESS_RB_INDEX && pix_in_reset)
+                      || (header_write && header_address == ADDRESS_RB_INDEX && status_read_busy);
 
   // register read
   logic [31:0] register_value;
