--- a/rtl/lane/str_lane.sv
+++ b/rtl/lane/str_lane.sv
@@ -47,6 +47,7 @@
     logic [1:0][19:0]       slot_frac;
     logic [1:0][21:0]       slot_rate;
     logic [1:0][13:0]       slot_ahead;
+    logic [1:0]             slot_lost;
     logic [1:0][1:0]        slot_sf;
     logic [1:0][9:0]        slot_number;
     logic [1:0]             read_request;
@@ -174,6 +175,7 @@
         .frac          (slot_frac[0]),
         .rate          (slot_rate[0]),
         .ahead         (slot_ahead[0]),
+        .lost          (slot_lost[0]),
         .sf            (slot_sf[0]),
         .number        (slot_number[0]),
         .busy_next     (busy_next[0]),
@@ -201,6 +203,7 @@
         .frac          (slot_frac[1]),
         .rate          (slot_rate[1]),
         .ahead         (slot_ahead[1]),
+        .lost          (slot_lost[1]),
         .sf            (slot_sf[1]),
         .number        (slot_number[1]),
         .busy_next     (busy_next[1]),
@@ -247,6 +250,7 @@
         .slot_frac       (slot_frac),
         .slot_rate       (slot_rate),
         .slot_ahead      (slot_ahead),
+        .slot_lost       (slot_lost),
         .slot_sf         (slot_sf),
         .slot_number     (slot_number),
         .service_slot    (service_slot),
--- a/rtl/lane/str_scheduler.sv
+++ b/rtl/lane/str_scheduler.sv
@@ -14,6 +14,7 @@
     input  logic [1:0][19:0]                      slot_frac,
     input  logic [1:0][21:0]                      slot_rate,
     input  logic [1:0][13:0]                      slot_ahead,
+    input  logic [1:0]                            slot_lost,
     input  logic [1:0][1:0]                       slot_sf,
     input  logic [1:0][9:0]                       slot_number,
 
@@ -67,6 +68,8 @@
     logic [9:0] point_count;
     logic [9:0] point_last;
     logic       watch_overrun;
+    logic       chosen_overrun;
+    logic       served_overrun;
 
     // arrival order
     assign raised = request & ~request_seen;
@@ -155,9 +158,11 @@
     // Samples keep arriving while the slot is served, so the overrun flag
     // follows ahead until the late pass is launched. That pass reads its
     // oldest word four cycles later, and three more samples cannot overwrite
-    // start - 1 from an ahead of 2556. The streaming cycles are watched as
-    // well, so that a count which runs past 8191 and wraps is still caught.
+    // start - 1 from an ahead of 2556. A slot whose count is lost may be
+    // any number of samples ahead, so each of its symbols is flagged.
     assign watch_overrun = state == LAUNCH || (state == STREAM && resample_pass != PASS_LATE);
+    assign chosen_overrun = signed'(slot_ahead[chosen]) > 14'sd2556 || slot_lost[chosen];
+    assign served_overrun = signed'(slot_ahead[service_slot]) > 14'sd2556 || slot_lost[service_slot];
 
     // snapshot at grant
     always_ff @(posedge clk) begin
@@ -168,8 +173,8 @@
             service_rate <= slot_rate[chosen];
             service_sf <= slot_sf[chosen];
             service_number <= slot_number[chosen];
-            service_overrun <= signed'(slot_ahead[chosen]) > 14'sd2556;
-        end else if (watch_overrun && signed'(slot_ahead[service_slot]) > 14'sd2556) begin
+            service_overrun <= chosen_overrun;
+        end else if (watch_overrun && served_overrun) begin
             service_overrun <= 1'b1;
         end
     end
--- a/rtl/lane/str_slot_state.sv
+++ b/rtl/lane/str_slot_state.sv
@@ -1,10 +1,11 @@
 // Timing state and life cycle of one slot.
 // The slot counts written samples against the last ring sample that its
 // current symbol needs and asks for the engine once that sample is in the
-// ring. A stop is judged on the first symbol that is neither waiting nor in
-// service. If the centre tap of its last on-time point has arrived, the
-// writer pads it with zero samples and it is served as the last one,
-// otherwise it is discarded. The slot stays busy until then.
+// ring. The count stops at 8191, and a sample that arrives there marks it
+// lost until the next start. A stop is judged on the first symbol that is
+// neither waiting nor in service. If the centre tap of its last on-time
+// point has arrived, the writer pads it with zero samples and it is served
+// as the last one, otherwise it is discarded. The slot stays busy until then.
 module str_slot_state (
     input  logic        clk,
     input  logic        rst_n,
@@ -34,6 +35,7 @@
     output logic [19:0] frac,
     output logic [21:0] rate,
     output logic [13:0] ahead,
+    output logic        lost,
     output logic [1:0]  sf,
     output logic [9:0]  number,
 
@@ -43,6 +45,7 @@
 );
 
     localparam logic [2:0] SETTLE_CYCLES = 3'd5;
+    localparam logic [13:0] AHEAD_MAX = 14'h1fff;
 
     logic        busy;
     logic        serving;
@@ -65,6 +68,7 @@
     logic [13:0] committed;
     logic        complete;
     logic        ontime_ready;
+    logic        saturate;
 
     assign start_command = command_valid && command_data[53:52] == 2'd1 && !busy;
     assign stop_command = command_valid && command_data[53:52] == 2'd2 && busy && !stopping;
@@ -81,6 +85,9 @@
 
     assign clock_enable = busy || start_command;
 
+    // a sample that would take ahead past 8191 leaves it there
+    assign saturate = append && !update && ahead == AHEAD_MAX;
+
     // next busy, also drives stat_active
     always_comb begin
         busy_next = busy;
@@ -102,6 +109,7 @@
             request <= 1'b0;
             serving <= 1'b0;
             settle <= 3'd0;
+            lost <= 1'b0;
         end else begin
             busy <= busy_next;
 
@@ -111,6 +119,7 @@
                 request <= 1'b0;
                 serving <= 1'b0;
                 settle <= SETTLE_CYCLES;
+                lost <= 1'b0;
             end else begin
                 if (stop_command || update) begin
                     settle <= SETTLE_CYCLES;
@@ -137,6 +146,10 @@
                 end else if (update) begin
                     serving <= 1'b0;
                 end
+
+                if (saturate) begin
+                    lost <= 1'b1;
+                end
             end
         end
     end
@@ -158,7 +171,7 @@
             rate <= update_rate;
             number <= number + 10'd1;
             ahead <= ahead - {2'b00, update_step} + {13'd0, append};
-        end else if (append) begin
+        end else if (append && !saturate) begin
             ahead <= ahead + 14'd1;
         end
     end
