module halfband_decimator #(
    parameter WIDTH = 12,
    parameter SHIFT = 11
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] sample_i,
    input  wire [WIDTH-1:0] sample_q,
    input  wire             sample_valid,
    input  wire             sample_even,
    output reg  [31:0]      result,
    output reg              result_valid
);

    localparam PAIR = WIDTH + 1;
    localparam PRODUCT = WIDTH + 15;
    localparam SUM = WIDTH + 17;

    reg signed [WIDTH-1:0]   history_i [0:18];
    reg signed [WIDTH-1:0]   history_q [0:18];
    reg                      tag_valid;
    reg                      tag_even;

    reg signed [PAIR-1:0]    pair_i [0:4];
    reg signed [PAIR-1:0]    pair_q [0:4];
    reg signed [WIDTH-1:0]   centre_i;
    reg signed [WIDTH-1:0]   centre_q;
    reg                      pair_valid;

    reg signed [PRODUCT-1:0] product_i [0:5];
    reg signed [PRODUCT-1:0] product_q [0:5];
    reg                      product_valid;

    reg signed [SUM-1:0]     partial_i [0:1];
    reg signed [SUM-1:0]     partial_q [0:1];
    reg                      partial_valid;

    reg signed [SUM-1:0]     total_i;
    reg signed [SUM-1:0]     total_q;
    reg                      total_valid;

    wire signed [SUM-1:0]    rounded_i;
    wire signed [SUM-1:0]    rounded_q;
    wire [15:0]              clamped_i;
    wire [15:0]              clamped_q;

    integer k;

    // input history, zero at stream start
    always @(posedge clk) begin
        if (reset) begin
            for (k = 0; k < 19; k = k + 1) begin
                history_i[k] <= {WIDTH{1'b0}};
                history_q[k] <= {WIDTH{1'b0}};
            end
            tag_valid <= 1'b0;
            tag_even <= 1'b0;
        end else begin
            history_i[0] <= sample_i;
            history_q[0] <= sample_q;
            for (k = 1; k < 19; k = k + 1) begin
                history_i[k] <= history_i[k-1];
                history_q[k] <= history_q[k-1];
            end
            tag_valid <= sample_valid;
            tag_even <= sample_even;
        end
    end

    // symmetric pairs
    always @(posedge clk) begin
        for (k = 0; k < 5; k = k + 1) begin
            pair_i[k] <= history_i[2*k] + history_i[18-2*k];
            pair_q[k] <= history_q[2*k] + history_q[18-2*k];
        end
        centre_i <= history_i[9];
        centre_q <= history_q[9];
        pair_valid <= tag_valid & tag_even;
    end

    // coefficients 9, -103, 418, -1272, 5041 and 8192 as signed digits
    always @(posedge clk) begin
        product_i[0] <= (pair_i[0] <<< 3) + pair_i[0];
        product_q[0] <= (pair_q[0] <<< 3) + pair_q[0];
        product_i[1] <= -(pair_i[1] <<< 7) + (pair_i[1] <<< 5) - (pair_i[1] <<< 3) + pair_i[1];
        product_q[1] <= -(pair_q[1] <<< 7) + (pair_q[1] <<< 5) - (pair_q[1] <<< 3) + pair_q[1];
        product_i[2] <= (pair_i[2] <<< 9) - (pair_i[2] <<< 7) + (pair_i[2] <<< 5) + (pair_i[2] <<< 1);
        product_q[2] <= (pair_q[2] <<< 9) - (pair_q[2] <<< 7) + (pair_q[2] <<< 5) + (pair_q[2] <<< 1);
        product_i[3] <= -(pair_i[3] <<< 10) - (pair_i[3] <<< 8) + (pair_i[3] <<< 3);
        product_q[3] <= -(pair_q[3] <<< 10) - (pair_q[3] <<< 8) + (pair_q[3] <<< 3);
        product_i[4] <= (pair_i[4] <<< 12) + (pair_i[4] <<< 10) - (pair_i[4] <<< 6) - (pair_i[4] <<< 4) + pair_i[4];
        product_q[4] <= (pair_q[4] <<< 12) + (pair_q[4] <<< 10) - (pair_q[4] <<< 6) - (pair_q[4] <<< 4) + pair_q[4];
        product_i[5] <= centre_i <<< 13;
        product_q[5] <= centre_q <<< 13;
        product_valid <= pair_valid;
    end

    // adder tree
    always @(posedge clk) begin
        partial_i[0] <= product_i[0] + product_i[1] + product_i[2];
        partial_q[0] <= product_q[0] + product_q[1] + product_q[2];
        partial_i[1] <= product_i[3] + product_i[4] + product_i[5];
        partial_q[1] <= product_q[3] + product_q[4] + product_q[5];
        partial_valid <= product_valid;
    end

    always @(posedge clk) begin
        total_i <= partial_i[0] + partial_i[1];
        total_q <= partial_q[0] + partial_q[1];
        total_valid <= partial_valid;
    end

    // round half up, saturate to 16 bits
    assign rounded_i = (total_i + (1 <<< (SHIFT - 1))) >>> SHIFT;
    assign rounded_q = (total_q + (1 <<< (SHIFT - 1))) >>> SHIFT;

    saturate #(.WIDTH(SUM), .OUT(16)) u_clamp_i (.value(rounded_i), .result(clamped_i));
    saturate #(.WIDTH(SUM), .OUT(16)) u_clamp_q (.value(rounded_q), .result(clamped_q));

    always @(posedge clk) begin
        if (reset) begin
            result <= 32'd0;
            result_valid <= 1'b0;
        end else begin
            result <= {clamped_q, clamped_i};
            result_valid <= total_valid;
        end
    end

endmodule
