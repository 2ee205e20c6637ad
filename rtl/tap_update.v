module tap_update (
    input  wire [31:0] tap,
    input  wire [29:0] step,
    input  wire        negative_i,
    input  wire        negative_q,
    input  wire        same_sign_i,
    input  wire        same_sign_q,
    output wire [31:0] updated
);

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

    assign sum_shifted = step[13:0];
    assign sum_remainder = step[14];
    assign difference_shifted = step[28:15];
    assign difference_remainder = step[29];

    // wi += (si zi + sq zq) >>> mu, wq += (sq zi - si zq) >>> mu
    // same_sign_i and same_sign_q are copies of negative_i == negative_q, one per lane
    assign step_i = same_sign_i ? sum_shifted : difference_shifted;
    assign step_q = same_sign_q ? difference_shifted : sum_shifted;
    assign remainder_i = same_sign_i ? sum_remainder : difference_remainder;
    assign remainder_q = same_sign_q ? difference_remainder : sum_remainder;

    // (-x) >>> mu = ~(x >>> mu) + 1 when no bits were shifted out, else ~(x >>> mu).
    // The +1 enters as the carry in of a single adder one bit wider.
    assign carried_i = {tap[15], tap[15:0], 1'b1} + {{3{step_i[13] ^ negative_i}}, step_i ^ {14{negative_i}}, negative_i & ~remainder_i};
    assign carried_q = {tap[31], tap[31:16], 1'b1} + {{3{step_q[13] ^ negative_q}}, step_q ^ {14{negative_q}}, negative_q & ~remainder_q};
    assign total_i = carried_i[17:1];
    assign total_q = carried_q[17:1];

    assign updated[15:0] = (total_i[16] != total_i[15]) ? {total_i[16], {15{~total_i[16]}}} : total_i[15:0];
    assign updated[31:16] = (total_q[16] != total_q[15]) ? {total_q[16], {15{~total_q[16]}}} : total_q[15:0];

endmodule
