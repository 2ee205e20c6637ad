module mixer_product #(
    parameter DIGITS = 6,
    parameter WIDTH = 25
) (
    input  wire [3*DIGITS-1:0] digits,
    input  wire [11:0]         coefficient,
    output wire [2*WIDTH-1:0]  pair
);

    wire [(DIGITS+1)*WIDTH-1:0] rows;

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_rows (
        .multiplicand(coefficient),
        .digits(digits),
        .rows(rows)
    );

    carry_save_tree #(.ROWS(DIGITS+1), .WIDTH(WIDTH)) u_tree (
        .rows(rows),
        .result(pair)
    );

endmodule
