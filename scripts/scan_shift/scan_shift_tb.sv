// Scan shift through every chain of the str_lane or str_top netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LANE
    localparam int CHAINS = 4;
`else
    localparam int CHAINS = 18;
`endif
    localparam real SCAN_PERIOD = 40.0;
    localparam int MARGIN = 64;
    localparam int RESET_CYCLES = 8;
    localparam int SETTLE_CYCLES = 32;

    logic              scan_clk;
    logic              scan_mode;
    logic              scan_en;
    logic              reset_n;
    logic              functional_clk;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

`ifdef LANE
    str_lane dut (
        .clk_dsp     (scan_clk),
        .rst_n       (reset_n),
        .smp_valid   (2'b00),
        .smp_iq      (12'd0),
        .cfg_valid   (1'b0),
        .cfg_slot    (1'b0),
        .cfg_data    (54'd0),
        .rpt_valid   (),
        .rpt_data    (),
        .rpt_ready   (1'b0),
        .stat_active (),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`else
    str_top dut (
        .clk_w          (functional_clk),
        .clk_n          (functional_clk),
        .clk_sys        (functional_clk),
        .scan_clk       (scan_clk),
        .rst_sys_n      (reset_n),
        .rst_dsp_n      (reset_n),
        .smp_valid      (1'b0),
        .smp_data       (32'd0),
        .rpt_valid      (),
        .rpt_data       (),
        .rpt_ready      (1'b0),
        .sys_narrow     (1'b0),
        .sys_narrow_ack (),
        .sys_smp_narrow (1'b0),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`endif

    // With +scan_mode=0 every clock port carries scan_clk, and both resets are pulsed and released
    // in capture first, so that clk_dsp comes up through the clock switch before the shift starts
    // with the synchronizers no longer bypassed
    int use_scan_mode;

    assign functional_clk = use_scan_mode ? 1'b0 : scan_clk;

    // Expected lengths from the flow's chain reports
    int expected [CHAINS];
    int seed;

    // Each chain takes random bits until it has been flushed and refilled, then zeros, so that
    // the short lane chains go quiet while the long top chain is still being emptied
    int                flush [CHAINS];
    int                random_end [CHAINS];
    int                total;
    logic [CHAINS-1:0] level;
    logic [CHAINS-1:0] sent [];
    logic [CHAINS-1:0] seen [];

    // Icarus takes no variable bit select on an element of a dynamic array
    function automatic logic seen_bit(input int cycle, input int chain);
        logic [CHAINS-1:0] word;
        word = seen[cycle];
        return word[chain];
    endfunction

    function automatic logic sent_bit(input int cycle, input int chain);
        logic [CHAINS-1:0] word;
        word = sent[cycle];
        return word[chain];
    endfunction

    // Every bit from the chain's flush on equals the bit sent DELAY cycles earlier
    function automatic logic delayed_copy(input int chain, input int delay);
        for (int cycle = flush[chain]; cycle < total; cycle++) begin
            if (seen_bit(cycle, chain) !== sent_bit(cycle - delay, chain)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic pulse_clock();
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
    endtask

    int passed;
    int failed;

    initial begin
        passed = 0;
        failed = 0;
        if (!$value$plusargs("scan_mode=%d", use_scan_mode)) begin
            use_scan_mode = 1;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
                $display("ERROR: no expected length for chain %0d", chain);
                $display("0 passed, 1 failed");
                $finish;
            end
            expected[chain] = length;
            flush[chain] = length + MARGIN;
            random_end[chain] = length + 2 * MARGIN;
            if (random_end[chain] + length + MARGIN > total) begin
                total = random_end[chain] + length + MARGIN;
            end
        end

        // Each bit flips with a probability of 1/8 rather than 1/2. At full density the lanes' logic
        // kept the top's run over five minutes, and a cut, swapped, short or long chain still
        // changes what comes out.
        sent = new[total];
        seen = new[total];
        level = $random(seed);
        for (int cycle = 0; cycle < total; cycle++) begin
            logic [CHAINS-1:0] bits;
            level = level ^ ($random(seed) & $random(seed) & $random(seed));
            bits = level;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= random_end[chain]) begin
                    bits[chain] = 1'b0;
                end
            end
            sent[cycle] = bits;
        end
        $display("shift: %0d chains, scan_mode %0d, %0d cycles", CHAINS, use_scan_mode, total);

        // Tester state in shift
        scan_clk = 1'b0;
        scan_mode = use_scan_mode[0];
        scan_en = 1'b1;
        scan_in = '0;
        reset_n = 1'b1;
        if (!use_scan_mode) begin
            scan_en = 1'b0;
            reset_n = 1'b0;
            repeat (RESET_CYCLES) pulse_clock();
            reset_n = 1'b1;
            repeat (SETTLE_CYCLES) pulse_clock();
            scan_en = 1'b1;
        end

        // scan_in changes after the falling edge, scan_out is read just before the rising one
        for (int cycle = 0; cycle < total; cycle++) begin
            scan_in = sent[cycle];
            #(SCAN_PERIOD / 2.0);
            seen[cycle] = scan_out;
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
        end

        // Per chain: no unknown after the flush, and the delay at which scan_out repeats scan_in
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int unknown;

            unknown = 0;
            for (int cycle = flush[chain]; cycle < total; cycle++) begin
                logic bit_seen;
                // Icarus gets $isunknown of a function's result wrong, so it takes a variable
                bit_seen = seen_bit(cycle, chain);
                if ($isunknown(bit_seen)) begin
                    unknown++;
                end
            end

            length = -1;
            for (int delay = 0; delay <= flush[chain] && length < 0; delay++) begin
                if (delayed_copy(chain, delay)) begin
                    length = delay;
                end
            end

            if (unknown == 0 && length > 0 && length == expected[chain]) begin
                passed++;
                $display("PASS chain %0d: length %0d, report %0d, %0d bits compared",
                         chain, length, expected[chain], total - flush[chain]);
            end else if (length < 0) begin
                failed++;
                $display("FAIL chain %0d: scan_out repeats scan_in at no delay up to %0d, report %0d, %0d unknown bits",
                         chain, flush[chain], expected[chain], unknown);
            end else begin
                failed++;
                $display("FAIL chain %0d: length %0d, report %0d, %0d unknown bits",
                         chain, length, expected[chain], unknown);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
