module channel_filter (
    input  wire        clk,
    input  wire        reset,
    input  wire [15:0] sample,
    output wire [15:0] result
);

    localparam [95:0] COEFFICIENTS = {16'd8188, 16'd5096, -16'sd1415, 16'd576, -16'sd214, 16'd55};

    reg  [16*38-1:0] history;
    reg  [17*6-1:0]  folded;

    wire [17*6-1:0]  folded_next;

    // lower and upper interleave, so v[m - k] of this reference is 2k entries back
    always @(posedge clk) begin
        if (reset) begin
            history <= {16*38{1'b0}};
        end else begin
            history <= {history[16*37-1:0], sample};
        end
    end

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_fold
            wire [15:0] early;
            wire [15:0] late;

            assign early = history[16*(4*k+1) +: 16];
            assign late = history[16*(37-4*k) +: 16];
            assign folded_next[17*k +: 17] = {early[15], early} + {late[15], late};
        end
    endgenerate

    assign folded_next[17*5 +: 17] = {history[16*20-1], history[16*19 +: 16]};

    always @(posedge clk) begin
        folded <= folded_next;
    end

    weighted_sum #(
        .COUNT(6),
        .IN_WIDTH(17),
        .COEFFICIENTS(COEFFICIENTS),
        .SHIFT(14),
        .OUT_WIDTH(16),
        .SUM_WIDTH(33)
    ) u_sum (
        .clk(clk),
        .values(folded),
        .result(result)
    );

endmodule
