module channel_filter (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] sample,
    input  wire        sample_valid,
    output reg  [31:0] result,
    output reg         result_valid
);

    reg signed [15:0] history_i [0:20];
    reg signed [15:0] history_q [0:20];
    reg               history_valid;

    reg signed [16:0] pair_i [0:4];
    reg signed [16:0] pair_q [0:4];
    reg signed [15:0] centre_i;
    reg signed [15:0] centre_q;
    reg               pair_valid;

    reg signed [30:0] product_i [0:5];
    reg signed [30:0] product_q [0:5];
    reg               product_valid;

    reg signed [32:0] partial_i [0:1];
    reg signed [32:0] partial_q [0:1];
    reg               partial_valid;

    reg signed [32:0] total_i;
    reg signed [32:0] total_q;
    reg               total_valid;

    wire signed [32:0] rounded_i;
    wire signed [32:0] rounded_q;
    wire [15:0]        clamped_i;
    wire [15:0]        clamped_q;

    integer k;

    // decimated history, zero at stream start
    always @(posedge clk) begin
        if (reset) begin
            for (k = 0; k < 21; k = k + 1) begin
                history_i[k] <= 16'sd0;
                history_q[k] <= 16'sd0;
            end
            history_valid <= 1'b0;
        end else begin
            if (sample_valid) begin
                history_i[0] <= sample[15:0];
                history_q[0] <= sample[31:16];
                for (k = 1; k < 21; k = k + 1) begin
                    history_i[k] <= history_i[k-1];
                    history_q[k] <= history_q[k-1];
                end
            end
            history_valid <= sample_valid;
        end
    end

    // odd taps pair up around the centre tap 10
    always @(posedge clk) begin
        for (k = 0; k < 5; k = k + 1) begin
            pair_i[k] <= history_i[2*k+1] + history_i[19-2*k];
            pair_q[k] <= history_q[2*k+1] + history_q[19-2*k];
        end
        centre_i <= history_i[10];
        centre_q <= history_q[10];
        pair_valid <= history_valid;
    end

    // coefficients 55, -214, 576, -1415, 5096 and 8188 as signed digits
    always @(posedge clk) begin
        product_i[0] <= (pair_i[0] <<< 6) - (pair_i[0] <<< 3) - pair_i[0];
        product_q[0] <= (pair_q[0] <<< 6) - (pair_q[0] <<< 3) - pair_q[0];
        product_i[1] <= -(pair_i[1] <<< 8) + (pair_i[1] <<< 5) + (pair_i[1] <<< 3) + (pair_i[1] <<< 1);
        product_q[1] <= -(pair_q[1] <<< 8) + (pair_q[1] <<< 5) + (pair_q[1] <<< 3) + (pair_q[1] <<< 1);
        product_i[2] <= (pair_i[2] <<< 9) + (pair_i[2] <<< 6);
        product_q[2] <= (pair_q[2] <<< 9) + (pair_q[2] <<< 6);
        product_i[3] <= -(pair_i[3] <<< 10) - (pair_i[3] <<< 9) + (pair_i[3] <<< 7) - (pair_i[3] <<< 3) + pair_i[3];
        product_q[3] <= -(pair_q[3] <<< 10) - (pair_q[3] <<< 9) + (pair_q[3] <<< 7) - (pair_q[3] <<< 3) + pair_q[3];
        product_i[4] <= (pair_i[4] <<< 12) + (pair_i[4] <<< 10) - (pair_i[4] <<< 4) - (pair_i[4] <<< 3);
        product_q[4] <= (pair_q[4] <<< 12) + (pair_q[4] <<< 10) - (pair_q[4] <<< 4) - (pair_q[4] <<< 3);
        product_i[5] <= (centre_i <<< 13) - (centre_i <<< 2);
        product_q[5] <= (centre_q <<< 13) - (centre_q <<< 2);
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
    assign rounded_i = (total_i + 33'sd8192) >>> 14;
    assign rounded_q = (total_q + 33'sd8192) >>> 14;

    saturate #(.WIDTH(33), .OUT(16)) u_clamp_i (.value(rounded_i), .result(clamped_i));
    saturate #(.WIDTH(33), .OUT(16)) u_clamp_q (.value(rounded_q), .result(clamped_q));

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
