// Four-state reset simulation of str_top: no control output unknown after reset
`timescale 1ns / 1fs

`ifndef CLK_DSP_NET
`define CLK_DSP_NET dut.clk_dsp
`endif

module four_state_tb;

    localparam real CLK_W_PERIOD = 8.680556;
    localparam real CLK_N_PERIOD = 34.722222;
    localparam real CLK_SYS_PERIOD = 20.0;
    localparam real RESET_NS = 250.0;
    localparam int RUN_CYCLES = 400;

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

    // Which resets are pulsed: both (the real check), or sys, dsp or none to show that it fails
    string reset_kind;
    logic  pulse_sys;
    logic  pulse_dsp;

    // Clocks, at unrelated phases
    initial begin
        clk_w = 1'b0;
        #1.0;
        forever begin
            clk_w = 1'b1;
            #(CLK_W_PERIOD / 2.0);
            clk_w = 1'b0;
            #(CLK_W_PERIOD / 2.0);
        end
    end

    initial begin
        clk_n = 1'b0;
        #3.7;
        forever begin
            clk_n = 1'b1;
            #(CLK_N_PERIOD / 2.0);
            clk_n = 1'b0;
            #(CLK_N_PERIOD / 2.0);
        end
    end

    initial begin
        clk_sys = 1'b0;
        #6.1;
        forever begin
            clk_sys = 1'b1;
            #(CLK_SYS_PERIOD / 2.0);
            clk_sys = 1'b0;
            #(CLK_SYS_PERIOD / 2.0);
        end
    end

    // Quiet, known inputs
    initial begin
        scan_clk = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        smp_valid = 1'b0;
        smp_data = '0;
        rpt_ready = 1'b1;
        sys_narrow = 1'b0;
        sys_smp_narrow = 1'b0;
    end

    // Unknowns seen after release
    logic    released;
    int      unknown_valid;
    int      unknown_ack;
    int      unknown_clock;
    int      clock_edges;
    realtime first_unknown;

    initial begin
        released = 1'b0;
        unknown_valid = 0;
        unknown_ack = 0;
        unknown_clock = 0;
        clock_edges = 0;
        first_unknown = 0.0;
    end

    function automatic void note_unknown(input string name, input logic value);
        if (unknown_valid + unknown_ack + unknown_clock == 0) begin
            first_unknown = $realtime;
        end
        if (unknown_valid + unknown_ack + unknown_clock < 5) begin
            $display("ERROR at %0.3f ns: %s is %b", $realtime, name, value);
        end
    endfunction

    always @(clk_dsp) begin
        if (released) begin
            if ($isunknown(clk_dsp)) begin
                note_unknown("clk_dsp", clk_dsp);
                unknown_clock++;
            end else begin
                clock_edges++;
            end
        end
    end

    always @(rpt_valid or sys_narrow_ack or released) begin
        if (released && $isunknown(rpt_valid)) begin
            note_unknown("rpt_valid", rpt_valid);
            unknown_valid++;
        end
        if (released && $isunknown(sys_narrow_ack)) begin
            note_unknown("sys_narrow_ack", sys_narrow_ack);
            unknown_ack++;
        end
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

    // Reset, release and run
    initial begin
        if (!$value$plusargs("reset=%s", reset_kind)) begin
            reset_kind = "both";
        end
        pulse_sys = reset_kind == "both" || reset_kind == "sys";
        pulse_dsp = reset_kind == "both" || reset_kind == "dsp";
        rst_sys_n = !pulse_sys;
        rst_dsp_n = !pulse_dsp;
        $display("resets pulsed: %s, %0.0f ns", reset_kind, RESET_NS);

        #(RESET_NS);
        rst_sys_n = 1'b1;
        rst_dsp_n = 1'b1;
        released = 1'b1;

        repeat (RUN_CYCLES) begin
            @(negedge clk_sys);
        end

        check(unknown_valid == 0 && rpt_valid === 1'b0, "rpt_valid",
              $sformatf("%0d unknown values after release, now %b", unknown_valid, rpt_valid));
        check(unknown_ack == 0 && sys_narrow_ack === 1'b0, "sys_narrow_ack",
              $sformatf("%0d unknown values after release, now %b", unknown_ack, sys_narrow_ack));
        check(unknown_clock == 0 && clock_edges > 2 * RUN_CYCLES, "clk_dsp",
              $sformatf("%0d unknown values and %0d known edges after release", unknown_clock, clock_edges));
        if (failed > 0) begin
            $display("first unknown at %0.3f ns, release at %0.3f ns", first_unknown, RESET_NS);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
