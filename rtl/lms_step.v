module lms_step (
    input  wire [23:0] operand,
    input  wire [3:0]  mu,
    output wire [29:0] step
);

    wire signed [13:0] sum;
    wire signed [13:0] difference;
    wire signed [13:0] sum_shifted;
    wire signed [13:0] difference_shifted;
    wire        [13:0] mask;
    wire               sum_remainder;
    wire               difference_remainder;

    assign sum = $signed({operand[11], operand[11:0]}) + $signed({operand[23], operand[23:12]});
    assign difference = $signed({operand[11], operand[11:0]}) - $signed({operand[23], operand[23:12]});

    assign sum_shifted = sum >>> mu;
    assign difference_shifted = difference >>> mu;

    // whether bits are lost by the shift, needed to negate after shifting
    assign mask = ~(14'h3fff << mu);
    assign sum_remainder = |(sum & mask);
    assign difference_remainder = |(difference & mask);

    assign step = {difference_remainder, difference_shifted, sum_remainder, sum_shifted};

endmodule
