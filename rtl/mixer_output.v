module mixer_output #(
    parameter WIDTH = 25,
    parameter SHIFT = 10,
    parameter OUT_WIDTH = 14
) (
    input  wire                 clk,
    input  wire [5*WIDTH-1:0]   rows,
    output reg  [OUT_WIDTH-1:0] result
);

    wire [2*WIDTH-1:0]     pair;
    wire [WIDTH-1:0]       sum;
    wire [WIDTH-SHIFT-1:0] rounded;

    reg  [2*WIDTH-1:0]     pair_q;

    carry_save_tree #(.ROWS(5), .WIDTH(WIDTH)) u_tree (
        .rows(rows),
        .result(pair)
    );

    always @(posedge clk) begin
        pair_q <= pair;
    end

    // rnd, then saturate
    assign sum = pair_q[WIDTH-1:0] + pair_q[2*WIDTH-1:WIDTH];
    assign rounded = sum[WIDTH-1:SHIFT];

    always @(posedge clk) begin
        if (rounded[WIDTH-SHIFT-1:OUT_WIDTH-1] == {(WIDTH-SHIFT-OUT_WIDTH+1){rounded[WIDTH-SHIFT-1]}}) begin
            result <= rounded[OUT_WIDTH-1:0];
        end else begin
            result <= {rounded[WIDTH-SHIFT-1], {(OUT_WIDTH-1){~rounded[WIDTH-SHIFT-1]}}};
        end
    end

endmodule
