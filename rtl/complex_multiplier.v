module complex_multiplier #(
    parameter ROUNDED = 1
) (
    input  wire        clk,
    input  wire [23:0] digits_ii,
    input  wire [23:0] digits_qi,
    input  wire [23:0] digits_qq,
    input  wire [23:0] digits_iq,
    input  wire [15:0] tap_i,
    input  wire [15:0] tap_q,
    input  wire [11:0] operand_i,
    input  wire [11:0] operand_q,
    input  wire        carry_i,
    input  wire        carry_q,
    input  wire        clear,
    output reg  [63:0] product_i,
    output reg  [63:0] product_q
);

    localparam WIDTH = 32;
    localparam ROWS = 9;

    // the Booth correction row fixes sum bits 28 to 31 at one and carry bits 0 to 3, 5 and
    // 29 to 31 at zero, whatever the operands
    localparam [2*WIDTH-1:0] PAIR_FIXED = {32'he000002f, 32'hf0000000};
    localparam [2*WIDTH-1:0] PAIR_VALUE = {32'h00000000, 32'hf0000000};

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

    wire [2*WIDTH-1:0] pair_ii_q;
    wire [2*WIDTH-1:0] pair_qq_q;
    wire [2*WIDTH-1:0] pair_iq_q;
    wire [2*WIDTH-1:0] pair_qi_q;
    wire               carry_q_held;

    wire [2*WIDTH-1:0] real_pair;
    wire [2*WIDTH-1:0] imaginary_pair;

    // taps come in as Booth digits, one copy per product to halve their fanout
    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_ii (
        .multiplicand(operand_i),
        .digits(digits_ii),
        .rows(rows_ii)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_qq (
        .multiplicand(operand_q),
        .digits(digits_qq),
        .rows(rows_qq)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_iq (
        .multiplicand(operand_i),
        .digits(digits_iq),
        .rows(rows_iq)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(8), .WIDTH(WIDTH)) u_rows_qi (
        .multiplicand(operand_q),
        .digits(digits_qi),
        .rows(rows_qi)
    );

    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_ii (.rows(rows_ii), .result(pair_ii));
    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_qq (.rows(rows_qq), .result(pair_qq));
    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_iq (.rows(rows_iq), .result(pair_iq));
    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree_qi (.rows(rows_qi), .result(pair_qi));

    // the carry rows wait for the second stage, with the taps they were launched with
    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_ii_q (
        .clk(clk), .enable(1'b1), .data(pair_ii), .held(pair_ii_q)
    );
    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_qq_q (
        .clk(clk), .enable(1'b1), .data(pair_qq), .held(pair_qq_q)
    );
    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_iq_q (
        .clk(clk), .enable(1'b1), .data(pair_iq), .held(pair_iq_q)
    );
    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_qi_q (
        .clk(clk), .enable(1'b1), .data(pair_qi), .held(pair_qi_q)
    );

    // (operand + carry) w = operand w + carry w, and -(w c) = (~w) c + c; a multiplier whose
    // operands take no rounding carry keeps neither the taps nor the carries
    generate
        if (ROUNDED != 0) begin : g_rounded
            reg [15:0] tap_i_q;
            reg [15:0] tap_q_q;
            reg        carry_i_q;
            reg        carry_q_q;

            always @(posedge clk) begin
                tap_i_q <= tap_i;
                tap_q_q <= tap_q;
                carry_i_q <= carry_i;
                carry_q_q <= carry_q;
            end

            assign carry_row_ii = {{(WIDTH-16){tap_i_q[15] & carry_i_q}}, tap_i_q & {16{carry_i_q}}};
            assign carry_row_qq = {{(WIDTH-16){~tap_q_q[15] & carry_q_q}}, ~tap_q_q & {16{carry_q_q}}};
            assign carry_row_iq = {{(WIDTH-16){tap_q_q[15] & carry_i_q}}, tap_q_q & {16{carry_i_q}}};
            assign carry_row_qi = {{(WIDTH-16){tap_i_q[15] & carry_q_q}}, tap_i_q & {16{carry_q_q}}};
            assign carry_q_held = carry_q_q;
        end else begin : g_exact
            assign carry_row_ii = {WIDTH{1'b0}};
            assign carry_row_qq = {WIDTH{1'b0}};
            assign carry_row_iq = {WIDTH{1'b0}};
            assign carry_row_qi = {WIDTH{1'b0}};
            assign carry_q_held = 1'b0;
        end
    endgenerate

    // both parts stay in carry-save form for the tap sum
    // real part subtracts both rows of the qq product, -(s + c) = ~s + ~c + 2
    carry_save_tree #(.ROWS(7), .WIDTH(WIDTH)) u_real (
        .rows({pair_ii_q, carry_row_ii, ~pair_qq_q, carry_row_qq, {{(WIDTH-2){1'b0}}, 1'b1, carry_q_held}}),
        .result(real_pair)
    );

    carry_save_tree #(.ROWS(6), .WIDTH(WIDTH)) u_imaginary (
        .rows({pair_iq_q, carry_row_iq, pair_qi_q, carry_row_qi}),
        .result(imaginary_pair)
    );

    // clear comes one cycle after the operands it zeroes
    always @(posedge clk) begin
        if (clear) begin
            product_i <= {2*WIDTH{1'b0}};
            product_q <= {2*WIDTH{1'b0}};
        end else begin
            product_i <= real_pair;
            product_q <= imaginary_pair;
        end
    end

endmodule
