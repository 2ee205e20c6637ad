module booth_rows #(
    parameter MULTIPLICAND_WIDTH = 12,
    parameter DIGITS = 8,
    parameter WIDTH = 28
) (
    input  wire [MULTIPLICAND_WIDTH-1:0]    multiplicand,
    input  wire [3*DIGITS-1:0]              digits,
    output wire [(DIGITS+1)*WIDTH-1:0]      rows
);

    localparam SELECT_WIDTH = MULTIPLICAND_WIDTH + 1;

    wire [SELECT_WIDTH-1:0] single;
    wire [SELECT_WIDTH-1:0] double;
    wire [WIDTH-1:0]        negate_bits;

    assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    assign double = {multiplicand, 1'b0};

    genvar j;
    generate
        for (j = 0; j < DIGITS; j = j + 1) begin : g_row
            wire                    negative;
            wire                    one;
            wire                    two;
            wire [SELECT_WIDTH-1:0] selected;
            wire [SELECT_WIDTH-1:0] signed_select;
            wire [WIDTH-1:0]        extended;

            assign negative = digits[3*j];
            assign one = digits[3*j+1];
            assign two = digits[3*j+2];

            assign selected = ({SELECT_WIDTH{one}} & single) | ({SELECT_WIDTH{two}} & double);
            assign signed_select = selected ^ {SELECT_WIDTH{negative}};
            if (WIDTH > SELECT_WIDTH) begin : g_extend
                assign extended = {{(WIDTH-SELECT_WIDTH){signed_select[SELECT_WIDTH-1]}}, signed_select};
            end else begin : g_truncate
                assign extended = signed_select[WIDTH-1:0];
            end

            assign rows[j*WIDTH +: WIDTH] = extended << (2 * j);
        end

        // the +1 of each inverted row
        for (j = 0; j < WIDTH; j = j + 1) begin : g_negate
            if (j % 2 == 0 && j / 2 < DIGITS) begin : g_used
                assign negate_bits[j] = digits[3*(j/2)];
            end else begin : g_empty
                assign negate_bits[j] = 1'b0;
            end
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = negate_bits;

endmodule
