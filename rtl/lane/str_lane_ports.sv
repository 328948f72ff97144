// Lane boundary registers
module str_lane_ports (
    input  logic        clk,
    input  logic        rst_n,

    // pins
    input  logic [1:0]  smp_valid,
    input  logic [11:0] smp_iq,
    input  logic        cfg_valid,
    input  logic        cfg_slot,
    input  logic [53:0] cfg_data,
    input  logic        rpt_ready,
    output logic        rpt_valid,
    output logic [31:0] rpt_data,
    output logic [1:0]  stat_active,

    // core side
    output logic [1:0]  sample_valid,
    output logic [11:0] sample_iq,
    output logic        command_valid,
    output logic        command_slot,
    output logic [53:0] command_data,
    output logic        report_ready,
    input  logic        report_valid,
    input  logic [31:0] report_word,
    input  logic [1:0]  slot_active
);

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 2'b00;
            command_valid <= 1'b0;
            report_ready <= 1'b0;
            rpt_valid <= 1'b0;
            rpt_data <= 32'd0;
            stat_active <= 2'b00;
        end else begin
            sample_valid <= smp_valid;
            command_valid <= cfg_valid;
            report_ready <= rpt_ready;
            rpt_valid <= report_valid;
            stat_active <= slot_active;
            if (report_valid) begin
                rpt_data <= report_word;
            end
        end
    end

    // data, read only under its strobe
    always_ff @(posedge clk) begin
        sample_iq <= smp_iq;
        command_slot <= cfg_slot;
        command_data <= cfg_data;
    end

endmodule
