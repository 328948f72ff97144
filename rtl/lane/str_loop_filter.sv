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
    logic [1:0]                prepare;
    logic [10:0]               quotient;
    logic                      divide_done;
    logic [5:0]                stage;
    logic signed [21:0]        correction;
    logic signed [21:0]        rate_delta;
    logic signed [21:0]        time_delta;
    logic [31:0]               rate_advance;
    logic signed [23:0]        rate_sum;
    logic signed [22:0]        time_part;
    logic [32:0]               time_sum;
    logic [12:0]               start_sum;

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

    // stage strobes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepare <= 2'd0;
            stage <= 6'd0;
        end else begin
            prepare <= {prepare[0], start};
            stage <= {stage[4:0], divide_done};
        end
    end

    assign done = stage[5];

    // late minus early and late plus early, with the gains in force now
    always_ff @(posedge clk) begin
        if (start) begin
            kp_used <= kp;
            ki_used <= ki;
            difference <= {1'b0, energy_late} - {1'b0, energy_early};
            sum <= {1'b0, energy_late} + {1'b0, energy_early};
        end
        if (prepare[0]) begin
            negative <= difference[ENERGY_WIDTH];
            if (difference[ENERGY_WIDTH]) begin
                magnitude <= '0 - difference;
            end else begin
                magnitude <= difference;
            end
        end
    end

    str_divider #(
        .WIDTH (ENERGY_WIDTH + 1)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (prepare[1]),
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

    // gains and symbol length
    assign correction = {error, 10'd0};

    always_ff @(posedge clk) begin
        if (stage[0]) begin
            rate_delta <= correction >>> ki_used;
            time_delta <= correction >>> kp_used;
            rate_advance <= {10'd0, rate} << (4'd7 + {2'b00, sf});
        end
    end

    // rate and position sums
    always_ff @(posedge clk) begin
        if (stage[1]) begin
            rate_sum <= signed'({2'b00, rate}) + 24'(rate_delta);
            time_part <= signed'({3'd0, frac}) + 23'(time_delta);
        end
        if (stage[2]) begin
            time_sum <= {1'b0, rate_advance} + 33'(time_part);
            if (rate_sum < 24'sh100000) begin
                new_rate <= 22'h100000;
            end else if (rate_sum > 24'sh2FFFFF) begin
                new_rate <= 22'h2FFFFF;
            end else begin
                new_rate <= rate_sum[21:0];
            end
        end
    end

    // new window position
    assign new_frac = time_sum[19:0];
    assign step = time_sum[31:20];

    always_ff @(posedge clk) begin
        if (stage[3]) begin
            start_sum <= {1'b0, window_start} + {1'b0, step};
        end
        if (stage[4]) begin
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
