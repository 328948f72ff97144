// Bin energy re^2 + im^2, two register stages. Each component is split as
// x = h * 128 + l, so that x^2 = h^2 * 2^14 + h * l * 2^8 + l^2 and the cross
// term is formed once.
module str_fft_energy
    import str_lane_pkg::*;
(
    input  logic                          clk,
    input  logic signed [FFT_WIDTH-1:0]   re,
    input  logic signed [FFT_WIDTH-1:0]   im,
    output logic        [2*FFT_WIDTH-1:0] energy
);

    localparam int WIDTH = FFT_WIDTH;
    localparam int ENERGY = 2 * WIDTH;

    // Partial squares
    logic signed [WIDTH-8:0]     re_high;
    logic signed [WIDTH-8:0]     im_high;
    logic        [6:0]           re_low;
    logic        [6:0]           im_low;
    logic signed [7:0]           re_low_signed;
    logic signed [7:0]           im_low_signed;
    logic signed [2*WIDTH-15:0]  re_high_square;
    logic signed [2*WIDTH-15:0]  im_high_square;
    logic signed [WIDTH:0]       re_cross;
    logic signed [WIDTH:0]       im_cross;
    logic        [13:0]          re_low_square;
    logic        [13:0]          im_low_square;

    assign re_high = re[WIDTH-1:7];
    assign im_high = im[WIDTH-1:7];
    assign re_low = re[6:0];
    assign im_low = im[6:0];
    assign re_low_signed = {1'b0, re_low};
    assign im_low_signed = {1'b0, im_low};

    always_ff @(posedge clk) begin
        re_high_square <= re_high * re_high;
        im_high_square <= im_high * im_high;
        re_cross <= re_high * re_low_signed;
        im_cross <= im_high * im_low_signed;
        re_low_square <= re_low * re_low;
        im_low_square <= im_low * im_low;
    end

    // Sum, exact in ENERGY bits because the result is never negative
    logic [ENERGY-1:0] high_part;
    logic [ENERGY-1:0] cross_part;
    logic [ENERGY-1:0] low_part;

    assign high_part = (ENERGY'(re_high_square) + ENERGY'(im_high_square)) << 14;
    assign cross_part = (ENERGY'(re_cross) + ENERGY'(im_cross)) << 8;
    assign low_part = ENERGY'(re_low_square) + ENERGY'(im_low_square);

    always_ff @(posedge clk) begin
        energy <= high_part + cross_part + low_part;
    end

endmodule
