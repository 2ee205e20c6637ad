module complex_multiplier (
    input  wire        clk,
    input  wire [15:0] tap_i,
    input  wire [15:0] tap_q,
    input  wire [11:0] operand_i,
    input  wire [11:0] operand_q,
    input  wire        carry_i,
    input  wire        carry_q,
    output reg  [63:0] product_i,
    output reg  [63:0] product_q
);

    localparam WIDTH = 32;
    localparam ROWS = 10;

    wire [23:0] digits_i;
    wire [23:0] digits_q;
    wire [9*WIDTH-1:0] rows_ii;
    wire [9*WIDTH-1:0] rows_qq;
    wire [9*WIDTH-1:0] rows_iq;
    wire [9*WIDTH-1:0] rows_qi;
    wire [WIDTH-1:0]   carry_row_ii;
    wire [WIDTH-1:0]   carry_row_qq;
    wire [WIDTH-1:0]   carry_row_iq;
    wire [WIDTH-1:0]   carry_row_qi;
    wire [2*WIDTH-1:0] pair_ii;
    wire [2*WIDTH-1:0] pair_qq;
    wire [2*WIDTH-1:0] pair_iq;
    wire [2*WIDTH-1:0] pair_qi;

    reg  [2*WIDTH-1:0] pair_ii_q;
    reg  [2*WIDTH-1:0] pair_qq_q;
    reg  [2*WIDTH-1:0] pair_iq_q;
    reg  [2*WIDTH-1:0] pair_qi_q;

    wire [2*WIDTH-1:0] real_pair;
    wire [2*WIDTH-1:0] imaginary_pair;

    // taps are the Booth multipliers, so the operand may arrive late
    booth_encoder #(.WIDTH(16)) u_digits_i (.multiplier(tap_i), .digits(digits_i));
    booth_encoder #(.WIDTH(16)) u_digits_q (.multiplier(tap_q), .digits(digits_q));

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_ii (
        .multiplicand(operand_i),
        .digits(digits_i),
        .rows(rows_ii)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_qq (
        .multiplicand(operand_q),
        .digits(digits_q),
        .rows(rows_qq)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_iq (
        .multiplicand(operand_i),
        .digits(digits_q),
        .rows(rows_iq)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_qi (
        .multiplicand(operand_q),
        .digits(digits_i),
        .rows(rows_qi)
    );

    // (operand + carry) w = operand w + carry w
    assign carry_row_ii = {{(WIDTH-16){tap_i[15] & carry_i}}, tap_i & {16{carry_i}}};
    assign carry_row_qq = {{(WIDTH-16){tap_q[15] & carry_q}}, tap_q & {16{carry_q}}};
    assign carry_row_iq = {{(WIDTH-16){tap_q[15] & carry_i}}, tap_q & {16{carry_i}}};
    assign carry_row_qi = {{(WIDTH-16){tap_i[15] & carry_q}}, tap_i & {16{carry_q}}};

    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_ii (.rows({rows_ii, carry_row_ii}), .result(pair_ii));
    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_qq (.rows({rows_qq, carry_row_qq}), .result(pair_qq));
    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_iq (.rows({rows_iq, carry_row_iq}), .result(pair_iq));
    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_qi (.rows({rows_qi, carry_row_qi}), .result(pair_qi));

    always @(posedge clk) begin
        pair_ii_q <= pair_ii;
        pair_qq_q <= pair_qq;
        pair_iq_q <= pair_iq;
        pair_qi_q <= pair_qi;
    end

    // both parts stay in carry-save form for the tap sum
    // real part subtracts both rows of the qq product, -(s + c) = ~s + ~c + 2
    carry_save_tree #(.ROWS(5), .WIDTH(WIDTH)) u_real (
        .rows({pair_ii_q, ~pair_qq_q, 32'd2}),
        .result(real_pair)
    );

    carry_save_tree #(.ROWS(4), .WIDTH(WIDTH)) u_imaginary (
        .rows({pair_iq_q, pair_qi_q}),
        .result(imaginary_pair)
    );

    always @(posedge clk) begin
        product_i <= real_pair;
        product_q <= imaginary_pair;
    end

endmodule
