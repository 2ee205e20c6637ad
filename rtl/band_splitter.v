module band_splitter (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire        stream_valid,
    output reg  [31:0] desired,
    output wire        desired_valid,
    output wire [31:0] reference,
    output wire        reference_valid,
    output wire        reference_upper
);

    reg  [3:0]  phase;
    reg         odd;

    wire [27:0] mixed_upper;
    wire [27:0] mixed_lower;
    reg  [2:0]  mixed_valid;
    reg  [2:0]  mixed_even;
    reg         mixed_valid_q;
    reg         mixed_even_q;

    wire [31:0] desired_decimated;
    wire        desired_decimated_valid;
    wire [31:0] upper_decimated;
    wire        upper_decimated_valid;
    wire [31:0] lower_decimated;
    wire        lower_decimated_valid;
    wire [31:0] upper_filtered;
    wire        upper_filtered_valid;
    wire [31:0] lower_filtered;
    wire        lower_filtered_valid;

    reg  [31:0] desired_delay [0:6];

    integer k;

    assign desired_valid = reference_valid & ~reference_upper;

    // sample phase, 0 for the first sample of the stream
    always @(posedge clk) begin
        if (reset) begin
            phase <= 4'd0;
            odd <= 1'b0;
        end else if (stream_valid) begin
            phase <= (phase == 4'd14) ? 4'd0 : phase + 4'd1;
            odd <= ~odd;
        end
    end

    // desired channel
    halfband_decimator #(.WIDTH(12), .SHIFT(11)) u_desired (
        .clk(clk),
        .reset(reset),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .sample_valid(stream_valid),
        .sample_even(~odd),
        .result(desired_decimated),
        .result_valid(desired_decimated_valid)
    );

    // adjacent channels to zero
    mixer u_mixer (
        .clk(clk),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .phase(phase),
        .upper(mixed_upper),
        .lower(mixed_lower)
    );

    always @(posedge clk) begin
        if (reset) begin
            mixed_valid <= 3'b000;
            mixed_even <= 3'b000;
            mixed_valid_q <= 1'b0;
            mixed_even_q <= 1'b0;
        end else begin
            mixed_valid <= {mixed_valid[1:0], stream_valid};
            mixed_even <= {mixed_even[1:0], ~odd};
            mixed_valid_q <= mixed_valid[2];
            mixed_even_q <= mixed_even[2];
        end
    end

    halfband_decimator #(.WIDTH(14), .SHIFT(12)) u_upper_decimator (
        .clk(clk),
        .reset(reset),
        .sample_i(mixed_upper[13:0]),
        .sample_q(mixed_upper[27:14]),
        .sample_valid(mixed_valid_q),
        .sample_even(mixed_even_q),
        .result(upper_decimated),
        .result_valid(upper_decimated_valid)
    );

    halfband_decimator #(.WIDTH(14), .SHIFT(12)) u_lower_decimator (
        .clk(clk),
        .reset(reset),
        .sample_i(mixed_lower[13:0]),
        .sample_q(mixed_lower[27:14]),
        .sample_valid(mixed_valid_q),
        .sample_even(mixed_even_q),
        .result(lower_decimated),
        .result_valid(lower_decimated_valid)
    );

    channel_filter u_upper_filter (
        .clk(clk),
        .reset(reset),
        .sample(upper_decimated),
        .sample_valid(upper_decimated_valid),
        .result(upper_filtered),
        .result_valid(upper_filtered_valid)
    );

    channel_filter u_lower_filter (
        .clk(clk),
        .reset(reset),
        .sample(lower_decimated),
        .sample_valid(lower_decimated_valid),
        .result(lower_filtered),
        .result_valid(lower_filtered_valid)
    );

    // leakage image offsets, lower and upper on alternate cycles
    remixer u_remixer (
        .clk(clk),
        .reset(reset),
        .lower(lower_filtered),
        .upper(upper_filtered),
        .sample_valid(lower_filtered_valid),
        .result(reference),
        .result_valid(reference_valid),
        .result_upper(reference_upper)
    );

    // the reference path is 14 cycles longer, so the desired sample waits 7 decimated samples
    always @(posedge clk) begin
        if (reset) begin
            for (k = 0; k < 7; k = k + 1) begin
                desired_delay[k] <= 32'd0;
            end
            desired <= 32'd0;
        end else begin
            if (desired_decimated_valid) begin
                desired_delay[0] <= desired_decimated;
                for (k = 1; k < 7; k = k + 1) begin
                    desired_delay[k] <= desired_delay[k-1];
                end
            end
            desired <= desired_delay[6];
        end
    end

endmodule
