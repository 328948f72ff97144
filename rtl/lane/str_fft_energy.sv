// Bin energy re^2 + im^2, two register stages
module str_fft_energy
    import str_lane_pkg::*;
(
    input  logic                          clk,
    input  logic signed [FFT_WIDTH-1:0]   re,
    input  logic signed [FFT_WIDTH-1:0]   im,
    output logic        [2*FFT_WIDTH-1:0] energy
);

    localparam int WIDTH = FFT_WIDTH;
    localparam int LOW = WIDTH + 8;
    localparam int HIGH = 2 * WIDTH - 7;
    localparam int ENERGY = 2 * WIDTH;

    // Partial squares, split at bit 7
    logic signed [7:0]         re_low;
    logic signed [WIDTH-8:0]   re_high;
    logic signed [7:0]         im_low;
    logic signed [WIDTH-8:0]   im_high;
    logic signed [LOW-1:0]     re_by_low;
    logic signed [HIGH-1:0]    re_by_high;
    logic signed [LOW-1:0]     im_by_low;
    logic signed [HIGH-1:0]    im_by_high;

    assign re_low = {1'b0, re[6:0]};
    assign re_high = re[WIDTH-1:7];
    assign im_low = {1'b0, im[6:0]};
    assign im_high = im[WIDTH-1:7];

    always_ff @(posedge clk) begin
        re_by_low <= re * re_low;
        re_by_high <= re * re_high;
        im_by_low <= im * im_low;
        im_by_high <= im * im_high;
    end

    // Sum, exact in ENERGY bits because the result is never negative
    always_ff @(posedge clk) begin
        energy <= ENERGY'(re_by_low) + (ENERGY'(re_by_high) <<< 7) + ENERGY'(im_by_low) + (ENERGY'(im_by_high) <<< 7);
    end

endmodule
