// Lane: two slots with their rings sharing one resampler, FFT and loop.
// Every port but rst_n and scan_en is registered at the boundary. Scan
// chains are stitched by the flow, so scan_out is tied low here.
module str_lane (
    input  logic        clk_dsp,
    input  logic        rst_n,
    input  logic [1:0]  smp_valid,
    input  logic [11:0] smp_iq,
    input  logic        cfg_valid,
    input  logic        cfg_slot,
    input  logic [53:0] cfg_data,
    output logic        rpt_valid,
    output logic [31:0] rpt_data,
    input  logic        rpt_ready,
    output logic [1:0]  stat_active,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int WIDTH = str_lane_pkg::FFT_WIDTH;

    logic [1:0]             sample_valid;
    logic [11:0]            sample_iq;
    logic                   command_valid;
    logic                   command_slot;
    logic [53:0]            command_data;
    logic                   report_ready;
    logic                   report_valid;
    logic [31:0]            report_word;
    logic [1:0]             busy_next;

    logic [1:0]             slot_clock;
    logic [1:0]             slot_command;
    logic [1:0]             slot_enable;
    logic [1:0]             clock_enable;
    logic [1:0]             append;
    logic [1:0]             zero_fill;
    logic [1:0]             restart;
    logic [1:0][11:0]       append_sample;
    logic [1:0][2:0]        fill_level;
    logic [1:0]             holding;
    logic [1:0]             request;
    logic [1:0]             grant;
    logic [1:0]             update;
    logic [1:0][11:0]       slot_start;
    logic [1:0][19:0]       slot_frac;
    logic [1:0][21:0]       slot_rate;
    logic [1:0][13:0]       slot_ahead;
    logic [1:0][1:0]        slot_sf;
    logic [1:0][9:0]        slot_number;
    logic [1:0]             read_request;
    logic [8:0]             read_address;
    logic [1:0]             read_valid;
    logic [1:0][59:0]       read_word;

    logic                   service_slot;
    logic [11:0]            service_start;
    logic [19:0]            service_frac;
    logic [21:0]            service_rate;
    logic [1:0]             service_sf;
    logic [9:0]             service_number;
    logic                   service_overrun;
    logic                   resample_start;
    logic [1:0]             resample_pass;
    logic                   front_enable;
    logic                   front_clock;

    logic                   tap_valid;
    logic [3:0][5:0]        tap_i;
    logic [3:0][5:0]        tap_q;
    logic [7:0]             mu;
    logic                   sample_out_valid;
    logic signed [9:0]      sample_out_i;
    logic signed [9:0]      sample_out_q;
    logic signed [7:0]      cos_value;
    logic signed [7:0]      sin_value;
    logic                   point_valid;
    logic signed [WIDTH-1:0] point_re;
    logic signed [WIDTH-1:0] point_im;

    logic                   pass_start;
    logic                   pass_find_peak;
    logic [9:0]             peak_bin;
    logic                   pass_busy;
    logic                   pass_done;
    logic [9:0]             result_bin;
    logic [2*WIDTH-1:0]     result_energy;
    logic                   loop_start;
    logic [2*WIDTH-1:0]     energy_peak;
    logic [2*WIDTH-1:0]     energy_early;
    logic [2*WIDTH-1:0]     energy_late;
    logic                   loop_done;
    logic [11:0]            loop_error;
    logic [11:0]            new_start;
    logic [19:0]            new_frac;
    logic [21:0]            new_rate;
    logic [11:0]            step;
    logic                   gains_load;

    assign scan_out = 4'd0;

    // boundary
    str_lane_ports u_ports (
        .clk           (clk_dsp),
        .rst_n         (rst_n),
        .smp_valid     (smp_valid),
        .smp_iq        (smp_iq),
        .cfg_valid     (cfg_valid),
        .cfg_slot      (cfg_slot),
        .cfg_data      (cfg_data),
        .rpt_ready     (rpt_ready),
        .rpt_valid     (rpt_valid),
        .rpt_data      (rpt_data),
        .stat_active   (stat_active),
        .sample_valid  (sample_valid),
        .sample_iq     (sample_iq),
        .command_valid (command_valid),
        .command_slot  (command_slot),
        .command_data  (command_data),
        .report_ready  (report_ready),
        .report_valid  (report_valid),
        .report_word   (report_word),
        .slot_active   (busy_next)
    );

    assign slot_command[0] = command_valid && !command_slot;
    assign slot_command[1] = command_valid && command_slot;
    assign gains_load = command_valid && command_data[53:52] == 2'd3;

    // slots
    assign update[0] = loop_done && !service_slot;
    assign update[1] = loop_done && service_slot;

    for (genvar s = 0; s < 2; s++) begin : g_feed
        assign append_sample[s] = zero_fill[s] ? 12'd0 : sample_iq;
        assign slot_enable[s] = clock_enable[s] || holding[s] || !rst_n;
    end

    // a slot's clock stops once it is idle and its last word is in the ring,
    // and runs in reset like every gated clock of the lane
    clock_gate u_gate_slot0 (
        .clk         (clk_dsp),
        .enable      (slot_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock[0])
    );

    clock_gate u_gate_slot1 (
        .clk         (clk_dsp),
        .enable      (slot_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock[1])
    );

    str_slot_state u_slot0 (
        .clk           (slot_clock[0]),
        .rst_n         (rst_n),
        .command_valid (slot_command[0]),
        .command_data  (command_data),
        .sample_valid  (sample_valid[0]),
        .fill_level    (fill_level[0]),
        .append        (append[0]),
        .zero_fill     (zero_fill[0]),
        .restart       (restart[0]),
        .request       (request[0]),
        .grant         (grant[0]),
        .update        (update[0]),
        .update_start  (new_start),
        .update_frac   (new_frac),
        .update_rate   (new_rate),
        .update_step   (step),
        .start         (slot_start[0]),
        .frac          (slot_frac[0]),
        .rate          (slot_rate[0]),
        .ahead         (slot_ahead[0]),
        .sf            (slot_sf[0]),
        .number        (slot_number[0]),
        .busy_next     (busy_next[0]),
        .clock_enable  (clock_enable[0])
    );

    str_slot_state u_slot1 (
        .clk           (slot_clock[1]),
        .rst_n         (rst_n),
        .command_valid (slot_command[1]),
        .command_data  (command_data),
        .sample_valid  (sample_valid[1]),
        .fill_level    (fill_level[1]),
        .append        (append[1]),
        .zero_fill     (zero_fill[1]),
        .restart       (restart[1]),
        .request       (request[1]),
        .grant         (grant[1]),
        .update        (update[1]),
        .update_start  (new_start),
        .update_frac   (new_frac),
        .update_rate   (new_rate),
        .update_step   (step),
        .start         (slot_start[1]),
        .frac          (slot_frac[1]),
        .rate          (slot_rate[1]),
        .ahead         (slot_ahead[1]),
        .sf            (slot_sf[1]),
        .number        (slot_number[1]),
        .busy_next     (busy_next[1]),
        .clock_enable  (clock_enable[1])
    );

    str_window u_window0 (
        .clk           (clk_dsp),
        .slot_clk      (slot_clock[0]),
        .rst_n         (rst_n),
        .restart       (restart[0]),
        .append        (append[0]),
        .append_sample (append_sample[0]),
        .fill_level    (fill_level[0]),
        .holding       (holding[0]),
        .read_request  (read_request[0]),
        .read_address  (read_address),
        .read_valid    (read_valid[0]),
        .read_word     (read_word[0])
    );

    str_window u_window1 (
        .clk           (clk_dsp),
        .slot_clk      (slot_clock[1]),
        .rst_n         (rst_n),
        .restart       (restart[1]),
        .append        (append[1]),
        .append_sample (append_sample[1]),
        .fill_level    (fill_level[1]),
        .holding       (holding[1]),
        .read_request  (read_request[1]),
        .read_address  (read_address),
        .read_valid    (read_valid[1]),
        .read_word     (read_word[1])
    );

    // engine
    str_scheduler u_scheduler (
        .clk             (clk_dsp),
        .rst_n           (rst_n),
        .request         (request),
        .grant           (grant),
        .slot_start      (slot_start),
        .slot_frac       (slot_frac),
        .slot_rate       (slot_rate),
        .slot_ahead      (slot_ahead),
        .slot_sf         (slot_sf),
        .slot_number     (slot_number),
        .service_slot    (service_slot),
        .service_start   (service_start),
        .service_frac    (service_frac),
        .service_rate    (service_rate),
        .service_sf      (service_sf),
        .service_number  (service_number),
        .service_overrun (service_overrun),
        .resample_start  (resample_start),
        .resample_pass   (resample_pass),
        .front_enable    (front_enable),
        .point_valid     (point_valid),
        .pass_start      (pass_start),
        .pass_find_peak  (pass_find_peak),
        .peak_bin        (peak_bin),
        .pass_busy       (pass_busy),
        .pass_done       (pass_done),
        .result_bin      (result_bin),
        .result_energy   (result_energy),
        .loop_start      (loop_start),
        .energy_peak     (energy_peak),
        .energy_early    (energy_early),
        .energy_late     (energy_late),
        .loop_done       (loop_done)
    );

    // front end, clocked only while a pass streams
    clock_gate u_gate_front (
        .clk         (clk_dsp),
        .enable      (front_enable || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (front_clock)
    );

    str_resampler u_resampler (
        .clk          (front_clock),
        .rst_n        (rst_n),
        .start        (resample_start),
        .pass         (resample_pass),
        .slot         (service_slot),
        .window_start (service_start),
        .frac         (service_frac),
        .rate         (service_rate),
        .sf           (service_sf),
        .read_request (read_request),
        .read_address (read_address),
        .read_valid   (read_valid),
        .read_word    (read_word),
        .tap_valid    (tap_valid),
        .tap_i        (tap_i),
        .tap_q        (tap_q),
        .mu           (mu)
    );

    str_farrow u_farrow (
        .clk          (front_clock),
        .rst_n        (rst_n),
        .tap_valid    (tap_valid),
        .tap_i        (tap_i),
        .tap_q        (tap_q),
        .mu           (mu),
        .sample_valid (sample_out_valid),
        .sample_i     (sample_out_i),
        .sample_q     (sample_out_q)
    );

    str_chirp_gen u_chirp (
        .clk       (front_clock),
        .rst_n     (rst_n),
        .start     (resample_start),
        .sf        (service_sf),
        .advance   (sample_out_valid),
        .cos_value (cos_value),
        .sin_value (sin_value)
    );

    str_dechirp u_dechirp (
        .clk          (front_clock),
        .rst_n        (rst_n),
        .sample_valid (sample_out_valid),
        .sample_i     (sample_out_i),
        .sample_q     (sample_out_q),
        .cos_value    (cos_value),
        .sin_value    (sin_value),
        .point_valid  (point_valid),
        .point_re     (point_re),
        .point_im     (point_im)
    );

    str_fft u_fft (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .pass_start     (pass_start),
        .pass_sf        (service_sf),
        .pass_find_peak (pass_find_peak),
        .ref_bin        (peak_bin),
        .point_valid    (point_valid),
        .point_re       (point_re),
        .point_im       (point_im),
        .pass_busy      (pass_busy),
        .pass_done      (pass_done),
        .result_bin     (result_bin),
        .result_energy  (result_energy)
    );

    // loop and report
    str_loop_filter u_loop (
        .clk          (clk_dsp),
        .rst_n        (rst_n),
        .gains_load   (gains_load),
        .gains_kp     (command_data[7:4]),
        .gains_ki     (command_data[3:0]),
        .start        (loop_start),
        .energy_early (energy_early),
        .energy_late  (energy_late),
        .window_start (service_start),
        .frac         (service_frac),
        .rate         (service_rate),
        .sf           (service_sf),
        .done         (loop_done),
        .error        (loop_error),
        .new_start    (new_start),
        .new_frac     (new_frac),
        .new_rate     (new_rate),
        .step         (step)
    );

    str_report_formatter u_report (
        .clk         (clk_dsp),
        .rst_n       (rst_n),
        .enqueue     (loop_done),
        .slot        (service_slot),
        .sf          (service_sf),
        .overrun     (service_overrun),
        .number      (service_number),
        .peak_bin    (peak_bin),
        .error       (loop_error),
        .energy_peak (energy_peak),
        .ready       (report_ready),
        .word_valid  (report_valid),
        .word        (report_word)
    );

endmodule
