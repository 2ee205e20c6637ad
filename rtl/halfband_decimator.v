module halfband_decimator #(
    parameter IN_WIDTH = 12,
    parameter SHIFT = 11
) (
    input  wire                clk,
    input  wire                reset,
    input  wire [IN_WIDTH-1:0] first_data,
    input  wire [IN_WIDTH-1:0] second_data,
    input  wire [5:0]          even,
    output wire [15:0]         result
);

    localparam WIDTH = IN_WIDTH + 1;
    localparam [95:0] COEFFICIENTS = {16'd8192, 16'd5041, -16'sd1272, 16'd418, -16'sd103, 16'd9};

    reg  [IN_WIDTH*18-1:0] first_history;
    reg  [IN_WIDTH*19-1:0] second_history;
    reg  [6*WIDTH-1:0]     folded;

    wire [6*WIDTH-1:0]     folded_next;
    wire [IN_WIDTH-1:0]    middle;

    always @(posedge clk) begin
        if (reset) begin
            first_history <= {IN_WIDTH*18{1'b0}};
            second_history <= {IN_WIDTH*19{1'b0}};
        end else begin
            first_history <= {first_history[IN_WIDTH*17-1:0], first_data};
            second_history <= {second_history[IN_WIDTH*18-1:0], second_data};
        end
    end

    // the first stream on even cycles, the second one cycle later and so one sample older;
    // each lane has its own copy of the select
    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_fold
            wire [IN_WIDTH-1:0] first_early;
            wire [IN_WIDTH-1:0] early;
            wire [IN_WIDTH-1:0] late;

            if (k == 0) begin : g_newest
                assign first_early = first_data;
            end else begin : g_older
                assign first_early = first_history[IN_WIDTH*(2*k-1) +: IN_WIDTH];
            end

            assign early = even[k] ? first_early : second_history[IN_WIDTH*(2*k) +: IN_WIDTH];
            assign late = even[k] ? first_history[IN_WIDTH*(17-2*k) +: IN_WIDTH] : second_history[IN_WIDTH*(18-2*k) +: IN_WIDTH];
            assign folded_next[WIDTH*k +: WIDTH] = {early[IN_WIDTH-1], early} + {late[IN_WIDTH-1], late};
        end
    endgenerate

    assign middle = even[5] ? first_history[IN_WIDTH*8 +: IN_WIDTH] : second_history[IN_WIDTH*9 +: IN_WIDTH];
    assign folded_next[WIDTH*5 +: WIDTH] = {middle[IN_WIDTH-1], middle};

    always @(posedge clk) begin
        folded <= folded_next;
    end

    weighted_sum #(
        .COUNT(6),
        .IN_WIDTH(WIDTH),
        .COEFFICIENTS(COEFFICIENTS),
        .SHIFT(SHIFT),
        .OUT_WIDTH(16),
        .SUM_WIDTH(IN_WIDTH + 17)
    ) u_sum (
        .clk(clk),
        .values(folded),
        .result(result)
    );

endmodule
