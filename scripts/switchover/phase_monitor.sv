// Phase lengths at one point of the clk_dsp path
`timescale 1ns / 1fs

module phase_monitor #(
    parameter string NAME = "clk_dsp",
    parameter real   MIN_PHASE_NS = 4.34
) (
    input logic clock,
    input logic armed,
    input logic changing,
    input logic settling,
    input logic timed
);

    localparam int KEPT = 16;

    // Index 0 holds low phases and 1 high phases
    int      unknown_count;
    int      short_count;
    int      phase_count;
    logic    seen_edge;
    realtime last_edge;
    realtime min_phase;
    realtime min_phase_time;
    realtime change_min_phase;
    realtime change_max_phase;
    realtime steady [2];
    realtime settled [2][KEPT];
    realtime settled_time [2][KEPT];
    int      settled_count [2];

    initial begin
        unknown_count = 0;
        short_count = 0;
        phase_count = 0;
        seen_edge = 1'b0;
        last_edge = 0.0;
        min_phase = 1.0e9;
        min_phase_time = 0.0;
        change_min_phase = 1.0e9;
        change_max_phase = 0.0;
        steady[0] = 0.0;
        steady[1] = 0.0;
        settled_count[0] = 0;
        settled_count[1] = 0;
    end

    // With gate delays every clk_w phase differs from the half period by the duty-cycle
    // distortion of the cells on the way, which pulse-width timing holds. A timed run therefore
    // takes the last phases before the first mode change as clk_w's own at this point, and a
    // phase under 4.34 ns fails unless it is clk_w's own phase of that level to within 1 ps.
    function automatic logic is_short(input realtime length, input int level);
        if (length >= MIN_PHASE_NS) begin
            return 1'b0;
        end
        if (timed && steady[level] > 0.0) begin
            return length < steady[level] - 0.001 || length > steady[level] + 0.001;
        end
        return 1'b1;
    endfunction

    function automatic string level_name(input int level);
        if (level) begin
            return "high";
        end
        return "low";
    endfunction

    task automatic judge(input realtime length, input int level, input realtime at);
        if (is_short(length, level)) begin
            short_count++;
            if (short_count <= 5) begin
                $display("ERROR at %0.3f ns: %s %s phase of %0.4f ns", at, NAME, level_name(level), length);
            end
        end
    endtask

    // Before the first change each distinct phase length is kept, to be judged once clk_w's
    // own are known. Beyond KEPT of them a phase is judged against 4.34 ns alone.
    task automatic keep(input realtime length, input int level, input realtime at);
        for (int index = 0; index < settled_count[level]; index++) begin
            if (length > settled[level][index] - 1.0e-6 && length < settled[level][index] + 1.0e-6) begin
                return;
            end
        end
        if (settled_count[level] < KEPT) begin
            settled[level][settled_count[level]] = length;
            settled_time[level][settled_count[level]] = at;
            settled_count[level]++;
        end else if (length < MIN_PHASE_NS) begin
            short_count++;
            $display("ERROR at %0.3f ns: %s %s phase of %0.4f ns, one of more than %0d lengths before the first change",
                     at, NAME, level_name(level), length, KEPT);
        end
    endtask

    always @(clock) begin
        realtime length;
        int      level;

        if (armed) begin
            if ($isunknown(clock)) begin
                unknown_count++;
                if (unknown_count <= 5) begin
                    $display("ERROR at %0.3f ns: %s is %b", $realtime, NAME, clock);
                end
                seen_edge = 1'b0;
            end else begin
                if (seen_edge) begin
                    length = $realtime - last_edge;
                    level = clock ? 0 : 1;
                    phase_count++;
                    if (length < min_phase) begin
                        min_phase = length;
                        min_phase_time = $realtime;
                    end
                    if (changing) begin
                        change_min_phase = length < change_min_phase ? length : change_min_phase;
                        change_max_phase = length > change_max_phase ? length : change_max_phase;
                    end
                    if (settling && timed) begin
                        steady[level] = length;
                        keep(length, level, $realtime);
                    end else begin
                        judge(length, level, $realtime);
                    end
                end
                seen_edge = 1'b1;
                last_edge = $realtime;
            end
        end
    end

    always @(negedge settling) begin
        if (timed) begin
            for (int level = 0; level < 2; level++) begin
                for (int index = 0; index < settled_count[level]; index++) begin
                    judge(settled[level][index], level, settled_time[level][index]);
                end
            end
        end
    end

    function automatic logic met();
        return phase_count > 1000 && short_count == 0;
    endfunction

    function automatic string summary();
        string text;
        text = $sformatf("%0d phases, %0d short, shortest %0.4f ns at %0.3f ns, during the changes %0.4f to %0.4f ns",
                         phase_count, short_count, min_phase, min_phase_time, change_min_phase, change_max_phase);
        if (timed) begin
            text = {text, $sformatf(", clk_w high %0.4f ns and low %0.4f ns", steady[1], steady[0])};
        end
        return text;
    endfunction

endmodule
