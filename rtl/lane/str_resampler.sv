// Resampler phase accumulator and tap buffer.
// A pass starts at the slot's window position, offset by half a sample for
// the early and late passes, and adds the rate ratio once per output point.
// The accumulator's carry moves the tap window one to three samples over a
// four-word ring buffer that ring reads refill, and a point waits while the
// buffer lacks the two words under the window.
module str_resampler (
    input  logic                 clk,
    input  logic                 rst_n,

    // pass
    input  logic                 start,
    input  logic [1:0]           pass,
    input  logic                 slot,
    input  logic [11:0]          window_start,
    input  logic [19:0]          frac,
    input  logic [21:0]          rate,
    input  logic [1:0]           sf,

    // ring reads
    output logic [1:0]           read_request,
    output logic [8:0]           read_address,
    input  logic [1:0]           read_valid,
    input  logic [1:0][59:0]     read_word,

    // taps, x[r-1] in tap 0
    output logic                 tap_valid,
    output logic [3:0][5:0]      tap_i,
    output logic [3:0][5:0]      tap_q,
    output logic [7:0]           mu
);

    localparam logic [1:0] PASS_EARLY = 2'd1;
    localparam logic [1:0] PASS_LATE = 2'd2;

    logic signed [21:0]   pass_offset;
    logic signed [21:0]   first_position;
    logic signed [1:0]    first_integer;
    logic signed [12:0]   first_sample;
    logic [1:0]           setup;
    logic [11:0]          tap_index;
    logic [8:0]           tap_word;
    logic [23:0]          tap_product;
    logic                 running;
    logic [10:0]          points_left;
    logic [19:0]          phase;
    logic                 carry;
    logic [2:0]           offset;
    logic [3:0][59:0]     buffer;
    logic [1:0]           head;
    logic [1:0]           tail;
    logic [2:0]           count;
    logic [1:0]           in_flight;
    logic                 read_last;
    logic                 issue;
    logic                 arrive;
    logic [59:0]          arrive_word;
    logic                 emit;
    logic [20:0]          phase_sum;
    logic [21:0]          phase_twice;
    logic                 carry_next;
    logic [2:0]           advance;
    logic [2:0]           offset_sum;
    logic                 shift;
    logic [1:0]           head_next;
    logic [119:0]         window;
    logic [47:0]          window_taps;

    // first tap of the pass
    always_comb begin
        case (pass)
            PASS_EARLY: pass_offset = -22'sd524288;
            PASS_LATE: pass_offset = 22'sd524288;
            default: pass_offset = 22'sd0;
        endcase
    end

    assign first_position = signed'({2'b00, frac}) + pass_offset;
    assign first_integer = first_position[21:20];
    assign first_sample = signed'({1'b0, window_start}) + 13'(first_integer) - 13'sd1;
    assign tap_product = {12'd0, tap_index} * 24'd3277;

    // setup: position, then the word and place of the first tap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup <= 2'd0;
        end else begin
            setup <= {setup[0], start};
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            if (first_sample < 13'sd0) begin
                tap_index <= 12'(first_sample + 13'sd2560);
            end else begin
                tap_index <= first_sample[11:0];
            end
        end
    end

    // tap_index * 3277 / 16384 equals tap_index / 5 below 2560
    always_ff @(posedge clk) begin
        if (setup[0]) begin
            tap_word <= tap_product[22:14];
        end
    end

    // Phase accumulator. The carry of the next addition is kept in a register,
    // so the one-cycle loop from the carry through the tap window stays short.
    assign phase_sum = {1'b0, phase} + {1'b0, rate[19:0]};
    assign phase_twice = {2'b00, phase} + {1'b0, rate[19:0], 1'b0};
    assign carry_next = phase_twice[21] || (phase_twice[20] && !carry);

    always_ff @(posedge clk) begin
        if (start) begin
            phase <= first_position[19:0];
        end else if (setup[0]) begin
            carry <= phase_sum[20];
        end else if (emit) begin
            phase <= phase_sum[19:0];
            carry <= carry_next;
        end
    end

    // tap window, the one single-cycle loop
    assign emit = running && count >= 3'd2;
    assign advance = {1'b0, rate[21:20]} + {2'b00, carry};
    assign offset_sum = offset + advance;
    assign shift = offset_sum >= 3'd5;
    assign head_next = head + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            points_left <= 11'd0;
            offset <= 3'd0;
            head <= 2'd0;
        end else if (setup[1]) begin
            running <= 1'b1;
            points_left <= 11'd1 << (4'd7 + {2'b00, sf});
            offset <= 3'(tap_index - {tap_word, 2'b00} - {3'd0, tap_word});
            head <= 2'd0;
        end else if (emit) begin
            points_left <= points_left - 11'd1;
            if (points_left == 11'd1) begin
                running <= 1'b0;
            end
            if (shift) begin
                offset <= offset_sum - 3'd5;
                head <= head_next;
            end else begin
                offset <= offset_sum;
            end
        end
    end

    // ring reads, never in consecutive cycles
    assign issue = running && !read_last && ({1'b0, count} + {2'b00, in_flight}) < 4'd4;
    assign read_request = {issue && slot, issue && !slot};
    assign arrive = slot ? read_valid[1] : read_valid[0];
    assign arrive_word = slot ? read_word[1] : read_word[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 1'b0;
            in_flight <= 2'd0;
            count <= 3'd0;
            tail <= 2'd0;
        end else if (setup[1]) begin
            read_last <= 1'b0;
            in_flight <= 2'd0;
            count <= 3'd0;
            tail <= 2'd0;
        end else begin
            read_last <= issue;
            in_flight <= in_flight + {1'b0, issue} - {1'b0, arrive};
            count <= count + {2'b00, arrive} - {2'b00, emit && shift};
            if (arrive) begin
                tail <= tail + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (setup[1]) begin
            read_address <= tap_word;
        end else if (issue) begin
            read_address <= read_address + 9'd1;
        end
    end

    // buffer, filled in ring order
    always_ff @(posedge clk) begin
        if (arrive) begin
            buffer[tail] <= arrive_word;
        end
    end

    // taps
    assign window = {buffer[head_next], buffer[head]};
    // Explicit slices: Yosys reads the indexed part-select window[12*offset +: 48]
    // as zero in its top bits, so the netlist would differ from simulation.
    always_comb begin
        case (offset)
            3'd0: window_taps = window[47:0];
            3'd1: window_taps = window[59:12];
            3'd2: window_taps = window[71:24];
            3'd3: window_taps = window[83:36];
            default: window_taps = window[95:48];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= emit;
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            tap_i[j] <= window_taps[12*j+6 +: 6];
            tap_q[j] <= window_taps[12*j +: 6];
        end
        mu <= phase[19:12];
    end

endmodule
