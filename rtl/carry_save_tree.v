module carry_save_tree #(
    parameter ROWS = 9,
    parameter WIDTH = 28,
    parameter OUTPUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]        rows,
    output wire [OUTPUT_ROWS*WIDTH-1:0] result
);

    function integer rows_at;
        input integer level;
        integer count;
        integer i;
        begin
            count = ROWS;
            for (i = 0; i < level; i = i + 1) begin
                if (count > OUTPUT_ROWS) begin
                    count = 2 * (count / 3) + count % 3;
                end
            end
            rows_at = count;
        end
    endfunction

    function integer levels;
        input integer start;
        integer count;
        integer i;
        begin
            count = start;
            levels = 0;
            for (i = 0; i < 32; i = i + 1) begin
                if (count > OUTPUT_ROWS) begin
                    count = 2 * (count / 3) + count % 3;
                    levels = levels + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = levels(ROWS);
    localparam FINAL_ROWS = rows_at(LEVELS);

    genvar level;
    genvar group;
    genvar spare;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            wire [rows_at(level)*WIDTH-1:0] data;

            if (level == 0) begin : g_input
                assign data = rows;
            end else begin : g_reduce
                for (group = 0; group < rows_at(level-1) / 3; group = group + 1) begin : g_adder
                    wire [WIDTH-1:0] a;
                    wire [WIDTH-1:0] b;
                    wire [WIDTH-1:0] c;
                    wire [WIDTH-2:0] majority;

                    assign a = g_level[level-1].data[3*group*WIDTH +: WIDTH];
                    assign b = g_level[level-1].data[(3*group+1)*WIDTH +: WIDTH];
                    assign c = g_level[level-1].data[(3*group+2)*WIDTH +: WIDTH];
                    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                    assign data[2*group*WIDTH +: WIDTH] = a ^ b ^ c;
                    assign data[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
                end

                for (spare = 0; spare < rows_at(level-1) % 3; spare = spare + 1) begin : g_pass
                    assign data[(2*(rows_at(level-1)/3)+spare)*WIDTH +: WIDTH] =
                        g_level[level-1].data[(3*(rows_at(level-1)/3)+spare)*WIDTH +: WIDTH];
                end
            end
        end

        if (FINAL_ROWS < OUTPUT_ROWS) begin : g_pad
            assign result = {{((OUTPUT_ROWS-FINAL_ROWS)*WIDTH){1'b0}}, g_level[LEVELS].data};
        end else begin : g_full
            assign result = g_level[LEVELS].data;
        end
    endgenerate

endmodule
