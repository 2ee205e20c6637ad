module mixer #(
    parameter IN_WIDTH = 12,
    parameter FREQUENCY = 4,
    parameter SHIFT = 10,
    parameter OUT_WIDTH = 14,
    parameter DUAL = 1
) (
    input  wire                 clk,
    input  wire [IN_WIDTH-1:0]  data_i,
    input  wire [IN_WIDTH-1:0]  data_q,
    input  wire [3:0]           phase_next,
    input  wire                 conjugate_next,
    output wire [OUT_WIDTH-1:0] plus_i,
    output wire [OUT_WIDTH-1:0] plus_q,
    output wire [OUT_WIDTH-1:0] minus_i,
    output wire [OUT_WIDTH-1:0] minus_q
);

    localparam WIDTH = IN_WIDTH + 13;
    localparam DIGITS = (IN_WIDTH + 1) / 2;
    localparam [WIDTH-1:0] ROUND = 1 << (SHIFT - 1);
    localparam [WIDTH-1:0] ROUND_NEGATED = (1 << (SHIFT - 1)) + 2;

    // round(2047 cos(2 pi f p / 15)) and round(2047 sin(2 pi f p / 15))
    function [11:0] cosine;
        input [3:0] index;
        begin
            case (index)
                4'd0: cosine = 12'd2047;
                4'd1: cosine = (FREQUENCY == 4) ? -12'sd214 : -12'sd2002;
                4'd2: cosine = (FREQUENCY == 4) ? -12'sd2002 : 12'd1870;
                4'd3: cosine = (FREQUENCY == 4) ? 12'd633 : -12'sd1656;
                4'd4: cosine = (FREQUENCY == 4) ? 12'd1870 : 12'd1370;
                4'd5: cosine = -12'sd1024;
                4'd6: cosine = (FREQUENCY == 4) ? -12'sd1656 : 12'd633;
                4'd7: cosine = (FREQUENCY == 4) ? 12'd1370 : -12'sd214;
                4'd8: cosine = (FREQUENCY == 4) ? 12'd1370 : -12'sd214;
                4'd9: cosine = (FREQUENCY == 4) ? -12'sd1656 : 12'd633;
                4'd10: cosine = -12'sd1024;
                4'd11: cosine = (FREQUENCY == 4) ? 12'd1870 : 12'd1370;
                4'd12: cosine = (FREQUENCY == 4) ? 12'd633 : -12'sd1656;
                4'd13: cosine = (FREQUENCY == 4) ? -12'sd2002 : 12'd1870;
                4'd14: cosine = (FREQUENCY == 4) ? -12'sd214 : -12'sd2002;
                default: cosine = 12'd0;
            endcase
        end
    endfunction

    function [11:0] sine;
        input [3:0] index;
        begin
            case (index)
                4'd0: sine = 12'd0;
                4'd1: sine = (FREQUENCY == 4) ? 12'd2036 : 12'd426;
                4'd2: sine = (FREQUENCY == 4) ? -12'sd426 : -12'sd833;
                4'd3: sine = (FREQUENCY == 4) ? -12'sd1947 : 12'd1203;
                4'd4: sine = (FREQUENCY == 4) ? 12'd833 : -12'sd1521;
                4'd5: sine = 12'd1773;
                4'd6: sine = (FREQUENCY == 4) ? -12'sd1203 : -12'sd1947;
                4'd7: sine = (FREQUENCY == 4) ? -12'sd1521 : 12'd2036;
                4'd8: sine = (FREQUENCY == 4) ? 12'd1521 : -12'sd2036;
                4'd9: sine = (FREQUENCY == 4) ? 12'd1203 : 12'd1947;
                4'd10: sine = -12'sd1773;
                4'd11: sine = (FREQUENCY == 4) ? -12'sd833 : 12'd1521;
                4'd12: sine = (FREQUENCY == 4) ? 12'd1947 : -12'sd1203;
                4'd13: sine = (FREQUENCY == 4) ? 12'd426 : 12'd833;
                4'd14: sine = (FREQUENCY == 4) ? -12'sd2036 : -12'sd426;
                default: sine = 12'd0;
            endcase
        end
    endfunction

    reg  [11:0]            table_cosine;
    reg  [11:0]            table_sine;
    wire [3*DIGITS-1:0]    digits_i;
    wire [3*DIGITS-1:0]    digits_q;
    wire [2*WIDTH-1:0]     pair_ic;
    wire [2*WIDTH-1:0]     pair_qs;
    wire [2*WIDTH-1:0]     pair_qc;
    wire [2*WIDTH-1:0]     pair_is;

    wire [2*WIDTH-1:0]     pair_ic_q;
    wire [2*WIDTH-1:0]     pair_qs_q;
    wire [2*WIDTH-1:0]     pair_qc_q;
    wire [2*WIDTH-1:0]     pair_is_q;

    // bits of every product pair that the Booth correction row fixes whatever the operands: for
    // 12-bit data sum bits 23 and 24 at one and carry bits 0 to 3, 5 and 24 at zero, for 16-bit data
    // sum bit 28 at one and carry bits 0 to 3 and 5 at zero (mixer_product simulated over every
    // coefficient; synthesis removes the same registers as constant). They are wired, not registered.
    localparam [WIDTH-1:0] SUM_FIXED = (IN_WIDTH == 12) ? {2'b11, {(WIDTH-2){1'b0}}} :
                                       (IN_WIDTH == 16) ? {1'b1, {(WIDTH-1){1'b0}}} : {WIDTH{1'b0}};
    localparam [WIDTH-1:0] CARRY_FIXED = (IN_WIDTH == 12) ? {1'b1, {(WIDTH-7){1'b0}}, 6'b101111} :
                                         (IN_WIDTH == 16) ? {{(WIDTH-6){1'b0}}, 6'b101111} : {WIDTH{1'b0}};
    localparam [2*WIDTH-1:0] PAIR_FIXED = {CARRY_FIXED, SUM_FIXED};
    localparam [2*WIDTH-1:0] PAIR_VALUE = {{WIDTH{1'b0}}, SUM_FIXED};

    // table values for the coming phase; conjugate mixing uses the negated sine
    always @(posedge clk) begin
        table_cosine <= cosine(phase_next);
        table_sine <= conjugate_next ? 12'd0 - sine(phase_next) : sine(phase_next);
    end

    booth_encoder #(.WIDTH(IN_WIDTH)) u_digits_i (.multiplier(data_i), .digits(digits_i));
    booth_encoder #(.WIDTH(IN_WIDTH)) u_digits_q (.multiplier(data_q), .digits(digits_q));

    mixer_product #(.DIGITS(DIGITS), .WIDTH(WIDTH)) u_ic (.digits(digits_i), .coefficient(table_cosine), .pair(pair_ic));
    mixer_product #(.DIGITS(DIGITS), .WIDTH(WIDTH)) u_qs (.digits(digits_q), .coefficient(table_sine), .pair(pair_qs));
    mixer_product #(.DIGITS(DIGITS), .WIDTH(WIDTH)) u_qc (.digits(digits_q), .coefficient(table_cosine), .pair(pair_qc));
    mixer_product #(.DIGITS(DIGITS), .WIDTH(WIDTH)) u_is (.digits(digits_i), .coefficient(table_sine), .pair(pair_is));

    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_ic_q (
        .clk(clk), .enable(1'b1), .data(pair_ic), .held(pair_ic_q)
    );
    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_qs_q (
        .clk(clk), .enable(1'b1), .data(pair_qs), .held(pair_qs_q)
    );
    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_qc_q (
        .clk(clk), .enable(1'b1), .data(pair_qc), .held(pair_qc_q)
    );
    trimmed_register #(.WIDTH(2*WIDTH), .FIXED(PAIR_FIXED), .VALUE(PAIR_VALUE)) u_pair_is_q (
        .clk(clk), .enable(1'b1), .data(pair_is), .held(pair_is_q)
    );

    // (i c + q s, q c - i s) and, for the dual mixer, (i c - q s, q c + i s)
    mixer_output #(.WIDTH(WIDTH), .SHIFT(SHIFT), .OUT_WIDTH(OUT_WIDTH)) u_plus_i (
        .clk(clk),
        .rows({pair_ic_q, pair_qs_q, ROUND}),
        .result(plus_i)
    );

    mixer_output #(.WIDTH(WIDTH), .SHIFT(SHIFT), .OUT_WIDTH(OUT_WIDTH)) u_plus_q (
        .clk(clk),
        .rows({pair_qc_q, ~pair_is_q, ROUND_NEGATED}),
        .result(plus_q)
    );

    generate
        if (DUAL != 0) begin : g_minus
            mixer_output #(.WIDTH(WIDTH), .SHIFT(SHIFT), .OUT_WIDTH(OUT_WIDTH)) u_minus_i (
                .clk(clk),
                .rows({pair_ic_q, ~pair_qs_q, ROUND_NEGATED}),
                .result(minus_i)
            );

            mixer_output #(.WIDTH(WIDTH), .SHIFT(SHIFT), .OUT_WIDTH(OUT_WIDTH)) u_minus_q (
                .clk(clk),
                .rows({pair_qc_q, pair_is_q, ROUND}),
                .result(minus_q)
            );
        end else begin : g_single
            assign minus_i = {OUT_WIDTH{1'b0}};
            assign minus_q = {OUT_WIDTH{1'b0}};
        end
    endgenerate

endmodule
