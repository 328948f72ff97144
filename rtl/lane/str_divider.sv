// Restoring divider for the timing discriminator.
// Each quotient bit takes two cycles, the low half of the trial subtraction
// in the first and the high half with its borrow in the second, so neither
// carry chain is longer than half the remainder.
module str_divider #(
    parameter int WIDTH = 31
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [WIDTH-1:0] dividend,
    input  logic [WIDTH-1:0] divisor,
    output logic [10:0]      quotient,
    output logic             done
);

    localparam int LOW = (WIDTH + 1) / 2;

    logic [WIDTH:0]   remainder;
    logic [WIDTH:0]   divisor_wide;
    logic [LOW:0]     low_difference;
    logic [LOW-1:0]   low_part;
    logic             borrow;
    logic [WIDTH:LOW] high_difference;
    logic [WIDTH:0]   difference;
    logic [3:0]       bits_left;
    logic             running;
    logic             second_half;
    logic             fits;

    assign divisor_wide = {1'b0, divisor};
    assign low_difference = {1'b0, remainder[LOW-1:0]} - {1'b0, divisor_wide[LOW-1:0]};
    assign high_difference = remainder[WIDTH:LOW] - divisor_wide[WIDTH:LOW] - {{(WIDTH-LOW){1'b0}}, borrow};
    assign difference = {high_difference, low_part};
    assign fits = !difference[WIDTH];

    // the dividend never exceeds the divisor, so the first bit is the integer part
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            second_half <= 1'b0;
            done <= 1'b0;
            bits_left <= 4'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                second_half <= 1'b0;
                bits_left <= 4'd10;
            end else if (running) begin
                second_half <= !second_half;
                if (second_half) begin
                    bits_left <= bits_left - 4'd1;
                    if (bits_left == 4'd0) begin
                        running <= 1'b0;
                        done <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= {1'b0, dividend};
        end else if (running && !second_half) begin
            low_part <= low_difference[LOW-1:0];
            borrow <= low_difference[LOW];
        end else if (running) begin
            quotient <= {quotient[9:0], fits};
            if (fits) begin
                remainder <= {difference[WIDTH-1:0], 1'b0};
            end else begin
                remainder <= {remainder[WIDTH-1:0], 1'b0};
            end
        end
    end

endmodule
