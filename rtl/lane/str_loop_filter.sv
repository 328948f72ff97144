// Second-order timing loop.
// The early and late energies give a discriminator in 1/1024 units through
// a sequential divider. The discriminator then moves the rate ratio by the
// integral gain and the window position, one symbol on at the rate the
// symbol was resampled with, by the proportional gain.
module str_loop_filter (
    input  logic                                  clk,
    input  logic                                  rst_n,

    // gains command
    input  logic                                  gains_load,
    input  logic [3:0]                            gains_kp,
    input  logic [3:0]                            gains_ki,

    // service
    input  logic                                  start,
    input  logic [2*str_lane_pkg::FFT_WIDTH-1:0]  energy_early,
    input  logic [2*str_lane_pkg::FFT_WIDTH-1:0]  energy_late,
    input  logic [11:0]                           window_start,
    input  logic [19:0]                           frac,
    input  logic [21:0]                           rate,
    input  logic [1:0]                            sf,

    // result
    output logic                                  done,
    output logic [11:0]                           error,
    output logic [11:0]                           new_start,
    output logic [19:0]                           new_frac,
    output logic [21:0]                           new_rate,
    output logic [11:0]                           step
);

    localparam int ENERGY_WIDTH = 2 * str_lane_pkg::FFT_WIDTH;

    logic [3:0]                kp;
    logic [3:0]                ki;
    logic [3:0]                kp_used;
    logic [3:0]                ki_used;
    logic [ENERGY_WIDTH:0]     difference;
    logic [ENERGY_WIDTH:0]     magnitude;
    logic [ENERGY_WIDTH:0]     sum;
    logic                      negative;
    logic                      sum_zero;
    logic                      divide_start;
    logic [10:0]               quotient;
    logic                      divide_done;
    logic                      error_valid;
    logic signed [21:0]        correction;
    logic signed [21:0]        rate_delta;
    logic signed [21:0]        time_delta;
    logic signed [23:0]        rate_sum;
    logic signed [33:0]        time_sum;
    logic [32:0]               rate_advance;
    logic                      sum_valid;
    logic [12:0]               start_sum;
    logic                      advance_valid;

    // gains
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kp <= 4'd1;
            ki <= 4'd13;
        end else if (gains_load) begin
            kp <= gains_kp;
            ki <= gains_ki;
        end
    end

    // late minus early over late plus early
    assign difference = {1'b0, energy_late} - {1'b0, energy_early};

    // gains in force when the update begins
    always_ff @(posedge clk) begin
        if (start) begin
            kp_used <= kp;
            ki_used <= ki;
            negative <= difference[ENERGY_WIDTH];
            if (difference[ENERGY_WIDTH]) begin
                magnitude <= {1'b0, energy_early} - {1'b0, energy_late};
            end else begin
                magnitude <= difference;
            end
            sum <= {1'b0, energy_late} + {1'b0, energy_early};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_start <= 1'b0;
            error_valid <= 1'b0;
            sum_valid <= 1'b0;
            advance_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            divide_start <= start;
            error_valid <= divide_done;
            sum_valid <= error_valid;
            advance_valid <= sum_valid;
            done <= advance_valid;
        end
    end

    str_divider #(
        .WIDTH (ENERGY_WIDTH + 1)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (magnitude),
        .divisor  (sum),
        .quotient (quotient),
        .done     (divide_done)
    );

    assign sum_zero = sum == '0;

    always_ff @(posedge clk) begin
        if (divide_done) begin
            if (sum_zero) begin
                error <= 12'd0;
            end else if (negative) begin
                error <= 12'd0 - {1'b0, quotient};
            end else begin
                error <= {1'b0, quotient};
            end
        end
    end

    // rate and position updates
    assign correction = {error, 10'd0};
    assign rate_delta = correction >>> ki_used;
    assign time_delta = correction >>> kp_used;
    assign rate_advance = {11'd0, rate} << (4'd7 + {2'b00, sf});

    always_ff @(posedge clk) begin
        if (error_valid) begin
            rate_sum <= signed'({2'b00, rate}) + 24'(rate_delta);
            time_sum <= signed'({14'd0, frac}) + signed'({1'b0, rate_advance}) + 34'(time_delta);
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            if (rate_sum < 24'sh100000) begin
                new_rate <= 22'h100000;
            end else if (rate_sum > 24'sh2FFFFF) begin
                new_rate <= 22'h2FFFFF;
            end else begin
                new_rate <= rate_sum[21:0];
            end
            new_frac <= time_sum[19:0];
            step <= time_sum[31:20];
            start_sum <= {1'b0, window_start} + {1'b0, time_sum[31:20]};
        end
    end

    always_ff @(posedge clk) begin
        if (advance_valid) begin
            if (start_sum >= 13'd5120) begin
                new_start <= 12'(start_sum - 13'd5120);
            end else if (start_sum >= 13'd2560) begin
                new_start <= 12'(start_sum - 13'd2560);
            end else begin
                new_start <= start_sum[11:0];
            end
        end
    end

endmodule
