// Restoring divider for the timing discriminator, one quotient bit a cycle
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

    logic [WIDTH:0]   remainder;
    logic [WIDTH:0]   difference;
    logic [3:0]       bits_left;
    logic             running;
    logic             fits;

    assign difference = remainder - {1'b0, divisor};
    assign fits = !difference[WIDTH];

    // the dividend never exceeds the divisor, so the first bit is the integer part
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done <= 1'b0;
            bits_left <= 4'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                bits_left <= 4'd10;
            end else if (running) begin
                bits_left <= bits_left - 4'd1;
                if (bits_left == 4'd0) begin
                    running <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= {1'b0, dividend};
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
