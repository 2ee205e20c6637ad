module weighted_sum #(
    parameter COUNT = 6,
    parameter IN_WIDTH = 13,
    parameter [16*COUNT-1:0] COEFFICIENTS = {6{16'd0}},
    parameter SHIFT = 11,
    parameter OUT_WIDTH = 16,
    parameter SUM_WIDTH = 30
) (
    input  wire                      clk,
    input  wire [COUNT*IN_WIDTH-1:0] values,
    output reg  [OUT_WIDTH-1:0]      result
);

    // canonical signed digits of each coefficient: -1, 0 or +1 at each power of two
    function integer digit;
        input integer index;
        input integer position;
        integer value;
        integer i;
        integer d;
        begin
            value = {16'd0, COEFFICIENTS[16*index +: 16]};
            if (value >= 32768) begin
                value = value - 65536;
            end
            d = 0;
            for (i = 0; i <= position; i = i + 1) begin
                if (value % 2 != 0) begin
                    d = 2 - (((value % 4) + 4) % 4);
                    value = value - d;
                end else begin
                    d = 0;
                end
                value = value / 2;
            end
            digit = d;
        end
    endfunction

    function integer rows_before;
        input integer index;
        input integer position;
        integer i;
        integer j;
        begin
            rows_before = 0;
            for (i = 0; i < COUNT; i = i + 1) begin
                for (j = 0; j < 17; j = j + 1) begin
                    if ((i < index || (i == index && j < position)) && digit(i, j) != 0) begin
                        rows_before = rows_before + 1;
                    end
                end
            end
        end
    endfunction

    // Each row is an IN_WIDTH-bit field with its sign bit inverted. The constant takes away
    // 2^p for every such sign, adds 2^j for every subtracted term and holds the rounding.
    function [SUM_WIDTH-1:0] constant_row;
        input integer values_used;
        integer i;
        integer j;
        reg [SUM_WIDTH-1:0] total;
        begin
            total = {SUM_WIDTH{1'b0}};
            total[SHIFT-1] = 1'b1;
            for (i = 0; i < values_used; i = i + 1) begin
                for (j = 0; j < 17; j = j + 1) begin
                    if (digit(i, j) != 0) begin
                        total = total - ({{(SUM_WIDTH-1){1'b0}}, 1'b1} << (IN_WIDTH - 1 + j));
                    end
                    if (digit(i, j) < 0) begin
                        total = total + ({{(SUM_WIDTH-1){1'b0}}, 1'b1} << j);
                    end
                end
            end
            constant_row = total;
        end
    endfunction

    localparam TERMS = rows_before(COUNT, 0);
    localparam ROWS = TERMS + 1;
    localparam SPLIT = 4;

    wire [ROWS*SUM_WIDTH-1:0]  rows;
    wire [SPLIT*SUM_WIDTH-1:0] partial;
    wire [2*SUM_WIDTH-1:0]     pair;
    wire [SUM_WIDTH-1:0]       sum;
    wire [SUM_WIDTH-SHIFT-1:0] rounded;

    reg  [SPLIT*SUM_WIDTH-1:0] partial_q;
    reg  [2*SUM_WIDTH-1:0]     pair_q;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : g_value
            wire [IN_WIDTH-1:0]  value;
            wire [SUM_WIDTH-1:0] added;
            wire [SUM_WIDTH-1:0] subtracted;

            assign value = values[IN_WIDTH*i +: IN_WIDTH];
            assign added = {{(SUM_WIDTH-IN_WIDTH){1'b0}}, ~value[IN_WIDTH-1], value[IN_WIDTH-2:0]};
            assign subtracted = {{(SUM_WIDTH-IN_WIDTH){1'b0}}, value[IN_WIDTH-1], ~value[IN_WIDTH-2:0]};

            for (j = 0; j < 17; j = j + 1) begin : g_digit
                if (digit(i, j) > 0) begin : g_add
                    assign rows[rows_before(i, j)*SUM_WIDTH +: SUM_WIDTH] = added << j;
                end else if (digit(i, j) < 0) begin : g_subtract
                    assign rows[rows_before(i, j)*SUM_WIDTH +: SUM_WIDTH] = subtracted << j;
                end
            end
        end
    endgenerate

    assign rows[TERMS*SUM_WIDTH +: SUM_WIDTH] = constant_row(COUNT);

    carry_save_tree #(.ROWS(ROWS), .WIDTH(SUM_WIDTH), .OUTPUT_ROWS(SPLIT)) u_partial (
        .rows(rows),
        .result(partial)
    );

    always @(posedge clk) begin
        partial_q <= partial;
    end

    carry_save_tree #(.ROWS(SPLIT), .WIDTH(SUM_WIDTH)) u_final (
        .rows(partial_q),
        .result(pair)
    );

    always @(posedge clk) begin
        pair_q <= pair;
    end

    // rnd then saturate
    assign sum = pair_q[SUM_WIDTH-1:0] + pair_q[2*SUM_WIDTH-1:SUM_WIDTH];
    assign rounded = sum[SUM_WIDTH-1:SHIFT];

    always @(posedge clk) begin
        if (rounded[SUM_WIDTH-SHIFT-1:OUT_WIDTH-1] == {(SUM_WIDTH-SHIFT-OUT_WIDTH+1){rounded[SUM_WIDTH-SHIFT-1]}}) begin
            result <= rounded[OUT_WIDTH-1:0];
        end else begin
            result <= {rounded[SUM_WIDTH-SHIFT-1], {(OUT_WIDTH-1){~rounded[SUM_WIDTH-SHIFT-1]}}};
        end
    end

endmodule
