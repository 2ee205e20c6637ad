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
    localparam EXTENDED = (WIDTH > SELECT_WIDTH + 2 * DIGITS + 1) ? WIDTH : SELECT_WIDTH + 2 * DIGITS + 1;

    // Rows carry an inverted sign bit instead of a sign extension, and this constant
    // takes away 2^p for each of them.
    function [EXTENDED-1:0] correction;
        input last_negative;
        integer j;
        begin
            correction = {EXTENDED{1'b0}};
            for (j = 0; j < DIGITS; j = j + 1) begin
                correction = correction - ({{(EXTENDED-1){1'b0}}, 1'b1} << (SELECT_WIDTH - 1 + 2 * j));
            end
            if (last_negative) begin
                correction = correction + ({{(EXTENDED-1){1'b0}}, 1'b1} << (2 * DIGITS - 2));
            end
        end
    endfunction

    localparam [EXTENDED-1:0] CORRECTION_POSITIVE = correction(1'b0);
    localparam [EXTENDED-1:0] CORRECTION_NEGATIVE = correction(1'b1);

    wire [SELECT_WIDTH-1:0] single;
    wire [SELECT_WIDTH-1:0] double;
    wire [EXTENDED-1:0]     last_row;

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
            wire [EXTENDED-1:0]     row;

            assign negative = digits[3*j];
            assign one = digits[3*j+1];
            assign two = digits[3*j+2];

            assign selected = ({SELECT_WIDTH{one}} & single) | ({SELECT_WIDTH{two}} & double);
            assign signed_select = selected ^ {SELECT_WIDTH{negative}};

            // the +1 of the row below sits in the free position under this one
            if (j == 0) begin : g_first
                assign row = {{(EXTENDED-SELECT_WIDTH){1'b0}}, ~signed_select[SELECT_WIDTH-1], signed_select[SELECT_WIDTH-2:0]};
            end else begin : g_next
                assign row = ({{(EXTENDED-SELECT_WIDTH){1'b0}}, ~signed_select[SELECT_WIDTH-1], signed_select[SELECT_WIDTH-2:0]} << (2 * j))
                           | ({{(EXTENDED-1){1'b0}}, digits[3*(j-1)]} << (2 * j - 2));
            end

            assign rows[j*WIDTH +: WIDTH] = row[WIDTH-1:0];
        end
    endgenerate

    genvar i;
    generate
        for (i = 0; i < EXTENDED; i = i + 1) begin : g_constant
            if (CORRECTION_POSITIVE[i] == CORRECTION_NEGATIVE[i]) begin : g_fixed
                assign last_row[i] = CORRECTION_POSITIVE[i];
            end else if (CORRECTION_NEGATIVE[i]) begin : g_set
                assign last_row[i] = digits[3*(DIGITS-1)];
            end else begin : g_clear
                assign last_row[i] = ~digits[3*(DIGITS-1)];
            end
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = last_row[WIDTH-1:0];

endmodule
