// Conjugate base chirp, one table step per interpolated point.
// The phase of point k, in 1/2048 cycle, grows by (2k+1) << (10-SF) less
// half a cycle. The table value for a point appears one cycle after the
// point, so the mixer delays the samples by one register.
module str_chirp_gen (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic [1:0]        sf,
    input  logic              advance,
    output logic signed [7:0] cos_value,
    output logic signed [7:0] sin_value
);

    logic [10:0] phase;
    logic [10:0] increment;
    logic [10:0] increment_step;

    assign increment_step = 11'd2 << (2'd3 - sf);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 11'd0;
            increment <= 11'd0;
        end else if (start) begin
            phase <= 11'd0;
            increment <= 11'd1 << (2'd3 - sf);
        end else if (advance) begin
            phase <= phase + increment - 11'd1024;
            increment <= increment + increment_step;
        end
    end

    str_chirp_rom u_rom (
        .clk       (clk),
        .index     (phase[10:2]),
        .cos_value (cos_value),
        .sin_value (sin_value)
    );

endmodule
