// Symbol report queue and word output.
// Each service queues one report of two words while the four-entry queue has
// room, and otherwise drops it and counts the drop into the next report. A
// word is presented only for a cycle in which rpt_ready was sampled high.
module str_report_formatter (
    input  logic                                  clk,
    input  logic                                  rst_n,

    // service result
    input  logic                                  enqueue,
    input  logic                                  slot,
    input  logic [1:0]                            sf,
    input  logic                                  overrun,
    input  logic [9:0]                            number,
    input  logic [9:0]                            peak_bin,
    input  logic [11:0]                           error,
    input  logic [2*str_lane_pkg::FFT_WIDTH-1:0]  energy_peak,

    // port registers
    input  logic                                  ready,
    output logic                                  word_valid,
    output logic [31:0]                           word
);

    localparam int ENERGY_WIDTH = 2 * str_lane_pkg::FFT_WIDTH;

    logic [3:0][63:0] entries;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count;
    logic             second_word;
    logic [3:0]       dropped;
    logic             room;
    logic             send;
    logic             pop;
    logic [31:0]      first_word;
    logic [31:0]      last_word;

    assign room = count != 3'd4;
    assign send = ready && count != 3'd0;
    assign pop = send && second_word;

    // slot bits [29:28] are left for the lane number, which the top adds
    assign first_word = {2'b00, 2'b00, slot, sf, overrun, dropped, number, peak_bin};
    assign last_word = {error, energy_peak[ENERGY_WIDTH-1 -: 20]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            second_word <= 1'b0;
            dropped <= 4'd0;
        end else begin
            if (enqueue && room) begin
                write_pointer <= write_pointer + 2'd1;
                dropped <= 4'd0;
            end else if (enqueue && dropped != 4'd15) begin
                dropped <= dropped + 4'd1;
            end

            if (send) begin
                second_word <= !second_word;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end

            if (enqueue && room && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !(enqueue && room)) begin
                count <= count - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (enqueue && room) begin
            entries[write_pointer] <= {last_word, first_word};
        end
    end

    // word output
    assign word_valid = send;

    always_comb begin
        if (second_word) begin
            word = entries[read_pointer][63:32];
        end else begin
            word = entries[read_pointer][31:0];
        end
    end

endmodule
