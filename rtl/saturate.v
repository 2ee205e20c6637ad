module saturate #(
    parameter WIDTH = 32,
    parameter OUT = 16
) (
    input  wire [WIDTH-1:0] value,
    output wire [OUT-1:0]   result
);

    wire high;
    wire low;

    assign high = ~value[WIDTH-1] & (|value[WIDTH-2:OUT-1]);
    assign low = value[WIDTH-1] & ~(&value[WIDTH-2:OUT-1]);

    assign result = high ? {1'b0, {(OUT-1){1'b1}}} : low ? {1'b1, {(OUT-1){1'b0}}} : value[OUT-1:0];

endmodule
