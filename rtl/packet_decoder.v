module packet_decoder (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         flush,

    input  wire         word_valid,
    output wire         word_ready,
    input  wire [64:0]  word_data,

    output reg          register_write,
    output reg  [15:0]  register_address,
    output reg  [31:0]  register_data,
    output reg          load_command,

    output reg          set_write_valid,
    input  wire         set_write_ready,
    output reg  [6:0]   set_write_index,
    output wire [511:0] set_write_data
);

    localparam OPCODE_REGISTER = 8'h01;
    localparam OPCODE_SET = 8'h02;
    localparam OPCODE_LOAD = 8'h03;
    localparam LAST_SET = 8'd95;

    wire       header;
    wire [7:0] opcode;
    wire [7:0] length;
    wire [7:0] set_number;
    wire       word_taken;
    wire       header_taken;
    wire       payload_taken;
    wire       register_header;
    wire       load_header;
    wire       set_header;

    reg        in_payload;
    reg  [2:0] payload_count;

    assign header = word_data[64];
    assign opcode = word_data[63:56];
    assign length = word_data[55:48];
    assign set_number = word_data[39:32];

    // stall while a finished set write waits for the coefficient store
    assign word_ready = ~set_write_valid;

    assign word_taken = word_valid & word_ready;
    assign header_taken = word_taken & header;
    assign payload_taken = word_taken & ~header & in_payload;

    assign register_header = opcode == OPCODE_REGISTER && length == 8'd0;
    assign load_header = opcode == OPCODE_LOAD && length == 8'd0;
    assign set_header = opcode == OPCODE_SET && length == 8'd8 && set_number <= LAST_SET;

    // packet state
    always @(posedge clk) begin
        if (reset) begin
            in_payload <= 1'b0;
            payload_count <= 3'd0;
            set_write_index <= 7'd0;
        end else if (flush) begin
            in_payload <= 1'b0;
        end else if (header_taken) begin
            in_payload <= set_header;
            payload_count <= 3'd0;
            if (set_header) begin
                set_write_index <= set_number[6:0];
            end
        end else if (payload_taken) begin
            payload_count <= payload_count + 3'd1;
            if (payload_count == 3'd7) begin
                in_payload <= 1'b0;
            end
        end
    end

    // a finished set write survives a flush, only a partial one is dropped
    always @(posedge clk) begin
        if (reset) begin
            set_write_valid <= 1'b0;
        end else if (set_write_valid) begin
            if (set_write_ready) begin
                set_write_valid <= 1'b0;
            end
        end else if (payload_taken && payload_count == 3'd7) begin
            set_write_valid <= 1'b1;
        end
    end

    // register writes and load
    always @(posedge clk) begin
        if (reset) begin
            register_write <= 1'b0;
            register_address <= 16'd0;
            register_data <= 32'd0;
            load_command <= 1'b0;
        end else begin
            register_write <= header_taken & register_header;
            load_command <= header_taken & load_header;
            if (header_taken) begin
                register_address <= word_data[47:32];
                register_data <= word_data[31:0];
            end
        end
    end

    // payload staging, one gated bank per word
    // the words have no reset, because set_write_data is read only with set_write_valid, after
    // all eight words of the set have been written
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_staging
            localparam [2:0] INDEX = i;

            reg  [63:0] word;
            wire        word_enable;
            wire        word_clk;

            assign word_enable = payload_taken & payload_count == INDEX;

            clock_gate u_gate (.clk(clk), .enable(word_enable), .test_enable(scan_en), .gated_clk(word_clk));

            always @(posedge word_clk) begin
                word <= word_data[63:0];
            end

            assign set_write_data[64 * i +: 64] = word;
        end
    endgenerate

endmodule
