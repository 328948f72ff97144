// Reset synchronizers of clk_sys and of the sample side
module str_reset_control (
    input  logic clk_dsp,
    input  logic clk_sys_tree,
    input  logic scan_mode,
    input  logic rst_sys_n,
    input  logic rst_dsp_n,
    input  logic hold_sample_side,
    output logic sys_rst_n,
    output logic sample_rst_n,
    output logic dsp_running
);

    logic sample_reset_request_n;
    logic dsp_running_sync;

    reset_sync u_sys_reset (
        .clk         (clk_sys_tree),
        .reset_n     (rst_sys_n),
        .test_mode   (scan_mode),
        .reset_n_out (sys_rst_n)
    );

    // Sample side: either port, or mode control's hold while the clock may change.
    // The hold is a clk_sys register on a chain, so test mode leaves it out.
    assign sample_reset_request_n = rst_sys_n && rst_dsp_n && (scan_mode || !hold_sample_side);

    reset_sync u_sample_reset (
        .clk         (clk_dsp),
        .reset_n     (sample_reset_request_n),
        .test_mode   (scan_mode),
        .reset_n_out (sample_rst_n)
    );

    // rst_dsp_n as a clk_sys level, so the read side is cleared on clk_sys edges only
    sync_2ff u_dsp_running (
        .clk   (clk_sys_tree),
        .rst_n (sys_rst_n),
        .d     (rst_dsp_n),
        .q     (dsp_running_sync)
    );

    assign dsp_running = scan_mode ? rst_dsp_n : dsp_running_sync;

endmodule
