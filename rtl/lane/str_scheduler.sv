// Slot scheduler and service sequencer.
// Requests are served in the order they were raised, slot 0 first on a tie.
// A service runs the on-time pass, which finds the peak bin, then the early
// and the late pass in that bin, then the loop update, whose result also
// queues the report. The front end is clocked only while a pass streams.
module str_scheduler (
    input  logic                                  clk,
    input  logic                                  rst_n,

    // slots
    input  logic [1:0]                            request,
    output logic [1:0]                            grant,
    input  logic [1:0][11:0]                      slot_start,
    input  logic [1:0][19:0]                      slot_frac,
    input  logic [1:0][21:0]                      slot_rate,
    input  logic [1:0][13:0]                      slot_ahead,
    input  logic [1:0][1:0]                       slot_sf,
    input  logic [1:0][9:0]                       slot_number,

    // service snapshot
    output logic                                  service_slot,
    output logic [11:0]                           service_start,
    output logic [19:0]                           service_frac,
    output logic [21:0]                           service_rate,
    output logic [1:0]                            service_sf,
    output logic [9:0]                            service_number,
    output logic                                  service_overrun,

    // front end
    output logic                                  resample_start,
    output logic [1:0]                            resample_pass,
    output logic                                  front_enable,
    input  logic                                  point_valid,

    // FFT
    output logic                                  pass_start,
    output logic                                  pass_find_peak,
    output logic [9:0]                            peak_bin,
    input  logic                                  pass_busy,
    input  logic                                  pass_done,
    input  logic [9:0]                            result_bin,
    input  logic [2*str_lane_pkg::FFT_WIDTH-1:0]  result_energy,

    // loop
    output logic                                  loop_start,
    output logic [2*str_lane_pkg::FFT_WIDTH-1:0]  energy_peak,
    output logic [2*str_lane_pkg::FFT_WIDTH-1:0]  energy_early,
    output logic [2*str_lane_pkg::FFT_WIDTH-1:0]  energy_late,
    input  logic                                  loop_done
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] LAUNCH = 2'd1;
    localparam logic [1:0] STREAM = 2'd2;
    localparam logic [1:0] UPDATE = 2'd3;

    localparam logic [1:0] PASS_ONTIME = 2'd0;
    localparam logic [1:0] PASS_EARLY = 2'd1;
    localparam logic [1:0] PASS_LATE = 2'd2;

    logic [1:0] state;
    logic [1:0] request_seen;
    logic [1:0] raised;
    logic       older;
    logic       chosen;
    logic       front_run;
    logic [9:0] point_count;
    logic [9:0] point_last;

    // arrival order
    assign raised = request & ~request_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 2'b00;
            older <= 1'b0;
        end else begin
            request_seen <= request;
            if (raised == 2'b11) begin
                older <= 1'b0;
            end else if (raised[0]) begin
                older <= request[1];
            end else if (raised[1]) begin
                older <= !request[0];
            end
        end
    end

    always_comb begin
        if (raised == 2'b11) begin
            chosen = 1'b0;
        end else if (request == 2'b11) begin
            chosen = older;
        end else begin
            chosen = request[1];
        end
    end

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            grant <= 2'b00;
            resample_pass <= PASS_ONTIME;
            resample_start <= 1'b0;
            pass_start <= 1'b0;
            loop_start <= 1'b0;
        end else begin
            grant <= 2'b00;
            resample_start <= 1'b0;
            pass_start <= 1'b0;
            loop_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (request != 2'b00) begin
                        grant[chosen] <= 1'b1;
                        resample_pass <= PASS_ONTIME;
                        state <= LAUNCH;
                    end
                end

                LAUNCH: begin
                    if (!pass_busy) begin
                        pass_start <= 1'b1;
                        resample_start <= 1'b1;
                        state <= STREAM;
                    end
                end

                STREAM: begin
                    if (pass_done) begin
                        if (resample_pass == PASS_LATE) begin
                            loop_start <= 1'b1;
                            state <= UPDATE;
                        end else begin
                            resample_pass <= resample_pass + 2'd1;
                            state <= LAUNCH;
                        end
                    end
                end

                default: begin
                    if (loop_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign pass_find_peak = resample_pass == PASS_ONTIME;

    // snapshot at grant
    always_ff @(posedge clk) begin
        if (state == IDLE && request != 2'b00) begin
            service_slot <= chosen;
            service_start <= slot_start[chosen];
            service_frac <= slot_frac[chosen];
            service_rate <= slot_rate[chosen];
            service_sf <= slot_sf[chosen];
            service_number <= slot_number[chosen];
            service_overrun <= signed'(slot_ahead[chosen]) > 14'sd2556;
        end
    end

    // pass results
    always_ff @(posedge clk) begin
        if (state == STREAM && pass_done) begin
            case (resample_pass)
                PASS_ONTIME: begin
                    peak_bin <= result_bin;
                    energy_peak <= result_energy;
                end
                PASS_EARLY: begin
                    energy_early <= result_energy;
                end
                default: begin
                    energy_late <= result_energy;
                end
            endcase
        end
    end

    // front end clock runs until the last point has reached the FFT
    assign point_last = 10'((11'd1 << (4'd7 + {2'b00, service_sf})) - 11'd1);
    assign front_enable = front_run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_run <= 1'b0;
            point_count <= 10'd0;
        end else if (state == LAUNCH && !pass_busy) begin
            front_run <= 1'b1;
            point_count <= 10'd0;
        end else if (point_valid) begin
            point_count <= point_count + 10'd1;
            if (point_count == point_last) begin
                front_run <= 1'b0;
            end
        end
    end

endmodule
