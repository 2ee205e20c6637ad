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
    reg  [11:0] magnitude;
    reg         attack;
    reg         quiet;
    reg  [5:0]  code;
    reg  [7:0]  holdoff;
    reg  [15:0] release_count;
    reg  [15:0] release_limit;
    reg         release_always;
    reg         strobe;
    reg         announce;

    wire [6:0]  raised;
    wire        counting;
    wire        release_now;

    // magnitude, |-2048| = 2048 fits 12 unsigned bits
    always @(posedge clk) begin
        if (reset) begin
            magnitude_i <= 12'd0;
            magnitude_q <= 12'd0;
            magnitude <= 12'd0;
        end else begin
            magnitude_i <= !raw_valid ? 12'd0 : raw_i[11] ? 12'd0 - raw_i : raw_i;
            magnitude_q <= !raw_valid ? 12'd0 : raw_q[11] ? 12'd0 - raw_q : raw_q;
            magnitude <= (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
        end
    end

    // compare
    always @(posedge clk) begin
        if (reset) begin
            attack <= 1'b0;
            quiet <= 1'b0;
        end else begin
            attack <= magnitude >= attack_level;
            quiet <= magnitude < release_level;
        end
    end

    // count + 1 >= HOLD_CYCLES is tested as count >= HOLD_CYCLES - 1, formed a cycle ahead so
    // that the update stage holds one adder. HOLD_CYCLES = 0 releases whenever the code is above 0.
    always @(posedge clk) begin
        if (reset) begin
            release_limit <= 16'd0;
            release_always <= 1'b1;
        end else begin
            release_limit <= hold_cycles - 16'd1;
            release_always <= hold_cycles == 16'd0;
        end
    end

    // code update
    assign raised = {1'b0, code} + {1'b0, attack_step};
    assign counting = quiet & (code != 6'd0);
    assign release_now = (code != 6'd0) & (release_always | (counting & (release_count >= release_limit)));

    always @(posedge clk) begin
        if (reset) begin
            code <= 6'd0;
            holdoff <= 8'd0;
            release_count <= 16'd0;
            strobe <= 1'b0;
        end else if (attack && holdoff == 8'd0) begin
            code <= raised[6] ? 6'd63 : raised[5:0];
            holdoff <= attack_holdoff;
            release_count <= 16'd0;
            strobe <= 1'b1;
        end else begin
            if (holdoff != 8'd0) begin
                holdoff <= holdoff - 8'd1;
            end
            if (!counting || release_now) begin
                release_count <= 16'd0;
            end else if (release_count != 16'hffff) begin
                release_count <= release_count + 16'd1;
            end
            if (release_now) begin
                code <= code - 6'd1;
            end
            strobe <= release_now;
        end
    end

    // output register, with one strobe of code 0 after every reset
    always @(posedge clk) begin
        if (reset) begin
            announce <= 1'b1;
            backoff_code <= 6'd0;
            backoff_strobe <= 1'b0;
        end else begin
            announce <= 1'b0;
            backoff_code <= code;
            backoff_strobe <= strobe | announce;
        end
    end

endmodule
