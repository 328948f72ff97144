// Configuration packet decoder.
// Beats of a packet are checked for their index as they arrive, and the fields of a start are
// kept until its third beat. A finished packet is presented as a command in the cycle its last
// beat is decoded, so the slot table acts on it before the next beat can reach steering.
module str_config_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        config_valid,
    input  logic [29:0] beat,
    output logic        command_valid,
    output logic [1:0]  command_kind,
    output logic [2:0]  command_slot,
    output logic [4:0]  command_channel,
    output logic [53:0] command_data
);

    localparam logic [1:0] START = 2'd1;
    localparam logic [1:0] STOP  = 2'd2;
    localparam logic [1:0] GAINS = 2'd3;

    localparam logic [21:0] RATE_LOW  = 22'h100000;
    localparam logic [21:0] RATE_HIGH = 22'h2FFFFF;

    logic [1:0]  index;
    logic [27:0] payload;
    logic [3:0]  opcode;
    logic [1:0]  expected;
    logic [2:0]  slot;
    logic [4:0]  channel;
    logic [1:0]  spreading;
    logic [11:0] offset;
    logic [15:0] fraction;
    logic [21:0] rate;

    assign index   = beat[29:28];
    assign payload = beat[27:0];
    assign opcode  = payload[27:24];

    // Packet state. expected holds the index of the next start beat, 0 when none is open.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected <= 2'd0;
        end else if (config_valid) begin
            if (index == 2'd0 && opcode == 4'd1) begin
                expected <= 2'd1;
            end else if (index == 2'd1 && expected == 2'd1) begin
                expected <= 2'd2;
            end else begin
                expected <= 2'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (config_valid && index == 2'd0) begin
            slot      <= payload[23:21];
            channel   <= payload[20:16];
            spreading <= payload[15:14];
        end
    end

    always_ff @(posedge clk) begin
        if (config_valid && index == 2'd1) begin
            offset   <= payload[27:16] < 12'd4 ? 12'd4 : payload[27:16];
            fraction <= payload[15:0];
        end
    end

    // Command out
    always_comb begin
        if (payload[21:0] < RATE_LOW) begin
            rate = RATE_LOW;
        end else if (payload[21:0] > RATE_HIGH) begin
            rate = RATE_HIGH;
        end else begin
            rate = payload[21:0];
        end
    end

    always_comb begin
        command_valid   = 1'b0;
        command_kind    = START;
        command_slot    = slot;
        command_channel = channel;
        command_data    = {START, spreading, offset, fraction, rate};
        if (config_valid && index == 2'd0) begin
            command_slot = payload[23:21];
            if (opcode == 4'd2) begin
                command_valid = 1'b1;
                command_kind  = STOP;
                command_data  = {STOP, 52'd0};
            end else if (opcode == 4'd3) begin
                command_valid = 1'b1;
                command_kind  = GAINS;
                command_data  = {GAINS, 44'd0, payload[7:0]};
            end
        end else if (config_valid && index == 2'd2 && expected == 2'd2) begin
            command_valid = 1'b1;
        end
    end

endmodule
