module booth_encoder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0]                 multiplier,
    output wire [3*((WIDTH+1)/2)-1:0]       digits
);

    localparam DIGITS = (WIDTH + 1) / 2;

    wire [2*DIGITS:0] padded;

    genvar j;
    generate
        if (2 * DIGITS > WIDTH) begin : g_odd
            assign padded = {multiplier[WIDTH-1], multiplier, 1'b0};
        end else begin : g_even
            assign padded = {multiplier, 1'b0};
        end

        for (j = 0; j < DIGITS; j = j + 1) begin : g_digit
            wire high;
            wire middle;
            wire low;

            assign high = padded[2*j+2];
            assign middle = padded[2*j+1];
            assign low = padded[2*j];

            // {two, one, negative}
            assign digits[3*j] = high;
            assign digits[3*j+1] = middle ^ low;
            assign digits[3*j+2] = (high & ~middle & ~low) | (~high & middle & low);
        end
    endgenerate

endmodule
