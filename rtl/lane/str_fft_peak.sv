// Peak search over the last FFT stage. Each cycle brings the energies of
// one word, positions 2w and 2w + 1, which hold bins bitrev(2w) and
// bitrev(2w + 1). The first stage picks the better of the two and the second
// compares it with the best so far. An on-time pass keeps the largest energy
// (a tie goes to the lower bin), an early or late pass keeps the energy of
// the reference bin.
module str_fft_peak
    import str_lane_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   clear,
    input  logic                   find_peak,
    input  logic [9:0]             reference_bin,
    input  logic [1:0]             sf_code,
    input  logic [8:0]             last_word,
    input  logic                   valid,
    input  logic [2*FFT_WIDTH-1:0] energy_even,
    input  logic [2*FFT_WIDTH-1:0] energy_odd,
    output logic [9:0]             best_bin,
    output logic [2*FFT_WIDTH-1:0] best_energy,
    output logic                   done
);

    localparam int ENERGY = 2 * FFT_WIDTH;

    // Bins of the current word
    logic [8:0] word_count;
    logic [8:0] reversed;
    logic [9:0] bin_even;
    logic [9:0] bin_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
        end else if (clear) begin
            word_count <= '0;
        end else if (valid) begin
            word_count <= word_count + 9'd1;
        end
    end

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            reversed[i] = word_count[8 - i];
        end
    end

    assign bin_even = {1'b0, reversed} >> (2'd3 - sf_code);
    assign bin_odd = bin_even | (10'd64 << sf_code);

    // Pair compare
    logic              choose_odd;
    logic              match;
    logic              pair_valid;
    logic              pair_last;
    logic              pair_match;
    logic [9:0]        pair_bin;
    logic [ENERGY-1:0] pair_energy;

    assign choose_odd = find_peak ? (energy_odd > energy_even) : (bin_odd == reference_bin);
    assign match = find_peak | choose_odd | (bin_even == reference_bin);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_last <= 1'b0;
        end else begin
            pair_valid <= valid;
            pair_last <= valid & (word_count == last_word);
        end
    end

    always_ff @(posedge clk) begin
        if (valid) begin
            pair_match <= match;
            pair_bin <= choose_odd ? bin_odd : bin_even;
            pair_energy <= choose_odd ? energy_odd : energy_even;
        end
    end

    // Best so far
    logic better;

    assign better = find_peak ? ((pair_energy > best_energy) | ((pair_energy == best_energy) & (pair_bin < best_bin))) : pair_match;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_bin <= '0;
            best_energy <= '0;
            done <= 1'b0;
        end else begin
            done <= pair_last;
            if (clear) begin
                best_bin <= find_peak ? 10'd0 : reference_bin;
                best_energy <= '0;
            end else if (pair_valid & better) begin
                best_bin <= pair_bin;
                best_energy <= pair_energy;
            end
        end
    end

endmodule
