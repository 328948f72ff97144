// Glitch-free clk_dsp switch between clk_w and clk_n, with scan_clk test muxes.
// Each source has an enable register in its own domain that may rise only once the other
// source's enable has been seen low through a two-stage synchronizer. The enables drive
// latch clock gates that open only while their source is low, so the ORed output carries
// whole pulses, and a test mux then hands the tree to scan_clk in test mode.
module str_clock_switch (
    input  logic clk_w,
    input  logic clk_n,
    input  logic clk_sys,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic rst_sys_n,
    input  logic select_narrow,
    output logic enable_wide,
    output logic enable_narrow,
    output logic clk_dsp,
    output logic clk_sys_tree
);

    logic clk_w_tree;
    logic clk_n_tree;
    logic rst_w_n;
    logic rst_n_n;
    logic select_narrow_w;
    logic select_narrow_n;
    logic enable_narrow_seen;
    logic enable_wide_seen;
    logic gated_w;
    logic gated_n;
    logic merged;

    // Test muxes for the register clocks
    switch_mux u_mux_w (
        .a0     (clk_w),
        .a1     (scan_clk),
        .select (scan_mode),
        .y      (clk_w_tree)
    );

    switch_mux u_mux_n (
        .a0     (clk_n),
        .a1     (scan_clk),
        .select (scan_mode),
        .y      (clk_n_tree)
    );

    switch_mux u_mux_sys (
        .a0     (clk_sys),
        .a1     (scan_clk),
        .select (scan_mode),
        .y      (clk_sys_tree)
    );

    // Wide source
    reset_sync u_reset_w (
        .clk         (clk_w_tree),
        .reset_n     (rst_sys_n),
        .test_mode   (scan_mode),
        .reset_n_out (rst_w_n)
    );

    sync_2ff u_select_w (
        .clk   (clk_w_tree),
        .rst_n (rst_w_n),
        .d     (select_narrow),
        .q     (select_narrow_w)
    );

    sync_2ff u_other_w (
        .clk   (clk_w_tree),
        .rst_n (rst_w_n),
        .d     (enable_narrow),
        .q     (enable_narrow_seen)
    );

    always_ff @(posedge clk_w_tree or negedge rst_w_n) begin
        if (!rst_w_n) begin
            enable_wide <= 1'b0;
        end else begin
            enable_wide <= !select_narrow_w && !enable_narrow_seen;
        end
    end

    // Narrow source
    reset_sync u_reset_n (
        .clk         (clk_n_tree),
        .reset_n     (rst_sys_n),
        .test_mode   (scan_mode),
        .reset_n_out (rst_n_n)
    );

    sync_2ff u_select_n (
        .clk   (clk_n_tree),
        .rst_n (rst_n_n),
        .d     (select_narrow),
        .q     (select_narrow_n)
    );

    sync_2ff u_other_n (
        .clk   (clk_n_tree),
        .rst_n (rst_n_n),
        .d     (enable_wide),
        .q     (enable_wide_seen)
    );

    always_ff @(posedge clk_n_tree or negedge rst_n_n) begin
        if (!rst_n_n) begin
            enable_narrow <= 1'b0;
        end else begin
            enable_narrow <= select_narrow_n && !enable_wide_seen;
        end
    end

    // Gated sources, OR and test mux, the same cells on both sides
    switch_gate u_gate_w (
        .clk       (clk_w),
        .enable    (enable_wide),
        .gated_clk (gated_w)
    );

    switch_gate u_gate_n (
        .clk       (clk_n),
        .enable    (enable_narrow),
        .gated_clk (gated_n)
    );

    switch_or u_or (
        .a (gated_w),
        .b (gated_n),
        .y (merged)
    );

    switch_mux u_mux_dsp (
        .a0     (merged),
        .a1     (scan_clk),
        .select (scan_mode),
        .y      (clk_dsp)
    );

endmodule
