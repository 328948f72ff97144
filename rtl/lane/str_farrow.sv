// Cubic Lagrange interpolator in Farrow form, I and Q side by side.
// Each Horner step multiplies by mu in one stage and adds in the next, so
// the output is six times the interpolated sample seven cycles on.
module str_farrow (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   tap_valid,
    input  logic [3:0][5:0]        tap_i,
    input  logic [3:0][5:0]        tap_q,
    input  logic [7:0]             mu,
    output logic                   sample_valid,
    output logic signed [9:0]      sample_i,
    output logic signed [9:0]      sample_q
);

    // Packed arrays of a signed type keep each component signed, and they keep
    // their register names through synthesis, which unpacked arrays did not.
    typedef logic signed [9:0] term_t;
    typedef logic signed [17:0] product_t;

    logic [6:0]               valid;
    logic [1:0][3:0][5:0]     taps;
    logic [4:0][7:0]          mu_delay;
    term_t [1:0]              a;
    term_t [1:0]              b;
    term_t [1:0]              c;
    term_t [1:0]              e;
    term_t [1:0]              c3;
    term_t [1:0]              c2;
    term_t [1:0]              c1;
    term_t [1:0]              c0;
    product_t [1:0]           product3;
    term_t [1:0]              v2;
    product_t [1:0]           product2;
    term_t [1:0]              v1;
    product_t [1:0]           product1;
    term_t [1:0]              y;
    term_t [1:0]              c2_delay;
    term_t [2:0][1:0]         c1_delay;
    term_t [4:0][1:0]         c0_delay;

    assign taps[0] = tap_i;
    assign taps[1] = tap_q;

    always_comb begin
        for (int n = 0; n < 2; n++) begin
            a[n] = 10'(signed'(taps[n][0]));
            b[n] = 10'(signed'(taps[n][1]));
            c[n] = 10'(signed'(taps[n][2]));
            e[n] = 10'(signed'(taps[n][3]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
        end else begin
            valid <= {valid[5:0], tap_valid};
        end
    end

    always_ff @(posedge clk) begin
        mu_delay <= {mu_delay[3:0], mu};
    end

    // coefficients
    always_ff @(posedge clk) begin
        for (int n = 0; n < 2; n++) begin
            c3[n] <= 10'sd3 * (b[n] - c[n]) + e[n] - a[n];
            c2[n] <= 10'sd3 * (a[n] + c[n]) - 10'sd6 * b[n];
            c1[n] <= 10'sd6 * c[n] - 10'sd2 * a[n] - 10'sd3 * b[n] - e[n];
            c0[n] <= 10'sd6 * b[n];
        end
    end

    // Horner steps
    always_ff @(posedge clk) begin
        for (int n = 0; n < 2; n++) begin
            product3[n] <= 18'(c3[n]) * 18'(signed'({1'b0, mu_delay[0]}));
            v2[n] <= 10'(product3[n] >>> 8) + c2_delay[n];
            product2[n] <= 18'(v2[n]) * 18'(signed'({1'b0, mu_delay[2]}));
            v1[n] <= 10'(product2[n] >>> 8) + c1_delay[2][n];
            product1[n] <= 18'(v1[n]) * 18'(signed'({1'b0, mu_delay[4]}));
            y[n] <= 10'(product1[n] >>> 8) + c0_delay[4][n];
        end
    end

    // coefficient delays
    always_ff @(posedge clk) begin
        for (int n = 0; n < 2; n++) begin
            c2_delay[n] <= c2[n];
            c1_delay[0][n] <= c1[n];
            c0_delay[0][n] <= c0[n];
            for (int s = 1; s < 3; s++) begin
                c1_delay[s][n] <= c1_delay[s - 1][n];
            end
            for (int s = 1; s < 5; s++) begin
                c0_delay[s][n] <= c0_delay[s - 1][n];
            end
        end
    end

    assign sample_valid = valid[6];
    assign sample_i = y[0];
    assign sample_q = y[1];

endmodule
