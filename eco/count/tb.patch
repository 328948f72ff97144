--- a/tb/str_tb.sv
+++ b/tb/str_tb.sv
@@ -7,7 +7,7 @@
     localparam int REPORT_DEPTH = 1 << 14;
     localparam int SAMPLE_DEPTH = 1 << 16;
     localparam int ERROR_LIMIT = 20;
-    localparam string CASES = "build/repair/src/tests/cases/";
+    localparam string CASES = "build/count/src/tests/cases/";
     localparam real CLK_N_PERIOD = 34.722222;
     localparam real CLK_SYS_PERIOD = 20.0;
     localparam real RESET_NS = 250.0;
@@ -2188,12 +2188,19 @@
         drain("after");
     endtask
 
-    // Samples at the real rate, and in every cycle, overwrite the ring under the lane's service of a symbol
+    // Samples at the real rate, and in every cycle, overwrite the ring under the lane's service of a symbol.
+    // Then two slots lose their sample count, and start again.
     task automatic run_overrun_service();
         ready_mode = READY_HIGH;
         play_segment("overrun_service", "real_rate");
         play_segment("overrun_service", "every_cycle");
         drain("every_cycle");
+        play_segment("overrun_service", "count_loss");
+        drain("count_loss");
+        play_segment("overrun_service", "count_in_service");
+        drain("count_in_service");
+        play_segment("overrun_service", "count_restart");
+        drain("count_restart");
     endtask
 
     // Mode requests withdrawn with every slot idle. sys_narrow holds the request on edges 0 to N - 1 and is back
