// Self-checking top-level testbench of str_top
`timescale 1ns / 1ps

module str_tb;

    localparam int BEAT_DEPTH = 1 << 19;
    localparam int REPORT_DEPTH = 1 << 14;
    localparam int SAMPLE_DEPTH = 1 << 16;
    localparam int ERROR_LIMIT = 20;
    localparam real CLK_N_PERIOD = 34.722222;
    localparam real CLK_SYS_PERIOD = 20.0;
    localparam real RESET_NS = 250.0;
    localparam logic [47:0] BEAT_END = 48'hffff_ffff_ffff;
    localparam logic [63:0] REPORT_END = 64'hffff_ffff_ffff_ffff;

    // Ports
    logic        clk_w;
    logic        clk_n;
    logic        clk_sys;
    logic        scan_clk;
    // Both resets are low from time zero, so power-up gives them no falling edge
    logic        rst_sys_n = 1'b0;
    logic        rst_dsp_n = 1'b0;
    logic        smp_valid;
    logic [31:0] smp_data;
    logic        rpt_valid;
    logic [63:0] rpt_data;
    logic        rpt_ready;
    logic        sys_narrow;
    logic        sys_narrow_ack;
    logic        sys_smp_narrow;
    logic        scan_mode;
    logic        scan_en;
    logic [17:0] scan_in;
    logic [17:0] scan_out;

    str_top dut (
        .clk_w          (clk_w),
        .clk_n          (clk_n),
        .clk_sys        (clk_sys),
        .scan_clk       (scan_clk),
        .rst_sys_n      (rst_sys_n),
        .rst_dsp_n      (rst_dsp_n),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .rpt_valid      (rpt_valid),
        .rpt_data       (rpt_data),
        .rpt_ready      (rpt_ready),
        .sys_narrow     (sys_narrow),
        .sys_narrow_ack (sys_narrow_ack),
        .sys_smp_narrow (sys_smp_narrow),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run selection
    string test_name;
    real   clk_w_period;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if (!$value$plusargs("period_ns=%f", clk_w_period)) begin
            clk_w_period = 8.680556;
        end
    end

    // Clocks
    initial begin
        clk_w = 1'b0;
        #0.4;
        forever begin
            #(clk_w_period / 2.0);
            clk_w = ~clk_w;
        end
    end

    initial begin
        clk_n = 1'b0;
        #1.7;
        forever begin
            #(CLK_N_PERIOD / 2.0);
            clk_n = ~clk_n;
        end
    end

    initial begin
        clk_sys = 1'b0;
        #3.1;
        forever begin
            #(CLK_SYS_PERIOD / 2.0);
            clk_sys = ~clk_sys;
        end
    end

    // Test pins stay functional
    initial begin
        scan_clk = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // Error counting
    int error_count;
    int report_count;
    int symbol_count;
    int event_count;

    initial begin
        error_count = 0;
        report_count = 0;
        symbol_count = 0;
        event_count = 0;
    end

    function automatic string now();
        return $sformatf("%0.3f ns", $realtime);
    endfunction

    function automatic void error(input string text);
        error_count++;
        if (error_count <= ERROR_LIMIT) begin
            $display("ERROR at %s: %s", now(), text);
        end
    endfunction

    task automatic finish_run();
        $display("%0d reports (%0d symbols, %0d events), %0d errors", report_count, symbol_count, event_count, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
        end
        $finish;
    endtask

    // Clock edges seen by the bench
    realtime sys_rise_time;

    initial begin
        sys_rise_time = 0.0;
    end

    // clk_dsp follows the launch clock, which the controller moves only after the switch
    logic launch_narrow;

    function automatic real dsp_period();
        return launch_narrow ? CLK_N_PERIOD : clk_w_period;
    endfunction

    // Sample bus driver
    realtime launch_time;

    initial begin
        launch_narrow = 1'b0;
        smp_valid = 1'b0;
        smp_data = '0;
        launch_time = 0.0;
    end

    // Inputs change on the falling edge of their clock, which keeps the number of simulated time steps down. The
    // launch time is the rising edge before.
    task automatic launch_edge();
        if (launch_narrow) begin
            @(negedge clk_n);
        end else begin
            @(negedge clk_w);
        end
        launch_time = $realtime - dsp_period() / 2.0;
        smp_valid = 1'b0;
    endtask

    task automatic idle_cycles(input int count);
        repeat (count) begin
            launch_edge();
        end
    endtask

    // clk_sys side of the controller
    task automatic sys_edge();
        @(negedge clk_sys);
    endtask

    task automatic sys_cycles_wait(input int count);
        repeat (count) begin
            sys_edge();
        end
    endtask

    initial begin
        sys_narrow = 1'b0;
        sys_smp_narrow = 1'b0;
    end

    // Report ready patterns
    typedef enum int {
        READY_HIGH,
        READY_LOW,
        READY_PATTERN
    } ready_mode_t;

    ready_mode_t ready_mode;
    logic [15:0] ready_lfsr;

    initial begin
        ready_mode = READY_HIGH;
        ready_lfsr = 16'hace1;
        rpt_ready = 1'b0;
    end

    task automatic next_ready();
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        case (ready_mode)
            READY_HIGH: rpt_ready = 1'b1;
            READY_LOW: rpt_ready = 1'b0;
            default: rpt_ready = ready_lfsr[1:0] != 2'b00;
        endcase
    endtask

    // Beat and field helpers
    function automatic logic [31:0] config_beat(input logic [1:0] index, input logic [27:0] payload);
        return {2'd1, index, payload};
    endfunction

    function automatic logic [27:0] start_payload(input logic [2:0] slot, input logic [4:0] channel, input logic [1:0] sf_code);
        return {4'd1, slot, channel, sf_code, 14'd0};
    endfunction

    function automatic logic [27:0] stop_payload(input logic [2:0] slot);
        return {4'd2, slot, 21'd0};
    endfunction

    function automatic string describe(input logic [63:0] report);
        if (report[31:30] == 2'd1) begin
            return $sformatf("%016h (event slot %0d reason %0d)", report, report[29:27], report[26:25]);
        end
        return $sformatf("%016h (slot %0d symbol %0d bin %0d drops %0d e %0d)", report, report[29:27], report[19:10],
                         report[9:0], report[23:20], $signed(report[63:52]));
    endfunction

    // Slot mirror
    // The bench follows its own configuration beats to know which slot each sample reaches and where a symbol's
    // last look-ahead sample lies. It only feeds the loop figure, so refusals the bench cannot foresee do not matter.
    logic        mirror_taking [8];
    logic [4:0]  mirror_channel [8];
    logic [1:0]  mirror_sf [8];
    longint      mirror_start [8];
    longint      mirror_frac [8];
    longint      mirror_rate [8];
    int          mirror_number [8];
    int          mirror_samples [8];
    logic        mirror_stopped [8];
    realtime     mirror_stop_time [8];
    int          mirror_stop_beat [8];
    int          mirror_kp;
    int          mirror_ki;
    realtime     sample_time [8][SAMPLE_DEPTH];
    int          sample_beat_index [8][SAMPLE_DEPTH];
    int          beat_index;

    int          decode_index;
    logic [2:0]  decode_slot;
    logic [4:0]  decode_channel;
    logic [1:0]  decode_sf;
    logic [11:0] decode_offset;
    logic [15:0] decode_fraction;

    task automatic mirror_reset();
        for (int slot = 0; slot < 8; slot++) begin
            mirror_taking[slot] = 1'b0;
            mirror_channel[slot] = '0;
            mirror_sf[slot] = '0;
            mirror_start[slot] = 0;
            mirror_frac[slot] = 0;
            mirror_rate[slot] = 0;
            mirror_number[slot] = 0;
            mirror_samples[slot] = 0;
            mirror_stopped[slot] = 1'b0;
            mirror_stop_time[slot] = 0.0;
            mirror_stop_beat[slot] = 0;
        end
        mirror_kp = 1;
        mirror_ki = 13;
        beat_index = 0;
        decode_index = 0;
        decode_slot = '0;
        decode_channel = '0;
        decode_sf = '0;
        decode_offset = '0;
        decode_fraction = '0;
    endtask

    initial begin
        mirror_reset();
    end

    function automatic longint clamp_rate(input longint rate);
        if (rate < 64'h10_0000) begin
            return 64'h10_0000;
        end
        if (rate > 64'h2f_ffff) begin
            return 64'h2f_ffff;
        end
        return rate;
    endfunction

    // Relative index of the last tap of the late pass
    function automatic longint look_ahead_index(input int slot);
        longint points;
        points = longint'(1) << (7 + mirror_sf[slot]);
        return ((mirror_frac[slot] + (longint'(1) << 19) + (points - 1) * mirror_rate[slot]) >>> 20) + 2;
    endfunction

    task automatic mirror_beat(input logic [31:0] beat);
        logic [27:0] payload;
        int index;
        payload = beat[27:0];
        index = int'(beat[29:28]);

        // Samples
        if (beat[31:30] == 2'd0) begin
            for (int slot = 0; slot < 8; slot++) begin
                if (mirror_taking[slot] && mirror_channel[slot] == beat[28:24]) begin
                    if (mirror_samples[slot] < SAMPLE_DEPTH) begin
                        sample_time[slot][mirror_samples[slot]] = launch_time;
                        sample_beat_index[slot][mirror_samples[slot]] = beat_index;
                    end
                    mirror_samples[slot]++;
                end
            end
            return;
        end
        if (beat[31:30] != 2'd1) begin
            return;
        end

        // Configuration packets
        if (index == 0) begin
            decode_index = 0;
            decode_slot = payload[23:21];
            case (payload[27:24])
                4'd1: begin
                    decode_channel = payload[20:16];
                    decode_sf = payload[15:14];
                    decode_index = 1;
                end
                4'd2: begin
                    if (mirror_taking[decode_slot]) begin
                        mirror_stopped[decode_slot] = 1'b1;
                        mirror_stop_time[decode_slot] = launch_time;
                        mirror_stop_beat[decode_slot] = beat_index;
                    end
                    mirror_taking[decode_slot] = 1'b0;
                end
                4'd3: begin
                    mirror_kp = int'(payload[7:4]);
                    mirror_ki = int'(payload[3:0]);
                end
                default: begin
                end
            endcase
        end else if (index == decode_index && index == 1) begin
            decode_offset = payload[27:16];
            decode_fraction = payload[15:0];
            decode_index = 2;
        end else if (index == decode_index && index == 2) begin
            mirror_taking[decode_slot] = 1'b1;
            mirror_channel[decode_slot] = decode_channel;
            mirror_sf[decode_slot] = decode_sf;
            mirror_start[decode_slot] = decode_offset < 4 ? 4 : longint'(decode_offset);
            mirror_frac[decode_slot] = longint'(decode_fraction) << 4;
            mirror_rate[decode_slot] = clamp_rate(longint'(payload[21:0]));
            mirror_number[decode_slot] = 0;
            mirror_samples[decode_slot] = 0;
            mirror_stopped[decode_slot] = 1'b0;
            decode_index = 0;
        end else begin
            decode_index = 0;
        end
    endtask

    // Loop figure
    longint loop_cycles_max;
    int     loop_symbols;

    initial begin
        loop_cycles_max = 0;
        loop_symbols = 0;
    end

    logic   show_loop;

    initial begin
        show_loop = 1'b0;
    end

    task automatic mirror_report(input logic [63:0] report, input realtime visible);
        int slot;
        longint last;
        longint error_term;
        longint advance;
        longint cycles;
        realtime completed;
        int completing_beat;
        slot = int'(report[29:27]);
        last = mirror_start[slot] + look_ahead_index(slot);

        // Latency from the beat that completed the symbol: its last look-ahead sample, or the stop that pads it
        completing_beat = -1;
        if (last < longint'(mirror_samples[slot]) && last < longint'(SAMPLE_DEPTH)) begin
            completed = sample_time[slot][int'(last)];
            completing_beat = sample_beat_index[slot][int'(last)];
        end else if (mirror_stopped[slot]) begin
            completed = mirror_stop_time[slot];
            completing_beat = mirror_stop_beat[slot];
        end
        if (int'(report[19:10]) == (mirror_number[slot] % 1024) && completing_beat >= 0) begin
            cycles = longint'((visible - completed) / clk_w_period + 0.999);
            if (cycles > loop_cycles_max) begin
                loop_cycles_max = cycles;
            end
            loop_symbols++;
            if (show_loop) begin
                $display("slot %0d symbol %0d: completed by beat %0d, report after %0d clk_dsp cycles", slot,
                         mirror_number[slot], completing_beat, cycles);
            end
        end

        // Loop update
        error_term = longint'($signed(report[63:52])) <<< 10;
        advance = mirror_frac[slot] + (mirror_rate[slot] << (7 + mirror_sf[slot])) + (error_term >>> mirror_kp);
        mirror_rate[slot] = clamp_rate(mirror_rate[slot] + (error_term >>> mirror_ki));
        mirror_frac[slot] = advance & 64'hf_ffff;
        mirror_start[slot] += advance >>> 20;
        mirror_number[slot]++;
    endtask

    // Expected reports
    logic [47:0] beat_memory [BEAT_DEPTH];
    logic [63:0] report_memory [REPORT_DEPTH];
    int          beat_total;

    logic [63:0] expected_symbols [8][$];
    logic [63:0] expected_events [$];
    int          required_events [8][4];
    int          optional_events [8][4];
    int          refused_seen [8][4];
    logic        refusal_clears [8];

    // Back-pressure runs take each slot's reports as a subsequence and count what is missing
    logic        drops_allowed;
    int          missing_per_lane [4];
    int          counted_per_lane [4];
    logic        saturated_per_lane [4];

    initial begin
        beat_total = 0;
        drops_allowed = 1'b0;
        for (int slot = 0; slot < 8; slot++) begin
            refusal_clears[slot] = 1'b0;
            for (int reason = 0; reason < 4; reason++) begin
                required_events[slot][reason] = 0;
                optional_events[slot][reason] = 0;
                refused_seen[slot][reason] = 0;
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            missing_per_lane[lane] = 0;
            counted_per_lane[lane] = 0;
            saturated_per_lane[lane] = 1'b0;
        end
    end

    function automatic int pending_reports();
        int count;
        count = expected_events.size();
        for (int slot = 0; slot < 8; slot++) begin
            count += expected_symbols[slot].size();
            for (int reason = 0; reason < 4; reason++) begin
                count += required_events[slot][reason];
            end
        end
        return count;
    endfunction

    task automatic forget_expected();
        expected_events.delete();
        for (int slot = 0; slot < 8; slot++) begin
            expected_symbols[slot].delete();
            for (int reason = 0; reason < 4; reason++) begin
                required_events[slot][reason] = 0;
            end
        end
    endtask

    task automatic load_beats(input string run, input string segment);
        string path;
        path = {"tests/cases/", run, "/", segment, ".beats.hex"};

        // Zeros first, so a missing or short file never reads as a finished one
        for (int index = 0; index < BEAT_DEPTH; index++) begin
            beat_memory[index] = '0;
        end
        $readmemh(path, beat_memory);
        beat_total = -1;
        for (int index = 0; index < BEAT_DEPTH; index++) begin
            if (beat_memory[index] == BEAT_END) begin
                beat_total = index;
                break;
            end
        end
        if (beat_total < 0) begin
            error($sformatf("%s has no end line within %0d beats", path, BEAT_DEPTH));
            beat_total = 0;
        end
    endtask

    task automatic load_reports(input string run, input string segment);
        string path;
        int count;
        path = {"tests/cases/", run, "/", segment, ".reports.hex"};
        for (int index = 0; index < REPORT_DEPTH; index++) begin
            report_memory[index] = '0;
        end
        $readmemh(path, report_memory);
        count = -1;
        for (int index = 0; index < REPORT_DEPTH; index++) begin
            if (report_memory[index] == REPORT_END) begin
                count = index;
                break;
            end
        end
        if (count < 0) begin
            error($sformatf("%s has no end line within %0d reports", path, REPORT_DEPTH));
            count = 0;
        end
        for (int index = 0; index < count; index++) begin
            if (report_memory[index][31:30] == 2'd1) begin
                expected_events.push_back(report_memory[index]);
            end else begin
                expected_symbols[report_memory[index][29:27]].push_back(report_memory[index]);
            end
        end
        $display("%s: %s/%s, %0d beats, %0d reports expected", now(), run, segment, beat_total, count);
    endtask

    task automatic load_segment(input string run, input string segment);
        load_beats(run, segment);
        load_reports(run, segment);
    endtask

    // Report checking
    function automatic logic [63:0] without_drops(input logic [63:0] report);
        logic [63:0] masked;
        masked = report;
        masked[23:20] = 4'd0;
        return masked;
    endfunction

    // Armed before a segment whose first symbols of slots 0 and 1 complete in the same cycle
    logic tie_armed;

    initial begin
        tie_armed = 1'b0;
    end

    task automatic check_symbol(input logic [63:0] report);
        int slot;
        int lane;
        int skipped;
        logic found;
        slot = int'(report[29:27]);
        lane = slot / 2;
        symbol_count++;
        if (tie_armed && lane == 0) begin
            tie_armed = 1'b0;
            if (slot != 0) begin
                error($sformatf("slots 0 and 1 asked for the engine in the same cycle, but slot %0d reported first", slot));
            end
        end
        if (report[24]) begin
            error($sformatf("overrun flag set in %s", describe(report)));
        end
        if (!drops_allowed) begin
            if (expected_symbols[slot].size() == 0) begin
                error($sformatf("unexpected report %s", describe(report)));
            end else if (expected_symbols[slot][0] !== report) begin
                error($sformatf("slot %0d: got %s, expected %s", slot, describe(report), describe(expected_symbols[slot][0])));
                void'(expected_symbols[slot].pop_front());
            end else begin
                void'(expected_symbols[slot].pop_front());
            end
            return;
        end

        // Dropped reports are skipped and must be counted in the lane's later reports
        found = 1'b0;
        skipped = 0;
        foreach (expected_symbols[slot][index]) begin
            if (without_drops(expected_symbols[slot][index]) === without_drops(report)) begin
                found = 1'b1;
                skipped = index;
                break;
            end
        end
        if (!found) begin
            error($sformatf("report not expected, or repeated: %s", describe(report)));
            return;
        end
        repeat (skipped + 1) begin
            void'(expected_symbols[slot].pop_front());
        end
        missing_per_lane[lane] += skipped;
        counted_per_lane[lane] += int'(report[23:20]);
        if (report[23:20] == 4'd15) begin
            saturated_per_lane[lane] = 1'b1;
        end
    endtask

    task automatic check_event(input logic [63:0] report);
        int slot;
        int reason;
        slot = int'(report[29:27]);
        reason = int'(report[26:25]);
        event_count++;
        if (report[63:32] != 32'd0 || report[24:0] != 25'd0 || reason == 0 || reason == 3) begin
            error($sformatf("malformed event report %s", describe(report)));
            return;
        end
        if (expected_events.size() != 0 && expected_events[0] === report) begin
            void'(expected_events.pop_front());
        end else if (required_events[slot][reason] > 0) begin
            required_events[slot][reason]--;
            refused_seen[slot][reason]++;
        end else if (optional_events[slot][reason] > 0) begin
            optional_events[slot][reason]--;
            refused_seen[slot][reason]++;

            // A refused start of a case file takes its packet's reports with it
            if (refusal_clears[slot]) begin
                expected_symbols[slot].delete();
            end
        end else if (expected_events.size() != 0) begin
            error($sformatf("got %s, expected %s", describe(report), describe(expected_events[0])));
            void'(expected_events.pop_front());
        end else begin
            error($sformatf("unexpected event %s", describe(report)));
        end
    endtask

    realtime last_report_time;
    realtime first_beat_time;

    initial begin
        last_report_time = 0.0;
        first_beat_time = 0.0;
    end

    task automatic take_report(input logic [63:0] report, input realtime visible);
        report_count++;
        last_report_time = $realtime;
        case (report[31:30])
            2'd0: begin
                check_symbol(report);
                mirror_report(report, visible);
            end
            2'd1: check_event(report);
            default: error($sformatf("report of kind %0d: %016h", report[31:30], report));
        endcase
    endtask

    // Report port, sampled mid-cycle where every output of the last edge has settled
    logic    held_valid;
    logic    held_ready;
    logic    held_taken;
    logic    [63:0] held_data;
    logic    reset_between;
    logic    checks_armed;
    realtime visible_time;
    int      edges_in_dsp_reset;
    int      edges_since_release;
    logic    dsp_alone;
    int      read_reset_edges;
    int      read_release_edges;

    initial begin
        held_valid = 1'b0;
        held_ready = 1'b0;
        held_taken = 1'b1;
        held_data = '0;
        reset_between = 1'b0;
        checks_armed = 1'b0;
        visible_time = 0.0;
        edges_in_dsp_reset = 0;
        edges_since_release = 0;
        dsp_alone = 1'b0;
        read_reset_edges = 0;
        read_release_edges = 0;
    end

    always begin
        @(posedge clk_sys);
        sys_rise_time = $realtime;
        if (!rst_dsp_n || !rst_sys_n) begin
            edges_in_dsp_reset++;
            edges_since_release = 0;
        end else begin
            edges_in_dsp_reset = 0;
            if (edges_since_release < 1000) begin
                edges_since_release++;
            end
        end
        if (dsp_alone && !rst_dsp_n) begin
            read_reset_edges++;
        end else if (dsp_alone && read_release_edges < 1000) begin
            read_release_edges++;
        end
        if (error_count > ERROR_LIMIT) begin
            finish_run();
        end
    end

    always begin
        @(negedge rst_sys_n or negedge rst_dsp_n);
        reset_between = 1'b1;
    end

    // rst_dsp_n alone, for the rule that rpt_data holds while the read side is in reset
    always begin
        @(negedge rst_dsp_n);
        dsp_alone = rst_sys_n;
        read_reset_edges = 0;
        read_release_edges = 0;
    end

    always begin
        @(negedge rst_sys_n);
        dsp_alone = 1'b0;
    end

    // rst_sys_n, for the rule that rpt_data keeps its value until the fetch of the first report after release
    logic        system_hold_armed;
    logic        system_hold_changed;
    logic [63:0] system_hold_data;

    initial begin
        system_hold_armed = 1'b0;
        system_hold_changed = 1'b0;
        system_hold_data = '0;
    end

    always begin
        @(negedge rst_sys_n);
        system_hold_armed = 1'b1;
        system_hold_changed = 1'b0;
        system_hold_data = rpt_data;
    end

    always begin
        @(negedge clk_sys);
        if (checks_armed) begin

            // No unknowns on the control outputs
            if ($isunknown(rpt_valid) || $isunknown(sys_narrow_ack)) begin
                error($sformatf("unknown on rpt_valid (%b) or sys_narrow_ack (%b)", rpt_valid, sys_narrow_ack));
            end

            // Quiet through resets and three cycles after
            if (rpt_valid && (!rst_sys_n || edges_in_dsp_reset >= 3 || (rst_sys_n && rst_dsp_n && edges_since_release < 3))) begin
                error("rpt_valid high during a reset or within three clk_sys cycles of its release");
            end
            if (!rst_sys_n && sys_narrow_ack) begin
                error("sys_narrow_ack high during rst_sys_n");
            end

            // The read side is in reset from the edge where rpt_valid falls, at most three edges after rst_dsp_n
            // falls, up to the second edge after its release. rpt_data may still change on the first of those edges.
            if (dsp_alone && read_reset_edges >= 4 && read_release_edges <= 2 && rpt_data !== held_data) begin
                error($sformatf("rpt_data changed from %016h to %016h while the read side was in reset", held_data, rpt_data));
            end

            // Word 0 of the first report after rst_sys_n may arrive one edge before rpt_valid rises, and nothing earlier
            if (system_hold_armed && rpt_valid && rst_sys_n) begin
                system_hold_armed = 1'b0;
            end else if (system_hold_armed) begin
                if (system_hold_changed) begin
                    error($sformatf("rpt_data changed from %016h to %016h after rst_sys_n without a report", system_hold_data,
                                    rpt_data));
                    system_hold_armed = 1'b0;
                end else if (rpt_data !== system_hold_data) begin
                    system_hold_changed = 1'b1;
                end
            end

            // A stalled report holds, unless a reset takes it
            if (held_valid && !held_ready && !reset_between && rst_sys_n && rst_dsp_n) begin
                if (!rpt_valid) begin
                    error($sformatf("rpt_valid fell without a transfer, report %s", describe(held_data)));
                end else if (rpt_data !== held_data) begin
                    error($sformatf("rpt_data changed while stalled: %016h to %016h", held_data, rpt_data));
                end
            end

        end

        // Ready for the coming edge, and the transfer it makes
        next_ready();
        if (checks_armed) begin
            if (rpt_valid && (held_taken || !held_valid || reset_between)) begin
                visible_time = sys_rise_time;
            end
            if (rpt_valid && rpt_ready) begin
                take_report(rpt_data, visible_time);
            end
        end
        held_valid = rpt_valid;
        held_ready = rpt_ready;
        held_taken = rpt_valid && rpt_ready;
        held_data = rpt_data;
        reset_between = 1'b0;
    end

    // rpt_valid and sys_narrow_ack move on clk_sys edges, apart from the fall at rst_sys_n
    always @(rpt_valid) begin
        if (checks_armed && rst_sys_n && $realtime != sys_rise_time) begin
            error($sformatf("rpt_valid changed to %b away from a clk_sys edge", rpt_valid));
        end
    end

    always @(sys_narrow_ack) begin
        if (checks_armed && rst_sys_n) begin
            if ($realtime != sys_rise_time) begin
                error($sformatf("sys_narrow_ack changed to %b away from a clk_sys edge", sys_narrow_ack));
            end
            if (sys_narrow_ack !== sys_narrow) begin
                error($sformatf("sys_narrow_ack changed to %b while sys_narrow is %b", sys_narrow_ack, sys_narrow));
            end
        end
    end

    // Resets
    task automatic check_sys_reset_outputs();
        #0.1;
        if (rpt_valid !== 1'b0 || sys_narrow_ack !== 1'b0) begin
            error($sformatf("rst_sys_n: rpt_valid %b and sys_narrow_ack %b did not fall at once", rpt_valid, sys_narrow_ack));
        end
    endtask

    // The reports of a segment cut by a reset are lost once rpt_valid has fallen, three clk_sys edges in
    task automatic forget_after_reset();
        sys_cycles_wait(4);
        forget_expected();
        mirror_reset();
    endtask

    // Resets last exactly RESET_NS and end half a nanosecond after a launch, so a beat launched there is captured in the
    // first clk_dsp cycle after release.
    task automatic pulse_reset(input logic system, input logic sample_side, input logic with_beat, input logic [31:0] beat);
        realtime release_time;
        int cycles;
        launch_edge();
        cycles = int'((RESET_NS + 2.0) / dsp_period()) + 1;
        release_time = launch_time + (real'(cycles) + 0.5) * dsp_period() + 0.5;
        #(release_time - RESET_NS - $realtime);

        if (system) begin
            rst_sys_n = 1'b0;
        end
        if (sample_side) begin
            rst_dsp_n = 1'b0;
        end
        if (system) begin
            check_sys_reset_outputs();
        end
        forget_after_reset();

        // Reads are tried from the first clk_sys cycle after release
        ready_mode = READY_HIGH;
        while ($realtime + dsp_period() < release_time) begin
            launch_edge();
        end
        if (with_beat) begin
            smp_valid = 1'b1;
            smp_data = beat;
        end
        #(release_time - $realtime);
        rst_sys_n = 1'b1;
        rst_dsp_n = 1'b1;
    endtask

    task automatic power_up();
        rst_sys_n = 1'b0;
        rst_dsp_n = 1'b0;
        #(RESET_NS);
        rst_sys_n = 1'b1;
        rst_dsp_n = 1'b1;
        checks_armed = 1'b1;
        sys_cycles_wait(SYS_SETTLE_CYCLES);
    endtask

    // rst_sys_n is followed by the switch settling, which the interface leaves open, so the bench waits a while
    localparam int SYS_SETTLE_CYCLES = 50;

    // Mode changes
    localparam int ACK_TIMEOUT_CYCLES = 100000;
    localparam int OPEN_CYCLES = 20;

    realtime request_time;
    realtime ack_rise_time;

    initial begin
        request_time = 0.0;
        ack_rise_time = 0.0;
    end

    always begin
        @(posedge sys_narrow_ack);
        ack_rise_time = $realtime;
    end

    realtime ack_change_time;

    initial begin
        ack_change_time = 0.0;
    end

    always begin
        @(sys_narrow_ack);
        ack_change_time = $realtime;
    end

    task automatic request_mode(input logic narrow);
        sys_edge();
        sys_narrow = narrow;
        request_time = $realtime;
    endtask

    task automatic wait_ack(input logic narrow);
        int waited;
        waited = 0;
        while (sys_narrow_ack !== narrow && waited < ACK_TIMEOUT_CYCLES) begin
            sys_edge();
            waited++;
        end
        if (sys_narrow_ack !== narrow) begin
            error($sformatf("sys_narrow_ack did not follow sys_narrow = %b", narrow));
        end
    endtask

    // The controller moves its launch clock first, then says so
    task automatic follow_mode(input logic narrow);
        launch_narrow = narrow;
        sys_edge();
        sys_smp_narrow = narrow;
        sys_cycles_wait(2);
        idle_cycles(OPEN_CYCLES);
    endtask

    function automatic real mode_latency();
        return CLK_SYS_PERIOD + 4.0 * dsp_period();
    endfunction

    // The input must be open one clk_sys cycle and four clk_dsp cycles after sys_smp_narrow changes. Two starts for
    // an idle slot are captured from then on, and the second one is refused only if the first was taken.
    localparam logic [2:0] PROBE_SLOT = 3'd3;

    task automatic follow_mode_at_bound(input logic narrow);
        realtime open_time;
        launch_narrow = narrow;
        sys_edge();
        sys_smp_narrow = narrow;
        open_time = $realtime + mode_latency();
        launch_edge();
        while (launch_time + 2.0 * dsp_period() < open_time) begin
            launch_edge();
        end
        send_start(PROBE_SLOT, 5'd30, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        send_start(PROBE_SLOT, 5'd30, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        required_events[PROBE_SLOT][1]++;
        send_stop(PROBE_SLOT);
        launch_edge();
    endtask

    task automatic change_mode(input logic narrow);
        request_mode(narrow);
        wait_ack(narrow);
        follow_mode(narrow);
    endtask

    // Playback
    int     beats_sent;
    longint segment_cycle;
    longint ready_low_cycle;

    initial begin
        beats_sent = 0;
        segment_cycle = 0;
        ready_low_cycle = -1;
    end

    task automatic send_beat(input logic [31:0] beat);
        launch_edge();
        smp_valid = 1'b1;
        smp_data = beat;
        mirror_beat(beat);
        beats_sent++;
    endtask

    function automatic longint segment_cycles();
        longint cycles;
        cycles = 0;
        for (int index = 0; index < beat_total; index++) begin
            cycles += longint'(beat_memory[index][47:32]) + 1;
        end
        return cycles;
    endfunction

    // Sends beats first to last - 1; the bus goes idle after them unless more follow at once
    task automatic play_beats(input int first, input int last, input logic more);
        int gap;
        for (int index = first; index < last && index < beat_total; index++) begin
            gap = int'(beat_memory[index][47:32]);
            segment_cycle += longint'(gap) + 1;
            if (ready_low_cycle >= 0 && segment_cycle >= ready_low_cycle) begin
                ready_mode = READY_LOW;
            end
            idle_cycles(gap);
            beat_index = index;
            send_beat(beat_memory[index][31:0]);
            if (index == 0) begin
                first_beat_time = launch_time;
            end
        end
        if (!more) begin
            launch_edge();
        end
    endtask

    task automatic play_segment(input string run, input string segment);
        load_segment(run, segment);
        segment_cycle = 0;
        play_beats(0, beat_total, 1'b0);
    endtask

    // Reports wait in the FIFO over the segment's last cycles, so that the reset which follows finds them there
    task automatic play_segment_held(input string run, input string segment, input longint held_cycles);
        load_segment(run, segment);
        segment_cycle = 0;
        ready_low_cycle = segment_cycles() - held_cycles;
        play_beats(0, beat_total, 1'b1);
        ready_low_cycle = -1;
    endtask

    // Waits until every expected report is in, then a while longer for any that should not come
    localparam int DRAIN_IDLE_CYCLES = 100000;
    localparam int TAIL_CYCLES = 500;

    task automatic drain(input string what);
        realtime limit;
        limit = DRAIN_IDLE_CYCLES * dsp_period();
        while (pending_reports() > 0 && error_count <= ERROR_LIMIT) begin
            sys_edge();
            if ($realtime - last_report_time > limit && $realtime - launch_time > limit) begin
                error($sformatf("%s: %0d reports still missing after %0d clk_dsp cycles without one", what, pending_reports(),
                                DRAIN_IDLE_CYCLES));
                for (int slot = 0; slot < 8; slot++) begin
                    if (expected_symbols[slot].size() != 0) begin
                        $display("  slot %0d waits for %0d reports, next %s", slot, expected_symbols[slot].size(),
                                 describe(expected_symbols[slot][0]));
                    end
                end
                if (expected_events.size() != 0) begin
                    $display("  %0d events missing, next %s", expected_events.size(), describe(expected_events[0]));
                end
                forget_expected();
            end
        end
        sys_cycles_wait(TAIL_CYCLES);
    endtask

    // Watchdog over the whole run
    localparam real WATCHDOG_NS = 12.0e6;

    initial begin
        #(WATCHDOG_NS);
        error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
        finish_run();
    end

    // Bench-made configuration packets
    task automatic send_start(input logic [2:0] slot, input logic [4:0] channel, input logic [1:0] sf_code,
                              input logic [11:0] offset, input logic [15:0] fraction, input logic [21:0] rate);
        send_beat(config_beat(2'd0, start_payload(slot, channel, sf_code)));
        send_beat(config_beat(2'd1, {offset, fraction}));
        send_beat(config_beat(2'd2, {6'd0, rate}));
    endtask

    task automatic send_stop(input logic [2:0] slot);
        send_beat(config_beat(2'd0, stop_payload(slot)));
    endtask

    // Runs
    task automatic run_workload();
        realtime span;
        longint cycles;
        ready_mode = READY_HIGH;
        play_segment("workload", "main");
        drain("main");
        span = last_report_time - first_beat_time;
        cycles = longint'(span / clk_w_period);
        $display("workload: %0d symbols in %0d clk_dsp cycles", symbol_count, cycles);
        if (error_count == 0) begin
            $display("FIGURE cycles %0d", cycles);
            $display("FIGURE symbols_per_mcycle %0.1f", real'(symbol_count) * 1.0e6 / real'(cycles));
        end
    endtask

    task automatic run_loop_latency();
        ready_mode = READY_HIGH;
        show_loop = 1'b1;
        play_segment("loop_latency", "main");
        drain("main");
        if (loop_symbols != symbol_count) begin
            error($sformatf("%0d of %0d symbols gave no loop latency", symbol_count - loop_symbols, symbol_count));
        end
        if (error_count == 0) begin
            $display("FIGURE loop_cycles %0d", loop_cycles_max);
        end
    endtask

    task automatic run_stop_start();
        ready_mode = READY_PATTERN;
        play_segment("stop_start", "main");
        drain("main");
    endtask

    task automatic run_config();
        ready_mode = READY_HIGH;
        play_segment("config", "main");
        drain("main");
    endtask

    // Dropped reports are counted in the lane's later reports
    localparam int BACKPRESSURE_AFTER = 8;
    localparam real BACKPRESSURE_CYCLES = 160000.0;

    task automatic run_backpressure();
        int missing;
        drops_allowed = 1'b1;
        ready_mode = READY_HIGH;
        fork
            begin
                wait (report_count >= BACKPRESSURE_AFTER);
                ready_mode = READY_LOW;
                #(BACKPRESSURE_CYCLES * dsp_period());
                ready_mode = READY_HIGH;
            end
        join_none
        play_segment("backpressure", "main");
        drain("main");

        missing = 0;
        for (int lane = 0; lane < 4; lane++) begin
            $display("lane %0d: %0d reports missing, %0d counted as dropped", lane, missing_per_lane[lane], counted_per_lane[lane]);
            missing += missing_per_lane[lane];
            if (counted_per_lane[lane] > missing_per_lane[lane]) begin
                error($sformatf("lane %0d counts %0d drops, but only %0d reports are missing", lane, counted_per_lane[lane],
                                missing_per_lane[lane]));
            end else if (!saturated_per_lane[lane] && counted_per_lane[lane] != missing_per_lane[lane]) begin
                error($sformatf("lane %0d: %0d reports missing, %0d counted", lane, missing_per_lane[lane], counted_per_lane[lane]));
            end
        end
        if (missing == 0) begin
            error("no report was dropped, so the run tested no drop");
        end
    endtask

    // Longest change with every slot idle, from the change of sys_narrow: 7 clk_sys cycles, 7 cycles of the
    // current source and 3 of the other, or 10, 10 and 3 when the request comes right after the previous change
    function automatic real change_bound(input logic narrow, input logic back_to_back);
        real current;
        real other;
        current = narrow ? clk_w_period : CLK_N_PERIOD;
        other = narrow ? CLK_N_PERIOD : clk_w_period;
        if (back_to_back) begin
            return 10.0 * CLK_SYS_PERIOD + 10.0 * current + 3.0 * other;
        end
        return 7.0 * CLK_SYS_PERIOD + 7.0 * current + 3.0 * other;
    endfunction

    task automatic timed_change(input logic narrow, input logic back_to_back);
        realtime taken;
        request_mode(narrow);
        wait_ack(narrow);
        taken = ack_change_time - request_time;
        $display("%s: change to %s mode took %0.1f ns, bound %0.1f ns", now(), narrow ? "narrow" : "wide", taken,
                 change_bound(narrow, back_to_back));
        if (taken > change_bound(narrow, back_to_back)) begin
            error($sformatf("change to %s mode with every slot idle took %0.1f ns, beyond %0.1f ns", narrow ? "narrow" : "wide",
                            taken, change_bound(narrow, back_to_back)));
        end
    endtask

    // Idle changes in both directions, each one long after the last and then at once after it
    localparam int CHANGE_GAP_CYCLES = 20;

    task automatic idle_changes();
        timed_change(1'b1, 1'b0);
        sys_cycles_wait(CHANGE_GAP_CYCLES);
        timed_change(1'b0, 1'b0);
        timed_change(1'b1, 1'b1);
        timed_change(1'b0, 1'b1);
        sys_cycles_wait(CHANGE_GAP_CYCLES);
        idle_cycles(OPEN_CYCLES);
    endtask

    task automatic run_mode_change();
        ready_mode = READY_PATTERN;
        play_segment("mode_change", "wide");

        // Request right after wide, while its packets run
        request_mode(1'b1);
        play_segment("mode_change", "drain");
        wait_ack(1'b1);

        // Launched on the old clock before sys_smp_narrow follows, so ignored
        play_segment("mode_change", "closed");
        follow_mode_at_bound(1'b1);
        play_segment("mode_change", "narrow");

        // Back to wide while reports still drain
        request_mode(1'b0);
        wait_ack(1'b0);
        follow_mode_at_bound(1'b0);
        play_segment("mode_change", "wide_again");
        drain("wide_again");

        // sys_smp_narrow stays low, so the input stays closed in narrow mode
        idle_changes();
        send_start(PROBE_SLOT, 5'd30, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        send_start(PROBE_SLOT, 5'd30, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        required_events[PROBE_SLOT][1]++;
        send_stop(PROBE_SLOT);
        launch_edge();
        drain("idle changes");
    endtask

    localparam longint HELD_CYCLES = 20000;

    // rst_dsp_n lands in each clk_sys cycle of the report fetch. Refused starts fill the FIFO with event reports
    // while rpt_ready is low, and the reset falls a growing number of cycles after rpt_ready rises.
    localparam logic [2:0] SWEEP_SLOT = 3'd6;
    localparam int SWEEP_EVENTS = 8;
    localparam int SWEEP_OFFSETS = 6;
    localparam int SWEEP_FILL_CYCLES = 200;

    task automatic read_reset_sweep();
        realtime asserted;
        pulse_reset(1'b0, 1'b1, 1'b0, '0);
        sys_cycles_wait(8);
        for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
            ready_mode = READY_LOW;
            repeat (SWEEP_EVENTS + 1) begin
                send_start(SWEEP_SLOT, 5'd28, 2'd0, 12'd8, 16'd0, 22'h20_0000);
            end
            required_events[SWEEP_SLOT][1] += SWEEP_EVENTS;
            launch_edge();
            idle_cycles(SWEEP_FILL_CYCLES);

            sys_edge();
            ready_mode = READY_HIGH;
            sys_cycles_wait(offset);
            if (required_events[SWEEP_SLOT][1] == 0) begin
                error($sformatf("sweep offset %0d: every event report was read before the reset", offset));
            end
            rst_dsp_n = 1'b0;
            asserted = $realtime;
            forget_after_reset();
            #(asserted + RESET_NS - $realtime);
            rst_dsp_n = 1'b1;
            sys_cycles_wait(8);
            idle_cycles(8);
        end
        drain("sweep");
    endtask

    task automatic run_reset_dsp();
        ready_mode = READY_HIGH;

        play_segment_held("reset_dsp", "before", HELD_CYCLES);

        // A read in the first clk_sys cycle and a beat in the first clk_dsp cycle after release
        load_beats("reset_dsp", "after");
        pulse_reset(1'b0, 1'b1, 1'b1, beat_memory[0][31:0]);
        load_reports("reset_dsp", "after");
        play_beats(1, beat_total, 1'b0);
        drain("after");

        read_reset_sweep();
    endtask

    task automatic run_reset_sys();
        ready_mode = READY_HIGH;
        change_mode(1'b1);
        play_segment_held("reset_sys", "narrow", HELD_CYCLES);

        // rst_sys_n alone in narrow mode, with the request dropped while the block is in reset
        fork
            begin
                pulse_reset(1'b1, 1'b0, 1'b0, '0);
            end
            begin
                wait (!rst_sys_n);
                sys_cycles_wait(2);
                sys_narrow = 1'b0;
            end
        join
        sys_cycles_wait(SYS_SETTLE_CYCLES);
        if (sys_narrow_ack !== 1'b0) begin
            error("rst_sys_n did not return the block to wide mode");
        end

        // The input stays closed while sys_smp_narrow is high. A start taken here would refuse the start of slot 4
        // in wide.
        send_start(3'd4, 5'd29, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        launch_edge();
        follow_mode(1'b0);
        play_segment_held("reset_sys", "wide", HELD_CYCLES);

        // Both resets together in mid-traffic
        pulse_reset(1'b1, 1'b1, 1'b0, '0);
        sys_cycles_wait(SYS_SETTLE_CYCLES);
        play_segment("reset_sys", "after");
        drain("after");
    endtask

    localparam int CHANGE_RESET_CYCLES = 1000;

    // kp 0 and ki 0, far from the reset gains, so a lane that took it reports differently
    localparam logic [31:0] HELD_GAINS_BEAT = {2'd1, 2'd0, 4'd3, 24'd0};
    localparam int HELD_BEAT_LIMIT = 1000;

    // The request comes while rst_dsp_n is low, and rst_dsp_n ends after mode control has taken it but before the
    // switch is done. The sample side must stay in reset until the change ends, so the gains beats sent meanwhile on
    // the old clock are lost.
    task automatic reset_under_change();
        realtime asserted;
        realtime release_time;
        int sent;
        launch_edge();
        rst_dsp_n = 1'b0;
        asserted = $realtime;
        forget_after_reset();

        #(asserted + RESET_NS - 1.5 * CLK_SYS_PERIOD - $realtime);
        request_mode(1'b0);
        release_time = $realtime + 1.75 * CLK_SYS_PERIOD;
        #(release_time - $realtime);
        rst_dsp_n = 1'b1;
        if (sys_narrow_ack !== 1'b1) begin
            error("the change to wide mode ended before rst_dsp_n was released");
        end

        sent = 0;
        while (sys_narrow_ack === 1'b1 && sent < HELD_BEAT_LIMIT) begin
            launch_edge();
            smp_valid = 1'b1;
            smp_data = HELD_GAINS_BEAT;
            sent++;
        end
        launch_edge();
        $display("%s: %0d gains beats sent while the sample side was held", now(), sent);
        wait_ack(1'b0);
    endtask

    task automatic run_reset_change();
        ready_mode = READY_HIGH;
        play_segment("reset_change", "before");
        request_mode(1'b1);
        idle_cycles(CHANGE_RESET_CYCLES);
        pulse_reset(1'b0, 1'b1, 1'b0, '0);
        wait_ack(1'b1);
        follow_mode_at_bound(1'b1);
        play_segment("reset_change", "after");
        drain("after");

        // Back to wide with the sample side held, then a tie in lane 0
        reset_under_change();
        follow_mode(1'b0);
        tie_armed = 1'b1;
        play_segment("reset_change", "wide");
        drain("wide");
        if (tie_armed) begin
            error("lane 0 gave no report in segment wide");
        end
    endtask

    // A start whose last beat meets the request has three outcomes: accepted, so the change waits for its stop;
    // refused with reason 2; or ignored because the input has already closed. A start accepted and then run over
    // by the change would leave the slot busy in the new mode, which a second start to it shows. The trials also
    // measure how long the request takes to refuse starts, which places the request for the case file.
    localparam int RACE_TRIALS = 12;
    localparam int RACE_HOLD_CYCLES = 300;
    localparam logic [2:0] RACE_SLOT = 3'd1;

    realtime race_accepted_max;
    realtime race_refused_min;

    task automatic race_trials();
        int accepted;
        int refused;
        int ignored;
        int refusals_before;
        int busy_before;
        logic changed_early;
        realtime last_start_beat;
        accepted = 0;
        refused = 0;
        ignored = 0;
        race_accepted_max = -1.0e9;
        race_refused_min = 1.0e9;
        for (int trial = 0; trial < RACE_TRIALS; trial++) begin
            refusals_before = refused_seen[RACE_SLOT][2];
            busy_before = refused_seen[RACE_SLOT][1];
            optional_events[RACE_SLOT][2] = 1;
            optional_events[RACE_SLOT][1] = 1;

            // Request and start, one clk_dsp cycle further apart in every trial
            fork
                begin
                    request_mode(1'b1);
                end
                begin
                    idle_cycles(trial);
                    send_start(RACE_SLOT, 5'd27, 2'd0, 12'd8, 16'd0, 22'h20_0000);
                    last_start_beat = launch_time;
                end
            join
            changed_early = 1'b0;
            for (int cycle = 0; cycle < RACE_HOLD_CYCLES && !changed_early; cycle++) begin
                launch_edge();
                changed_early = sys_narrow_ack;
            end

            // Stop the packet, or probe the slot in the new mode
            if (changed_early) begin
                follow_mode(1'b1);
                send_start(RACE_SLOT, 5'd27, 2'd0, 12'd8, 16'd0, 22'h20_0000);
                idle_cycles(20);
                send_stop(RACE_SLOT);
                launch_edge();
            end else begin
                send_stop(RACE_SLOT);
                launch_edge();
                wait_ack(1'b1);
                follow_mode(1'b1);
            end
            sys_cycles_wait(100);

            if (refused_seen[RACE_SLOT][1] != busy_before) begin
                error($sformatf("trial %0d: a start was taken and the clock changed under it", trial));
            end
            if (refused_seen[RACE_SLOT][2] != refusals_before) begin
                refused++;
                if (last_start_beat - request_time < race_refused_min) begin
                    race_refused_min = last_start_beat - request_time;
                end
            end else if (changed_early) begin
                ignored++;
            end else begin
                accepted++;
                if (last_start_beat - request_time > race_accepted_max) begin
                    race_accepted_max = last_start_beat - request_time;
                end
            end
            optional_events[RACE_SLOT][2] = 0;
            optional_events[RACE_SLOT][1] = 0;
            change_mode(1'b0);
        end
        $display("busy race trials: %0d starts accepted, %0d refused, %0d ignored", accepted, refused, ignored);
        if (race_accepted_max > mode_latency()) begin
            error($sformatf("a start %0.1f ns after the request was accepted, beyond one clk_sys and four clk_dsp cycles",
                            race_accepted_max));
        end
        if (accepted == 0 || refused == 0) begin
            error("the race trials did not reach both an accepted and a refused start");
        end
    endtask

    // The case's twelve start beats (lines 2 to 13) go out in consecutive cycles for slots 0, 2, 4 and 6. The request
    // is placed so that refusal begins between the second and third start.
    localparam int RACE_FIRST_START = 1;
    localparam real RACE_AIM_CYCLES = 6.5;

    task automatic run_busy_race();
        realtime refusal_delay;
        realtime aim;
        int refused_count;
        int sent_before;
        logic refused [4];
        ready_mode = READY_HIGH;
        race_trials();
        refusal_delay = (race_accepted_max + race_refused_min) / 2.0;
        $display("busy race: starts are refused from %0.1f clk_dsp cycles after the request", refusal_delay / dsp_period());

        load_segment("busy_race", "main");
        for (int start = 0; start < 4; start++) begin
            optional_events[2 * start][2] = 1;
            refusal_clears[2 * start] = 1'b1;
        end
        segment_cycle = 0;
        sent_before = beats_sent;
        fork
            begin
                play_beats(0, beat_total, 1'b0);
            end
            begin
                wait (beats_sent > sent_before);
                aim = first_beat_time + real'(int'(beat_memory[RACE_FIRST_START][47:32]) + 1) * dsp_period()
                      + RACE_AIM_CYCLES * dsp_period() - refusal_delay - CLK_SYS_PERIOD / 2.0;
                if (aim > $realtime) begin
                    #(aim - $realtime);
                end
                request_mode(1'b1);
            end
        join
        wait_ack(1'b1);
        drain("main");

        // Accepted starts are a prefix, each stopped before the change
        refused_count = 0;
        for (int start = 0; start < 4; start++) begin
            refused[start] = refused_seen[2 * start][2] != 0;
            if (refused[start]) begin
                refused_count++;
            end else if (start > 0 && refused[start - 1]) begin
                error($sformatf("the start of slot %0d was accepted after an earlier one was refused", 2 * start));
            end else if (!mirror_stopped[2 * start] || mirror_stop_time[2 * start] > ack_rise_time) begin
                error($sformatf("sys_narrow_ack rose before the stop of slot %0d was sent", 2 * start));
            end
        end
        $display("busy race: %0d of the four starts refused", refused_count);
        if (refused_count == 0 || refused_count == 4) begin
            error("the request missed the race between the four starts");
        end
    endtask

    // Power-up with both resets low from time zero, so the sample side's reset synchronizer may start asserted and
    // the lanes' rst_n then never falls. Run with random initial values, the lanes start from garbage.
    task automatic run_reset_start();
        realtime release_time;
        int cycles;
        ready_mode = READY_HIGH;
        load_beats("reset_start", "main");
        launch_edge();
        cycles = int'(RESET_NS / dsp_period()) + 1;
        release_time = launch_time + (real'(cycles) + 0.5) * dsp_period() + 0.5;
        while ($realtime + dsp_period() < release_time) begin
            launch_edge();
        end
        smp_valid = 1'b1;
        smp_data = beat_memory[0][31:0];
        #(release_time - $realtime);
        rst_sys_n = 1'b1;
        rst_dsp_n = 1'b1;
        checks_armed = 1'b1;

        load_reports("reset_start", "main");
        segment_cycle = 0;
        play_beats(1, beat_total, 1'b0);
        drain("main");
    endtask

    // Resets landed in every step of a transfer between clocks
    localparam logic [2:0] CROSS_SLOT = 3'd5;
    localparam logic [4:0] CROSS_CHANNEL = 5'd29;
    localparam logic [2:0] WRITE_SLOT = 3'd6;
    localparam logic [4:0] WRITE_CHANNEL = 5'd28;
    localparam int PROBE_LIMIT_CYCLES = 1000;
    localparam int SYS_OPEN_CYCLES = 16;
    localparam int FETCH_OFFSETS = 6;
    localparam int CROSS_ACK_LIMIT = 2000;

    logic system_hit;
    int   cross_points;

    initial begin
        system_hit = 1'b0;
        cross_points = 0;
    end

    // Waits for the reports a probe expects, within a short limit
    task automatic wait_reports(input string what);
        int waited;
        waited = 0;
        while (pending_reports() > 0 && waited < PROBE_LIMIT_CYCLES) begin
            sys_edge();
            waited++;
        end
        if (pending_reports() > 0) begin
            error($sformatf("%s: %0d reports missing", what, pending_reports()));
            forget_expected();
        end
    endtask

    // The chosen resets fall now and rise exactly RESET_NS later. Beat 0 of a start for CROSS_SLOT goes out in the
    // first clk_dsp cycle after release, and rpt_ready is high from the first clk_sys cycle.
    task automatic cross_reset(input logic system, input logic sample_side);
        realtime release_time;
        release_time = $realtime + RESET_NS;
        ready_mode = READY_HIGH;
        if (system) begin
            rst_sys_n = 1'b0;
            system_hit = 1'b1;
        end
        if (sample_side) begin
            rst_dsp_n = 1'b0;
        end
        cross_points++;
        if (system) begin
            check_sys_reset_outputs();
        end

        // The controller drops its request under rst_sys_n, and the reports in flight are lost
        sys_cycles_wait(2);
        if (system) begin
            sys_narrow = 1'b0;
        end
        sys_cycles_wait(2);
        forget_expected();
        mirror_reset();
        for (int slot = 0; slot < 8; slot++) begin
            for (int reason = 0; reason < 4; reason++) begin
                optional_events[slot][reason] = 0;
            end
        end

        fork
            begin
                #(release_time - $realtime);
                rst_sys_n = 1'b1;
                rst_dsp_n = 1'b1;
            end
            begin
                launch_edge();
                while (launch_time + dsp_period() <= release_time) begin
                    launch_edge();
                end
                smp_valid = 1'b1;
                smp_data = config_beat(2'd0, start_payload(CROSS_SLOT, CROSS_CHANNEL, 2'd0));
            end
        join
        launch_edge();
    endtask

    // After rst_sys_n the controller launches on clk_w again and the input must open within 16 clk_sys cycles
    task automatic cross_settle(input logic system, input logic narrow);
        if (system) begin
            launch_narrow = 1'b0;
            sys_edge();
            sys_narrow = 1'b0;
            sys_smp_narrow = 1'b0;
            sys_cycles_wait(SYS_OPEN_CYCLES);
            if (sys_narrow_ack !== 1'b0) begin
                error("rst_sys_n did not return the block to wide mode");
            end
        end else begin
            sys_cycles_wait(2);
            if (sys_narrow_ack !== narrow) begin
                error($sformatf("rst_dsp_n: sys_narrow_ack is %b, expected %b", sys_narrow_ack, narrow));
            end
        end
        idle_cycles(4);
    endtask

    // Beats 1 and 2 of the start whose beat 0 was ignored are discarded, a new start is taken and a second refused
    task automatic cross_probe(input string what);
        send_beat(config_beat(2'd1, {12'd8, 16'd0}));
        send_beat(config_beat(2'd2, {6'd0, 22'h20_0000}));
        send_start(CROSS_SLOT, CROSS_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        send_start(CROSS_SLOT, CROSS_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        required_events[CROSS_SLOT][1]++;
        send_stop(CROSS_SLOT);
        launch_edge();
        wait_reports(what);
    endtask

    // A quick change with the block idle, the controller following at once
    task automatic quick_change(input logic narrow);
        if (sys_narrow_ack === narrow) begin
            return;
        end
        request_mode(narrow);
        wait_ack(narrow);
        launch_narrow = narrow;
        sys_edge();
        sys_smp_narrow = narrow;
        sys_cycles_wait(1);
        idle_cycles(4);
    endtask

    // A mode change with the resets falling one clk_w period later at every point, from the request through the
    // switch, the acknowledge and the input reopening on the new clock
    task automatic change_sweep(input logic narrow, input logic system, input logic sample_side);
        int steps;
        realtime span;
        span = change_bound(narrow, 1'b0) + 3.0 * CLK_SYS_PERIOD + 4.0 * (narrow ? CLK_N_PERIOD : clk_w_period);
        steps = int'(span / clk_w_period) + 2;
        for (int step = 0; step < steps; step++) begin
            quick_change(!narrow);
            system_hit = 1'b0;
            request_mode(narrow);
            fork
                begin
                    int waited;
                    waited = 0;
                    while (sys_narrow_ack !== narrow && !system_hit && waited < CROSS_ACK_LIMIT) begin
                        sys_edge();
                        waited++;
                    end
                    if (!system_hit && sys_narrow_ack === narrow) begin
                        launch_narrow = narrow;
                        sys_edge();
                        sys_smp_narrow = narrow;
                    end else if (!system_hit) begin
                        error($sformatf("change to %b with a reset at step %0d never ended", narrow, step));
                    end
                end
                begin
                    #(request_time + real'(step) * clk_w_period - $realtime);
                    cross_reset(system, sample_side);

                    // The sample side stays held in reset until the change ends, so starts sent meanwhile must leave
                    // no trace, neither an event report nor a busy slot
                    for (int sent = 0; !system && sys_narrow_ack !== narrow && sent < CROSS_ACK_LIMIT; sent++) begin
                        send_start(CROSS_SLOT, CROSS_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
                    end
                    launch_edge();
                end
            join
            cross_settle(system, narrow);
            cross_probe($sformatf("change to %b, reset at step %0d", narrow, step));
        end
    endtask

    // Reports read back to back, with the resets falling in each clk_sys cycle of a fetch
    task automatic fetch_sweep(input logic system, input logic sample_side);
        for (int offset = 0; offset < FETCH_OFFSETS; offset++) begin
            ready_mode = READY_LOW;
            repeat (SWEEP_EVENTS + 1) begin
                send_start(WRITE_SLOT, WRITE_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
            end
            required_events[WRITE_SLOT][1] += SWEEP_EVENTS;
            launch_edge();
            idle_cycles(SWEEP_FILL_CYCLES);

            sys_edge();
            ready_mode = READY_HIGH;
            sys_cycles_wait(offset);
            if (required_events[WRITE_SLOT][1] == 0) begin
                error($sformatf("fetch offset %0d: every event report was read before the reset", offset));
            end
            cross_reset(system, sample_side);
            cross_settle(system, 1'b0);
            cross_probe($sformatf("fetch, reset at offset %0d", offset));
        end
    endtask

    // One event report from a refused start, with the resets falling in each clk_dsp cycle from the start's last
    // beat until the report is presented, which covers the write pointer's way into clk_sys
    task automatic write_sweep(input logic narrow, input logic system, input logic sample_side);
        realtime base;
        realtime latency;
        int steps;

        // Trial without a reset, for the length of the sweep
        quick_change(narrow);
        send_start(WRITE_SLOT, WRITE_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        send_start(WRITE_SLOT, WRITE_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        base = launch_time;
        required_events[WRITE_SLOT][1]++;
        send_stop(WRITE_SLOT);
        launch_edge();
        wait_reports("write trial");
        idle_cycles(SWEEP_FILL_CYCLES);
        latency = visible_time - base;
        steps = int'(latency / dsp_period()) + 2;
        $display("%s: event report %0.1f ns after its beat in %s mode, %0d steps", now(), latency,
                 narrow ? "narrow" : "wide", steps);

        for (int step = 0; step < steps; step++) begin
            quick_change(narrow);
            optional_events[WRITE_SLOT][1] = 0;
            send_start(WRITE_SLOT, WRITE_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
            send_start(WRITE_SLOT, WRITE_CHANNEL, 2'd0, 12'd8, 16'd0, 22'h20_0000);
            base = launch_time;
            optional_events[WRITE_SLOT][1] = 1;
            launch_edge();
            if (base + real'(step + 1) * dsp_period() + 1.0 > $realtime) begin
                #(base + real'(step + 1) * dsp_period() + 1.0 - $realtime);
            end
            cross_reset(system, sample_side);
            cross_settle(system, system ? 1'b0 : narrow);
            cross_probe($sformatf("write pointer in %s mode, reset at step %0d", narrow ? "narrow" : "wide", step));
        end
    endtask

    task automatic run_reset_cross();
        run_reset_start();

        // rst_sys_n alone, rst_dsp_n alone, and both
        for (int kind = 0; kind < 3; kind++) begin
            logic system;
            logic sample_side;
            system = kind != 1;
            sample_side = kind != 0;
            change_sweep(1'b1, system, sample_side);
            change_sweep(1'b0, system, sample_side);
            if (system) begin
                quick_change(1'b0);
                fetch_sweep(system, sample_side);
            end
            if (sample_side) begin
                write_sweep(1'b0, system, sample_side);
                write_sweep(1'b1, system, sample_side);
            end
            $display("%s: reset sweeps of kind %0d done, %0d resets so far", now(), kind, cross_points);
        end

        // Packets from idle slots, compared exactly
        quick_change(1'b0);
        sys_cycles_wait(8);
        play_segment("reset_cross", "after");
        drain("after");
    endtask

    // Main sequence
    initial begin
        rst_sys_n = 1'b0;
        rst_dsp_n = 1'b0;
        #2;
        $display("run %s, clk_w %0.6f ns", test_name, clk_w_period);
        if (test_name != "reset_start" && test_name != "reset_cross") begin
            power_up();
        end
        case (test_name)
            "workload": run_workload();
            "loop_latency": run_loop_latency();
            "stop_start": run_stop_start();
            "mode_change": run_mode_change();
            "reset_dsp": run_reset_dsp();
            "reset_sys": run_reset_sys();
            "reset_change": run_reset_change();
            "backpressure": run_backpressure();
            "config": run_config();
            "busy_race": run_busy_race();
            "reset_start": run_reset_start();
            "reset_cross": run_reset_cross();
            default: error($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
