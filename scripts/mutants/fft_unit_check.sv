// Property of the shared fft_unit miter

module check (
    input  logic clk,
    input  logic rst_n,
    output logic bad
);

    logic reset_seen = 1'b0;
    logic trigger;
    logic share_bad;
    logic pair_valid_gold;
    logic pair_valid_gate;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    miter u_miter (
        .in_clk                        (clk),
        .in_rst_n                      (rst_n),
        .trigger                       (trigger),
        .share_bad                     (share_bad),
        .\gold.u_fft.u_peak.pair_valid (pair_valid_gold),
        .\gate.u_fft.u_peak.pair_valid (pair_valid_gate)
    );

    // Out of reset the kept pair_valid agrees with gold, because the
    // engine clock runs in reset and loads it from a register held at 0.
    assign bad = share_bad
        || (rst_n && pair_valid_gate != pair_valid_gold)
        || (trigger && (reset_seen || !rst_n));

endmodule
