// Dechirp mixer feeding the FFT load
module str_dechirp (
    input  logic                                       clk,
    input  logic                                       rst_n,
    input  logic                                       sample_valid,
    input  logic signed [9:0]                          sample_i,
    input  logic signed [9:0]                          sample_q,
    input  logic signed [7:0]                          cos_value,
    input  logic signed [7:0]                          sin_value,
    output logic                                       point_valid,
    output logic signed [str_lane_pkg::FFT_WIDTH-1:0]  point_re,
    output logic signed [str_lane_pkg::FFT_WIDTH-1:0]  point_im
);

    localparam int WIDTH = str_lane_pkg::FFT_WIDTH;
    localparam int SHIFT = 17 - WIDTH;

    logic               valid_delay;
    logic               product_valid;
    logic signed [9:0]  delay_i;
    logic signed [9:0]  delay_q;
    logic signed [17:0] i_cos;
    logic signed [17:0] q_sin;
    logic signed [17:0] q_cos;
    logic signed [17:0] i_sin;
    logic signed [17:0] real_sum;
    logic signed [17:0] imag_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= 1'b0;
            product_valid <= 1'b0;
            point_valid <= 1'b0;
        end else begin
            valid_delay <= sample_valid;
            product_valid <= valid_delay;
            point_valid <= product_valid;
        end
    end

    // line up with the table output
    always_ff @(posedge clk) begin
        delay_i <= sample_i;
        delay_q <= sample_q;
    end

    always_ff @(posedge clk) begin
        i_cos <= 18'(delay_i) * 18'(cos_value);
        q_sin <= 18'(delay_q) * 18'(sin_value);
        q_cos <= 18'(delay_q) * 18'(cos_value);
        i_sin <= 18'(delay_i) * 18'(sin_value);
    end

    // the sums stay within WIDTH bits after the shift for six-bit samples
    assign real_sum = i_cos + q_sin;
    assign imag_sum = q_cos - i_sin;

    always_ff @(posedge clk) begin
        point_re <= WIDTH'(real_sum >>> SHIFT);
        point_im <= WIDTH'(imag_sum >>> SHIFT);
    end

endmodule
