// Slot table, busy table, steering and the lane-side registers of the top.
// Every slot has a channel, a bit that lets it take samples, and a busy bit that is set when
// a start is accepted and cleared only once the lane has shown the slot active and then idle.
// Starts are refused while the slot is busy or a mode change is requested, and each refusal
// makes an event report. During a change the input is closed once refusal has been in force
// for a cycle and every slot is idle, which is what mode control waits for.
module str_slot_table (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             sample_valid,
    input  logic [4:0]       sample_channel,
    input  logic [11:0]      sample_iq,
    input  logic             command_valid,
    input  logic [1:0]       command_kind,
    input  logic [2:0]       command_slot,
    input  logic [4:0]       command_channel,
    input  logic [53:0]      command_data,
    input  logic [7:0]       stat_active,
    input  logic             change_request,
    output logic [7:0]       lane_smp_valid,
    output logic [3:0][11:0] lane_smp_iq,
    output logic [3:0]       lane_cfg_valid,
    output logic [3:0]       lane_cfg_slot,
    output logic [3:0][53:0] lane_cfg_data,
    output logic             event_valid,
    output logic [2:0]       event_slot,
    output logic [1:0]       event_reason,
    output logic             input_closed
);

    localparam logic [1:0] START = 2'd1;
    localparam logic [1:0] STOP  = 2'd2;
    localparam logic [1:0] GAINS = 2'd3;

    logic [7:0]      takes_samples;
    logic [7:0][4:0] slot_channel;
    logic [7:0]      busy;
    logic [7:0]      shown_active;
    logic [7:0]      active_seen;
    logic            refusing;
    logic            refusing_before;
    logic            start;
    logic            accept;
    logic [3:0]      lane_load;

    assign start  = command_valid && command_kind == START;
    assign accept = start && !busy[command_slot] && !refusing;

    // Slot table and busy table
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            takes_samples <= '0;
            busy          <= '0;
            shown_active  <= '0;
        end else begin
            for (int g = 0; g < 8; g++) begin
                if (accept && command_slot == 3'(g)) begin
                    takes_samples[g] <= 1'b1;
                    busy[g]          <= 1'b1;
                    shown_active[g]  <= 1'b0;
                end else begin
                    if (command_valid && command_kind == STOP && command_slot == 3'(g)) begin
                        takes_samples[g] <= 1'b0;
                    end
                    if (busy[g] && !shown_active[g] && active_seen[g]) begin
                        shown_active[g] <= 1'b1;
                    end
                    if (busy[g] && shown_active[g] && !active_seen[g]) begin
                        busy[g]         <= 1'b0;
                        shown_active[g] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 8; g++) begin
            if (accept && command_slot == 3'(g)) begin
                slot_channel[g] <= command_channel;
            end
        end
    end

    // Refused starts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= start && !accept;
        end
    end

    always_ff @(posedge clk) begin
        event_slot   <= command_slot;
        event_reason <= refusing ? 2'd2 : 2'd1;
    end

    // Steering into the lane port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_smp_valid <= '0;
        end else begin
            for (int g = 0; g < 8; g++) begin
                lane_smp_valid[g] <= sample_valid && takes_samples[g] && slot_channel[g] == sample_channel;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            lane_smp_iq[l] <= sample_iq;
        end
    end

    // Commands into the lane port registers. Gains go to every lane.
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_load[l] = command_valid
                        && (command_kind == GAINS
                            || (command_slot[2:1] == 2'(l) && (command_kind == STOP || accept)));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_cfg_valid <= '0;
        end else begin
            lane_cfg_valid <= lane_load;
        end
    end

    for (genvar l = 0; l < 4; l++) begin : g_command
        logic        command_clk;
        logic        slot_bit;
        logic [53:0] data;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_load[l]),
            .test_enable (scan_en),
            .gated_clk   (command_clk)
        );

        always_ff @(posedge command_clk) begin
            slot_bit <= command_slot[0];
            data     <= command_data;
        end

        assign lane_cfg_slot[l] = slot_bit;
        assign lane_cfg_data[l] = data;
    end

    // Lane status port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_seen <= '0;
        end else begin
            active_seen <= stat_active;
        end
    end

    // Mode change: refuse starts, then close once no start can still be on its way
    sync_2ff u_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (change_request),
        .q     (refusing)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refusing_before <= 1'b0;
            input_closed    <= 1'b0;
        end else begin
            refusing_before <= refusing;
            input_closed    <= refusing && (input_closed || (refusing_before && busy == '0 && active_seen == '0));
        end
    end

endmodule
