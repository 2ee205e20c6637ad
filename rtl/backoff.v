module backoff (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] raw_i,
    input  wire [11:0] raw_q,
    input  wire        raw_valid,
    input  wire [11:0] attack_level,
    input  wire [5:0]  attack_step,
    input  wire [7:0]  attack_holdoff,
    input  wire [11:0] release_level,
    input  wire [15:0] hold_cycles,
    output reg  [5:0]  backoff_code,
    output reg         backoff_strobe
);

    reg  [11:0] magnitude_i;
    reg  [11:0] magnitude_q;
    reg  [12:0] magnitude;
    reg         attack_hit;
    reg         release_hit;
    reg  [5:0]  code;
    reg         code_strobe;
    reg  [7:0]  holdoff;
    reg  [15:0] release_count;
    reg         announce;

    wire [6:0]  raised;
    wire        attack;
    wire        release_done;

    // magnitude, two stages
    always @(posedge clk) begin
        magnitude_i <= raw_i[11] ? (~raw_i + 12'd1) : raw_i;
        magnitude_q <= raw_q[11] ? (~raw_q + 12'd1) : raw_q;
        if (!raw_valid) begin
            magnitude_i <= 12'd0;
            magnitude_q <= 12'd0;
        end
    end

    // 0x800 negated is 0x800, read as 2048 by the extra top bit
    always @(posedge clk) begin
        if (magnitude_i == 12'h800 || magnitude_q == 12'h800) begin
            magnitude <= 13'd2048;
        end else if (magnitude_i > magnitude_q) begin
            magnitude <= {1'b0, magnitude_i};
        end else begin
            magnitude <= {1'b0, magnitude_q};
        end
    end

    // compare
    always @(posedge clk) begin
        attack_hit <= magnitude >= {1'b0, attack_level};
        release_hit <= magnitude < {1'b0, release_level};
    end

    // code update
    assign raised = {1'b0, code} + {1'b0, attack_step};
    assign attack = attack_hit && (holdoff == 8'd0);
    assign release_done = release_hit && (code != 6'd0) && (release_count + 16'd1 >= hold_cycles);

    always @(posedge clk) begin
        if (reset) begin
            code <= 6'd0;
            code_strobe <= 1'b0;
            holdoff <= 8'd0;
            release_count <= 16'd0;
            announce <= 1'b1;
        end else begin
            announce <= 1'b0;
            code_strobe <= announce;
            if (attack) begin
                code <= raised[6] ? 6'd63 : raised[5:0];
                code_strobe <= 1'b1;
                holdoff <= attack_holdoff;
                release_count <= 16'd0;
            end else begin
                if (holdoff != 8'd0) begin
                    holdoff <= holdoff - 8'd1;
                end
                if (!release_hit || code == 6'd0) begin
                    release_count <= 16'd0;
                end else if (release_done) begin
                    release_count <= 16'd0;
                    code <= code - 6'd1;
                    code_strobe <= 1'b1;
                end else begin
                    release_count <= release_count + 16'd1;
                end
            end
        end
    end

    // output register
    always @(posedge clk) begin
        if (reset) begin
            backoff_code <= 6'd0;
            backoff_strobe <= 1'b0;
        end else begin
            backoff_code <= code;
            backoff_strobe <= code_strobe;
        end
    end

endmodule
