// Eight-word report buffer behind one lane's report port
module str_skid_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        lane_valid,
    input  logic [31:0] lane_data,
    output logic        lane_ready,
    input  logic        pop,
    output logic        has_report,
    output logic [31:0] head
);

    logic             port_valid;
    logic [31:0]      port_data;
    logic [31:0]      entry [8];
    logic [2:0]       write_index;
    logic [2:0]       read_index;
    logic [3:0]       count;
    logic [3:0]       count_next;

    // Port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= lane_data;
    end

    // Storage, one gated clock per entry
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        entry_clk;
        logic        entry_write;
        logic [31:0] word;

        assign entry_write = port_valid && write_index == 3'(i);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= port_data;
        end

        assign entry[i] = word;
    end

    // Pointers. Ready counts the word in the port register as taken, and four free entries
    // then cover the words already sent before the lane sees ready low.
    assign count_next = count + {3'd0, port_valid} - {3'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            lane_ready  <= 1'b0;
        end else begin
            if (port_valid) begin
                write_index <= write_index + 3'd1;
            end
            if (pop) begin
                read_index <= read_index + 3'd1;
            end
            count      <= count_next;
            lane_ready <= count_next <= 4'd4;
        end
    end

    assign has_report = count >= 4'd2;
    assign head       = entry[read_index];

endmodule
