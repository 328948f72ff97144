diff -ru a/tb/str_tb.sv b/tb/str_tb.sv
--- a/tb/str_tb.sv
+++ b/tb/str_tb.sv
@@ -7,6 +7,7 @@
     localparam int REPORT_DEPTH = 1 << 14;
     localparam int SAMPLE_DEPTH = 1 << 16;
     localparam int ERROR_LIMIT = 20;
+    localparam string CASES = "build/eco/src/tests/cases/";
     localparam real CLK_N_PERIOD = 34.722222;
     localparam real CLK_SYS_PERIOD = 20.0;
     localparam real RESET_NS = 250.0;
@@ -105,16 +106,24 @@
     end
 
     // Error counting
-    int error_count;
-    int report_count;
-    int symbol_count;
-    int event_count;
+    int    error_count;
+    int    error_limit;
+    int    report_count;
+    int    symbol_count;
+    int    event_count;
+    string case_name;
 
+    // A run normally stops at ERROR_LIMIT errors. +error_limit=N lets it go on, so that every case shows
+    // its own failures.
     initial begin
         error_count = 0;
         report_count = 0;
         symbol_count = 0;
         event_count = 0;
+        case_name = "";
+        if (!$value$plusargs("error_limit=%d", error_limit)) begin
+            error_limit = ERROR_LIMIT;
+        end
     end
 
     function automatic string now();
@@ -123,8 +132,8 @@
 
     function automatic void error(input string text);
         error_count++;
-        if (error_count <= ERROR_LIMIT) begin
-            $display("ERROR at %s: %s", now(), text);
+        if (error_count <= error_limit) begin
+            $display("ERROR at %s in %s: %s", now(), case_name, text);
         end
     endfunction
 
@@ -140,9 +149,16 @@
 
     // Clock edges seen by the bench
     realtime sys_rise_time;
+    realtime sys_fall_time;
 
     initial begin
         sys_rise_time = 0.0;
+        sys_fall_time = 0.0;
+    end
+
+    always begin
+        @(negedge clk_sys);
+        sys_fall_time = $realtime;
     end
 
     // clk_dsp follows the launch clock, which the controller moves only after the switch
@@ -234,9 +250,15 @@
         return {4'd2, slot, 21'd0};
     endfunction
 
+    function automatic logic [63:0] event_report(input logic [2:0] slot, input logic [1:0] reason, input logic [4:0] channel,
+                                                 input logic [1:0] sf_code, input logic [3:0] drops);
+        return {32'd0, 2'd1, slot, reason, channel, sf_code, drops, 14'd0};
+    endfunction
+
     function automatic string describe(input logic [63:0] report);
         if (report[31:30] == 2'd1) begin
-            return $sformatf("%016h (event slot %0d reason %0d)", report, report[29:27], report[26:25]);
+            return $sformatf("%016h (event slot %0d reason %0d channel %0d SF code %0d drops %0d)", report, report[29:27],
+                             report[26:25], report[24:20], report[19:18], report[17:14]);
         end
         return $sformatf("%016h (slot %0d symbol %0d bin %0d drops %0d e %0d)", report, report[29:27], report[19:10],
                          report[9:0], report[23:20], $signed(report[63:52]));
@@ -262,6 +284,8 @@
     int          sample_beat_index [8][SAMPLE_DEPTH];
     int          beat_index;
 
+    logic [4:0]  start_channel [8];
+    logic [1:0]  start_sf [8];
     int          decode_index;
     logic [2:0]  decode_slot;
     logic [4:0]  decode_channel;
@@ -282,6 +306,8 @@
             mirror_stopped[slot] = 1'b0;
             mirror_stop_time[slot] = 0.0;
             mirror_stop_beat[slot] = 0;
+            start_channel[slot] = '0;
+            start_sf[slot] = '0;
         end
         mirror_kp = 1;
         mirror_ki = 13;
@@ -368,6 +394,8 @@
             decode_fraction = payload[15:0];
             decode_index = 2;
         end else if (index == decode_index && index == 2) begin
+            start_channel[decode_slot] = decode_channel;
+            start_sf[decode_slot] = decode_sf;
             mirror_taking[decode_slot] = 1'b1;
             mirror_channel[decode_slot] = decode_channel;
             mirror_sf[decode_slot] = decode_sf;
@@ -451,6 +479,16 @@
     int          refused_seen [8][4];
     logic        refusal_clears [8];
 
+    // Refusals whose outcome depends on when the merge pops the event queue, in the order they were sent. Each
+    // one must arrive as its own report, or be counted in the report of the last refusal that arrived before
+    // it, and the count saturates at 15. When open_start is set, the first report may skip starts at the head
+    // of the list, which were taken or ignored.
+    logic [63:0] refusals [$];
+    logic        refusal_reported [$];
+    int          refusal_last;
+    int          refusal_drops;
+    logic        open_start;
+
     // Back-pressure runs take each slot's reports as a subsequence and count what is missing
     logic        drops_allowed;
     int          missing_per_lane [4];
@@ -459,6 +497,9 @@
 
     initial begin
         beat_total = 0;
+        refusal_last = -1;
+        refusal_drops = 0;
+        open_start = 1'b0;
         drops_allowed = 1'b0;
         for (int slot = 0; slot < 8; slot++) begin
             refusal_clears[slot] = 1'b0;
@@ -475,9 +516,50 @@
         end
     end
 
+    // Refusals not yet accounted for. After a saturated count any number may have been dropped.
+    function automatic int pending_refusals();
+        if (refusals.size() == 0) begin
+            return 0;
+        end
+        if (refusal_last < 0) begin
+            return refusals.size();
+        end
+        if (refusal_drops == 15) begin
+            return 0;
+        end
+        return refusals.size() > refusal_last + refusal_drops + 1 ? refusals.size() - refusal_last - refusal_drops - 1 : 0;
+    endfunction
+
+    task automatic expect_refusal(input logic [2:0] slot, input logic [1:0] reason, input logic [4:0] channel,
+                                  input logic [1:0] sf_code);
+        refusals.push_back(event_report(slot, reason, channel, sf_code, 4'd0));
+        refusal_reported.push_back(1'b0);
+    endtask
+
+    task automatic forget_refusals();
+        refusals.delete();
+        refusal_reported.delete();
+        refusal_last = -1;
+        refusal_drops = 0;
+        open_start = 1'b0;
+    endtask
+
+    // Every refusal of the list must be accounted for once its reports have drained
+    task automatic close_refusals(input string what);
+        int accounted;
+        accounted = refusal_last + refusal_drops + 1;
+        if (refusals.size() != 0 && refusal_last < 0) begin
+            error($sformatf("%s: none of %0d refusals was reported", what, refusals.size()));
+        end else if (accounted > refusals.size() || (refusal_drops < 15 && accounted < refusals.size())) begin
+            error($sformatf("%s: the last report is refusal %0d of %0d with %0d drops", what, refusal_last + 1,
+                            refusals.size(), refusal_drops));
+        end
+        forget_refusals();
+    endtask
+
     function automatic int pending_reports();
         int count;
-        count = expected_events.size();
+        count = expected_events.size() + pending_refusals();
         for (int slot = 0; slot < 8; slot++) begin
             count += expected_symbols[slot].size();
             for (int reason = 0; reason < 4; reason++) begin
@@ -489,6 +571,7 @@
 
     task automatic forget_expected();
         expected_events.delete();
+        forget_refusals();
         for (int slot = 0; slot < 8; slot++) begin
             expected_symbols[slot].delete();
             for (int reason = 0; reason < 4; reason++) begin
@@ -499,7 +582,8 @@
 
     task automatic load_beats(input string run, input string segment);
         string path;
-        path = {"tests/cases/", run, "/", segment, ".beats.hex"};
+        path = {CASES, run, "/", segment, ".beats.hex"};
+        case_name = {run, "/", segment};
 
         // Zeros first, so a missing or short file never reads as a finished one
         for (int index = 0; index < BEAT_DEPTH; index++) begin
@@ -522,7 +606,7 @@
     task automatic load_reports(input string run, input string segment);
         string path;
         int count;
-        path = {"tests/cases/", run, "/", segment, ".reports.hex"};
+        path = {CASES, run, "/", segment, ".reports.hex"};
         for (int index = 0; index < REPORT_DEPTH; index++) begin
             report_memory[index] = '0;
         end
@@ -621,22 +705,68 @@
         end
     endtask
 
+    // A refusal report must name the next refusal that the previous report's count leaves, or with a
+    // saturated count the first matching one at least 16 further on
+    function automatic logic [63:0] without_count(input logic [63:0] report);
+        logic [63:0] masked;
+        masked = report;
+        masked[17:14] = 4'd0;
+        return masked;
+    endfunction
+
+    task automatic check_refusal(input logic [63:0] report);
+        int first;
+        int index;
+        index = -1;
+        first = refusal_last < 0 ? 0 : refusal_last + refusal_drops + 1;
+        if ((refusal_last < 0 && open_start) || (refusal_last >= 0 && refusal_drops == 15)) begin
+            for (int candidate = first; candidate < refusals.size(); candidate++) begin
+                if (refusals[candidate] === without_count(report)) begin
+                    index = candidate;
+                    break;
+                end
+            end
+        end else if (first < refusals.size() && refusals[first] === without_count(report)) begin
+            index = first;
+        end
+        if (index < 0) begin
+            error($sformatf("got %s, expected refusal %0d of %0d, %s", describe(report), first + 1, refusals.size(),
+                            first < refusals.size() ? describe(refusals[first]) : "none"));
+            return;
+        end
+        refusal_reported[index] = 1'b1;
+        refusal_last = index;
+        refusal_drops = int'(report[17:14]);
+    endtask
+
     task automatic check_event(input logic [63:0] report);
         int slot;
         int reason;
+        logic [63:0] expected;
         slot = int'(report[29:27]);
         reason = int'(report[26:25]);
         event_count++;
-        if (report[63:32] != 32'd0 || report[24:0] != 25'd0 || reason == 0 || reason == 3) begin
+        if (report[63:32] != 32'd0 || report[13:0] != 14'd0 || reason == 0 || reason == 3) begin
             error($sformatf("malformed event report %s", describe(report)));
             return;
         end
+
+        // Refusals of the testbench's own starts name the last start sent to their slot, and nothing is dropped
+        expected = event_report(report[29:27], report[26:25], start_channel[slot], start_sf[slot], 4'd0);
         if (expected_events.size() != 0 && expected_events[0] === report) begin
             void'(expected_events.pop_front());
+        end else if (refusals.size() != 0) begin
+            check_refusal(report);
         end else if (required_events[slot][reason] > 0) begin
+            if (report !== expected) begin
+                error($sformatf("got %s, expected %s", describe(report), describe(expected)));
+            end
             required_events[slot][reason]--;
             refused_seen[slot][reason]++;
         end else if (optional_events[slot][reason] > 0) begin
+            if (report !== expected) begin
+                error($sformatf("got %s, expected %s", describe(report), describe(expected)));
+            end
             optional_events[slot][reason]--;
             refused_seen[slot][reason]++;
 
@@ -719,7 +849,7 @@
         end else if (dsp_alone && read_release_edges < 1000) begin
             read_release_edges++;
         end
-        if (error_count > ERROR_LIMIT) begin
+        if (error_count > error_limit) begin
             finish_run();
         end
     end
@@ -970,6 +1100,7 @@
 
     task automatic follow_mode_at_bound(input logic narrow);
         realtime open_time;
+        case_name = {test_name, "/input opening"};
         launch_narrow = narrow;
         sys_edge();
         sys_smp_narrow = narrow;
@@ -1062,7 +1193,7 @@
     task automatic drain(input string what);
         realtime limit;
         limit = DRAIN_IDLE_CYCLES * dsp_period();
-        while (pending_reports() > 0 && error_count <= ERROR_LIMIT) begin
+        while (pending_reports() > 0 && error_count <= error_limit) begin
             sys_edge();
             if ($realtime - last_report_time > limit && $realtime - launch_time > limit) begin
                 error($sformatf("%s: %0d reports still missing after %0d clk_dsp cycles without one", what, pending_reports(),
@@ -1103,6 +1234,176 @@
         send_beat(config_beat(2'd0, stop_payload(slot)));
     endtask
 
+    // Refusals against a stalled report path. With rpt_ready low the FIFO and its output register take 129
+    // reports, and the event queue the next eight.
+    localparam int HELD_REPORTS = 129;
+    localparam int STALL_SETTLE_CYCLES = 100;
+
+    task automatic send_refusal(input logic [2:0] slot, input logic [4:0] channel, input logic [1:0] sf_code);
+        send_start(slot, channel, sf_code, 12'd8, 16'd0, 22'h20_0000);
+        expect_refusal(slot, 2'd1, channel, sf_code);
+    endtask
+
+    task automatic drain_stalled(input string what);
+        idle_cycles(STALL_SETTLE_CYCLES);
+        ready_mode = READY_HIGH;
+        drain(what);
+    endtask
+
+    // The report path must be empty when the segment starts
+    task automatic play_segment_stalled(input string run, input string segment);
+        ready_mode = READY_LOW;
+        sys_cycles_wait(2);
+        play_segment(run, segment);
+        drain_stalled(segment);
+    endtask
+
+    // The merge pops the event queue when a freed FIFO pair reaches clk_dsp, which the testbench cannot see. Each
+    // step reads one report from a full report path, so the merge pops the full queue once, and sends a refusal one
+    // clk_dsp cycle later than the step before, then a second one well after the pop. Every step starts at the same
+    // phase of clk_w against clk_sys, so the pop falls in the same cycle of each. Fullness is judged before a pop in
+    // the same cycle, so the last step that drops the first refusal is the one where it met the pop.
+    localparam logic [2:0] POP_SLOT = 3'd4;
+    localparam int POP_STEPS = 24;
+    localparam int POP_SECOND_CYCLES = 12;
+    localparam int PHASE_LIMIT_CYCLES = 5000;
+
+    realtime sweep_phase;
+
+    // Waits for a launch edge at the sweep's phase from the last clk_sys fall, the first time one clear of
+    // both clk_sys edges
+    task automatic align_phase();
+        realtime offset;
+        for (int waited = 0; waited < PHASE_LIMIT_CYCLES; waited++) begin
+            launch_edge();
+            offset = $realtime - sys_fall_time;
+            if (sweep_phase < 0.0 && offset > 2.0 && offset < CLK_SYS_PERIOD - 2.0) begin
+                sweep_phase = offset;
+                return;
+            end
+            if (sweep_phase >= 0.0 && offset > sweep_phase - 0.0005 && offset < sweep_phase + 0.0005) begin
+                return;
+            end
+        end
+        error($sformatf("clk_w did not return to the sweep's phase within %0d cycles", PHASE_LIMIT_CYCLES));
+    endtask
+
+    task automatic pop_sweep();
+        int base;
+        int first_queued;
+        logic ordered;
+        case_name = "stop_start/pop_sweep";
+        ready_mode = READY_LOW;
+        sys_cycles_wait(2);
+
+        // Report path and event queue full
+        send_start(POP_SLOT, 5'd31, 2'd3, 12'd8, 16'd0, 22'h20_0000);
+        for (int index = 0; index < HELD_REPORTS + 8; index++) begin
+            send_refusal(POP_SLOT, 5'(index), 2'(index / 32));
+        end
+        launch_edge();
+        idle_cycles(STALL_SETTLE_CYCLES);
+
+        base = refusals.size();
+        sweep_phase = -1.0;
+        for (int step = 0; step < POP_STEPS; step++) begin
+            align_phase();
+            fork
+                begin
+                    @(negedge clk_sys);
+                    #1;
+                    ready_mode = READY_HIGH;
+                    @(negedge clk_sys);
+                    #1;
+                    ready_mode = READY_LOW;
+                end
+                begin
+                    idle_cycles(step);
+                    send_refusal(POP_SLOT, 5'(step), 2'd1);
+                    idle_cycles(POP_STEPS - step + POP_SECOND_CYCLES);
+                    send_refusal(POP_SLOT, 5'(step), 2'd2);
+                    launch_edge();
+                end
+            join
+        end
+        drain_stalled("pop sweep");
+
+        // One refusal of each step reported, the first one from some step on
+        first_queued = -1;
+        ordered = 1'b1;
+        for (int step = 0; step < POP_STEPS; step++) begin
+            if (refusal_reported[base + 2 * step] == refusal_reported[base + 2 * step + 1]) begin
+                error($sformatf("pop sweep step %0d: %0d of its two refusals reported", step,
+                                int'(refusal_reported[base + 2 * step]) + int'(refusal_reported[base + 2 * step + 1])));
+            end
+            if (refusal_reported[base + 2 * step] && first_queued < 0) begin
+                first_queued = step;
+            end else if (!refusal_reported[base + 2 * step] && first_queued >= 0) begin
+                ordered = 1'b0;
+            end
+        end
+        if (!ordered || first_queued <= 0) begin
+            error($sformatf("pop sweep: the first refusal does not change once from dropped to queued (first queued in step %0d)",
+                            first_queued));
+        end else begin
+            $display("pop sweep: the first refusal is dropped up to step %0d and queued from step %0d, so in step %0d it met the pop",
+                     first_queued - 1, first_queued, first_queued - 1);
+        end
+        close_refusals("pop sweep");
+        send_stop(POP_SLOT);
+        launch_edge();
+    endtask
+
+    // After rst_sys_n the input opens within 16 clk_sys cycles, at a cycle that the testbench cannot know. Starts
+    // for one slot, each with its own channel, go out back to back from the first clk_dsp cycle after release.
+    // The first one taken must begin within that bound, and every later one must be refused.
+    localparam logic [2:0] STREAM_SLOT = 3'd5;
+    localparam int STREAM_STARTS = 24;
+    localparam int SYS_OPEN_BOUND_CYCLES = 16;
+
+    task automatic refusals_after_sys_reset();
+        realtime released;
+        realtime captured [STREAM_STARTS];
+        int taken;
+        pulse_reset(1'b1, 1'b0, 1'b1, config_beat(2'd0, start_payload(STREAM_SLOT, 5'd0, 2'd0)));
+        case_name = "reset_sys/refusals_after_reset";
+        released = $realtime;
+        open_start = 1'b1;
+        for (int start = 0; start < STREAM_STARTS; start++) begin
+            if (start == 0) begin
+                captured[start] = launch_time + dsp_period();
+            end else begin
+                send_beat(config_beat(2'd0, start_payload(STREAM_SLOT, 5'(start), 2'(start))));
+                captured[start] = launch_time + dsp_period();
+            end
+            send_beat(config_beat(2'd1, {12'd8, 16'd0}));
+            send_beat(config_beat(2'd2, {6'd0, 22'h20_0000}));
+            expect_refusal(STREAM_SLOT, 2'd1, 5'(start), 2'(start));
+        end
+        send_stop(STREAM_SLOT);
+        launch_edge();
+        drain("refusals after rst_sys_n");
+
+        // The start taken is the one before the first refusal reported
+        taken = -1;
+        for (int start = STREAM_STARTS - 1; start >= 0; start--) begin
+            if (refusal_reported[start]) begin
+                taken = start - 1;
+            end
+        end
+        if (taken < 0) begin
+            error("no refusal after rst_sys_n was reported");
+        end else if (taken == 0) begin
+            error($sformatf("the start captured %0.1f ns after rst_sys_n was released was taken", captured[0] - released));
+        end else if (captured[taken] - released > SYS_OPEN_BOUND_CYCLES * CLK_SYS_PERIOD + 3.0 * dsp_period()) begin
+            error($sformatf("the first start taken after rst_sys_n began %0.1f ns after release", captured[taken] - released));
+        end else begin
+            $display("%s: start %0d, captured %0.1f ns after rst_sys_n was released, taken and the %0d after it refused", now(),
+                     taken, captured[taken] - released, STREAM_STARTS - 1 - taken);
+        end
+        close_refusals("refusals after rst_sys_n");
+    endtask
+
     // Runs
     task automatic run_workload();
         realtime span;
@@ -1136,6 +1437,15 @@
         ready_mode = READY_PATTERN;
         play_segment("stop_start", "main");
         drain("main");
+
+        // Refusals against a full event queue, then against its pop
+        play_segment_stalled("stop_start", "queue_full");
+        pop_sweep();
+
+        // Held bursts in a row, which move the newest queued entry around the ring
+        for (int number = 1; number <= 8; number++) begin
+            play_segment_stalled("stop_start", $sformatf("ring_%0d", number));
+        end
     endtask
 
     task automatic run_config();
@@ -1209,6 +1519,7 @@
     localparam int CHANGE_GAP_CYCLES = 20;
 
     task automatic idle_changes();
+        case_name = "mode_change/idle changes";
         timed_change(1'b1, 1'b0);
         sys_cycles_wait(CHANGE_GAP_CYCLES);
         timed_change(1'b0, 1'b0);
@@ -1247,6 +1558,14 @@
         send_stop(PROBE_SLOT);
         launch_edge();
         drain("idle changes");
+
+        // Refusals of reason 2 against a full event queue, while two busy slots hold the change back
+        play_segment("mode_change", "busy");
+        idle_cycles(OPEN_CYCLES);
+        request_mode(1'b1);
+        play_segment_stalled("mode_change", "refusing");
+        wait_ack(1'b1);
+        follow_mode(1'b1);
     endtask
 
     localparam longint HELD_CYCLES = 20000;
@@ -1260,6 +1579,7 @@
 
     task automatic read_reset_sweep();
         realtime asserted;
+        case_name = "reset_dsp/read sweep";
         pulse_reset(1'b0, 1'b1, 1'b0, '0);
         sys_cycles_wait(8);
         for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
@@ -1301,6 +1621,19 @@
         drain("after");
 
         read_reset_sweep();
+
+        // rst_dsp_n alone in the middle of refusals, then refusals again from the first cycle taken after it
+        ready_mode = READY_LOW;
+        sys_cycles_wait(2);
+        load_segment("reset_dsp", "burst");
+        segment_cycle = 0;
+        play_beats(0, beat_total, 1'b1);
+        load_beats("reset_dsp", "after_burst");
+        pulse_reset(1'b0, 1'b1, 1'b1, beat_memory[0][31:0]);
+        ready_mode = READY_LOW;
+        load_reports("reset_dsp", "after_burst");
+        play_beats(1, beat_total, 1'b0);
+        drain_stalled("after_burst");
     endtask
 
     task automatic run_reset_sys();
@@ -1336,6 +1669,14 @@
         sys_cycles_wait(SYS_SETTLE_CYCLES);
         play_segment("reset_sys", "after");
         drain("after");
+
+        // rst_sys_n alone in the middle of refusals
+        ready_mode = READY_LOW;
+        sys_cycles_wait(2);
+        load_segment("reset_sys", "burst");
+        segment_cycle = 0;
+        play_beats(0, beat_total, 1'b1);
+        refusals_after_sys_reset();
     endtask
 
     localparam int CHANGE_RESET_CYCLES = 1000;
@@ -1418,6 +1759,7 @@
         int busy_before;
         logic changed_early;
         realtime last_start_beat;
+        case_name = "busy_race/trials";
         accepted = 0;
         refused = 0;
         ignored = 0;
@@ -1708,6 +2050,7 @@
     task automatic change_sweep(input logic narrow, input logic system, input logic sample_side);
         int steps;
         realtime span;
+        case_name = "reset_cross/change sweep";
         span = change_bound(narrow, 1'b0) + 3.0 * CLK_SYS_PERIOD + 4.0 * (narrow ? CLK_N_PERIOD : clk_w_period);
         steps = int'(span / clk_w_period) + 2;
         for (int step = 0; step < steps; step++) begin
@@ -1749,6 +2092,7 @@
 
     // Reports read back to back, with the resets falling in each clk_sys cycle of a fetch
     task automatic fetch_sweep(input logic system, input logic sample_side);
+        case_name = "reset_cross/fetch sweep";
         for (int offset = 0; offset < FETCH_OFFSETS; offset++) begin
             ready_mode = READY_LOW;
             repeat (SWEEP_EVENTS + 1) begin
@@ -1776,6 +2120,7 @@
         realtime base;
         realtime latency;
         int steps;
+        case_name = "reset_cross/write sweep";
 
         // Trial without a reset, for the length of the sweep
         quick_change(narrow);
