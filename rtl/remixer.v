module remixer (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] lower,
    input  wire [31:0] upper,
    input  wire        sample_valid,
    output reg  [31:0] result,
    output reg         result_valid,
    output reg         result_upper
);

    reg  [31:0]        upper_held;
    reg                upper_pending;
    reg  [3:0]         phase;

    reg  signed [15:0] data_i;
    reg  signed [15:0] data_q;
    reg  signed [11:0] cosine;
    reg  signed [11:0] sine;
    reg                stage_valid;
    reg                stage_upper;

    reg  signed [21:0] ic_high;
    reg  signed [22:0] ic_low;
    reg  signed [21:0] qs_high;
    reg  signed [22:0] qs_low;
    reg  signed [21:0] qc_high;
    reg  signed [22:0] qc_low;
    reg  signed [21:0] is_high;
    reg  signed [22:0] is_low;
    reg                product_valid;
    reg                product_upper;

    reg  signed [29:0] sum_i;
    reg  signed [29:0] sum_q;
    reg                sum_valid;
    reg                sum_upper;

    wire signed [29:0] qs_term;
    wire signed [29:0] is_term;
    wire signed [29:0] round_i;
    wire signed [29:0] round_q;
    wire [15:0]        clamp_i;
    wire [15:0]        clamp_q;

    // 2047 cos and sin of 2 pi 7 q / 15
    function signed [11:0] cosine_table;
        input [3:0] index;
        case (index)
            4'd0: cosine_table = 12'sd2047;
            4'd1: cosine_table = -12'sd2002;
            4'd2: cosine_table = 12'sd1870;
            4'd3: cosine_table = -12'sd1656;
            4'd4: cosine_table = 12'sd1370;
            4'd5: cosine_table = -12'sd1024;
            4'd6: cosine_table = 12'sd633;
            4'd7: cosine_table = -12'sd214;
            4'd8: cosine_table = -12'sd214;
            4'd9: cosine_table = 12'sd633;
            4'd10: cosine_table = -12'sd1024;
            4'd11: cosine_table = 12'sd1370;
            4'd12: cosine_table = -12'sd1656;
            4'd13: cosine_table = 12'sd1870;
            default: cosine_table = -12'sd2002;
        endcase
    endfunction

    function signed [11:0] sine_table;
        input [3:0] index;
        case (index)
            4'd0: sine_table = 12'sd0;
            4'd1: sine_table = 12'sd426;
            4'd2: sine_table = -12'sd833;
            4'd3: sine_table = 12'sd1203;
            4'd4: sine_table = -12'sd1521;
            4'd5: sine_table = 12'sd1773;
            4'd6: sine_table = -12'sd1947;
            4'd7: sine_table = 12'sd2036;
            4'd8: sine_table = -12'sd2036;
            4'd9: sine_table = 12'sd1947;
            4'd10: sine_table = -12'sd1773;
            4'd11: sine_table = 12'sd1521;
            4'd12: sine_table = -12'sd1203;
            4'd13: sine_table = 12'sd833;
            default: sine_table = -12'sd426;
        endcase
    endfunction

    // lower reference first, upper one cycle later
    always @(posedge clk) begin
        if (reset) begin
            upper_pending <= 1'b0;
            phase <= 4'd0;
            stage_valid <= 1'b0;
            stage_upper <= 1'b0;
        end else begin
            upper_pending <= sample_valid;
            stage_valid <= sample_valid | upper_pending;
            stage_upper <= upper_pending;
            if (upper_pending) begin
                phase <= (phase == 4'd14) ? 4'd0 : phase + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (sample_valid) begin
            upper_held <= upper;
        end
        data_i <= upper_pending ? upper_held[15:0] : lower[15:0];
        data_q <= upper_pending ? upper_held[31:16] : lower[31:16];
        cosine <= cosine_table(phase);
        sine <= sine_table(phase);
    end

    // split products, high six bits of the table value signed and low six unsigned
    always @(posedge clk) begin
        ic_high <= data_i * $signed(cosine[11:6]);
        ic_low <= data_i * $signed({1'b0, cosine[5:0]});
        qs_high <= data_q * $signed(sine[11:6]);
        qs_low <= data_q * $signed({1'b0, sine[5:0]});
        qc_high <= data_q * $signed(cosine[11:6]);
        qc_low <= data_q * $signed({1'b0, cosine[5:0]});
        is_high <= data_i * $signed(sine[11:6]);
        is_low <= data_i * $signed({1'b0, sine[5:0]});
        product_valid <= stage_valid;
        product_upper <= stage_upper;
    end

    // the upper leakage sits at -280 MHz, the lower at +280 MHz
    assign qs_term = (qs_high <<< 6) + qs_low;
    assign is_term = (is_high <<< 6) + is_low;

    always @(posedge clk) begin
        if (product_upper) begin
            sum_i <= (ic_high <<< 6) + ic_low + qs_term;
            sum_q <= (qc_high <<< 6) + qc_low - is_term;
        end else begin
            sum_i <= (ic_high <<< 6) + ic_low - qs_term;
            sum_q <= (qc_high <<< 6) + qc_low + is_term;
        end
        sum_valid <= product_valid;
        sum_upper <= product_upper;
    end

    assign round_i = (sum_i + 30'sd1024) >>> 11;
    assign round_q = (sum_q + 30'sd1024) >>> 11;

    saturate #(.WIDTH(30), .OUT(16)) u_clamp_i (.value(round_i), .result(clamp_i));
    saturate #(.WIDTH(30), .OUT(16)) u_clamp_q (.value(round_q), .result(clamp_q));

    always @(posedge clk) begin
        if (reset) begin
            result <= 32'd0;
            result_valid <= 1'b0;
            result_upper <= 1'b0;
        end else begin
            result <= {clamp_q, clamp_i};
            result_valid <= sum_valid;
            result_upper <= sum_upper;
        end
    end

endmodule
