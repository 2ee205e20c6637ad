module trimmed_register #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] FIXED = {WIDTH{1'b0}},
    parameter [WIDTH-1:0] VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             enable,
    input  wire [WIDTH-1:0] data,
    output wire [WIDTH-1:0] held
);

    // bits that elaboration proves constant are wired, not registered
    genvar b;
    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : g_bit
            if (FIXED[b]) begin : g_fixed
                assign held[b] = VALUE[b];
            end else begin : g_live
                reg held_q;

                always @(posedge clk) begin
                    if (enable) begin
                        held_q <= data[b];
                    end
                end

                assign held[b] = held_q;
            end
        end
    endgenerate

endmodule
