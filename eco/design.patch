--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/fit_engine.sv",
     "rtl/ring_slice.sv",
     "rtl/config_receiver.sv",
+    "rtl/flag_counter.sv",
     "rtl/readback_responder.sv",
     "rtl/kasungu_ate.sv"
   ],
