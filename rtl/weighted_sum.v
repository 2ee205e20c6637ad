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
    localparam HIGH = SUM_WIDTH - SHIFT;
    localparam [SUM_WIDTH-1:0] CONSTANT = constant_row(COUNT);

    wire [ROWS*SUM_WIDTH-1:0]  rows;
    wire [SPLIT*SUM_WIDTH-1:0] partial;
    wire [2*SUM_WIDTH-1:0]     pair;
    wire [SHIFT:0]             low_sum;
    wire [HIGH-1:0]            rounded;

    reg  [SPLIT*SUM_WIDTH-1:0] partial_q;
    reg  [HIGH-1:0]            high_first;
    reg  [HIGH-1:0]            high_second;
    reg                        low_carry;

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

            // digits and row numbers are elaboration constants, so no function runs in simulation
            for (j = 0; j < 17; j = j + 1) begin : g_digit
                localparam integer DIGIT = digit(i, j);
                localparam integer ROW = rows_before(i, j);

                if (DIGIT > 0) begin : g_add
                    assign rows[ROW*SUM_WIDTH +: SUM_WIDTH] = added << j;
                end else if (DIGIT < 0) begin : g_subtract
                    assign rows[ROW*SUM_WIDTH +: SUM_WIDTH] = subtracted << j;
                end
            end
        end
    endgenerate

    assign rows[TERMS*SUM_WIDTH +: SUM_WIDTH] = CONSTANT;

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

    // final add split at the rounding point: the bits below it only give a carry
    assign low_sum = {1'b0, pair[SHIFT-1:0]} + {1'b0, pair[SUM_WIDTH +: SHIFT]};

    always @(posedge clk) begin
        high_first <= pair[SHIFT +: HIGH];
        high_second <= pair[SUM_WIDTH+SHIFT +: HIGH];
        low_carry <= low_sum[SHIFT];
    end

    // rnd then saturate
    assign rounded = high_first + high_second + {{(HIGH-1){1'b0}}, low_carry};

    always @(posedge clk) begin
        if (rounded[HIGH-1:OUT_WIDTH-1] == {(HIGH-OUT_WIDTH+1){rounded[HIGH-1]}}) begin
            result <= rounded[OUT_WIDTH-1:0];
        end else begin
            result <= {rounded[HIGH-1], {(OUT_WIDTH-1){~rounded[HIGH-1]}}};
        end
    end

endmodule
