// Ventotene-STR top: sample input, steering, report path, clock switch and resets around four lanes
module str_top (
    input  logic        clk_w,
    input  logic        clk_n,
    input  logic        clk_sys,
    input  logic        scan_clk,
    input  logic        rst_sys_n,
    input  logic        rst_dsp_n,
    input  logic        smp_valid,
    input  logic [31:0] smp_data,
    output logic        rpt_valid,
    output logic [63:0] rpt_data,
    input  logic        rpt_ready,
    input  logic        sys_narrow,
    output logic        sys_narrow_ack,
    input  logic        sys_smp_narrow,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [17:0] scan_in,
    output logic [17:0] scan_out
);

    logic             clk_dsp;
    logic             clk_sys_tree;
    logic             enable_wide;
    logic             enable_narrow;
    logic             select_narrow;
    logic             sys_rst_n;
    logic             sample_rst_n;
    logic             dsp_running;
    logic             hold_sample_side;
    logic             change_request;
    logic             input_open;
    logic             input_closed;

    logic             sample_valid;
    logic             config_valid;
    logic [29:0]      beat;
    logic             command_valid;
    logic [1:0]       command_kind;
    logic [2:0]       command_slot;
    logic [4:0]       command_channel;
    logic [53:0]      command_data;
    logic             event_valid;
    logic [2:0]       event_slot;
    logic [1:0]       event_reason;

    logic [7:0]       lane_smp_valid;
    logic [3:0][11:0] lane_smp_iq;
    logic [3:0]       lane_cfg_valid;
    logic [3:0]       lane_cfg_slot;
    logic [3:0][53:0] lane_cfg_data;
    logic [7:0]       lane_stat_active;
    logic [3:0]       lane_rpt_valid;
    logic [3:0][31:0] lane_rpt_data;
    logic [3:0]       lane_rpt_ready;

    logic             word_valid;
    logic             word_last;
    logic [31:0]      word_data;
    logic [7:0]       read_pointer;

    // Clocks and resets
    str_clock_switch u_clock_switch (
        .clk_w         (clk_w),
        .clk_n         (clk_n),
        .clk_sys       (clk_sys),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .rst_sys_n     (rst_sys_n),
        .select_narrow (select_narrow),
        .enable_wide   (enable_wide),
        .enable_narrow (enable_narrow),
        .clk_dsp       (clk_dsp),
        .clk_sys_tree  (clk_sys_tree)
    );

    str_reset_control u_reset_control (
        .clk_dsp          (clk_dsp),
        .clk_sys_tree     (clk_sys_tree),
        .scan_mode        (scan_mode),
        .rst_sys_n        (rst_sys_n),
        .rst_dsp_n        (rst_dsp_n),
        .hold_sample_side (hold_sample_side),
        .sys_rst_n        (sys_rst_n),
        .sample_rst_n     (sample_rst_n),
        .dsp_running      (dsp_running)
    );

    str_mode_control u_mode_control (
        .clk              (clk_sys_tree),
        .rst_n            (sys_rst_n),
        .sys_narrow       (sys_narrow),
        .sys_smp_narrow   (sys_smp_narrow),
        .dsp_running      (dsp_running),
        .sample_ready     (input_closed),
        .enable_wide      (enable_wide),
        .enable_narrow    (enable_narrow),
        .select_narrow    (select_narrow),
        .change_request   (change_request),
        .input_open       (input_open),
        .hold_sample_side (hold_sample_side),
        .sys_narrow_ack   (sys_narrow_ack)
    );

    // Sample side
    str_sample_input u_sample_input (
        .clk          (clk_dsp),
        .rst_n        (sample_rst_n),
        .smp_valid    (smp_valid),
        .smp_data     (smp_data),
        .input_open   (input_open),
        .input_closed (input_closed),
        .sample_valid (sample_valid),
        .config_valid (config_valid),
        .beat         (beat)
    );

    str_config_decoder u_config_decoder (
        .clk             (clk_dsp),
        .rst_n           (sample_rst_n),
        .config_valid    (config_valid),
        .beat            (beat),
        .command_valid   (command_valid),
        .command_kind    (command_kind),
        .command_slot    (command_slot),
        .command_channel (command_channel),
        .command_data    (command_data)
    );

    str_slot_table u_slot_table (
        .clk             (clk_dsp),
        .rst_n           (sample_rst_n),
        .scan_en         (scan_en),
        .sample_valid    (sample_valid),
        .sample_channel  (beat[28:24]),
        .sample_iq       (beat[11:0]),
        .command_valid   (command_valid),
        .command_kind    (command_kind),
        .command_slot    (command_slot),
        .command_channel (command_channel),
        .command_data    (command_data),
        .stat_active     (lane_stat_active),
        .change_request  (change_request),
        .lane_smp_valid  (lane_smp_valid),
        .lane_smp_iq     (lane_smp_iq),
        .lane_cfg_valid  (lane_cfg_valid),
        .lane_cfg_slot   (lane_cfg_slot),
        .lane_cfg_data   (lane_cfg_data),
        .event_valid     (event_valid),
        .event_slot      (event_slot),
        .event_reason    (event_reason),
        .input_closed    (input_closed)
    );

    // Lanes
    str_lane u_lane0 (
        .clk_dsp     (clk_dsp),
        .rst_n       (sample_rst_n),
        .smp_valid   (lane_smp_valid[1:0]),
        .smp_iq      (lane_smp_iq[0]),
        .cfg_valid   (lane_cfg_valid[0]),
        .cfg_slot    (lane_cfg_slot[0]),
        .cfg_data    (lane_cfg_data[0]),
        .rpt_valid   (lane_rpt_valid[0]),
        .rpt_data    (lane_rpt_data[0]),
        .rpt_ready   (lane_rpt_ready[0]),
        .stat_active (lane_stat_active[1:0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    str_lane u_lane1 (
        .clk_dsp     (clk_dsp),
        .rst_n       (sample_rst_n),
        .smp_valid   (lane_smp_valid[3:2]),
        .smp_iq      (lane_smp_iq[1]),
        .cfg_valid   (lane_cfg_valid[1]),
        .cfg_slot    (lane_cfg_slot[1]),
        .cfg_data    (lane_cfg_data[1]),
        .rpt_valid   (lane_rpt_valid[1]),
        .rpt_data    (lane_rpt_data[1]),
        .rpt_ready   (lane_rpt_ready[1]),
        .stat_active (lane_stat_active[3:2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    str_lane u_lane2 (
        .clk_dsp     (clk_dsp),
        .rst_n       (sample_rst_n),
        .smp_valid   (lane_smp_valid[5:4]),
        .smp_iq      (lane_smp_iq[2]),
        .cfg_valid   (lane_cfg_valid[2]),
        .cfg_slot    (lane_cfg_slot[2]),
        .cfg_data    (lane_cfg_data[2]),
        .rpt_valid   (lane_rpt_valid[2]),
        .rpt_data    (lane_rpt_data[2]),
        .rpt_ready   (lane_rpt_ready[2]),
        .stat_active (lane_stat_active[5:4]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    str_lane u_lane3 (
        .clk_dsp     (clk_dsp),
        .rst_n       (sample_rst_n),
        .smp_valid   (lane_smp_valid[7:6]),
        .smp_iq      (lane_smp_iq[3]),
        .cfg_valid   (lane_cfg_valid[3]),
        .cfg_slot    (lane_cfg_slot[3]),
        .cfg_data    (lane_cfg_data[3]),
        .rpt_valid   (lane_rpt_valid[3]),
        .rpt_data    (lane_rpt_data[3]),
        .rpt_ready   (lane_rpt_ready[3]),
        .stat_active (lane_stat_active[7:6]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    // Report path
    str_report_merge u_report_merge (
        .clk            (clk_dsp),
        .rst_n          (sample_rst_n),
        .scan_en        (scan_en),
        .lane_rpt_valid (lane_rpt_valid),
        .lane_rpt_data  (lane_rpt_data),
        .lane_rpt_ready (lane_rpt_ready),
        .event_valid    (event_valid),
        .event_slot     (event_slot),
        .event_reason   (event_reason),
        .read_pointer   (read_pointer),
        .word_valid     (word_valid),
        .word_last      (word_last),
        .word_data      (word_data)
    );

    str_report_fifo u_report_fifo (
        .write_clk    (clk_dsp),
        .write_rst_n  (sample_rst_n),
        .word_valid   (word_valid),
        .word_last    (word_last),
        .word_data    (word_data),
        .read_pointer (read_pointer),
        .read_clk     (clk_sys_tree),
        .read_rst_n   (sys_rst_n),
        .read_run     (dsp_running),
        .scan_en      (scan_en),
        .rpt_valid    (rpt_valid),
        .rpt_data     (rpt_data),
        .rpt_ready    (rpt_ready)
    );

    // The top's own chains are stitched by the flow
    assign scan_out[17:16] = 2'b00;

endmodule
