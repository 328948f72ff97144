// Sample bus capture and beat decode
module str_sample_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [31:0] smp_data,
    input  logic        input_open,
    input  logic        input_closed,
    output logic        sample_valid,
    output logic        config_valid,
    output logic [29:0] beat
);

    logic        capture_valid;
    logic [31:0] capture_data;
    logic        open_seen;
    logic        accept;

    // Capture registers by the pins, nothing in front of them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= smp_valid;
        end
    end

    always_ff @(posedge clk) begin
        capture_data <= smp_data;
    end

    // The open level comes from clk_sys. Its synchronizer restarts with the sample side,
    // which is what ignores the first three beats after a reset.
    sync_2ff u_open (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (input_open),
        .q     (open_seen)
    );

    assign accept = capture_valid && open_seen && !input_closed;

    // Decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            config_valid <= 1'b0;
        end else begin
            sample_valid <= accept && capture_data[31:30] == 2'd0;
            config_valid <= accept && capture_data[31:30] == 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        beat <= capture_data[29:0];
    end

endmodule
