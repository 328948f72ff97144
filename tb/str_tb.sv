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
    localparam real LAUNCH_DELAY = 1.0;
    localparam logic [47:0] BEAT_END = 48'hffff_ffff_ffff;
    localparam logic [63:0] REPORT_END = 64'hffff_ffff_ffff_ffff;

    // Ports
    logic        clk_w;
    logic        clk_n;
    logic        clk_sys;
    logic        scan_clk;
    logic        rst_sys_n;
    logic        rst_dsp_n;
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

    // Too many errors end the run early
    always begin
        @(posedge clk_sys);
        if (error_count > ERROR_LIMIT) begin
            finish_run();
        end
    end

    // Clock edges seen by the bench
    realtime sys_rise_time;
    longint  sys_cycles;

    initial begin
        sys_rise_time = 0.0;
        sys_cycles = 0;
    end

    always begin
        @(posedge clk_sys);
        sys_rise_time = $realtime;
        sys_cycles++;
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

    task automatic launch_edge();
        if (launch_narrow) begin
            @(posedge clk_n);
        end else begin
            @(posedge clk_w);
        end
        launch_time = $realtime;
        #(LAUNCH_DELAY);
        smp_valid = 1'b0;
    endtask

    task automatic idle_cycles(input int count);
        repeat (count) begin
            launch_edge();
        end
    endtask

    task automatic wait_ns(input real time_ns);
        #(time_ns);
    endtask

    // clk_sys side of the controller
    task automatic sys_edge();
        @(posedge clk_sys);
        #(LAUNCH_DELAY);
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

    always begin
        @(posedge clk_sys);
        #(LAUNCH_DELAY);
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        case (ready_mode)
            READY_HIGH: rpt_ready = 1'b1;
            READY_LOW: rpt_ready = 1'b0;
            default: rpt_ready = ready_lfsr[1:0] != 2'b00;
        endcase
    end

    // Beat and field helpers
    function automatic logic [31:0] sample_beat(input logic [4:0] channel, input logic [5:0] i_part, input logic [5:0] q_part);
        return {2'd0, 1'b0, channel, 12'd0, i_part, q_part};
    endfunction

    function automatic logic [31:0] config_beat(input logic [1:0] index, input logic [27:0] payload);
        return {2'd1, index, payload};
    endfunction

    function automatic logic [27:0] start_payload(input logic [2:0] slot, input logic [4:0] channel, input logic [1:0] sf_code);
        return {4'd1, slot, channel, sf_code, 14'd0};
    endfunction

    function automatic logic [27:0] stop_payload(input logic [2:0] slot);
        return {4'd2, slot, 21'd0};
    endfunction

    function automatic logic [63:0] event_report(input logic [2:0] slot, input logic [1:0] reason);
        return {32'd0, 2'd1, slot, reason, 25'd0};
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
    int          mirror_kp;
    int          mirror_ki;
    realtime     sample_time [8][SAMPLE_DEPTH];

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
        end
        mirror_kp = 3;
        mirror_ki = 10;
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

    task automatic mirror_report(input logic [63:0] report, input realtime visible);
        int slot;
        longint last;
        longint error_term;
        longint advance;
        longint cycles;
        slot = int'(report[29:27]);
        last = mirror_start[slot] + look_ahead_index(slot);

        // Latency from the launch of the beat that completed the symbol
        if (int'(report[19:10]) == (mirror_number[slot] % 1024) && last < longint'(mirror_samples[slot])
                && last < longint'(SAMPLE_DEPTH)) begin
            cycles = longint'((visible - sample_time[slot][int'(last)]) / clk_w_period + 0.999);
            if (cycles > loop_cycles_max) begin
                loop_cycles_max = cycles;
            end
            loop_symbols++;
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
    int          expected_total;

    // Back-pressure runs take each slot's reports as a subsequence and count what is missing
    logic        drops_allowed;
    int          missing_per_lane [4];
    int          counted_per_lane [4];
    logic        saturated_per_lane [4];

    initial begin
        beat_total = 0;
        expected_total = 0;
        drops_allowed = 1'b0;
        for (int slot = 0; slot < 8; slot++) begin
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

    task automatic load_segment(input string run, input string segment);
        string beats_path;
        string reports_path;
        int count;
        beats_path = {"tests/cases/", run, "/", segment, ".beats.hex"};
        reports_path = {"tests/cases/", run, "/", segment, ".reports.hex"};

        // Zeros first, so a missing or short file never reads as a finished one
        for (int index = 0; index < BEAT_DEPTH; index++) begin
            beat_memory[index] = '0;
        end
        for (int index = 0; index < REPORT_DEPTH; index++) begin
            report_memory[index] = '0;
        end
        $readmemh(beats_path, beat_memory);
        $readmemh(reports_path, report_memory);

        beat_total = -1;
        for (int index = 0; index < BEAT_DEPTH; index++) begin
            if (beat_memory[index] == BEAT_END) begin
                beat_total = index;
                break;
            end
        end
        if (beat_total < 0) begin
            error($sformatf("%s has no end line within %0d beats", beats_path, BEAT_DEPTH));
            beat_total = 0;
        end

        count = -1;
        for (int index = 0; index < REPORT_DEPTH; index++) begin
            if (report_memory[index] == REPORT_END) begin
                count = index;
                break;
            end
        end
        if (count < 0) begin
            error($sformatf("%s has no end line within %0d reports", reports_path, REPORT_DEPTH));
            count = 0;
        end
        for (int index = 0; index < count; index++) begin
            if (report_memory[index][31:30] == 2'd1) begin
                expected_events.push_back(report_memory[index]);
            end else begin
                expected_symbols[report_memory[index][29:27]].push_back(report_memory[index]);
            end
        end
        expected_total += count;
        $display("%s: segment %s, %0d beats, %0d reports expected", now(), segment, beat_total, count);
    endtask

    // Report checking
    function automatic logic [63:0] without_drops(input logic [63:0] report);
        logic [63:0] masked;
        masked = report;
        masked[23:20] = 4'd0;
        return masked;
    endfunction

    task automatic check_symbol(input logic [63:0] report);
        int slot;
        int lane;
        int skipped;
        logic found;
        slot = int'(report[29:27]);
        lane = slot / 2;
        symbol_count++;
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
    end

    always begin
        @(posedge clk_sys);
        if (!rst_dsp_n || !rst_sys_n) begin
            edges_in_dsp_reset++;
            edges_since_release = 0;
        end else begin
            edges_in_dsp_reset = 0;
            if (edges_since_release < 1000) begin
                edges_since_release++;
            end
        end
    end

    always begin
        @(negedge rst_sys_n or negedge rst_dsp_n);
        reset_between = 1'b1;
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

            // A stalled report holds
            if (held_valid && !held_ready && !reset_between) begin
                if (!rpt_valid) begin
                    error($sformatf("rpt_valid fell without a transfer, report %s", describe(held_data)));
                end else if (rpt_data !== held_data) begin
                    error($sformatf("rpt_data changed while stalled: %016h to %016h", held_data, rpt_data));
                end
            end

            // Transfers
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

    task automatic reset_sys();
        #3.3;
        rst_sys_n = 1'b0;
        check_sys_reset_outputs();
        #(RESET_NS - 0.1);
        rst_sys_n = 1'b1;
    endtask

    task automatic reset_dsp();
        #3.3;
        rst_dsp_n = 1'b0;
        #(RESET_NS);
        rst_dsp_n = 1'b1;
    endtask

    task automatic reset_both();
        #3.3;
        rst_sys_n = 1'b0;
        rst_dsp_n = 1'b0;
        check_sys_reset_outputs();
        #(RESET_NS - 0.1);
        rst_sys_n = 1'b1;
        rst_dsp_n = 1'b1;
    endtask

    // The end of rst_sys_n is followed by the switch settling, so the bench leaves the input alone for a while
    localparam int SYS_SETTLE_CYCLES = 50;

    task automatic power_up();
        rst_sys_n = 1'b0;
        rst_dsp_n = 1'b0;
        #(RESET_NS);
        rst_sys_n = 1'b1;
        rst_dsp_n = 1'b1;
        checks_armed = 1'b1;
        sys_cycles_wait(SYS_SETTLE_CYCLES);
    endtask

    // Mode changes
    localparam int ACK_TIMEOUT_CYCLES = 400000;
    localparam int OPEN_CYCLES = 20;

    task automatic request_mode(input logic narrow);
        sys_edge();
        sys_narrow = narrow;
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

    task automatic follow_mode(input logic narrow);
        launch_narrow = narrow;
        sys_edge();
        sys_smp_narrow = narrow;
        sys_cycles_wait(2);
        idle_cycles(OPEN_CYCLES);
    endtask

    task automatic change_mode(input logic narrow);
        request_mode(narrow);
        wait_ack(narrow);
        follow_mode(narrow);
    endtask

    // Playback
    task automatic send_beat(input logic [31:0] beat);
        launch_edge();
        smp_valid = 1'b1;
        smp_data = beat;
        mirror_beat(beat);
    endtask

    task automatic play_beats(input int first, input int last);
        for (int index = first; index < last && index < beat_total; index++) begin
            idle_cycles(int'(beat_memory[index][47:32]));
            send_beat(beat_memory[index][31:0]);
            if (index == 0) begin
                first_beat_time = launch_time;
            end
        end
        launch_edge();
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

    task automatic play_segment(input string run, input string segment);
        load_segment(run, segment);
        play_beats(0, beat_total);
        drain(segment);
    endtask

    // A reset cuts the segment: what was received must be a prefix of each queue, the rest is lost
    task automatic cut_expected();
        sys_cycles_wait(4);
        forget_expected();
        mirror_reset();
    endtask

    // Watchdog over the whole run, in clk_w cycles
    longint watchdog_cycles;

    initial begin
        watchdog_cycles = 6000000;
        #1;
        fork
            begin
                #(real'(watchdog_cycles) * clk_w_period);
                error($sformatf("watchdog: run %s still going after %0d clk_w cycles", test_name, watchdog_cycles));
                finish_run();
            end
        join_none
    end

    // Beat searches for the directed runs
    function automatic logic is_config(input int index, input logic [3:0] opcode);
        logic [31:0] beat;
        beat = beat_memory[index][31:0];
        return beat[31:30] == 2'd1 && beat[29:28] == 2'd0 && beat[27:24] == opcode;
    endfunction

    function automatic int first_config(input logic [3:0] opcode, input int from);
        for (int index = from; index < beat_total; index++) begin
            if (is_config(index, opcode)) begin
                return index;
            end
        end
        return beat_total;
    endfunction

    function automatic int last_config(input logic [3:0] opcode);
        int found;
        found = -1;
        for (int index = 0; index < beat_total; index++) begin
            if (is_config(index, opcode)) begin
                found = index;
            end
        end
        return found;
    endfunction

    // Runs
    task automatic run_workload();
        realtime span;
        longint cycles;
        ready_mode = READY_HIGH;
        play_segment("workload", "workload");
        span = last_report_time - first_beat_time;
        cycles = longint'(span / clk_w_period);
        $display("workload: %0d symbols in %0d clk_dsp cycles", symbol_count, cycles);
        $display("FIGURE cycles %0d", cycles);
        if (cycles > 0) begin
            $display("FIGURE symbols_per_mcycle %0.1f", real'(symbol_count) * 1.0e6 / real'(cycles));
        end
    endtask

    task automatic run_loop_latency();
        ready_mode = READY_HIGH;
        play_segment("loop_latency", "loop_latency");
        if (loop_symbols == 0) begin
            error("no symbol gave a loop latency");
        end
        $display("loop latency over %0d symbols", loop_symbols);
        $display("FIGURE loop_cycles %0d", loop_cycles_max);
    endtask

    task automatic run_stop_start();
        ready_mode = READY_PATTERN;
        play_segment("stop_start", "stop_start");
    endtask

    task automatic run_config();
        ready_mode = READY_PATTERN;
        play_segment("config", "config");
    endtask

    task automatic run_backpressure();
        int missing;
        drops_allowed = 1'b1;
        ready_mode = READY_LOW;
        load_segment("backpressure", "backpressure");
        play_beats(0, beat_total / 2);
        ready_mode = READY_HIGH;
        play_beats(beat_total / 2, beat_total);
        sys_cycles_wait(TAIL_CYCLES);
        missing = 0;
        for (int slot = 0; slot < 8; slot++) begin
            missing += expected_symbols[slot].size();
        end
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
        forget_expected();
    endtask

    task automatic run_mode_change();
        int request_at;
        ready_mode = READY_PATTERN;

        // Request while slots run: after the last start, before the first stop
        load_segment("mode_change", "wide");
        request_at = last_config(4'd1) + 3;
        play_beats(0, request_at);
        request_mode(1'b1);
        idle_cycles(10);
        send_refused_start(3'd7, 2'd2);
        play_beats(request_at, beat_total);
        wait_ack(1'b1);

        // Beats on the old clock before sys_smp_narrow follows are ignored
        send_start(3'd6, 5'd31, 2'd0, 12'd8, 16'd0, 22'h10_0000);
        launch_edge();
        follow_mode(1'b1);
        drain("wide");

        play_segment("mode_change", "narrow");
        change_mode(1'b0);
        play_segment("mode_change", "back");
    endtask

    task automatic send_start(input logic [2:0] slot, input logic [4:0] channel, input logic [1:0] sf_code,
                              input logic [11:0] offset, input logic [15:0] fraction, input logic [21:0] rate);
        send_beat(config_beat(2'd0, start_payload(slot, channel, sf_code)));
        send_beat(config_beat(2'd1, {offset, fraction}));
        send_beat(config_beat(2'd2, {6'd0, rate}));
    endtask

    task automatic send_refused_start(input logic [2:0] slot, input logic [1:0] reason);
        send_start(slot, 5'd30, 2'd0, 12'd8, 16'd0, 22'h20_0000);
        required_events[slot][reason]++;
    endtask

    task automatic run_reset_dsp();
        ready_mode = READY_HIGH;

        // Mid-traffic with reports waiting in the FIFO
        load_segment("reset_dsp", "before");
        ready_mode = READY_LOW;
        play_beats(0, beat_total / 2);
        reset_dsp_mid_traffic();
        play_segment("reset_dsp", "after");
    endtask

    task automatic reset_dsp_mid_traffic();
        // Release just after a launch edge, so the beat launched there is captured in the first cycle after release
        launch_edge();
        rst_dsp_n = 1'b0;
        #(RESET_NS);
        ready_mode = READY_HIGH;
        launch_edge();
        smp_valid = 1'b1;
        smp_data = config_beat(2'd0, start_payload(3'd0, 5'd29, 2'd0));
        #0.5;
        rst_dsp_n = 1'b1;
        cut_expected();
    endtask

    task automatic run_reset_sys();
        ready_mode = READY_HIGH;
        change_mode(1'b1);
        load_segment("reset_sys", "narrow");
        play_beats(0, beat_total / 2);

        // rst_sys_n alone in narrow mode
        sys_narrow = 1'b0;
        reset_sys();
        cut_expected();
        sys_cycles_wait(SYS_SETTLE_CYCLES);
        if (sys_narrow_ack !== 1'b0) begin
            error("rst_sys_n did not return the block to wide mode");
        end

        // The input stays closed while the controller still launches on clk_n
        send_start(3'd5, 5'd28, 2'd0, 12'd8, 16'd0, 22'h10_0000);
        launch_edge();
        follow_mode(1'b0);
        play_segment("reset_sys", "wide");

        // Both resets together in mid-traffic
        load_segment("reset_sys", "both");
        play_beats(0, beat_total / 2);
        reset_both();
        cut_expected();
        sys_cycles_wait(SYS_SETTLE_CYCLES);
        play_segment("reset_sys", "after");
    endtask

    task automatic run_reset_change();
        ready_mode = READY_HIGH;
        load_segment("reset_change", "before");
        play_beats(0, beat_total / 2);
        request_mode(1'b1);
        idle_cycles(50);
        reset_dsp();
        cut_expected();
        wait_ack(1'b1);
        follow_mode(1'b1);
        play_segment("reset_change", "after");
    endtask

    // A start whose last beat meets the request has three outcomes: accepted, so the change waits for its stop;
    // refused with reason 2; or ignored because the input has already closed. A start accepted and then run over
    // by the change would leave the slot busy in the new mode, which a second start to it shows.
    localparam int RACE_TRIALS = 16;
    localparam int RACE_HOLD_CYCLES = 300;
    localparam logic [2:0] RACE_SLOT = 3'd1;

    task automatic run_busy_race();
        int accepted;
        int refused;
        int ignored;
        int refusals_before;
        int busy_before;
        logic changed_early;
        ready_mode = READY_HIGH;
        accepted = 0;
        refused = 0;
        ignored = 0;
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
                send_beat(config_beat(2'd0, stop_payload(RACE_SLOT)));
                launch_edge();
            end else begin
                send_beat(config_beat(2'd0, stop_payload(RACE_SLOT)));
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
            end else if (changed_early) begin
                ignored++;
            end else begin
                accepted++;
            end
            optional_events[RACE_SLOT][2] = 0;
            optional_events[RACE_SLOT][1] = 0;
            change_mode(1'b0);
        end
        $display("busy race: %0d starts accepted, %0d refused, %0d ignored", accepted, refused, ignored);
        if (accepted == 0 || refused == 0) begin
            error("the race trials did not reach both an accepted and a refused start");
        end
    endtask

    // Main sequence
    initial begin
        rst_sys_n = 1'b0;
        rst_dsp_n = 1'b0;
        #2;
        $display("run %s, clk_w %0.6f ns", test_name, clk_w_period);
        power_up();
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
            default: error($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
