module mixer (
    input  wire        clk,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire [3:0]  phase,
    output reg  [27:0] upper,
    output reg  [27:0] lower
);

    reg  signed [11:0] data_i;
    reg  signed [11:0] data_q;
    reg  signed [11:0] cosine;
    reg  signed [11:0] sine;

    reg  signed [17:0] ic_high;
    reg  signed [18:0] ic_low;
    reg  signed [17:0] qs_high;
    reg  signed [18:0] qs_low;
    reg  signed [17:0] qc_high;
    reg  signed [18:0] qc_low;
    reg  signed [17:0] is_high;
    reg  signed [18:0] is_low;

    reg  signed [24:0] upper_i;
    reg  signed [24:0] upper_q;
    reg  signed [24:0] lower_i;
    reg  signed [24:0] lower_q;

    wire signed [24:0] round_upper_i;
    wire signed [24:0] round_upper_q;
    wire signed [24:0] round_lower_i;
    wire signed [24:0] round_lower_q;
    wire [13:0]        clamp_upper_i;
    wire [13:0]        clamp_upper_q;
    wire [13:0]        clamp_lower_i;
    wire [13:0]        clamp_lower_q;

    // 2047 cos and sin of 2 pi 4 p / 15
    function signed [11:0] cosine_table;
        input [3:0] index;
        case (index)
            4'd0: cosine_table = 12'sd2047;
            4'd1: cosine_table = -12'sd214;
            4'd2: cosine_table = -12'sd2002;
            4'd3: cosine_table = 12'sd633;
            4'd4: cosine_table = 12'sd1870;
            4'd5: cosine_table = -12'sd1024;
            4'd6: cosine_table = -12'sd1656;
            4'd7: cosine_table = 12'sd1370;
            4'd8: cosine_table = 12'sd1370;
            4'd9: cosine_table = -12'sd1656;
            4'd10: cosine_table = -12'sd1024;
            4'd11: cosine_table = 12'sd1870;
            4'd12: cosine_table = 12'sd633;
            4'd13: cosine_table = -12'sd2002;
            default: cosine_table = -12'sd214;
        endcase
    endfunction

    function signed [11:0] sine_table;
        input [3:0] index;
        case (index)
            4'd0: sine_table = 12'sd0;
            4'd1: sine_table = 12'sd2036;
            4'd2: sine_table = -12'sd426;
            4'd3: sine_table = -12'sd1947;
            4'd4: sine_table = 12'sd833;
            4'd5: sine_table = 12'sd1773;
            4'd6: sine_table = -12'sd1203;
            4'd7: sine_table = -12'sd1521;
            4'd8: sine_table = 12'sd1521;
            4'd9: sine_table = 12'sd1203;
            4'd10: sine_table = -12'sd1773;
            4'd11: sine_table = -12'sd833;
            4'd12: sine_table = 12'sd1947;
            4'd13: sine_table = 12'sd426;
            default: sine_table = -12'sd2036;
        endcase
    endfunction

    always @(posedge clk) begin
        data_i <= sample_i;
        data_q <= sample_q;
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
    end

    // shift by -320 MHz for the upper channel, +320 MHz for the lower
    always @(posedge clk) begin
        upper_i <= (ic_high <<< 6) + ic_low + (qs_high <<< 6) + qs_low;
        upper_q <= (qc_high <<< 6) + qc_low - (is_high <<< 6) - is_low;
        lower_i <= (ic_high <<< 6) + ic_low - (qs_high <<< 6) - qs_low;
        lower_q <= (qc_high <<< 6) + qc_low + (is_high <<< 6) + is_low;
    end

    assign round_upper_i = (upper_i + 25'sd512) >>> 10;
    assign round_upper_q = (upper_q + 25'sd512) >>> 10;
    assign round_lower_i = (lower_i + 25'sd512) >>> 10;
    assign round_lower_q = (lower_q + 25'sd512) >>> 10;

    saturate #(.WIDTH(25), .OUT(14)) u_clamp_upper_i (.value(round_upper_i), .result(clamp_upper_i));
    saturate #(.WIDTH(25), .OUT(14)) u_clamp_upper_q (.value(round_upper_q), .result(clamp_upper_q));
    saturate #(.WIDTH(25), .OUT(14)) u_clamp_lower_i (.value(round_lower_i), .result(clamp_lower_i));
    saturate #(.WIDTH(25), .OUT(14)) u_clamp_lower_q (.value(round_lower_q), .result(clamp_lower_q));

    always @(posedge clk) begin
        upper <= {clamp_upper_q, clamp_upper_i};
        lower <= {clamp_lower_q, clamp_lower_i};
    end

endmodule
