// Window writer and sample ring of one slot.
// Samples are packed five to a word and the full word waits in a holding
// register until the ring port is free. A resampler read always wins the
// port, and reads never come in consecutive cycles, so a held word goes out
// within two cycles.
module str_window (
    input  logic        clk,
    input  logic        slot_clk,
    input  logic        rst_n,

    // writer, on the slot clock
    input  logic        restart,
    input  logic        append,
    input  logic [11:0] append_sample,
    output logic [2:0]  fill_level,
    output logic        holding,

    // resampler read port
    input  logic        read_request,
    input  logic [8:0]  read_address,
    output logic        read_valid,
    output logic [59:0] read_word
);

    logic [47:0] pack;
    logic [8:0]  word_address;
    logic [59:0] hold_word;
    logic [8:0]  hold_address;
    logic        write_taken;

    logic        ring_enable;
    logic        ring_write;
    logic [8:0]  ring_address;
    logic        ring_reading;
    logic [63:0] ring_read_data;

    assign write_taken = holding & ~read_request;

    // packing
    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_level <= 3'd0;
            word_address <= 9'd0;
            holding <= 1'b0;
        end else if (restart) begin
            fill_level <= {2'b00, append};
            word_address <= 9'd0;
            holding <= 1'b0;
        end else if (append && fill_level == 3'd4) begin
            fill_level <= 3'd0;
            word_address <= word_address + 9'd1;
            holding <= 1'b1;
        end else begin
            if (append) begin
                fill_level <= fill_level + 3'd1;
            end
            if (write_taken) begin
                holding <= 1'b0;
            end
        end
    end

    always_ff @(posedge slot_clk) begin
        if (restart) begin
            pack[11:0] <= append_sample;
        end else if (append && fill_level == 3'd4) begin
            hold_word <= {append_sample, pack};
            hold_address <= word_address;
        end else if (append) begin
            case (fill_level[1:0])
                2'd0: pack[11:0] <= append_sample;
                2'd1: pack[23:12] <= append_sample;
                2'd2: pack[35:24] <= append_sample;
                default: pack[47:36] <= append_sample;
            endcase
        end
    end

    // ring port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_enable <= 1'b0;
            ring_write <= 1'b0;
            ring_reading <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            ring_enable <= read_request | holding;
            ring_write <= write_taken;
            ring_reading <= ring_enable & ~ring_write;
            read_valid <= ring_reading;
        end
    end

    always_ff @(posedge clk) begin
        if (read_request) begin
            ring_address <= read_address;
        end else begin
            ring_address <= hold_address;
        end
    end

    sram_sp_512x64 u_ring (
        .clk        (clk),
        .enable     (ring_enable),
        .write      (ring_write),
        .address    (ring_address),
        .write_data ({4'd0, hold_word}),
        .read_data  (ring_read_data)
    );

    // capture beside the macro
    always_ff @(posedge clk) begin
        read_word <= ring_read_data[59:0];
    end

endmodule
