module complex_fir #(
    parameter TAPS = 6,
    parameter ROUNDED_TAPS = TAPS
) (
    input  wire               clk,
    input  wire [TAPS*96-1:0] digits,
    input  wire [TAPS*32-1:0] taps,
    input  wire [TAPS*24-1:0] operands,
    input  wire [TAPS*2-1:0]  carries,
    input  wire [TAPS-1:0]    clears,
    output reg  [22:0]        estimate_i,
    output reg  [22:0]        estimate_q
);

    localparam WIDTH = 32;

    wire [2*TAPS*WIDTH-1:0] products_i;
    wire [2*TAPS*WIDTH-1:0] products_q;
    wire [2*WIDTH-1:0]    pair_i;
    wire [2*WIDTH-1:0]    pair_q;

    reg  [2*WIDTH-1:0]    pair_i_q;
    reg  [2*WIDTH-1:0]    pair_q_q;

    wire [WIDTH-1:0]      sum_i;
    wire [WIDTH-1:0]      sum_q;

    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_tap

            complex_multiplier #(.ROUNDED(k < ROUNDED_TAPS)) u_multiplier (
                .clk(clk),
                .digits_ii(digits[96*k +: 24]),
                .digits_qi(digits[96*k+24 +: 24]),
                .digits_qq(digits[96*k+48 +: 24]),
                .digits_iq(digits[96*k+72 +: 24]),
                .tap_i(taps[32*k +: 16]),
                .tap_q(taps[32*k+16 +: 16]),
                .operand_i(operands[24*k +: 12]),
                .operand_q(operands[24*k+12 +: 12]),
                .carry_i(carries[2*k]),
                .carry_q(carries[2*k+1]),
                .clear(clears[k]),
                .product_i(products_i[2*WIDTH*k +: 2*WIDTH]),
                .product_q(products_q[2*WIDTH*k +: 2*WIDTH])
            );
        end
    endgenerate

    // sum over taps with the rounding constant of rnd(acc, 9)
    carry_save_tree #(.ROWS(2*TAPS+1), .WIDTH(WIDTH)) u_tree_i (
        .rows({products_i, 32'd256}),
        .result(pair_i)
    );

    carry_save_tree #(.ROWS(2*TAPS+1), .WIDTH(WIDTH)) u_tree_q (
        .rows({products_q, 32'd256}),
        .result(pair_q)
    );

    always @(posedge clk) begin
        pair_i_q <= pair_i;
        pair_q_q <= pair_q;
    end

    assign sum_i = pair_i_q[WIDTH-1:0] + pair_i_q[2*WIDTH-1:WIDTH];
    assign sum_q = pair_q_q[WIDTH-1:0] + pair_q_q[2*WIDTH-1:WIDTH];

    always @(posedge clk) begin
        estimate_i <= sum_i[31:9];
        estimate_q <= sum_q[31:9];
    end

endmodule
