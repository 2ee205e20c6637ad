module canceller #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 cancel_enable,
    input  wire [31:0]          reference_data,
    input  wire                 reference_upper,
    input  wire                 reference_valid,
    input  wire [31:0]          desired_data,
    input  wire [2*TAPS*32-1:0] taps,
    input  wire                 record_upper,
    output reg  [31:0]          residual,
    output reg                  residual_valid,
    output reg  [63:0]          record,
    output reg                  record_valid
);

    localparam LINEAR = TAPS - 2;
    localparam SPAN = 2 * LINEAR - 2;

    wire [31:0]        sample;
    wire [11:0]        operand_i;
    wire [11:0]        operand_q;
    wire [11:0]        basis_i;
    wire [11:0]        basis_q;
    wire [TAPS*24-1:0] operands;
    wire [TAPS*96-1:0] lower_digits;
    wire [TAPS*96-1:0] upper_digits;
    wire [TAPS*96-1:0] reference_digits;
    wire [22:0]        estimate_i;
    wire [22:0]        estimate_q;
    wire [22:0]        applied_i;
    wire [22:0]        applied_q;
    wire               lower_estimate;
    wire               upper_estimate;
    wire [24:0]        error_i;
    wire [24:0]        error_q;
    wire [24:0]        other_i;
    wire [24:0]        other_q;

    reg  [24*SPAN-1:0] operand_history;
    reg  [24*6-1:0]    basis_history;
    reg  [32*6-1:0]    reference_history;
    reg  [32*15-1:0]   desired_history;
    reg  [4:0]         upper_pipe;
    reg  [8*TAPS-1:0]  digit_upper;
    reg  [4:0]         valid_pipe;
    reg  [15:0]        bulk_i;
    reg  [15:0]        bulk_q;
    reg  [23:0]        partial_i;
    reg  [23:0]        partial_q;

    assign sample = reference_valid ? reference_data : 32'd0;

    // one reference per cycle, lower and upper alternately
    third_order_basis u_basis (
        .clk(clk),
        .reset(reset),
        .advance(1'b1),
        .clear(1'b0),
        .reference_i(sample[15:0]),
        .reference_q(sample[31:16]),
        .operand_i(operand_i),
        .operand_q(operand_q),
        .basis_i(basis_i),
        .basis_q(basis_q)
    );

    always @(posedge clk) begin
        if (reset) begin
            operand_history <= {24*SPAN{1'b0}};
            basis_history <= {24*6{1'b0}};
            reference_history <= {32*6{1'b0}};
            desired_history <= {32*15{1'b0}};
            upper_pipe <= 5'd0;
            valid_pipe <= 5'd0;
        end else begin
            operand_history <= {operand_history[24*(SPAN-1)-1:0], operand_q, operand_i};
            basis_history <= {basis_history[24*5-1:0], basis_q, basis_i};
            reference_history <= {reference_history[32*5-1:0], sample};
            upper_pipe <= {upper_pipe[3:0], reference_upper};
            valid_pipe <= {valid_pipe[3:0], reference_valid};
            if (reference_valid && !reference_upper) begin
                desired_history <= {desired_history[32*14-1:0], desired_data};
            end
        end
    end

    // o[m - k] sits at every second entry, b[m - 3] and b[m - 4] behind the basis pipeline
    genvar k;
    generate
        for (k = 0; k < LINEAR; k = k + 1) begin : g_linear
            if (k == 0) begin : g_newest
                assign operands[23:0] = {operand_q, operand_i};
            end else begin : g_older
                assign operands[24*k +: 24] = operand_history[24*(2*k-1) +: 24];
            end
        end
    endgenerate

    assign operands[24*LINEAR +: 24] = basis_history[24*3 +: 24];
    assign operands[24*(LINEAR+1) +: 24] = basis_history[24*5 +: 24];

    // both references encoded, so only the digits wait for the select
    generate
        for (k = 0; k < 2 * TAPS; k = k + 1) begin : g_encode
            wire [23:0] digits_i;
            wire [23:0] digits_q;

            booth_encoder #(.WIDTH(16)) u_digits_i (.multiplier(taps[32*k +: 16]), .digits(digits_i));
            booth_encoder #(.WIDTH(16)) u_digits_q (.multiplier(taps[32*k+16 +: 16]), .digits(digits_q));

            // ii, qi, qq, iq
            if (k < TAPS) begin : g_lower
                assign lower_digits[96*k +: 96] = {digits_q, digits_q, digits_i, digits_i};
            end else begin : g_upper
                assign upper_digits[96*(k-TAPS) +: 96] = {digits_q, digits_q, digits_i, digits_i};
            end
        end
    endgenerate

    // One copy of upper_pipe[0] per 12 digits. The keep stops synthesis from merging the
    // copies back into one register with a wide fanout.
    genvar copy;
    generate
        for (copy = 0; copy < 8 * TAPS; copy = copy + 1) begin : g_select
            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    digit_upper[copy] <= 1'b0;
                end else begin
                    digit_upper[copy] <= reference_upper;
                end
            end

            assign reference_digits[12*copy +: 12] = digit_upper[copy] ? upper_digits[12*copy +: 12] : lower_digits[12*copy +: 12];
        end
    endgenerate

    complex_fir #(.TAPS(TAPS), .ROUNDED_TAPS(0)) u_fir (
        .clk(clk),
        .digits(reference_digits),
        .taps({TAPS*32{1'b0}}),
        .operands(operands),
        .carries({2*TAPS{1'b0}}),
        .clears({TAPS{1'b0}}),
        .estimate_i(estimate_i),
        .estimate_q(estimate_q)
    );

    // y[0][m] arrives first, then y[1][m]
    assign applied_i = cancel_enable ? estimate_i : 23'd0;
    assign applied_q = cancel_enable ? estimate_q : 23'd0;
    assign lower_estimate = valid_pipe[4] & ~upper_pipe[4];
    assign upper_estimate = valid_pipe[4] & upper_pipe[4];

    always @(posedge clk) begin
        if (lower_estimate) begin
            bulk_i <= desired_history[32*14 +: 16];
            bulk_q <= desired_history[32*14+16 +: 16];
            partial_i <= {{8{desired_history[32*14+15]}}, desired_history[32*14 +: 16]} - {applied_i[22], applied_i};
            partial_q <= {{8{desired_history[32*14+31]}}, desired_history[32*14+16 +: 16]} - {applied_q[22], applied_q};
        end
    end

    assign error_i = {partial_i[23], partial_i} - {{2{applied_i[22]}}, applied_i};
    assign error_q = {partial_q[23], partial_q} - {{2{applied_q[22]}}, applied_q};
    assign other_i = {{9{bulk_i[15]}}, bulk_i} - {{2{applied_i[22]}}, applied_i};
    assign other_q = {{9{bulk_q[15]}}, bulk_q} - {{2{applied_q[22]}}, applied_q};

    always @(posedge clk) begin
        if (reset) begin
            residual_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            residual_valid <= upper_estimate;
            record_valid <= upper_estimate;
        end
    end

    always @(posedge clk) begin
        if (upper_estimate) begin
            residual <= {saturate(error_q), saturate(error_i)};
            if (record_upper) begin
                record <= {saturate({partial_q[23], partial_q}), saturate({partial_i[23], partial_i}), reference_history[32*4 +: 32]};
            end else begin
                record <= {saturate(other_q), saturate(other_i), reference_history[32*5 +: 32]};
            end
        end
    end

    function [15:0] saturate;
        input [24:0] value;
        begin
            if (value[24:15] == {10{value[24]}}) begin
                saturate = value[15:0];
            end else begin
                saturate = {value[24], {15{~value[24]}}};
            end
        end
    endfunction

endmodule
