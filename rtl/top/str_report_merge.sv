// Report merge of the four lanes and the top's own event reports.
// Each lane port feeds an eight-word skid buffer. A source holding a whole report is granted
// round robin, and the grant is kept for both words so that the FIFO sees word pairs. A
// grant also reserves a pair in the FIFO, counted against the read pointer brought over
// from clk_sys, so the merge never writes into a full FIFO.
module str_report_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [3:0]       lane_rpt_valid,
    input  logic [3:0][31:0] lane_rpt_data,
    output logic [3:0]       lane_rpt_ready,
    input  logic             event_valid,
    input  logic [2:0]       event_slot,
    input  logic [1:0]       event_reason,
    input  logic [7:0]       read_pointer,
    output logic             word_valid,
    output logic             word_last,
    output logic [31:0]      word_data
);

    localparam logic [2:0] EVENT = 3'd4;

    logic [3:0]       lane_has_report;
    logic [3:0][31:0] lane_head;
    logic [3:0]       lane_pop;
    logic             event_pending;
    logic [2:0]       event_head_slot;
    logic [1:0]       event_head_reason;
    logic             event_pop;
    logic [4:0]       request;
    logic [7:0]       reserved;
    logic [7:0]       occupied;
    logic             space;
    logic             second;
    logic [2:0]       source;
    logic [2:0]       last_grant;
    logic             grant;
    logic [2:0]       pick;
    logic [31:0]      picked_head;
    logic [31:0]      source_head;

    // Sources
    for (genvar l = 0; l < 4; l++) begin : g_lane
        str_skid_buffer u_skid (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .lane_valid (lane_rpt_valid[l]),
            .lane_data  (lane_rpt_data[l]),
            .lane_ready (lane_rpt_ready[l]),
            .pop        (lane_pop[l]),
            .has_report (lane_has_report[l]),
            .head       (lane_head[l])
        );
    end

    str_event_queue u_events (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (event_valid),
        .push_slot   (event_slot),
        .push_reason (event_reason),
        .pop         (event_pop),
        .not_empty   (event_pending),
        .head_slot   (event_head_slot),
        .head_reason (event_head_reason)
    );

    assign request = {event_pending, lane_has_report};

    // FIFO room: pairs granted so far against pairs read
    assign occupied = reserved - read_pointer;
    assign space    = occupied != 8'd128;

    // Round robin, starting after the last grant
    always_comb begin
        pick = last_grant;
        for (int step = 5; step >= 1; step--) begin
            if (request[(32'(last_grant) + step) % 5]) begin
                pick = 3'((32'(last_grant) + step) % 5);
            end
        end
    end

    assign grant = !second && space && request != '0;

    for (genvar l = 0; l < 4; l++) begin : g_pop
        assign lane_pop[l] = (grant && pick == l) || (second && source == l);
    end

    assign event_pop = grant && pick == EVENT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second     <= 1'b0;
            source     <= '0;
            last_grant <= EVENT;
            reserved   <= '0;
            word_valid <= 1'b0;
            word_last  <= 1'b0;
        end else begin
            word_valid <= grant || second;
            word_last  <= second;
            if (grant) begin
                second     <= 1'b1;
                source     <= pick;
                last_grant <= pick;
                reserved   <= reserved + 8'd1;
            end else begin
                second <= 1'b0;
            end
        end
    end

    assign picked_head = lane_head[pick[1:0]];
    assign source_head = lane_head[source[1:0]];

    // Words out. A lane knows only its own slot bit, so the lane number goes into
    // bits [29:28] of the first word here.
    always_ff @(posedge clk) begin
        if (grant) begin
            if (pick == EVENT) begin
                word_data <= {2'd1, event_head_slot, event_head_reason, 25'd0};
            end else begin
                word_data <= {picked_head[31:30], pick[1:0], picked_head[27:0]};
            end
        end else if (second) begin
            if (source == EVENT) begin
                word_data <= '0;
            end else begin
                word_data <= source_head;
            end
        end
    end

endmodule
