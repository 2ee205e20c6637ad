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

    // wide enough for the rows of either tree
    localparam TREE_BITS = ((ROWS > SPLIT) ? ROWS : SPLIT) * SUM_WIDTH;

    // bits of the input rows fixed at elaboration: every term row is zero outside its field,
    // and the last row is the constant
    function [TREE_BITS-1:0] fixed_inputs;
        input integer unused;
        integer i;
        integer j;
        integer b;
        integer row;
        begin
            fixed_inputs = {TREE_BITS{1'b1}};
            row = 0;
            for (i = 0; i < COUNT; i = i + 1) begin
                for (j = 0; j < 17; j = j + 1) begin
                    if (digit(i, j) != 0) begin
                        for (b = j; b < j + IN_WIDTH && b < SUM_WIDTH; b = b + 1) begin
                            fixed_inputs[row*SUM_WIDTH+b] = 1'b0;
                        end
                        row = row + 1;
                    end
                end
            end
        end
    endfunction

    // fixed bits and their values after carry_save_tree reduces count rows to output_rows,
    // following its schedule; returns {values, fixed}
    function [2*TREE_BITS-1:0] fixed_outputs;
        input [TREE_BITS-1:0] fixed_rows;
        input [TREE_BITS-1:0] value_rows;
        input integer count;
        input integer output_rows;
        reg   [TREE_BITS-1:0] fixed;
        reg   [TREE_BITS-1:0] value;
        reg   [TREE_BITS-1:0] fixed_next;
        reg   [TREE_BITS-1:0] value_next;
        reg   [2:0]           known;
        reg   [2:0]           bits;
        integer level;
        integer group;
        integer spare;
        integer b;
        integer rows;
        begin
            fixed = fixed_rows;
            value = value_rows;
            rows = count;
            for (level = 0; level < 32; level = level + 1) begin
                if (rows > output_rows) begin
                    fixed_next = {TREE_BITS{1'b0}};
                    value_next = {TREE_BITS{1'b0}};
                    for (group = 0; group < rows / 3; group = group + 1) begin
                        fixed_next[(2*group+1)*SUM_WIDTH] = 1'b1;
                        for (b = 0; b < SUM_WIDTH; b = b + 1) begin
                            known = {fixed[(3*group+2)*SUM_WIDTH+b], fixed[(3*group+1)*SUM_WIDTH+b],
                                     fixed[3*group*SUM_WIDTH+b]};
                            bits = {value[(3*group+2)*SUM_WIDTH+b], value[(3*group+1)*SUM_WIDTH+b],
                                    value[3*group*SUM_WIDTH+b]};

                            fixed_next[2*group*SUM_WIDTH+b] = &known;
                            value_next[2*group*SUM_WIDTH+b] = ^bits;

                            // a majority is fixed once two fixed inputs agree
                            if (b < SUM_WIDTH - 1) begin
                                if (known[0] && known[1] && bits[0] == bits[1]) begin
                                    fixed_next[(2*group+1)*SUM_WIDTH+b+1] = 1'b1;
                                    value_next[(2*group+1)*SUM_WIDTH+b+1] = bits[0];
                                end else if (known[0] && known[2] && bits[0] == bits[2]) begin
                                    fixed_next[(2*group+1)*SUM_WIDTH+b+1] = 1'b1;
                                    value_next[(2*group+1)*SUM_WIDTH+b+1] = bits[0];
                                end else if (known[1] && known[2] && bits[1] == bits[2]) begin
                                    fixed_next[(2*group+1)*SUM_WIDTH+b+1] = 1'b1;
                                    value_next[(2*group+1)*SUM_WIDTH+b+1] = bits[1];
                                end
                            end
                        end
                    end

                    for (spare = 0; spare < rows % 3; spare = spare + 1) begin
                        for (b = 0; b < SUM_WIDTH; b = b + 1) begin
                            fixed_next[(2*(rows/3)+spare)*SUM_WIDTH+b] =
                                fixed[(3*(rows/3)+spare)*SUM_WIDTH+b];
                            value_next[(2*(rows/3)+spare)*SUM_WIDTH+b] =
                                value[(3*(rows/3)+spare)*SUM_WIDTH+b];
                        end
                    end

                    fixed = fixed_next;
                    value = value_next;
                    rows = 2 * (rows / 3) + rows % 3;
                end
            end
            fixed_outputs = {value, fixed};
        end
    endfunction

    // constant bits of both pipeline stages, which are not registered
    localparam [TREE_BITS-1:0] INPUT_FIXED = fixed_inputs(0);
    localparam [TREE_BITS-1:0] INPUT_VALUE = {{(TREE_BITS-SUM_WIDTH){1'b0}}, CONSTANT} << (TERMS * SUM_WIDTH);
    localparam [2*TREE_BITS-1:0] PARTIAL_CONSTANTS = fixed_outputs(INPUT_FIXED, INPUT_VALUE, ROWS, SPLIT);
    localparam [SPLIT*SUM_WIDTH-1:0] PARTIAL_FIXED = PARTIAL_CONSTANTS[SPLIT*SUM_WIDTH-1:0];
    localparam [SPLIT*SUM_WIDTH-1:0] PARTIAL_VALUE = PARTIAL_CONSTANTS[TREE_BITS +: SPLIT*SUM_WIDTH];
    localparam [2*TREE_BITS-1:0] PAIR_CONSTANTS =
        fixed_outputs(PARTIAL_CONSTANTS[TREE_BITS-1:0], PARTIAL_CONSTANTS[TREE_BITS +: TREE_BITS], SPLIT, 2);
    localparam [2*SUM_WIDTH-1:0] PAIR_FIXED = PAIR_CONSTANTS[2*SUM_WIDTH-1:0];
    localparam [2*SUM_WIDTH-1:0] PAIR_VALUE = PAIR_CONSTANTS[TREE_BITS +: 2*SUM_WIDTH];

    wire [ROWS*SUM_WIDTH-1:0]  rows;
    wire [SPLIT*SUM_WIDTH-1:0] partial;
    wire [2*SUM_WIDTH-1:0]     pair;
    wire [SHIFT:0]             low_sum;
    wire [HIGH-1:0]            rounded;

    wire [SPLIT*SUM_WIDTH-1:0] partial_q;
    wire [HIGH-1:0]            high_first;
    wire [HIGH-1:0]            high_second;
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

    trimmed_register #(
        .WIDTH(SPLIT*SUM_WIDTH),
        .FIXED(PARTIAL_FIXED),
        .VALUE(PARTIAL_VALUE)
    ) u_partial_q (
        .clk(clk),
        .enable(1'b1),
        .data(partial),
        .held(partial_q)
    );

    carry_save_tree #(.ROWS(SPLIT), .WIDTH(SUM_WIDTH)) u_final (
        .rows(partial_q),
        .result(pair)
    );

    // final add split at the rounding point: the bits below it only give a carry
    assign low_sum = {1'b0, pair[SHIFT-1:0]} + {1'b0, pair[SUM_WIDTH +: SHIFT]};

    trimmed_register #(
        .WIDTH(HIGH),
        .FIXED(PAIR_FIXED[SHIFT +: HIGH]),
        .VALUE(PAIR_VALUE[SHIFT +: HIGH])
    ) u_high_first (
        .clk(clk),
        .enable(1'b1),
        .data(pair[SHIFT +: HIGH]),
        .held(high_first)
    );

    trimmed_register #(
        .WIDTH(HIGH),
        .FIXED(PAIR_FIXED[SUM_WIDTH+SHIFT +: HIGH]),
        .VALUE(PAIR_VALUE[SUM_WIDTH+SHIFT +: HIGH])
    ) u_high_second (
        .clk(clk),
        .enable(1'b1),
        .data(pair[SUM_WIDTH+SHIFT +: HIGH]),
        .held(high_second)
    );

    always @(posedge clk) begin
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
