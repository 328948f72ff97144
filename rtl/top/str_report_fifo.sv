// Report FIFO from clk_dsp to clk_sys, and the report output.
// The 256x32 two-port macro holds 128 reports as word pairs, and both pointers count pairs
// in Gray code, so the read side never sees half a report. The read side fetches both words
// of a pair into the 64-bit output register, and is cleared on clk_sys edges while the
// synchronized rst_dsp_n is low. The write pointer's synchronizer is one stage longer, so
// the read side is already cleared when the write pointer's jump to zero arrives.
module str_report_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        word_valid,
    input  logic        word_last,
    input  logic [31:0] word_data,
    output logic [7:0]  read_pointer,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_run,
    input  logic        scan_en,
    output logic        rpt_valid,
    output logic [63:0] rpt_data,
    input  logic        rpt_ready
);

    typedef enum logic [2:0] {
        WAIT,
        ADDRESS_HIGH,
        CAPTURE_LOW,
        CAPTURE_HIGH,
        PRESENT
    } fetch_t;

    logic        ram_write;
    logic [7:0]  ram_write_address;
    logic [31:0] ram_write_data;
    logic [7:0]  write_pair;
    logic [7:0]  write_gray;
    logic [7:0]  read_gray_seen;
    logic [7:0]  read_binary_seen;

    logic        ram_read;
    logic [7:0]  ram_read_address;
    logic [31:0] ram_read_data;
    logic [31:0] read_capture;
    logic [7:0]  read_pair;
    logic [7:0]  read_gray;
    logic [7:0]  write_gray_seen;
    logic        pointer_sync_rst_n;
    logic        empty;
    fetch_t      fetch;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] report_low;
    logic [31:0] report_high;

    // Write side. The Gray pointer follows the pair count one cycle later, on the edge
    // where the macro takes the pair's second word.
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            ram_write         <= 1'b0;
            ram_write_address <= '0;
            write_pair        <= '0;
            write_gray        <= '0;
        end else begin
            ram_write         <= word_valid;
            ram_write_address <= {write_pair[6:0], word_last};
            if (word_valid && word_last) begin
                write_pair <= write_pair + 8'd1;
            end
            write_gray <= write_pair ^ (write_pair >> 1);
        end
    end

    always_ff @(posedge write_clk) begin
        ram_write_data <= word_data;
    end

    for (genvar b = 0; b < 8; b++) begin : g_read_sync
        sync_2ff #(
            .STAGES (2)
        ) u_sync (
            .clk   (write_clk),
            .rst_n (write_rst_n),
            .d     (read_gray[b]),
            .q     (read_gray_seen[b])
        );
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            read_binary_seen[b] = ^(read_gray_seen >> b);
        end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= read_binary_seen;
        end
    end

    // Macro
    sram_2p_256x32 u_fifo_ram (
        .write_clk     (write_clk),
        .write_enable  (ram_write),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_clk      (read_clk),
        .read_enable   (ram_read),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

    // Read side
    assign pointer_sync_rst_n = read_rst_n && read_run;

    for (genvar b = 0; b < 8; b++) begin : g_write_sync
        sync_2ff #(
            .STAGES (3)
        ) u_sync (
            .clk   (read_clk),
            .rst_n (pointer_sync_rst_n),
            .d     (write_gray[b]),
            .q     (write_gray_seen[b])
        );
    end

    assign empty = write_gray_seen == (read_pair ^ (read_pair >> 1));

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            fetch            <= WAIT;
            ram_read         <= 1'b0;
            ram_read_address <= '0;
            read_pair        <= '0;
            read_gray        <= '0;
            rpt_valid        <= 1'b0;
        end else if (!read_run) begin
            fetch            <= WAIT;
            ram_read         <= 1'b0;
            ram_read_address <= '0;
            read_pair        <= '0;
            read_gray        <= '0;
            rpt_valid        <= 1'b0;
        end else begin
            read_gray <= read_pair ^ (read_pair >> 1);
            if (rpt_ready) begin
                rpt_valid <= 1'b0;
            end
            case (fetch)
                WAIT: begin
                    if (!empty && (!rpt_valid || rpt_ready)) begin
                        ram_read         <= 1'b1;
                        ram_read_address <= {read_pair[6:0], 1'b0};
                        fetch            <= ADDRESS_HIGH;
                    end
                end

                ADDRESS_HIGH: begin
                    ram_read_address <= {read_pair[6:0], 1'b1};
                    fetch            <= CAPTURE_LOW;
                end

                CAPTURE_LOW: begin
                    ram_read <= 1'b0;
                    fetch    <= CAPTURE_HIGH;
                end

                // Both words are out of the macro after this edge, so the pair is freed
                CAPTURE_HIGH: begin
                    read_pair <= read_pair + 8'd1;
                    fetch     <= PRESENT;
                end

                PRESENT: begin
                    rpt_valid <= 1'b1;
                    fetch     <= WAIT;
                end

                default: begin
                    fetch <= WAIT;
                end
            endcase
        end
    end

    // Macro output straight into a register
    always_ff @(posedge read_clk) begin
        read_capture <= ram_read_data;
    end

    // Output register, one half at a time while rpt_valid is low
    clock_gate u_low_gate (
        .clk         (read_clk),
        .enable      (fetch == CAPTURE_HIGH),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (read_clk),
        .enable      (fetch == PRESENT),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        report_low <= read_capture;
    end

    always_ff @(posedge high_clk) begin
        report_high <= read_capture;
    end

    assign rpt_data = {report_high, report_low};

endmodule
