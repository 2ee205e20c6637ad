module third_order_basis (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        clear,
    input  wire [15:0] reference_i,
    input  wire [15:0] reference_q,
    output wire [11:0] operand_i,
    output wire [11:0] operand_q,
    output wire [11:0] basis_i,
    output wire [11:0] basis_q
);

    localparam SQUARE_WIDTH = 25;
    localparam SQUARE_ROWS = 17;
    localparam SQUARE_SPLIT = 3;
    localparam PRODUCT_WIDTH = 26;
    localparam PRODUCT_ROWS = 8;
    localparam PRODUCT_SPLIT = 8;
    localparam PRODUCT_BITS = PRODUCT_SPLIT * PRODUCT_WIDTH;

    // The registered product rows are the rounding row, six Booth rows and the correction row,
    // so only the Booth fields and the last digit's sign in the correction row vary. The others
    // are wired. Returns {values, fixed}.
    function [2*PRODUCT_BITS-1:0] product_constants;
        input integer unused;
        reg [PRODUCT_BITS-1:0] fixed;
        reg [PRODUCT_BITS-1:0] value;
        reg [PRODUCT_BITS-1:0] last_sign;
        reg [PRODUCT_WIDTH-1:0] correction;
        integer j;
        integer b;
        begin
            fixed = {PRODUCT_BITS{1'b1}};
            correction = {PRODUCT_WIDTH{1'b0}};
            for (j = 0; j < 6; j = j + 1) begin
                for (b = 2 * j; b < 2 * j + 15; b = b + 1) begin
                    fixed[(j+1)*PRODUCT_WIDTH+b] = 1'b0;
                end
                if (j > 0) begin
                    fixed[(j+1)*PRODUCT_WIDTH+2*j-2] = 1'b0;
                end
                correction = correction - ({{(PRODUCT_WIDTH-1){1'b0}}, 1'b1} << (14 + 2 * j));
            end
            last_sign = {{(PRODUCT_BITS-1){1'b0}}, 1'b1} << (7 * PRODUCT_WIDTH + 10);
            fixed = fixed & ~last_sign;
            value = {correction, {(6*PRODUCT_WIDTH){1'b0}}, 26'd2048};
            product_constants = {value, fixed};
        end
    endfunction

    localparam [2*PRODUCT_BITS-1:0] PRODUCT_CONSTANTS = product_constants(0);
    localparam [PRODUCT_BITS-1:0] PRODUCT_FIXED = PRODUCT_CONSTANTS[PRODUCT_BITS-1:0];
    localparam [PRODUCT_BITS-1:0] PRODUCT_VALUE = PRODUCT_CONSTANTS[PRODUCT_BITS +: PRODUCT_BITS];

    wire [11:0] high_i;
    wire [11:0] high_q;
    wire        round_i;
    wire        round_q;
    wire [17:0] high_digits_i;
    wire [17:0] high_digits_q;
    wire [7*SQUARE_WIDTH-1:0] square_rows_i;
    wire [7*SQUARE_WIDTH-1:0] square_rows_q;
    wire [SQUARE_WIDTH-1:0]   round_row_i;
    wire [SQUARE_WIDTH-1:0]   round_row_q;
    wire [SQUARE_SPLIT*SQUARE_WIDTH-1:0] square_partial;

    reg  [11:0] operand_i_q;
    reg  [11:0] operand_q_q;
    wire [12:0]               power_i;
    wire [12:0]               power_q;
    wire [17:0]               operand_digits_i;
    wire [17:0]               operand_digits_q;
    wire [7*PRODUCT_WIDTH-1:0] product_rows_i;
    wire [7*PRODUCT_WIDTH-1:0] product_rows_q;
    wire [PRODUCT_SPLIT*PRODUCT_WIDTH-1:0] product_partial_i;
    wire [PRODUCT_SPLIT*PRODUCT_WIDTH-1:0] product_partial_q;

    wire [PRODUCT_SPLIT*PRODUCT_WIDTH-1:0] product_rows_i_q;
    wire [PRODUCT_SPLIT*PRODUCT_WIDTH-1:0] product_rows_q_q;

    wire [2*PRODUCT_WIDTH-1:0] product_pair_i;
    wire [2*PRODUCT_WIDTH-1:0] product_pair_q;
    wire [PRODUCT_WIDTH-1:0]   product_i;
    wire [PRODUCT_WIDTH-1:0]   product_q;

    reg  [11:0] basis_i_q;
    reg  [11:0] basis_q_q;
    reg  [2:0]  live;

    // o = hi + c, where c is the rounding carry unless hi is already the largest value
    assign high_i = reference_i[15:4];
    assign high_q = reference_q[15:4];
    assign round_i = reference_i[3] & ~(high_i == 12'h7ff);
    assign round_q = reference_q[3] & ~(high_q == 12'h7ff);

    // squares from hi and c, o^2 = hi^2 + c (2 hi + 1)
    booth_encoder #(.WIDTH(12)) u_high_digits_i (.multiplier(high_i), .digits(high_digits_i));
    booth_encoder #(.WIDTH(12)) u_high_digits_q (.multiplier(high_q), .digits(high_digits_q));

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(6), .WIDTH(SQUARE_WIDTH)) u_square_i (
        .multiplicand(high_i),
        .digits(high_digits_i),
        .rows(square_rows_i)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(6), .WIDTH(SQUARE_WIDTH)) u_square_q (
        .multiplicand(high_q),
        .digits(high_digits_q),
        .rows(square_rows_q)
    );

    assign round_row_i = {{(SQUARE_WIDTH-13){high_i[11] & round_i}}, high_i & {12{round_i}}, round_i};
    assign round_row_q = {{(SQUARE_WIDTH-13){high_q[11] & round_q}}, high_q & {12{round_q}}, round_q};

    carry_save_tree #(.ROWS(SQUARE_ROWS), .WIDTH(SQUARE_WIDTH), .OUTPUT_ROWS(SQUARE_SPLIT)) u_square_tree (
        .rows({square_rows_i, square_rows_q, round_row_i, round_row_q, 25'd1024}),
        .result(square_partial)
    );

    always @(posedge clk) begin
        if (advance) begin
            operand_i_q <= high_i + {11'd0, round_i};
            operand_q_q <= high_q + {11'd0, round_q};
        end
    end

    // p = rnd(oi^2 + oq^2, 11), then the rows of o p.
    // Each bit of p fed a multiplicand input in all twelve rows of both products, and its fanout
    // buffers made the slowest path after placement (896 ps from the square rows into the product
    // rows of the LMS engine's basis); each product now forms p from its own copy of the square
    // rows. The keep stops synthesis from merging the copies.
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_power
            reg  [SQUARE_SPLIT*SQUARE_WIDTH-1:0] square_rows_q1;
            wire [2*SQUARE_WIDTH-1:0]            square_pair;
            wire [11:0]                          low_sum;
            wire [12:0]                          high_plain;
            wire [12:0]                          high_carried;
            wire [12:0]                          power;

            (* keep *)
            always @(posedge clk) begin
                if (advance) begin
                    square_rows_q1 <= square_partial;
                end
            end

            carry_save_tree #(.ROWS(SQUARE_SPLIT), .WIDTH(SQUARE_WIDTH)) u_square_final (
                .rows(square_rows_q1),
                .result(square_pair)
            );

            // bits 23 to 11 of the sum, carry-select: both upper sums are formed while the carry
            // out of the lower 11 bits settles, which takes the long carry chain off the path
            assign low_sum = {1'b0, square_pair[10:0]} + {1'b0, square_pair[SQUARE_WIDTH+10:SQUARE_WIDTH]};
            assign high_plain = square_pair[23:11] + square_pair[SQUARE_WIDTH+23:SQUARE_WIDTH+11];
            assign high_carried = square_pair[23:11] + square_pair[SQUARE_WIDTH+23:SQUARE_WIDTH+11] + 13'd1;
            assign power = low_sum[11] ? high_carried : high_plain;
        end
    endgenerate

    assign power_i = g_power[0].power;
    assign power_q = g_power[1].power;

    booth_encoder #(.WIDTH(12)) u_operand_digits_i (.multiplier(operand_i_q), .digits(operand_digits_i));
    booth_encoder #(.WIDTH(12)) u_operand_digits_q (.multiplier(operand_q_q), .digits(operand_digits_q));

    booth_rows #(.MULTIPLICAND_WIDTH(14), .DIGITS(6), .WIDTH(PRODUCT_WIDTH)) u_product_i (
        .multiplicand({1'b0, power_i}),
        .digits(operand_digits_i),
        .rows(product_rows_i)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(14), .DIGITS(6), .WIDTH(PRODUCT_WIDTH)) u_product_q (
        .multiplicand({1'b0, power_q}),
        .digits(operand_digits_q),
        .rows(product_rows_q)
    );

    carry_save_tree #(.ROWS(PRODUCT_ROWS), .WIDTH(PRODUCT_WIDTH), .OUTPUT_ROWS(PRODUCT_SPLIT)) u_product_partial_i (
        .rows({product_rows_i, 26'd2048}),
        .result(product_partial_i)
    );

    carry_save_tree #(.ROWS(PRODUCT_ROWS), .WIDTH(PRODUCT_WIDTH), .OUTPUT_ROWS(PRODUCT_SPLIT)) u_product_partial_q (
        .rows({product_rows_q, 26'd2048}),
        .result(product_partial_q)
    );

    trimmed_register #(
        .WIDTH(PRODUCT_BITS),
        .FIXED(PRODUCT_FIXED),
        .VALUE(PRODUCT_VALUE)
    ) u_product_rows_i_q (
        .clk(clk),
        .enable(advance),
        .data(product_partial_i),
        .held(product_rows_i_q)
    );

    trimmed_register #(
        .WIDTH(PRODUCT_BITS),
        .FIXED(PRODUCT_FIXED),
        .VALUE(PRODUCT_VALUE)
    ) u_product_rows_q_q (
        .clk(clk),
        .enable(advance),
        .data(product_partial_q),
        .held(product_rows_q_q)
    );

    // b = rnd(o p, 12), which never leaves 12 bits because p is at most 4096
    carry_save_tree #(.ROWS(PRODUCT_SPLIT), .WIDTH(PRODUCT_WIDTH)) u_product_final_i (
        .rows(product_rows_i_q),
        .result(product_pair_i)
    );

    carry_save_tree #(.ROWS(PRODUCT_SPLIT), .WIDTH(PRODUCT_WIDTH)) u_product_final_q (
        .rows(product_rows_q_q),
        .result(product_pair_q)
    );

    assign product_i = product_pair_i[PRODUCT_WIDTH-1:0] + product_pair_i[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    assign product_q = product_pair_q[PRODUCT_WIDTH-1:0] + product_pair_q[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];

    always @(posedge clk) begin
        if (advance) begin
            basis_i_q <= product_i[23:12];
            basis_q_q <= product_q[23:12];
        end
    end

    // samples older than the last clear read as zero; the cycle of the clear is left to the user
    always @(posedge clk) begin
        if (reset) begin
            live <= 3'b000;
        end else if (advance) begin
            live <= {live[1] & ~clear, live[0] & ~clear, 1'b1};
        end
    end

    assign operand_i = operand_i_q;
    assign operand_q = operand_q_q;
    assign basis_i = live[2] ? basis_i_q : 12'd0;
    assign basis_q = live[2] ? basis_q_q : 12'd0;

endmodule
