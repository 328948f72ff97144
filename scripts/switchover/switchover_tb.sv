// Switchover simulation of str_top: clk_dsp phases and report flow across wide-narrow changes
`timescale 1ns / 1fs

`ifndef CLK_DSP_NET
`define CLK_DSP_NET dut.clk_dsp
`endif

module switchover_tb;

    localparam real CLK_N_PERIOD = 34.722222;
    localparam real CLK_SYS_PERIOD = 20.0;
    localparam real RESET_NS = 300.0;
    localparam real MIN_PHASE_NS = 4.34;
    localparam int BEAT_DEPTH = 1 << 14;
    localparam int REPORT_DEPTH = 256;
    localparam logic [47:0] BEAT_END = 48'hffff_ffff_ffff;
    localparam logic [63:0] REPORT_END = 64'hffff_ffff_ffff_ffff;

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

    wire clk_dsp = `CLK_DSP_NET;

    // Options
    // clk_n is four clk_w periods long to within 2 ps, so its rising edge keeps its place against
    // clk_w for the whole run. Each phase index moves it by 1/phases of a clk_w period, and index 0
    // puts both rising edges at the same instant.
    real   clk_w_period;
    int    phase;
    int    phases;
    string case_run;
    string release_name;
    logic  start_fields;
    real   clk_w_start;
    real   clk_n_start;
    real   clk_sys_start;
    logic  options_read;

    initial begin
        options_read = 1'b0;
        if (!$value$plusargs("clk_w_ns=%f", clk_w_period)) begin
            clk_w_period = 8.680556;
        end
        if (!$value$plusargs("phase=%d", phase)) begin
            phase = 0;
        end
        if (!$value$plusargs("phases=%d", phases)) begin
            phases = 8;
        end
        if (!$value$plusargs("case=%s", case_run)) begin
            case_run = "busy_race";
        end
        if (!$value$plusargs("release=%s", release_name)) begin
            release_name = "1.0";
        end
        start_fields = release_name == "1.1";
        clk_w_start = 1.0;
        clk_n_start = clk_w_start + clk_w_period * phase / phases;
        clk_sys_start = 0.3 + CLK_SYS_PERIOD * phase / phases;
        options_read = 1'b1;
    end

    // Clocks
    initial begin
        clk_w = 1'b0;
        wait (options_read);
        #(clk_w_start);
        forever begin
            clk_w = 1'b1;
            #(clk_w_period / 2.0);
            clk_w = 1'b0;
            #(clk_w_period / 2.0);
        end
    end

    initial begin
        clk_n = 1'b0;
        wait (options_read);
        #(clk_n_start);
        forever begin
            clk_n = 1'b1;
            #(CLK_N_PERIOD / 2.0);
            clk_n = 1'b0;
            #(CLK_N_PERIOD / 2.0);
        end
    end

    initial begin
        clk_sys = 1'b0;
        wait (options_read);
        #(clk_sys_start);
        forever begin
            clk_sys = 1'b1;
            #(CLK_SYS_PERIOD / 2.0);
            clk_sys = 1'b0;
            #(CLK_SYS_PERIOD / 2.0);
        end
    end

    initial begin
        scan_clk = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // Check tally
    int passed;
    int failed;

    initial begin
        passed = 0;
        failed = 0;
    end

    task automatic check(input logic ok, input string name, input string detail);
        if (ok) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // clk_dsp phase monitors, at the switch output and at each lane's clock pin
    logic changing;
    logic monitor_armed;
    logic settling;
    logic timed;

    initial begin
        monitor_armed = 1'b0;
        settling = 1'b1;
        timed = $test$plusargs("timed");
    end

`ifdef LANE_INSTANCES
    wire lane0_clock = dut.u_lane0.clk_dsp;
    wire lane1_clock = dut.u_lane1.clk_dsp;
    wire lane2_clock = dut.u_lane2.clk_dsp;
    wire lane3_clock = dut.u_lane3.clk_dsp;
`else
    // Yosys flattens the RTL
    wire lane0_clock = dut.\u_lane0.clk_dsp ;
    wire lane1_clock = dut.\u_lane1.clk_dsp ;
    wire lane2_clock = dut.\u_lane2.clk_dsp ;
    wire lane3_clock = dut.\u_lane3.clk_dsp ;
`endif

    phase_monitor #(.NAME("clk_dsp"), .MIN_PHASE_NS(MIN_PHASE_NS)) u_switch_phases (
        .clock    (clk_dsp),
        .armed    (monitor_armed),
        .changing (changing),
        .settling (settling),
        .timed    (timed)
    );

    phase_monitor #(.NAME("u_lane0.clk_dsp"), .MIN_PHASE_NS(MIN_PHASE_NS)) u_lane0_phases (
        .clock    (lane0_clock),
        .armed    (monitor_armed),
        .changing (changing),
        .settling (settling),
        .timed    (timed)
    );

    phase_monitor #(.NAME("u_lane1.clk_dsp"), .MIN_PHASE_NS(MIN_PHASE_NS)) u_lane1_phases (
        .clock    (lane1_clock),
        .armed    (monitor_armed),
        .changing (changing),
        .settling (settling),
        .timed    (timed)
    );

    phase_monitor #(.NAME("u_lane2.clk_dsp"), .MIN_PHASE_NS(MIN_PHASE_NS)) u_lane2_phases (
        .clock    (lane2_clock),
        .armed    (monitor_armed),
        .changing (changing),
        .settling (settling),
        .timed    (timed)
    );

    phase_monitor #(.NAME("u_lane3.clk_dsp"), .MIN_PHASE_NS(MIN_PHASE_NS)) u_lane3_phases (
        .clock    (lane3_clock),
        .armed    (monitor_armed),
        .changing (changing),
        .settling (settling),
        .timed    (timed)
    );

    // Timed netlist, one SDF for each group of cells
    string sdf_prefix;

`ifdef SDF_ANNOTATIONS
    initial begin
        if ($value$plusargs("sdf=%s", sdf_prefix)) begin
`include "sdf_annotate.svh"
            $display("SDF annotated from %s_*.sdf at %0.3f ns", sdf_prefix, $realtime);
        end
    end
`endif

    // Sample bus, driven on the falling edge of the launch clock
    logic launch_narrow;

    initial begin
        launch_narrow = 1'b0;
        smp_valid = 1'b0;
        smp_data = '0;
    end

    task automatic launch_edge();
        if (launch_narrow) begin
            @(negedge clk_n);
        end else begin
            @(negedge clk_w);
        end
        smp_valid = 1'b0;
    endtask

    task automatic idle_cycles(input int count);
        repeat (count) begin
            launch_edge();
        end
    endtask

    task automatic send_beat(input logic [31:0] beat);
        launch_edge();
        smp_valid = 1'b1;
        smp_data = beat;
    endtask

    // Configuration packets
    function automatic logic [31:0] config_beat(input logic [1:0] index, input logic [27:0] payload);
        return {2'd1, index, payload};
    endfunction

    task automatic send_start(input logic [2:0] slot, input logic [4:0] channel, input logic [1:0] sf_code);
        send_beat(config_beat(2'd0, {4'd1, slot, channel, sf_code, 14'd0}));
        send_beat(config_beat(2'd1, {12'd64, 16'd0}));
        send_beat(config_beat(2'd2, {6'd0, 22'h200000}));
    endtask

    task automatic send_stop(input logic [2:0] slot);
        send_beat(config_beat(2'd0, {4'd2, slot, 21'd0}));
    endtask

    // Expected reports
    logic [63:0] expected_symbols [$];
    logic [11:0] expected_refusals [$];
    int          refusal_count;
    int          expected_events [8][4];
    int          received_events [8][4];
    int          symbol_reports;
    int          event_reports;
    int          stray_reports;
    int          case_reports;

    initial begin
        refusal_count = 0;
        symbol_reports = 0;
        event_reports = 0;
        stray_reports = 0;
        case_reports = 0;
        for (int slot = 0; slot < 8; slot++) begin
            for (int reason = 0; reason < 4; reason++) begin
                expected_events[slot][reason] = 0;
                received_events[slot][reason] = 0;
            end
        end
    end

    // Refused starts
    // Each refused start carries a channel and SF code of its own, which release 1.1 reports.
    // A refusal leaves no other trace, so release 1.0 runs as with fixed fields.
    task automatic refused_start(input logic [2:0] slot, input logic [1:0] reason);
        logic [4:0] channel;
        logic [1:0] sf_code;
        channel = 5'(31 - refusal_count);
        sf_code = 2'(refusal_count / 3);
        refusal_count++;
        send_start(slot, channel, sf_code);
        expected_events[slot][reason]++;
        expected_refusals.push_back({slot, reason, channel, sf_code});
    endtask

    // A start to a busy slot is refused with reason 1, so start, start again and stop leave
    // exactly one event report and an idle slot.
    task automatic busy_event(input logic [2:0] slot);
        send_start(slot, 5'd31, 2'd0);
        refused_start(slot, 2'd1);
        send_stop(slot);
        idle_cycles(20);
    endtask

    // Report side: a transfer happens on the rising clk_sys edge after a falling edge that sees
    // rpt_valid with rpt_ready set, since both then hold until that edge.
    logic [15:0] ready_lfsr;
    int          ready_every;
    int          drained_in_change;

    initial begin
        ready_lfsr = 16'hace1;
        ready_every = 0;
        rpt_ready = 1'b0;
        changing = 1'b0;
        drained_in_change = 0;
    end

    // Event reports leave in the order of their refusals, so each one is compared with the
    // oldest refusal not yet reported. Refusals come at least 20 cycles apart, the merge serves
    // the event queue at least every fifth grant, and at most 36 reports wait in the 128-report
    // FIFO, so the queue never fills and every drop count is 0.
    task automatic take_report(input logic [63:0] report);
        int          found;
        logic [11:0] refusal;
        logic [63:0] expected;
        if (report[31:30] == 2'd1) begin
            event_reports++;
            if (expected_refusals.size() == 0) begin
                stray_reports++;
                $display("ERROR at %0.3f ns: event report %h with no refusal left to report", $realtime, report);
            end else begin
                refusal = expected_refusals.pop_front();
                expected = {32'd0, 2'd1, refusal[11:7], start_fields ? refusal[6:0] : 7'd0, 4'd0, 14'd0};
                if (report != expected) begin
                    stray_reports++;
                    $display("ERROR at %0.3f ns: event report %h, expected %h (slot %0d, reason %0d, channel %0d, SF code %0d, release %s)",
                             $realtime, report, expected, refusal[11:9], refusal[8:7], refusal[6:2], refusal[1:0], release_name);
                end else begin
                    received_events[report[29:27]][report[26:25]]++;
                end
            end
        end else begin
            symbol_reports++;
            found = -1;
            foreach (expected_symbols[index]) begin
                if (found < 0 && expected_symbols[index] == report) begin
                    found = index;
                end
            end
            if (found < 0) begin
                stray_reports++;
                $display("ERROR at %0.3f ns: report %h was not expected or came twice", $realtime, report);
            end else begin
                expected_symbols.delete(found);
            end
        end
        if (changing) begin
            drained_in_change++;
        end
    endtask

    always @(negedge clk_sys) begin
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        if (ready_every == 0) begin
            rpt_ready = 1'b0;
        end else begin
            rpt_ready = ready_lfsr[3:0] < 16 / ready_every;
        end
        if (rst_sys_n && rst_dsp_n && rpt_valid === 1'b1 && rpt_ready) begin
            take_report(rpt_data);
        end
    end

    // Case playback
    logic [47:0] beat_memory [BEAT_DEPTH];
    logic [63:0] report_memory [REPORT_DEPTH];
    int          beat_total;

    task automatic load_case();
        string path;
        path = {"tests/cases/", case_run, "/main.beats.hex"};
        for (int index = 0; index < BEAT_DEPTH; index++) begin
            beat_memory[index] = BEAT_END;
        end
        $readmemh(path, beat_memory);
        beat_total = 0;
        while (beat_total < BEAT_DEPTH && beat_memory[beat_total] != BEAT_END) begin
            beat_total++;
        end

        path = {"tests/cases/", case_run, "/main.reports.hex"};
        for (int index = 0; index < REPORT_DEPTH; index++) begin
            report_memory[index] = REPORT_END;
        end
        $readmemh(path, report_memory);
        for (int index = 0; index < REPORT_DEPTH && report_memory[index] != REPORT_END; index++) begin
            expected_symbols.push_back(report_memory[index]);
        end
        case_reports = expected_symbols.size();
        check(beat_total > 0 && beat_total < BEAT_DEPTH && expected_symbols.size() > 0, "case",
              $sformatf("%s: %0d beats, %0d reports", case_run, beat_total, expected_symbols.size()));
    endtask

    task automatic play_case();
        for (int index = 0; index < beat_total; index++) begin
            idle_cycles(int'(beat_memory[index][47:32]));
            send_beat(beat_memory[index][31:0]);
        end
        launch_edge();
    endtask

    // Mode change as the controller makes it. A slot kept busy holds the change back, so a start
    // sent while the request stands is refused with reason 2 for certain. Its stop then lets the
    // change go ahead.
    task automatic change_mode(input logic narrow, input logic [2:0] holding_slot, input logic [2:0] refused_slot);
        realtime request_time;
        int      waited;
        string   direction;

        direction = narrow ? "narrow" : "wide";

        send_start(holding_slot, 5'd30, 2'd0);
        idle_cycles(40);

        @(negedge clk_sys);
        settling = 1'b0;
        sys_narrow = narrow;
        ready_every = 4;
        changing = 1'b1;
        request_time = $realtime;

        repeat (2) begin
            @(negedge clk_sys);
        end
        idle_cycles(8);
        refused_start(refused_slot, 2'd2);
        idle_cycles(30);
        send_stop(holding_slot);
        launch_edge();

        waited = 0;
        while (sys_narrow_ack !== narrow && waited < 2000) begin
            @(negedge clk_sys);
            waited++;
        end
        changing = 1'b0;
        check(sys_narrow_ack === narrow, {"ack_", direction},
              $sformatf("sys_narrow_ack %b after %0.1f ns, %0d reports taken meanwhile", sys_narrow_ack,
                        $realtime - request_time, drained_in_change));
        check(drained_in_change > 0, {"drain_", direction},
              $sformatf("%0d reports left the FIFO during the change", drained_in_change));
        drained_in_change = 0;
        ready_every = 0;

        // Controller moves its launch clock, then opens the input
        launch_narrow = narrow;
        @(negedge clk_sys);
        sys_smp_narrow = narrow;
        repeat (4) begin
            @(negedge clk_sys);
        end
        idle_cycles(8);
    endtask

    // Scenario
    initial begin
        int quiet;

        wait (options_read);
        rst_sys_n = 1'b0;
        rst_dsp_n = 1'b0;
        sys_narrow = 1'b0;
        sys_smp_narrow = 1'b0;
        $display("clk_w %0.6f ns, clk_n %0.6f ns, clk_sys %0.1f ns, phase %0d of %0d (clk_n +%0.3f ns, clk_sys +%0.3f ns)",
                 clk_w_period, CLK_N_PERIOD, CLK_SYS_PERIOD, phase, phases, clk_n_start - clk_w_start, clk_sys_start);
        $display("event reports of release %s", release_name);
        if (case_run != "none") begin
            load_case();
        end

        #(RESET_NS);
        rst_sys_n = 1'b1;
        rst_dsp_n = 1'b1;
        monitor_armed = 1'b1;
        repeat (20) begin
            @(negedge clk_sys);
        end
        idle_cycles(8);

        // Reports wait in the FIFO with rpt_ready low. The case's last services run for a few
        // thousand cycles after its last beat, and their slots stay busy until then. Without a
        // case, three more rounds of event reports take the place of its symbol reports.
        if (case_run != "none") begin
            play_case();
            idle_cycles(8000);
        end else begin
            for (int round = 0; round < 3; round++) begin
                for (int slot = 0; slot < 8; slot++) begin
                    busy_event(3'(slot));
                end
            end
        end
        for (int slot = 0; slot < 8; slot++) begin
            busy_event(3'(slot));
        end
        idle_cycles(case_run != "none" ? 4000 : 400);

        change_mode(1'b1, 3'd0, 3'd1);
        busy_event(3'd2);
        idle_cycles(400);

        change_mode(1'b0, 3'd3, 3'd4);
        busy_event(3'd5);
        idle_cycles(400);

        // Drain what is left
        ready_every = 1;
        quiet = 0;
        while (quiet < 200) begin
            @(negedge clk_sys);
            quiet = rpt_valid ? 0 : quiet + 1;
        end
        finish_run();
    end

    task automatic judge_point(input string point, input int unknowns, input logic met, input string summary);
        string suffix;
        suffix = "";
        if (point != "switch") begin
            suffix = {"_", point};
        end
        check(unknowns == 0, {"clk_dsp_known", suffix}, $sformatf("%0d unknown values after reset", unknowns));
        check(met, {"min_phase", suffix}, summary);
    endtask

    task automatic finish_run();
        int missing_events;
        int extra_events;
        int expected_total;

        missing_events = 0;
        extra_events = 0;
        expected_total = 0;
        for (int slot = 0; slot < 8; slot++) begin
            for (int reason = 0; reason < 4; reason++) begin
                expected_total += expected_events[slot][reason];
                if (received_events[slot][reason] < expected_events[slot][reason]) begin
                    missing_events += expected_events[slot][reason] - received_events[slot][reason];
                end else begin
                    extra_events += received_events[slot][reason] - expected_events[slot][reason];
                end
            end
        end
        expected_total += case_reports;

        check(expected_symbols.size() == 0 && stray_reports == 0,
              "symbol_reports", $sformatf("%0d received, %0d not received, %0d unexpected or repeated",
                                          symbol_reports, expected_symbols.size(), stray_reports));
        check(missing_events == 0 && extra_events == 0, "event_reports",
              $sformatf("%0d received, %0d missing, %0d extra", event_reports, missing_events, extra_events));
        check(sys_narrow_ack === sys_narrow, "ack_final",
              $sformatf("sys_narrow %b, sys_narrow_ack %b", sys_narrow, sys_narrow_ack));
        judge_point("switch", u_switch_phases.unknown_count, u_switch_phases.met(), u_switch_phases.summary());
        judge_point("lane0", u_lane0_phases.unknown_count, u_lane0_phases.met(), u_lane0_phases.summary());
        judge_point("lane1", u_lane1_phases.unknown_count, u_lane1_phases.met(), u_lane1_phases.summary());
        judge_point("lane2", u_lane2_phases.unknown_count, u_lane2_phases.met(), u_lane2_phases.summary());
        judge_point("lane3", u_lane3_phases.unknown_count, u_lane3_phases.met(), u_lane3_phases.summary());

        $display("REPORTS expected %0d received %0d", expected_total, symbol_reports + event_reports);
        $display("FIGURE min_phase_ns clk_dsp %0.4f", u_switch_phases.min_phase);
        $display("FIGURE min_phase_ns u_lane0.clk_dsp %0.4f", u_lane0_phases.min_phase);
        $display("FIGURE min_phase_ns u_lane1.clk_dsp %0.4f", u_lane1_phases.min_phase);
        $display("FIGURE min_phase_ns u_lane2.clk_dsp %0.4f", u_lane2_phases.min_phase);
        $display("FIGURE min_phase_ns u_lane3.clk_dsp %0.4f", u_lane3_phases.min_phase);
        $display("FIGURE switch_min_phase_ns %0.4f", u_switch_phases.min_phase);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    endtask

    // Watchdog
    initial begin
        #20_000_000;
        check(1'b0, "watchdog", "run did not finish");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
