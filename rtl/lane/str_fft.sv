// FFT engine of the lane. A pass loads 2^SF points into bank A, two to a
// word, and then runs SF radix-2 stages that ping-pong between banks A and B
// at one butterfly per cycle, draining the pipeline between stages because
// each stage reads the bank that the one before has just written. The last
// stage writes nothing and feeds the two energy units and the peak search.
module str_fft (
    input  logic                                      clk,
    input  logic                                      rst_n,
    input  logic                                      scan_en,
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

    localparam int WIDTH = str_lane_pkg::FFT_WIDTH;
    localparam int POINT = 2 * WIDTH;
    localparam int WORD = 4 * WIDTH;

    // A stage pairs bit c of the position, so for c >= 1 it reads words w and
    // w + 2^(c-1) back to back. The pair counter's low bit goes to word bit
    // c-1 and the bits below move up by one.
    function automatic logic [8:0] word_address(input logic [8:0] count, input logic [8:0] low_mask, input logic [8:0] pair_select);
        return ({1'b0, count[8:1]} & low_mask) | ({9{count[0]}} & pair_select) | (count & ~(low_mask | pair_select));
    endfunction

    // Clock gate
    // The gate stays open while rst_n is low, so that every register behind
    // it sees clock edges in reset and leaves it in the same state however
    // the reset began.
    logic engine_clk;
    logic gate_enable;

    assign gate_enable = pass_start | pass_busy | ~rst_n;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Pass handshake, on the free-running clock
    logic peak_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_busy <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            pass_done <= peak_done;
            if (pass_start) begin
                pass_busy <= 1'b1;
            end else if (peak_done) begin
                pass_busy <= 1'b0;
            end
        end
    end

    // Pass settings
    logic [1:0] sf_code;
    logic       find_peak;
    logic [9:0] reference_bin;
    logic [8:0] last_word;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            sf_code <= '0;
            find_peak <= 1'b0;
            reference_bin <= '0;
            last_word <= '0;
        end else if (pass_start) begin
            sf_code <= pass_sf;
            find_peak <= pass_find_peak;
            reference_bin <= ref_bin;
            last_word <= 9'h1ff >> (2'd3 - pass_sf);
        end
    end

    // Load
    logic             loading;
    logic [9:0]       load_count;
    logic [POINT-1:0] even_point;
    logic             load_write;
    logic             load_done;

    assign load_write = loading & point_valid & load_count[0];
    assign load_done = load_write & (load_count[9:1] == last_word);

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            loading <= 1'b0;
            load_count <= '0;
        end else if (pass_start) begin
            loading <= 1'b1;
            load_count <= '0;
        end else if (loading & point_valid) begin
            load_count <= load_count + 10'd1;
            if (load_done) begin
                loading <= 1'b0;
            end
        end
    end

    always_ff @(posedge engine_clk) begin
        if (loading & point_valid & ~load_count[0]) begin
            even_point <= {point_re, point_im};
        end
    end

    // Stage settings. For pair bit c, pair_select marks word bit c-1 and
    // moves down a bit per stage. low_mask (the word bits below it) and the
    // twiddle step (its mirror image, doubling per stage) are decoded from
    // it. Kept as registers they were copies of pair_select, which synthesis
    // merged into flops that sign-off's rtl check could not pair.
    logic [8:0] low_mask;
    logic [8:0] pair_select;
    logic [8:0] twiddle_step;
    logic       read_from_b;
    logic       last_stage;
    logic       stage_done;
    logic       stage_start;

    assign stage_start = load_done | stage_done;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_select <= '0;
            read_from_b <= 1'b0;
            last_stage <= 1'b0;
        end else if (pass_start) begin
            pair_select <= 9'h100 >> (2'd3 - pass_sf);
            read_from_b <= 1'b0;
            last_stage <= 1'b0;
        end else if (stage_done) begin
            pair_select <= pair_select >> 1;
            read_from_b <= ~read_from_b;
            last_stage <= pair_select[0];
        end
    end

    // Zero in the last stage, where pair_select is zero
    assign low_mask = pair_select - {8'd0, |pair_select};

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            twiddle_step[i] = pair_select[8 - i];
        end
    end

    // Read sequence
    logic       reading;
    logic [8:0] read_count;
    logic [8:0] read_address;

    assign read_address = word_address(read_count, low_mask, pair_select);

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= '0;
        end else if (stage_start) begin
            reading <= 1'b1;
            read_count <= '0;
        end else if (reading) begin
            read_count <= read_count + 9'd1;
            if (read_count == last_word) begin
                reading <= 1'b0;
            end
        end
    end

    // Read tags, reaching the capture registers together with their data
    logic issue_valid;
    logic issue_second;
    logic macro_valid;
    logic macro_second;
    logic capture_valid;
    logic capture_second;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_second <= 1'b0;
            macro_valid <= 1'b0;
            macro_second <= 1'b0;
            capture_valid <= 1'b0;
            capture_second <= 1'b0;
        end else begin
            issue_valid <= reading;
            issue_second <= read_count[0];
            macro_valid <= issue_valid;
            macro_second <= issue_second;
            capture_valid <= macro_valid;
            capture_second <= macro_second;
        end
    end

    // Write sequence, in the same word order as the reads
    logic             write_now;
    logic [8:0]       write_count;
    logic [8:0]       write_address;
    logic [WORD-1:0]  write_word;

    assign write_address = word_address(write_count, low_mask, pair_select);
    assign stage_done = write_now & (write_count == last_word);

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= '0;
        end else if (stage_start) begin
            write_count <= '0;
        end else if (write_now) begin
            write_count <= write_count + 9'd1;
        end
    end

    // Bank ports, every macro input straight from a register
    logic read_a;
    logic read_b;
    logic write_a;
    logic write_b;

    assign read_a = reading & ~read_from_b;
    assign read_b = reading & read_from_b;
    assign write_a = write_now & read_from_b;
    assign write_b = write_now & ~read_from_b;

    logic            bank_a_enable;
    logic            bank_a_write;
    logic [8:0]      bank_a_address;
    logic [WORD-1:0] bank_a_data;
    logic [63:0]     bank_a_read_data;
    logic            bank_b_enable;
    logic            bank_b_write;
    logic [8:0]      bank_b_address;
    logic [WORD-1:0] bank_b_data;
    logic [63:0]     bank_b_read_data;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_enable <= 1'b0;
            bank_a_write <= 1'b0;
            bank_b_enable <= 1'b0;
            bank_b_write <= 1'b0;
        end else begin
            bank_a_enable <= load_write | read_a | write_a;
            bank_a_write <= load_write | write_a;
            bank_b_enable <= read_b | write_b;
            bank_b_write <= write_b;
        end
    end

    always_ff @(posedge engine_clk) begin
        if (load_write) begin
            bank_a_address <= load_count[9:1];
            bank_a_data <= {point_re, point_im, even_point};
        end else if (write_a) begin
            bank_a_address <= write_address;
            bank_a_data <= write_word;
        end else if (read_a) begin
            bank_a_address <= read_address;
        end
    end

    always_ff @(posedge engine_clk) begin
        if (write_b) begin
            bank_b_address <= write_address;
            bank_b_data <= write_word;
        end else if (read_b) begin
            bank_b_address <= read_address;
        end
    end

    sram_sp_512x64 u_bank_a (
        .clk        (engine_clk),
        .enable     (bank_a_enable),
        .write      (bank_a_write),
        .address    (bank_a_address),
        .write_data (64'(bank_a_data)),
        .read_data  (bank_a_read_data)
    );

    sram_sp_512x64 u_bank_b (
        .clk        (engine_clk),
        .enable     (bank_b_enable),
        .write      (bank_b_write),
        .address    (bank_b_address),
        .write_data (64'(bank_b_data)),
        .read_data  (bank_b_read_data)
    );

    // Read data is captured beside each macro every cycle, with nothing in front of the register.
    logic [WORD-1:0] capture_a;
    logic [WORD-1:0] capture_b;
    logic [WORD-1:0] read_word;

    always_ff @(posedge engine_clk) begin
        capture_a <= bank_a_read_data[WORD-1:0];
        capture_b <= bank_b_read_data[WORD-1:0];
    end

    assign read_word = read_from_b ? capture_b : capture_a;

    // Butterfly operands: the word itself in the last stage, else even
    // points of the two words first and their odd points a cycle later
    logic [WORD-1:0]  held_word;
    logic [POINT-1:0] pending_odd;
    logic             pending_valid;
    logic [POINT-1:0] operand_a;
    logic [POINT-1:0] operand_b;
    logic             operand_valid;
    logic             operand_odd;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            operand_valid <= 1'b0;
            operand_odd <= 1'b0;
        end else begin
            pending_valid <= capture_valid & capture_second & ~last_stage;
            operand_valid <= (capture_valid & (capture_second | last_stage)) | pending_valid;
            operand_odd <= pending_valid;
        end
    end

    always_ff @(posedge engine_clk) begin
        if (capture_valid & last_stage) begin
            operand_a <= read_word[POINT-1:0];
            operand_b <= read_word[WORD-1:POINT];
        end else if (capture_valid & capture_second) begin
            operand_a <= held_word[POINT-1:0];
            operand_b <= read_word[POINT-1:0];
            pending_odd <= read_word[WORD-1:POINT];
        end else if (pending_valid) begin
            operand_a <= held_word[WORD-1:POINT];
            operand_b <= pending_odd;
        end
        if (capture_valid & ~capture_second & ~last_stage) begin
            held_word <= read_word;
        end
    end

    // Twiddles, table index k * 2^(9-c) mod 512 for butterfly k of a stage
    logic [8:0]         twiddle_index;
    logic signed [13:0] twiddle_cos;
    logic signed [13:0] twiddle_sin;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_index <= '0;
        end else if (stage_start) begin
            twiddle_index <= '0;
        end else if (operand_valid) begin
            twiddle_index <= twiddle_index + twiddle_step;
        end
    end

    str_twiddle_rom u_twiddle_rom (
        .clk       (engine_clk),
        .index     ({1'b0, twiddle_index}),
        .cos_value (twiddle_cos),
        .sin_value (twiddle_sin)
    );

    // Butterfly
    logic signed [WIDTH-1:0] sum_re;
    logic signed [WIDTH-1:0] sum_im;
    logic signed [WIDTH-1:0] product_re;
    logic signed [WIDTH-1:0] product_im;
    logic [3:0]              butterfly_valid;
    logic [3:0]              butterfly_odd;
    logic                    result_valid;
    logic                    result_odd;

    str_fft_butterfly u_butterfly (
        .clk         (engine_clk),
        .a_re        (operand_a[POINT-1:WIDTH]),
        .a_im        (operand_a[WIDTH-1:0]),
        .b_re        (operand_b[POINT-1:WIDTH]),
        .b_im        (operand_b[WIDTH-1:0]),
        .twiddle_cos (twiddle_cos),
        .twiddle_sin (twiddle_sin),
        .sum_re      (sum_re),
        .sum_im      (sum_im),
        .product_re  (product_re),
        .product_im  (product_im)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_valid <= '0;
            butterfly_odd <= '0;
        end else begin
            butterfly_valid <= {butterfly_valid[2:0], operand_valid};
            butterfly_odd <= {butterfly_odd[2:0], operand_odd};
        end
    end

    assign result_valid = butterfly_valid[3];
    assign result_odd = butterfly_odd[3];

    // Write words: sums go back to word w and products to word w + 2^(c-1)
    logic [POINT-1:0] held_sum;
    logic [POINT-1:0] held_product;
    logic [POINT-1:0] pending_product;
    logic             write_pending;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= result_valid & result_odd;
        end
    end

    always_ff @(posedge engine_clk) begin
        if (result_valid & ~result_odd & ~last_stage) begin
            held_sum <= {sum_re, sum_im};
            held_product <= {product_re, product_im};
        end
        if (result_valid & result_odd) begin
            pending_product <= {product_re, product_im};
        end
    end

    assign write_now = (result_valid & result_odd) | write_pending;
    assign write_word = write_pending ? {pending_product, held_product} : {sum_re, sum_im, held_sum};

    // Energies and peak search on the last stage
    logic [1:0]              energy_valid;
    logic signed [WIDTH-1:0] square_sum_re;
    logic signed [WIDTH-1:0] square_sum_im;
    logic signed [WIDTH-1:0] square_product_re;
    logic signed [WIDTH-1:0] square_product_im;
    logic [POINT-1:0]        energy_even;
    logic [POINT-1:0]        energy_odd;
    logic                    peak_clear;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_valid <= '0;
        end else begin
            energy_valid <= {energy_valid[0], result_valid & last_stage};
        end
    end

    // The squarers see zeros before the last stage, so they do not toggle with every butterfly.
    assign square_sum_re = last_stage ? sum_re : '0;
    assign square_sum_im = last_stage ? sum_im : '0;
    assign square_product_re = last_stage ? product_re : '0;
    assign square_product_im = last_stage ? product_im : '0;

    str_fft_energy u_energy_even (
        .clk    (engine_clk),
        .re     (square_sum_re),
        .im     (square_sum_im),
        .energy (energy_even)
    );

    str_fft_energy u_energy_odd (
        .clk    (engine_clk),
        .re     (square_product_re),
        .im     (square_product_im),
        .energy (energy_odd)
    );

    assign peak_clear = stage_done & pair_select[0];

    str_fft_peak u_peak (
        .clk           (engine_clk),
        .rst_n         (rst_n),
        .clear         (peak_clear),
        .find_peak     (find_peak),
        .reference_bin (reference_bin),
        .sf_code       (sf_code),
        .last_word     (last_word),
        .valid         (energy_valid[1]),
        .energy_even   (energy_even),
        .energy_odd    (energy_odd),
        .best_bin      (result_bin),
        .best_energy   (result_energy),
        .done          (peak_done)
    );

endmodule
