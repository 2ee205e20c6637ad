module band_splitter (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] sample_i,
    input  wire [11:0] sample_q,
    input  wire        stream_valid,
    output wire [31:0] reference_data,
    output wire        reference_upper,
    output wire        reference_valid,
    output wire [31:0] desired_data
);

    reg  [14:1]   started;
    reg           odd;
    wire          odd_next;
    wire          odd_after_reset;
    wire [5:0]    desired_even;
    wire [5:0]    lane_odd_i;
    wire [5:0]    lane_odd_q;
    reg  [3:0]    mix_phase;
    reg  [3:0]    remix_phase;
    reg  [3:0]    mix_phase_next;
    reg  [3:0]    remix_phase_next;
    reg  [15:0]   desired_i;
    reg  [32*5-1:0] desired_line;

    wire [15:0]   desired_result;
    wire [13:0]   upper_i;
    wire [13:0]   upper_q;
    wire [13:0]   lower_i;
    wire [13:0]   lower_q;
    wire [15:0]   decimated_i;
    wire [15:0]   decimated_q;
    wire [15:0]   filtered_i;
    wire [15:0]   filtered_q;
    wire [15:0]   remixed_i;
    wire [15:0]   remixed_q;
    wire [15:0]   unused_i;
    wire [15:0]   unused_q;

    // mixer phases, also taken before the register by the mixer tables
    always @(*) begin
        if (reset || !stream_valid || mix_phase == 4'd14) begin
            mix_phase_next = 4'd0;
        end else begin
            mix_phase_next = mix_phase + 4'd1;
        end

        if (reset) begin
            remix_phase_next = 4'd0;
        end else if (started[11] && !odd) begin
            remix_phase_next = (remix_phase == 4'd14) ? 4'd0 : remix_phase + 4'd1;
        end else begin
            remix_phase_next = remix_phase;
        end
    end

    always @(posedge clk) begin
        mix_phase <= mix_phase_next;
        remix_phase <= remix_phase_next;
    end

    // cycles since the stream start: started[k] is set k cycles after sample 0
    always @(posedge clk) begin
        if (reset) begin
            started <= 14'd0;
        end else begin
            started <= {started[13:1], stream_valid};
        end
    end

    // phase select and its copies, one per fold lane of each halfband; keep stops synthesis
    // merging them
    assign odd_next = stream_valid & ~odd;
    assign odd_after_reset = ~reset & odd_next;

    (* keep *)
    always @(posedge clk) begin
        if (reset) begin
            odd <= 1'b0;
        end else begin
            odd <= odd_next;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_lane
            reg desired_copy;
            reg copy_i;
            reg copy_q;

            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    desired_copy <= 1'b1;
                end else begin
                    desired_copy <= ~odd_next;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    copy_i <= 1'b0;
                end else begin
                    copy_i <= odd_next;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    copy_q <= 1'b0;
                end else begin
                    copy_q <= odd_next;
                end
            end

            assign desired_even[lane] = desired_copy;
            assign lane_odd_i[lane] = copy_i;
            assign lane_odd_q[lane] = copy_q;
        end
    endgenerate

    // desired channel: I on even cycles, Q one cycle later
    halfband_decimator #(.IN_WIDTH(12), .SHIFT(11)) u_desired (
        .clk(clk),
        .reset(reset),
        .first_data(sample_i),
        .second_data(sample_q),
        .even(desired_even),
        .result(desired_result)
    );

    // d[m] leaves with r[0][m], nine cycles after its Q half
    always @(posedge clk) begin
        if (reset) begin
            desired_i <= 16'd0;
            desired_line <= {32*5{1'b0}};
        end else begin
            if (!odd) begin
                desired_i <= desired_result;
            end
            if (started[5] && odd) begin
                desired_line <= {desired_line[32*4-1:0], desired_result, desired_i};
            end
        end
    end

    assign desired_data = desired_line[32*4 +: 32];

    // down-mix, e^(-j 2 pi 4n/15) for the upper channel and e^(+j 2 pi 4n/15) for the lower
    mixer #(.IN_WIDTH(12), .FREQUENCY(4), .SHIFT(10), .OUT_WIDTH(14), .DUAL(1)) u_down_mix (
        .clk(clk),
        .data_i(sample_i),
        .data_q(sample_q),
        .phase_next(mix_phase_next),
        .conjugate_next(1'b0),
        .plus_i(upper_i),
        .plus_q(upper_q),
        .minus_i(lower_i),
        .minus_q(lower_q)
    );

    // reference halfbands, lower on odd cycles and upper on the next
    halfband_decimator #(.IN_WIDTH(14), .SHIFT(12)) u_decimate_i (
        .clk(clk),
        .reset(reset),
        .first_data(lower_i),
        .second_data(upper_i),
        .even(lane_odd_i),
        .result(decimated_i)
    );

    halfband_decimator #(.IN_WIDTH(14), .SHIFT(12)) u_decimate_q (
        .clk(clk),
        .reset(reset),
        .first_data(lower_q),
        .second_data(upper_q),
        .even(lane_odd_q),
        .result(decimated_q)
    );

    channel_filter u_filter_i (
        .clk(clk),
        .reset(reset),
        .sample(decimated_i),
        .result(filtered_i)
    );

    channel_filter u_filter_q (
        .clk(clk),
        .reset(reset),
        .sample(decimated_q),
        .result(filtered_q)
    );

    // remix to the image offset, conjugate for the lower reference
    mixer #(.IN_WIDTH(16), .FREQUENCY(7), .SHIFT(11), .OUT_WIDTH(16), .DUAL(0)) u_remix (
        .clk(clk),
        .data_i(filtered_i),
        .data_q(filtered_q),
        .phase_next(remix_phase_next),
        .conjugate_next(odd_after_reset),
        .plus_i(remixed_i),
        .plus_q(remixed_q),
        .minus_i(unused_i),
        .minus_q(unused_q)
    );

    assign reference_data = {remixed_q, remixed_i};
    assign reference_upper = odd;
    assign reference_valid = started[14];

endmodule
