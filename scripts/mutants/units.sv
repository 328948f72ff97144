// Units that the mutant proofs compare at their ports

// The FFT engine in functional mode
module fft_unit (
    input  logic                                      clk,
    input  logic                                      rst_n,
    input  logic                                      pass_start,
    input  logic [1:0]                                pass_sf,
    input  logic                                      pass_find_peak,
    input  logic [9:0]                                ref_bin,
    input  logic                                      point_valid,
    input  logic signed [str_lane_pkg::FFT_WIDTH-1:0] point_re,
    input  logic signed [str_lane_pkg::FFT_WIDTH-1:0] point_im,
    output logic                                      pass_busy,
    output logic                                      pass_done,
    output logic [9:0]                                result_bin,
    output logic [2*str_lane_pkg::FFT_WIDTH-1:0]      result_energy
);

    str_fft u_fft (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .pass_start     (pass_start),
        .pass_sf        (pass_sf),
        .pass_find_peak (pass_find_peak),
        .ref_bin        (ref_bin),
        .point_valid    (point_valid),
        .point_re       (point_re),
        .point_im       (point_im),
        .pass_busy      (pass_busy),
        .pass_done      (pass_done),
        .result_bin     (result_bin),
        .result_energy  (result_energy)
    );

endmodule

// Scheduler and loop filter as str_lane joins them. The slots read the
// loop's new timing only while done is high, so it is shown only then.
module engine_unit
    import str_lane_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [1:0]              request,
    output logic [1:0]              grant,
    input  logic [1:0][11:0]        slot_start,
    input  logic [1:0][19:0]        slot_frac,
    input  logic [1:0][21:0]        slot_rate,
    input  logic [1:0][13:0]        slot_ahead,
    input  logic [1:0][1:0]         slot_sf,
    input  logic [1:0][9:0]         slot_number,
    output logic                    service_slot,
    output logic [11:0]             service_start,
    output logic [19:0]             service_frac,
    output logic [21:0]             service_rate,
    output logic [1:0]              service_sf,
    output logic [9:0]              service_number,
    output logic                    service_overrun,
    output logic                    resample_start,
    output logic [1:0]              resample_pass,
    output logic                    front_enable,
    input  logic                    point_valid,
    output logic                    pass_start,
    output logic                    pass_find_peak,
    output logic [9:0]              peak_bin,
    input  logic                    pass_busy,
    input  logic                    pass_done,
    input  logic [9:0]              result_bin,
    input  logic [2*FFT_WIDTH-1:0]  result_energy,
    output logic [2*FFT_WIDTH-1:0]  energy_peak,
    input  logic                    gains_load,
    input  logic [3:0]              gains_kp,
    input  logic [3:0]              gains_ki,
    output logic                    loop_done,
    output logic [11:0]             loop_error,
    output logic [11:0]             update_start,
    output logic [19:0]             update_frac,
    output logic [21:0]             update_rate,
    output logic [11:0]             update_step
);

    logic                   loop_start;
    logic [2*FFT_WIDTH-1:0] energy_early;
    logic [2*FFT_WIDTH-1:0] energy_late;
    logic [11:0]            new_start;
    logic [19:0]            new_frac;
    logic [21:0]            new_rate;
    logic [11:0]            step;

    str_scheduler u_scheduler (
        .clk             (clk),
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

    str_loop_filter u_loop (
        .clk          (clk),
        .rst_n        (rst_n),
        .gains_load   (gains_load),
        .gains_kp     (gains_kp),
        .gains_ki     (gains_ki),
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

    assign update_start = loop_done ? new_start : '0;
    assign update_frac = loop_done ? new_frac : '0;
    assign update_rate = loop_done ? new_rate : '0;
    assign update_step = loop_done ? step : '0;

endmodule
