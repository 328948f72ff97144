// Radix-2 butterfly with the twiddle multiply on the difference. The inputs
// are registered by the caller and the twiddle arrives one cycle after them.
// Each 14-bit twiddle is split at bit 7, so one stage forms eight short
// partial products, the next adds them and the last shifts and saturates.
// Results leave four cycles after the inputs.
module str_fft_butterfly
    import str_lane_pkg::*;
(
    input  logic                        clk,
    input  logic signed [FFT_WIDTH-1:0] a_re,
    input  logic signed [FFT_WIDTH-1:0] a_im,
    input  logic signed [FFT_WIDTH-1:0] b_re,
    input  logic signed [FFT_WIDTH-1:0] b_im,
    input  logic signed [13:0]          twiddle_cos,
    input  logic signed [13:0]          twiddle_sin,
    output logic signed [FFT_WIDTH-1:0] sum_re,
    output logic signed [FFT_WIDTH-1:0] sum_im,
    output logic signed [FFT_WIDTH-1:0] product_re,
    output logic signed [FFT_WIDTH-1:0] product_im
);

    localparam int WIDTH = FFT_WIDTH;
    localparam int PARTIAL = WIDTH + 9;
    localparam int TOTAL = WIDTH + 16;
    localparam int SHIFTED = TOTAL - 14;

    function automatic logic signed [WIDTH-1:0] saturate(input logic signed [SHIFTED-1:0] value);
        logic signed [SHIFTED-1:0] largest;
        logic signed [SHIFTED-1:0] smallest;
        largest = SHIFTED'((1 << (WIDTH - 1)) - 1);
        smallest = -largest - 1;
        if (value > largest) begin
            return WIDTH'(largest);
        end
        if (value < smallest) begin
            return WIDTH'(smallest);
        end
        return WIDTH'(value);
    endfunction

    // Sum and difference
    logic signed [WIDTH:0] sum_re_1;
    logic signed [WIDTH:0] sum_im_1;
    logic signed [WIDTH:0] difference_re_1;
    logic signed [WIDTH:0] difference_im_1;

    always_ff @(posedge clk) begin
        sum_re_1 <= a_re + b_re;
        sum_im_1 <= a_im + b_im;
        difference_re_1 <= a_re - b_re;
        difference_im_1 <= a_im - b_im;
    end

    // Partial products
    logic signed [7:0] cos_low;
    logic signed [6:0] cos_high;
    logic signed [7:0] sin_low;
    logic signed [6:0] sin_high;

    assign cos_low = {1'b0, twiddle_cos[6:0]};
    assign cos_high = twiddle_cos[13:7];
    assign sin_low = {1'b0, twiddle_sin[6:0]};
    assign sin_high = twiddle_sin[13:7];

    logic signed [PARTIAL-1:0] re_cos_low;
    logic signed [PARTIAL-1:0] re_cos_high;
    logic signed [PARTIAL-1:0] re_sin_low;
    logic signed [PARTIAL-1:0] re_sin_high;
    logic signed [PARTIAL-1:0] im_cos_low;
    logic signed [PARTIAL-1:0] im_cos_high;
    logic signed [PARTIAL-1:0] im_sin_low;
    logic signed [PARTIAL-1:0] im_sin_high;
    logic signed [WIDTH-1:0]   half_re_2;
    logic signed [WIDTH-1:0]   half_im_2;

    // (a + b) >>> 1 always fits WIDTH bits, so it needs no saturation.
    always_ff @(posedge clk) begin
        re_cos_low <= difference_re_1 * cos_low;
        re_cos_high <= difference_re_1 * cos_high;
        re_sin_low <= difference_re_1 * sin_low;
        re_sin_high <= difference_re_1 * sin_high;
        im_cos_low <= difference_im_1 * cos_low;
        im_cos_high <= difference_im_1 * cos_high;
        im_sin_low <= difference_im_1 * sin_low;
        im_sin_high <= difference_im_1 * sin_high;
        half_re_2 <= sum_re_1[WIDTH:1];
        half_im_2 <= sum_im_1[WIDTH:1];
    end

    // Complex product
    logic signed [TOTAL-1:0] re_cos;
    logic signed [TOTAL-1:0] re_sin;
    logic signed [TOTAL-1:0] im_cos;
    logic signed [TOTAL-1:0] im_sin;
    logic signed [TOTAL-1:0] rotated_re_3;
    logic signed [TOTAL-1:0] rotated_im_3;
    logic signed [WIDTH-1:0] half_re_3;
    logic signed [WIDTH-1:0] half_im_3;

    assign re_cos = TOTAL'(re_cos_low) + (TOTAL'(re_cos_high) <<< 7);
    assign re_sin = TOTAL'(re_sin_low) + (TOTAL'(re_sin_high) <<< 7);
    assign im_cos = TOTAL'(im_cos_low) + (TOTAL'(im_cos_high) <<< 7);
    assign im_sin = TOTAL'(im_sin_low) + (TOTAL'(im_sin_high) <<< 7);

    always_ff @(posedge clk) begin
        rotated_re_3 <= re_cos + im_sin;
        rotated_im_3 <= im_cos - re_sin;
        half_re_3 <= half_re_2;
        half_im_3 <= half_im_2;
    end

    // Scale and saturate
    always_ff @(posedge clk) begin
        product_re <= saturate(SHIFTED'(rotated_re_3 >>> 14));
        product_im <= saturate(SHIFTED'(rotated_im_3 >>> 14));
        sum_re <= half_re_3;
        sum_im <= half_im_3;
    end

endmodule
