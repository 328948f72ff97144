--- a/rtl/lane/str_scheduler.sv
+++ b/rtl/lane/str_scheduler.sv
@@ -66,6 +66,7 @@
     logic       front_run;
     logic [9:0] point_count;
     logic [9:0] point_last;
+    logic       watch_overrun;
 
     // arrival order
     assign raised = request & ~request_seen;
@@ -151,6 +152,13 @@
 
     assign pass_find_peak = resample_pass == PASS_ONTIME;
 
+    // Samples keep arriving while the slot is served, so the overrun flag
+    // follows ahead until the late pass is launched. That pass reads its
+    // oldest word four cycles later, and three more samples cannot overwrite
+    // start - 1 from an ahead of 2556. The streaming cycles are watched as
+    // well, so that a count which runs past 8191 and wraps is still caught.
+    assign watch_overrun = state == LAUNCH || (state == STREAM && resample_pass != PASS_LATE);
+
     // snapshot at grant
     always_ff @(posedge clk) begin
         if (state == IDLE && request != 2'b00) begin
@@ -161,6 +169,8 @@
             service_sf <= slot_sf[chosen];
             service_number <= slot_number[chosen];
             service_overrun <= signed'(slot_ahead[chosen]) > 14'sd2556;
+        end else if (watch_overrun && signed'(slot_ahead[service_slot]) > 14'sd2556) begin
+            service_overrun <= 1'b1;
         end
     end
 
--- a/rtl/top/str_mode_control.sv
+++ b/rtl/top/str_mode_control.sv
@@ -1,7 +1,8 @@
 // Mode control on clk_sys: the two-phase clock change and the sample input rule.
 // A change first asks the sample side to refuse starts, and switches the clock only once the
 // sample side has closed its input with every slot idle, or is in reset, and then updates
-// sys_narrow_ack. The input reopens only when sys_smp_narrow agrees with the mode in force,
+// sys_narrow_ack. If sys_narrow returns first, the switch goes back to the source in force
+// and the ack stays. The input reopens only when sys_smp_narrow agrees with the mode in force,
 // and the sample side is held in reset while the clock may still change under it.
 module str_mode_control (
     input  logic clk,
@@ -97,12 +98,19 @@
                     end
                 end
 
+                // Turn the selection back on a return of sys_narrow only once the switch has
+                // settled. Flipped back earlier, the new source can still raise its enable from
+                // a selection it sampled before, after the old source has raised its own again.
                 SWITCH: begin
                     if (!dsp_running) begin
                         hold_sample_side <= 1'b1;
                     end
                     if (switch_done) begin
-                        state <= RELEASE;
+                        if (sys_narrow == select_narrow) begin
+                            state <= RELEASE;
+                        end else begin
+                            select_narrow <= !select_narrow;
+                        end
                     end
                 end
 
@@ -121,7 +129,8 @@
 
     // Mode in force and input rule. The input closes on the edge where the ack moves,
     // one clk_sys cycle before the request falls, so it never opens on the old launch clock.
-    assign ack_next = (state == SWITCH && switch_done) ? select_narrow : sys_narrow_ack;
+    assign ack_next = (state == SWITCH && switch_done && sys_narrow == select_narrow) ? select_narrow
+                                                                                   : sys_narrow_ack;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
