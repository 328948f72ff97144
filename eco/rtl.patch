diff -ru a/rtl/top/str_event_queue.sv b/rtl/top/str_event_queue.sv
--- a/rtl/top/str_event_queue.sv
+++ b/rtl/top/str_event_queue.sv
@@ -1,14 +1,22 @@
-// Queue of refused starts waiting for the report merge
+// Queue of refused starts waiting for the report merge.
+// Eight entries in a ring, each with the start's slot, reason, channel and SF code and a count
+// of the refusals dropped after it. A refusal that finds the queue full is counted in the newest
+// entry, which is never the head of a full queue, so its report leaves after every drop it counts.
 module str_event_queue (
     input  logic       clk,
     input  logic       rst_n,
     input  logic       push,
     input  logic [2:0] push_slot,
     input  logic [1:0] push_reason,
+    input  logic [4:0] push_channel,
+    input  logic [1:0] push_sf,
     input  logic       pop,
     output logic       not_empty,
     output logic [2:0] head_slot,
-    output logic [1:0] head_reason
+    output logic [1:0] head_reason,
+    output logic [4:0] head_channel,
+    output logic [1:0] head_sf,
+    output logic [3:0] head_drops
 );
 
     logic [7:0][4:0] entry;
@@ -18,8 +26,7 @@
     logic            write;
     logic [4:0]      head;
 
-    // An event that finds the queue full is dropped. The merge serves this queue at least
-    // every fifth report, so that takes a long run of refused starts against a full FIFO.
+    // Release 1.0 queue: slot and reason
     assign full      = write_index == {~read_index[3], read_index[2:0]};
     assign not_empty = write_index != read_index;
     assign write     = push && !full;
@@ -48,4 +55,55 @@
     assign head_slot   = head[4:2];
     assign head_reason = head[1:0];
 
+    // Start fields and drop counts
+    // These run on copies of the indices, so the merge's arbitration, which reads
+    // read_index and write_index, keeps its loads.
+    logic [7:0][6:0] entry_start;
+    logic [7:0][3:0] drop_count;
+    logic [3:0]      write_copy;
+    logic [3:0]      read_copy;
+    logic            full_copy;
+    logic            write_start;
+    logic            drop;
+    logic [2:0]      newest;
+    logic [6:0]      head_start;
+
+    assign full_copy   = write_copy == {~read_copy[3], read_copy[2:0]};
+    assign write_start = push && !full_copy;
+    assign drop        = push && full_copy;
+    assign newest      = write_copy[2:0] - 3'd1;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            write_copy <= '0;
+            read_copy  <= '0;
+        end else begin
+            if (write_start) begin
+                write_copy <= write_copy + 4'd1;
+            end
+            if (pop) begin
+                read_copy <= read_copy + 4'd1;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (write_start) begin
+            entry_start[write_copy[2:0]] <= {push_channel, push_sf};
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (write_start) begin
+            drop_count[write_copy[2:0]] <= 4'd0;
+        end else if (drop && drop_count[newest] != 4'd15) begin
+            drop_count[newest] <= drop_count[newest] + 4'd1;
+        end
+    end
+
+    assign head_start   = entry_start[read_copy[2:0]];
+    assign head_channel = head_start[6:2];
+    assign head_sf      = head_start[1:0];
+    assign head_drops   = drop_count[read_copy[2:0]];
+
 endmodule
diff -ru a/rtl/top/str_report_merge.sv b/rtl/top/str_report_merge.sv
--- a/rtl/top/str_report_merge.sv
+++ b/rtl/top/str_report_merge.sv
@@ -13,6 +13,8 @@
     input  logic             event_valid,
     input  logic [2:0]       event_slot,
     input  logic [1:0]       event_reason,
+    input  logic [4:0]       event_channel,
+    input  logic [1:0]       event_sf,
     input  logic [7:0]       read_pointer,
     output logic             word_valid,
     output logic             word_last,
@@ -27,6 +29,9 @@
     logic             event_pending;
     logic [2:0]       event_head_slot;
     logic [1:0]       event_head_reason;
+    logic [4:0]       event_head_channel;
+    logic [1:0]       event_head_sf;
+    logic [3:0]       event_head_drops;
     logic             event_pop;
     logic [4:0]       request;
     logic [7:0]       reserved;
@@ -56,15 +61,20 @@
     end
 
     str_event_queue u_events (
-        .clk         (clk),
-        .rst_n       (rst_n),
-        .push        (event_valid),
-        .push_slot   (event_slot),
-        .push_reason (event_reason),
-        .pop         (event_pop),
-        .not_empty   (event_pending),
-        .head_slot   (event_head_slot),
-        .head_reason (event_head_reason)
+        .clk          (clk),
+        .rst_n        (rst_n),
+        .push         (event_valid),
+        .push_slot    (event_slot),
+        .push_reason  (event_reason),
+        .push_channel (event_channel),
+        .push_sf      (event_sf),
+        .pop          (event_pop),
+        .not_empty    (event_pending),
+        .head_slot    (event_head_slot),
+        .head_reason  (event_head_reason),
+        .head_channel (event_head_channel),
+        .head_sf      (event_head_sf),
+        .head_drops   (event_head_drops)
     );
 
     assign request = {event_pending, lane_has_report};
@@ -121,7 +131,8 @@
     always_ff @(posedge clk) begin
         if (grant) begin
             if (pick == EVENT) begin
-                word_data <= {2'd1, event_head_slot, event_head_reason, 25'd0};
+                word_data <= {2'd1, event_head_slot, event_head_reason, event_head_channel, event_head_sf,
+                              event_head_drops, 14'd0};
             end else begin
                 word_data <= {picked_head[31:30], pick[1:0], picked_head[27:0]};
             end
diff -ru a/rtl/top/str_slot_table.sv b/rtl/top/str_slot_table.sv
--- a/rtl/top/str_slot_table.sv
+++ b/rtl/top/str_slot_table.sv
@@ -26,6 +26,8 @@
     output logic             event_valid,
     output logic [2:0]       event_slot,
     output logic [1:0]       event_reason,
+    output logic [4:0]       event_channel,
+    output logic [1:0]       event_sf,
     output logic             input_closed
 );
 
@@ -97,6 +99,11 @@
         event_reason <= refusing ? 2'd2 : 2'd1;
     end
 
+    always_ff @(posedge clk) begin
+        event_channel <= command_channel;
+        event_sf      <= command_data[51:50];
+    end
+
     // Steering into the lane port registers
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ru a/rtl/top/str_top.sv b/rtl/top/str_top.sv
--- a/rtl/top/str_top.sv
+++ b/rtl/top/str_top.sv
@@ -44,6 +44,8 @@
     logic             event_valid;
     logic [2:0]       event_slot;
     logic [1:0]       event_reason;
+    logic [4:0]       event_channel;
+    logic [1:0]       event_sf;
 
     logic [7:0]       lane_smp_valid;
     logic [3:0][11:0] lane_smp_iq;
@@ -150,6 +152,8 @@
         .event_valid     (event_valid),
         .event_slot      (event_slot),
         .event_reason    (event_reason),
+        .event_channel   (event_channel),
+        .event_sf        (event_sf),
         .input_closed    (input_closed)
     );
 
@@ -233,6 +237,8 @@
         .event_valid    (event_valid),
         .event_slot     (event_slot),
         .event_reason   (event_reason),
+        .event_channel  (event_channel),
+        .event_sf       (event_sf),
         .read_pointer   (read_pointer),
         .word_valid     (word_valid),
         .word_last      (word_last),
