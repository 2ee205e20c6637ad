module tap_update (
    input  wire [31:0] tap,
    input  wire [119:0] steps,
    input  wire        negative_i,
    input  wire        negative_q,
    input  wire        same_sign_i,
    input  wire        same_sign_q,
    output wire [31:0] updated,
    output wire [47:0] updated_digits
);

    // candidates by {same_sign, negative}: 0 difference added, 1 difference taken off,
    // 2 sum added, 3 sum taken off
    wire [4*16-1:0] candidates_i;
    wire [4*16-1:0] candidates_q;
    wire [4*24-1:0] candidate_digits_i;
    wire [4*24-1:0] candidate_digits_q;
    wire [1:0]      select_i;
    wire [1:0]      select_q;

    // wi += (si zi + sq zq) >>> mu, wq += (sq zi - si zq) >>> mu
    // same_sign_i and same_sign_q are copies of negative_i == negative_q, one per lane.
    // The signs come from the error comparison at the start of the cycle, so all four sums of
    // each lane and their booth digits are formed without them, and the signs select at the end.
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_candidate
            localparam SAME = (c >= 2) ? 1'b1 : 1'b0;
            localparam NEGATIVE = (c % 2 == 1) ? 1'b1 : 1'b0;

            wire [29:0] step;
            wire [13:0] sum_shifted;
            wire        sum_remainder;
            wire [13:0] difference_shifted;
            wire        difference_remainder;
            wire [13:0] step_i;
            wire [13:0] step_q;
            wire        remainder_i;
            wire        remainder_q;
            wire [17:0] carried_i;
            wire [17:0] carried_q;
            wire [16:0] total_i;
            wire [16:0] total_q;
            wire [15:0] saturated_i;
            wire [15:0] saturated_q;

            // each candidate reads its own copy of the step, to keep the step registers' fanout low
            assign step = steps[30*c +: 30];
            assign sum_shifted = step[13:0];
            assign sum_remainder = step[14];
            assign difference_shifted = step[28:15];
            assign difference_remainder = step[29];

            assign step_i = SAME ? sum_shifted : difference_shifted;
            assign step_q = SAME ? difference_shifted : sum_shifted;
            assign remainder_i = SAME ? sum_remainder : difference_remainder;
            assign remainder_q = SAME ? difference_remainder : sum_remainder;

            // (-x) >>> mu = ~(x >>> mu) + 1 when no bits were shifted out, else ~(x >>> mu).
            // The +1 enters as the carry in of a single adder one bit wider.
            if (NEGATIVE) begin : g_minus
                assign carried_i = {tap[15], tap[15:0], 1'b1} + {{3{~step_i[13]}}, ~step_i, ~remainder_i};
                assign carried_q = {tap[31], tap[31:16], 1'b1} + {{3{~step_q[13]}}, ~step_q, ~remainder_q};
            end else begin : g_plus
                assign carried_i = {tap[15], tap[15:0], 1'b1} + {{3{step_i[13]}}, step_i, 1'b0};
                assign carried_q = {tap[31], tap[31:16], 1'b1} + {{3{step_q[13]}}, step_q, 1'b0};
            end

            assign total_i = carried_i[17:1];
            assign total_q = carried_q[17:1];

            assign saturated_i = (total_i[16] != total_i[15]) ? {total_i[16], {15{~total_i[16]}}} : total_i[15:0];
            assign saturated_q = (total_q[16] != total_q[15]) ? {total_q[16], {15{~total_q[16]}}} : total_q[15:0];

            assign candidates_i[16*c +: 16] = saturated_i;
            assign candidates_q[16*c +: 16] = saturated_q;

            booth_encoder #(.WIDTH(16)) u_digits_i (.multiplier(saturated_i), .digits(candidate_digits_i[24*c +: 24]));
            booth_encoder #(.WIDTH(16)) u_digits_q (.multiplier(saturated_q), .digits(candidate_digits_q[24*c +: 24]));
        end
    endgenerate

    assign select_i = {same_sign_i, negative_i};
    assign select_q = {same_sign_q, negative_q};

    assign updated[15:0] = candidates_i[16*select_i +: 16];
    assign updated[31:16] = candidates_q[16*select_q +: 16];
    assign updated_digits[23:0] = candidate_digits_i[24*select_i +: 24];
    assign updated_digits[47:24] = candidate_digits_q[24*select_q +: 24];

endmodule
