// Timing state and life cycle of one slot.
// The slot counts written samples against the last ring sample that its
// current symbol needs and asks for the engine once that sample is in the
// ring. A stop is judged on the first symbol that is neither waiting nor in
// service. If the centre tap of its last on-time point has arrived, the
// writer pads it with zero samples and it is served as the last one,
// otherwise it is discarded. The slot stays busy until then.
module str_slot_state (
    input  logic        clk,
    input  logic        rst_n,

    // command from the port registers
    input  logic        command_valid,
    input  logic [53:0] command_data,
    input  logic        sample_valid,

    // writer
    input  logic [2:0]  fill_level,
    output logic        append,
    output logic        zero_fill,
    output logic        restart,

    // engine
    output logic        request,
    input  logic        grant,
    input  logic        update,
    input  logic [11:0] update_start,
    input  logic [19:0] update_frac,
    input  logic [21:0] update_rate,
    input  logic [11:0] update_step,

    // state
    output logic [11:0] start,
    output logic [19:0] frac,
    output logic [21:0] rate,
    output logic [13:0] ahead,
    output logic [1:0]  sf,
    output logic [9:0]  number,

    // status and clock enable
    output logic        busy_next,
    output logic        clock_enable
);

    localparam logic [2:0] SETTLE_CYCLES = 3'd5;

    logic        busy;
    logic        serving;
    logic        stopping;
    logic        last_symbol;
    logic [2:0]  settle;
    logic        settled;
    logic        start_command;
    logic        stop_command;
    logic        accept;
    logic        pad;
    logic        raise;
    logic        judge;
    logic [11:0] offset;
    logic [31:0] length;
    logic [31:0] span;
    logic [32:0] ontime_position;
    logic [13:0] last_index;
    logic [13:0] ontime_index;
    logic [13:0] committed;
    logic        complete;
    logic        ontime_ready;

    assign start_command = command_valid && command_data[53:52] == 2'd1 && !busy;
    assign stop_command = command_valid && command_data[53:52] == 2'd2 && busy && !stopping;
    assign settled = settle == 3'd0;

    assign accept = sample_valid && ((busy && !stopping) || start_command);
    assign pad = last_symbol && !complete && !request && !serving;
    assign append = accept || pad;
    assign zero_fill = stopping;
    assign restart = start_command;

    assign judge = busy && stopping && !last_symbol && settled && !request && !serving;
    assign raise = busy && settled && complete && !request && !serving && (!stopping || last_symbol);

    assign clock_enable = busy || start_command;

    // next busy, also drives stat_active
    always_comb begin
        busy_next = busy;
        if (start_command) begin
            busy_next = 1'b1;
        end else if (update && last_symbol) begin
            busy_next = 1'b0;
        end else if (judge && !ontime_ready) begin
            busy_next = 1'b0;
        end
    end

    // life cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            stopping <= 1'b0;
            last_symbol <= 1'b0;
            request <= 1'b0;
            serving <= 1'b0;
            settle <= 3'd0;
        end else begin
            busy <= busy_next;

            if (start_command) begin
                stopping <= 1'b0;
                last_symbol <= 1'b0;
                request <= 1'b0;
                serving <= 1'b0;
                settle <= SETTLE_CYCLES;
            end else begin
                if (stop_command || update) begin
                    settle <= SETTLE_CYCLES;
                end else if (!settled) begin
                    settle <= settle - 3'd1;
                end

                if (stop_command) begin
                    stopping <= 1'b1;
                end

                if (judge && ontime_ready) begin
                    last_symbol <= 1'b1;
                end

                if (raise) begin
                    request <= 1'b1;
                end else if (grant) begin
                    request <= 1'b0;
                end

                if (grant) begin
                    serving <= 1'b1;
                end else if (update) begin
                    serving <= 1'b0;
                end
            end
        end
    end

    // timing state
    assign offset = command_data[49:38];

    always_ff @(posedge clk) begin
        if (start_command) begin
            start <= offset;
            frac <= {command_data[37:22], 4'd0};
            rate <= command_data[21:0];
            sf <= command_data[51:50];
            number <= 10'd0;
            ahead <= {13'd0, accept} - {2'b00, offset};
        end else if (update) begin
            start <= update_start;
            frac <= update_frac;
            rate <= update_rate;
            number <= number + 10'd1;
            ahead <= ahead - {2'b00, update_step} + {13'd0, append};
        end else if (append) begin
            ahead <= ahead + 14'd1;
        end
    end

    // last sample of the late pass, and of the on-time pass
    always_ff @(posedge clk) begin
        length <= {10'd0, rate} << (4'd7 + {2'b00, sf});
        span <= length - {10'd0, rate};
        ontime_position <= {13'd0, frac} + {1'b0, span};
        last_index <= {1'b0, ontime_position[32:20]} + {13'd0, ontime_position[19]} + 14'd2;
        ontime_index <= {1'b0, ontime_position[32:20]};
    end

    // completion, sample counts against the last index
    assign committed = ahead - {11'd0, fill_level};

    always_ff @(posedge clk) begin
        complete <= signed'(committed) > signed'(last_index);
        ontime_ready <= signed'(ahead) > signed'(ontime_index);
    end

endmodule
