// Property of the shared engine_unit miter

module check (
    input  logic clk,
    input  logic rst_n,
    output logic bad
);

    logic reset_seen = 1'b0;
    logic trigger;
    logic share_bad;
    logic lemma_bad;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // gold state and the kept registers of the mutant copy
    logic                    loop_start;
    logic [1:0]              prepare;
    logic                    running;
    logic                    divide_done;
    logic [5:0]              stage;
    logic [1:0]              state;
    logic [25:0]             energy_early;
    logic [25:0]             energy_late;
    logic [21:0]             service_rate;
    logic [1:0]              service_sf;
    logic [26:0]             sum_gold;
    logic [26:0]             sum_gate;
    logic [31:0]             advance_gold;
    logic [31:0]             advance_gate;
    logic [32:0]             time_sum_gold;
    logic [32:0]             time_sum_gate;

    miter u_miter (
        .in_clk                          (clk),
        .in_rst_n                        (rst_n),
        .trigger                         (trigger),
        .share_bad                       (share_bad),
        .\gold.u_scheduler.loop_start    (loop_start),
        .\gold.u_loop.prepare            (prepare),
        .\gold.u_loop.u_divider.running  (running),
        .\gold.u_loop.u_divider.done     (divide_done),
        .\gold.u_loop.stage              (stage),
        .\gold.u_scheduler.state         (state),
        .\gold.u_scheduler.energy_early  (energy_early),
        .\gold.u_scheduler.energy_late   (energy_late),
        .\gold.u_scheduler.service_rate  (service_rate),
        .\gold.u_scheduler.service_sf    (service_sf),
        .\gold.u_loop.sum                (sum_gold),
        .\gate.u_loop.sum                (sum_gate),
        .\gold.u_loop.rate_advance       (advance_gold),
        .\gate.u_loop.rate_advance       (advance_gate),
        .\gold.u_loop.time_sum           (time_sum_gold),
        .\gate.u_loop.time_sum           (time_sum_gate)
    );

    // One loop at most is in flight, always while the scheduler waits in
    // UPDATE. The kept registers agree with gold wherever they are read.
    logic [10:0] in_flight;
    logic        busy;

    assign in_flight = {loop_start, prepare, running, divide_done, stage};
    assign busy = |in_flight;

    assign lemma_bad = (busy && state != 2'd3)
        || ((in_flight & (in_flight - 11'd1)) != 11'd0)
        || (prepare[0] && sum_gold != {1'b0, energy_late} + {1'b0, energy_early})
        || ((prepare[1] || running || divide_done) && sum_gate != sum_gold)
        || (stage[1] && advance_gold != {10'd0, service_rate} << (4'd7 + {2'b00, service_sf}))
        || (stage[2] && advance_gate != advance_gold)
        || ((stage[3] || stage[4] || stage[5]) && time_sum_gate != time_sum_gold);

    // Ports are compared from the first reset on, registers always.
    assign bad = share_bad || lemma_bad || (trigger && (reset_seen || !rst_n));

endmodule
