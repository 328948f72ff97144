// Reset synchronizer: asynchronous assertion, release on the second edge
module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset_n_out
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // In test mode the output follows the port, so a shifted 0 never resets the logic behind it
    assign reset_n_out = test_mode ? reset_n : stage[1];

endmodule
