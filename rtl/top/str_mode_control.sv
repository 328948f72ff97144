// Mode control on clk_sys: the two-phase clock change and the sample input rule.
// A change first asks the sample side to refuse starts, and switches the clock only once the
// sample side has closed its input with every slot idle, or is in reset, and then updates
// sys_narrow_ack. The input reopens only when sys_smp_narrow agrees with the mode in force,
// and the sample side is held in reset while the clock may still change under it.
module str_mode_control (
    input  logic clk,
    input  logic rst_n,
    input  logic sys_narrow,
    input  logic sys_smp_narrow,
    input  logic dsp_running,
    input  logic sample_ready,
    input  logic enable_wide,
    input  logic enable_narrow,
    output logic select_narrow,
    output logic change_request,
    output logic input_open,
    output logic hold_sample_side,
    output logic sys_narrow_ack
);

    typedef enum logic [2:0] {
        STARTUP,
        IDLE,
        REQUEST,
        SWITCH,
        RELEASE
    } state_t;

    state_t state;
    logic   ready_seen;
    logic   enable_wide_seen;
    logic   enable_narrow_seen;
    logic   switch_done;
    logic   ack_next;

    // Status from the sample side and the switch
    sync_2ff u_ready (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sample_ready),
        .q     (ready_seen)
    );

    sync_2ff u_enable_wide (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (enable_wide),
        .q     (enable_wide_seen)
    );

    sync_2ff u_enable_narrow (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (enable_narrow),
        .q     (enable_narrow_seen)
    );

    assign switch_done = select_narrow ? (enable_narrow_seen && !enable_wide_seen)
                                       : (enable_wide_seen && !enable_narrow_seen);

    // Change sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STARTUP;
            select_narrow    <= 1'b0;
            change_request   <= 1'b0;
            hold_sample_side <= 1'b1;
        end else begin
            case (state)
                STARTUP: begin
                    if (switch_done) begin
                        hold_sample_side <= 1'b0;
                        state            <= IDLE;
                    end
                end

                // A new request waits for the last one's ready to fall, so a stale
                // ready never lets the clock change under a start.
                IDLE: begin
                    if (sys_narrow != select_narrow && !ready_seen) begin
                        change_request <= 1'b1;
                        state          <= REQUEST;
                    end
                end

                REQUEST: begin
                    if (sys_narrow == select_narrow) begin
                        change_request <= 1'b0;
                        state          <= IDLE;
                    end else if (ready_seen || !dsp_running) begin
                        select_narrow <= !select_narrow;
                        if (!dsp_running) begin
                            hold_sample_side <= 1'b1;
                        end
                        state <= SWITCH;
                    end
                end

                SWITCH: begin
                    if (!dsp_running) begin
                        hold_sample_side <= 1'b1;
                    end
                    if (switch_done) begin
                        state <= RELEASE;
                    end
                end

                RELEASE: begin
                    change_request   <= 1'b0;
                    hold_sample_side <= 1'b0;
                    state            <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Mode in force and input rule. The input closes on the edge where the ack moves,
    // one clk_sys cycle before the request falls, so it never opens on the old launch clock.
    assign ack_next = (state == SWITCH && switch_done) ? select_narrow : sys_narrow_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sys_narrow_ack <= 1'b0;
            input_open     <= 1'b0;
        end else begin
            sys_narrow_ack <= ack_next;
            input_open     <= sys_smp_narrow == ack_next;
        end
    end

endmodule
