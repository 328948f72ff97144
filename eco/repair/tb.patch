--- a/tb/str_tb.sv
+++ b/tb/str_tb.sv
@@ -7,7 +7,7 @@
     localparam int REPORT_DEPTH = 1 << 14;
     localparam int SAMPLE_DEPTH = 1 << 16;
     localparam int ERROR_LIMIT = 20;
-    localparam string CASES = "build/eco/src/tests/cases/";
+    localparam string CASES = "build/repair/src/tests/cases/";
     localparam real CLK_N_PERIOD = 34.722222;
     localparam real CLK_SYS_PERIOD = 20.0;
     localparam real RESET_NS = 250.0;
@@ -260,8 +260,8 @@
             return $sformatf("%016h (event slot %0d reason %0d channel %0d SF code %0d drops %0d)", report, report[29:27],
                              report[26:25], report[24:20], report[19:18], report[17:14]);
         end
-        return $sformatf("%016h (slot %0d symbol %0d bin %0d drops %0d e %0d)", report, report[29:27], report[19:10],
-                         report[9:0], report[23:20], $signed(report[63:52]));
+        return $sformatf("%016h (slot %0d symbol %0d bin %0d overrun %0d drops %0d e %0d)", report, report[29:27],
+                         report[19:10], report[9:0], report[24], report[23:20], $signed(report[63:52]));
     endfunction
 
     // Slot mirror
@@ -638,11 +638,18 @@
     endtask
 
     // Report checking
-    function automatic logic [63:0] without_drops(input logic [63:0] report);
-        logic [63:0] masked;
-        masked = report;
-        masked[23:20] = 4'd0;
-        return masked;
+    // A symbol whose samples may have been overwritten before they were read has no predictable peak, e or energy.
+    // Where the expected report sets the overrun flag, only word 0 [31:10] is compared.
+    function automatic logic symbol_matches(input logic [63:0] expected, input logic [63:0] report, input logic any_drops);
+        logic [63:0] mask;
+        mask = '1;
+        if (expected[24]) begin
+            mask = {32'd0, 22'h3f_ffff, 10'd0};
+        end
+        if (any_drops) begin
+            mask[23:20] = 4'd0;
+        end
+        return (expected & mask) === (report & mask);
     endfunction
 
     // Armed before a segment whose first symbols of slots 0 and 1 complete in the same cycle
@@ -666,14 +673,12 @@
                 error($sformatf("slots 0 and 1 asked for the engine in the same cycle, but slot %0d reported first", slot));
             end
         end
-        if (report[24]) begin
-            error($sformatf("overrun flag set in %s", describe(report)));
-        end
         if (!drops_allowed) begin
             if (expected_symbols[slot].size() == 0) begin
                 error($sformatf("unexpected report %s", describe(report)));
-            end else if (expected_symbols[slot][0] !== report) begin
-                error($sformatf("slot %0d: got %s, expected %s", slot, describe(report), describe(expected_symbols[slot][0])));
+            end else if (!symbol_matches(expected_symbols[slot][0], report, 1'b0)) begin
+                error($sformatf("slot %0d: got %s, expected %s%s", slot, describe(report), describe(expected_symbols[slot][0]),
+                                expected_symbols[slot][0][24] ? " in word 0 [31:10]" : ""));
                 void'(expected_symbols[slot].pop_front());
             end else begin
                 void'(expected_symbols[slot].pop_front());
@@ -685,7 +690,7 @@
         found = 1'b0;
         skipped = 0;
         foreach (expected_symbols[slot][index]) begin
-            if (without_drops(expected_symbols[slot][index]) === without_drops(report)) begin
+            if (symbol_matches(expected_symbols[slot][index], report, 1'b1)) begin
                 found = 1'b1;
                 skipped = index;
                 break;
@@ -2183,6 +2188,143 @@
         drain("after");
     endtask
 
+    // Samples at the real rate, and in every cycle, overwrite the ring under the lane's service of a symbol
+    task automatic run_overrun_service();
+        ready_mode = READY_HIGH;
+        play_segment("overrun_service", "real_rate");
+        play_segment("overrun_service", "every_cycle");
+        drain("every_cycle");
+    endtask
+
+    // Mode requests withdrawn with every slot idle. sys_narrow holds the request on edges 0 to N - 1 and is back
+    // at sys_narrow_ack from edge N, for growing N until the acknowledge comes first. A second start to an idle
+    // slot is refused with reason 1 only if the first was taken. Each beat lasts one cycle of the clock in use, so
+    // a start decodes only if clk_dsp is still on it.
+    localparam logic [2:0] WITHDRAW_SLOT = 3'd3;
+    localparam logic [4:0] WITHDRAW_CHANNEL = 5'd30;
+    localparam int WITHDRAW_HELD_EDGES = 10;
+    localparam int WITHDRAW_EDGE_LIMIT = 40;
+    localparam int WITHDRAW_IDLE_CYCLES = 200;
+    localparam int WITHDRAW_SETTLE_CYCLES = 20;
+
+    logic withdraw_armed;
+    logic withdraw_ack;
+    logic withdraw_moved;
+
+    initial begin
+        withdraw_armed = 1'b0;
+        withdraw_ack = 1'b0;
+        withdraw_moved = 1'b0;
+    end
+
+    always begin
+        @(negedge clk_sys);
+        if (withdraw_armed && !withdraw_moved && sys_narrow_ack !== withdraw_ack) begin
+            error($sformatf("sys_narrow_ack moved to %b after the request was withdrawn", sys_narrow_ack));
+            withdraw_moved = 1'b1;
+        end
+    end
+
+    // Starts are taken again within 7 clk_sys cycles, 9 cycles of the source in force and 6 of the other
+    function automatic real withdraw_bound(input logic narrow_in_force);
+        real in_force;
+        real other;
+        in_force = narrow_in_force ? CLK_N_PERIOD : clk_w_period;
+        other = narrow_in_force ? clk_w_period : CLK_N_PERIOD;
+        return 7.0 * CLK_SYS_PERIOD + 9.0 * in_force + 6.0 * other;
+    endfunction
+
+    // Beat 0 of the probe is captured on the first clk_dsp edge from open_time on
+    task automatic withdraw_probe(input realtime open_time);
+        launch_edge();
+        while (launch_time + 2.0 * dsp_period() < open_time) begin
+            launch_edge();
+        end
+        send_start(WITHDRAW_SLOT, WITHDRAW_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
+        send_start(WITHDRAW_SLOT, WITHDRAW_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
+        required_events[WITHDRAW_SLOT][1]++;
+        send_stop(WITHDRAW_SLOT);
+        launch_edge();
+        wait_reports("start after the return");
+    endtask
+
+    task automatic withdraw_step(input logic narrow, input int edges, output logic acknowledged);
+        realtime returned;
+        realtime moved;
+        string mode;
+        string back;
+        mode = narrow ? "narrow" : "wide";
+        back = narrow ? "wide" : "narrow";
+        case_name = $sformatf("mode_withdraw/to %s, %0d edges", mode, edges);
+
+        // Request on edge 0, return on edge N
+        sys_edge();
+        sys_narrow = narrow;
+        sys_cycles_wait(edges);
+        acknowledged = sys_narrow_ack === narrow;
+        sys_narrow = !narrow;
+        returned = $realtime;
+
+        // Withdrawn in time
+        if (!acknowledged) begin
+            withdraw_ack = !narrow;
+            withdraw_moved = 1'b0;
+            withdraw_armed = 1'b1;
+            withdraw_probe(returned + withdraw_bound(!narrow));
+            idle_cycles(WITHDRAW_IDLE_CYCLES);
+            withdraw_armed = 1'b0;
+            return;
+        end
+
+        // Acknowledged first, so the return asks for a change back
+        if (edges <= WITHDRAW_HELD_EDGES) begin
+            error($sformatf("sys_narrow_ack followed the request within %0d clk_sys edges", edges));
+        end
+        moved = ack_change_time;
+        wait_ack(!narrow);
+        if (ack_change_time - moved > change_bound(!narrow, 1'b1)) begin
+            error($sformatf("the change back to %s mode took %0.1f ns, beyond %0.1f ns", back, ack_change_time - moved,
+                            change_bound(!narrow, 1'b1)));
+        end
+        sys_cycles_wait(WITHDRAW_SETTLE_CYCLES);
+        withdraw_probe($realtime);
+        idle_cycles(WITHDRAW_IDLE_CYCLES);
+    endtask
+
+    task automatic withdraw_sweep(input logic narrow);
+        logic acknowledged;
+        int edges;
+        string mode;
+        mode = narrow ? "narrow" : "wide";
+        acknowledged = 1'b0;
+        edges = 0;
+        while (!acknowledged && edges < WITHDRAW_EDGE_LIMIT) begin
+            edges++;
+            withdraw_step(narrow, edges, acknowledged);
+        end
+        if (!acknowledged) begin
+            error($sformatf("a request to %s mode held for %0d clk_sys edges was not acknowledged", mode, edges));
+        end
+        $display("%s: requests to %s mode withdrawn after 1 to %0d clk_sys edges, acknowledged before a return on edge %0d",
+                 now(), mode, edges - 1, edges);
+    endtask
+
+    // Follows run_mode_change, which leaves narrow mode in force with every slot idle
+    task automatic run_mode_withdraw();
+        ready_mode = READY_HIGH;
+
+        // Narrow to wide withdrawn, then packets in narrow mode
+        withdraw_sweep(1'b0);
+        play_segment("mode_change", "narrow");
+        drain("narrow");
+
+        // Wide to narrow withdrawn, then packets in wide mode
+        change_mode(1'b0);
+        withdraw_sweep(1'b1);
+        play_segment("mode_change", "wide_again");
+        drain("wide_again");
+    endtask
+
     // Main sequence
     initial begin
         rst_sys_n = 1'b0;
@@ -2196,12 +2338,18 @@
             "workload": run_workload();
             "loop_latency": run_loop_latency();
             "stop_start": run_stop_start();
-            "mode_change": run_mode_change();
+            "mode_change": begin
+                run_mode_change();
+                run_mode_withdraw();
+            end
             "reset_dsp": run_reset_dsp();
             "reset_sys": run_reset_sys();
             "reset_change": run_reset_change();
             "backpressure": run_backpressure();
-            "config": run_config();
+            "config": begin
+                run_config();
+                run_overrun_service();
+            end
             "busy_race": run_busy_race();
             "reset_start": run_reset_start();
             "reset_cross": run_reset_cross();
