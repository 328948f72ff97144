// Queue of refused starts waiting for the report merge
module str_event_queue (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       push,
    input  logic [2:0] push_slot,
    input  logic [1:0] push_reason,
    input  logic       pop,
    output logic       not_empty,
    output logic [2:0] head_slot,
    output logic [1:0] head_reason
);

    logic [7:0][4:0] entry;
    logic [3:0]      write_index;
    logic [3:0]      read_index;
    logic            full;
    logic            write;
    logic [4:0]      head;

    // An event that finds the queue full is dropped. The merge serves this queue at least
    // every fifth report, so that takes a long run of refused starts against a full FIFO.
    assign full      = write_index == {~read_index[3], read_index[2:0]};
    assign not_empty = write_index != read_index;
    assign write     = push && !full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
        end else begin
            if (write) begin
                write_index <= write_index + 4'd1;
            end
            if (pop) begin
                read_index <= read_index + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            entry[write_index[2:0]] <= {push_slot, push_reason};
        end
    end

    assign head        = entry[read_index[2:0]];
    assign head_slot   = head[4:2];
    assign head_reason = head[1:0];

endmodule
