module estimator (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] reference_data,
    input  wire        reference_upper,
    input  wire        reference_valid,
    input  wire [2:0]  detect_shift,
    input  wire [11:0] envelope_min,
    input  wire [3:0]  power_shift,
    input  wire [3:0]  decay_shift,
    output reg         detect,
    output reg         detect_upper,
    output reg  [5:0]  detect_index
);

    wire [11:0] high_i;
    wire [11:0] high_q;
    wire        round_i;
    wire        round_q;
    wire [17:0] digits_i;
    wire [17:0] digits_q;
    wire [7*25-1:0] rows_i;
    wire [7*25-1:0] rows_q;
    wire [2*25-1:0] square_pair;
    wire [24:0] power_sum;

    reg  [11:0] operand_i;
    reg  [11:0] operand_q;
    reg  [1:0]  tag_1;
    reg  [11:0] magnitude_i;
    reg  [11:0] magnitude_q;
    reg  [2*25-1:0] square_rows;
    reg  [1:0]  tag_2;
    reg  [11:0] amplitude;
    reg  [23:0] power;
    reg  [1:0]  tag_3;
    reg  [5:0]  sample_index;

    reg  [47:0] short_power;
    reg  [47:0] floor_power;
    reg  [23:0] envelope;
    reg  [17:0] low_count;

    wire        current;
    wire [23:0] short_old;
    wire [23:0] floor_old;
    wire [11:0] envelope_old;
    wire [11:0] envelope_next;
    wire [30:0] threshold;
    wire        packet_now;
    wire [8:0]  low_old;
    wire [8:0]  low_next;

    reg  [24:0] short_change;
    reg  [24:0] floor_change;
    reg  [11:0] envelope_decayed;
    reg  [11:0] amplitude_4;
    reg  [8:0]  low_4;
    reg         tag_4;
    reg         valid_4;

    wire [24:0] short_step;
    wire [24:0] floor_step;

    // o = sat12(rnd(r, 4))
    assign high_i = reference_data[15:4];
    assign high_q = reference_data[31:20];
    assign round_i = reference_data[3] & ~(high_i == 12'h7ff);
    assign round_q = reference_data[19] & ~(high_q == 12'h7ff);

    always @(posedge clk) begin
        operand_i <= high_i + {11'd0, round_i};
        operand_q <= high_q + {11'd0, round_q};
    end

    // |o| and o^2
    booth_encoder #(.WIDTH(12)) u_digits_i (.multiplier(operand_i), .digits(digits_i));
    booth_encoder #(.WIDTH(12)) u_digits_q (.multiplier(operand_q), .digits(digits_q));

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(6), .WIDTH(25)) u_rows_i (
        .multiplicand(operand_i),
        .digits(digits_i),
        .rows(rows_i)
    );

    booth_rows #(.MULTIPLICAND_WIDTH(12), .DIGITS(6), .WIDTH(25)) u_rows_q (
        .multiplicand(operand_q),
        .digits(digits_q),
        .rows(rows_q)
    );

    carry_save_tree #(.ROWS(14), .WIDTH(25)) u_tree (
        .rows({rows_i, rows_q}),
        .result(square_pair)
    );

    always @(posedge clk) begin
        magnitude_i <= operand_i[11] ? 12'd0 - operand_i : operand_i;
        magnitude_q <= operand_q[11] ? 12'd0 - operand_q : operand_q;
        square_rows <= square_pair;
    end

    assign power_sum = square_rows[24:0] + square_rows[49:25];

    always @(posedge clk) begin
        amplitude <= (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
        power <= power_sum[23:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            tag_1 <= 2'd0;
            tag_2 <= 2'd0;
            tag_3 <= 2'd0;
        end else begin
            tag_1 <= {reference_valid & reference_upper, reference_valid};
            tag_2 <= tag_1;
            tag_3 <= tag_2;
        end
    end

    // packet[m - 1] from the stored state, and the differences
    assign current = tag_3[1];
    assign short_old = current ? short_power[47:24] : short_power[23:0];
    assign floor_old = current ? floor_power[47:24] : floor_power[23:0];
    assign envelope_old = current ? envelope[23:12] : envelope[11:0];
    assign threshold = {7'd0, floor_old} << detect_shift;
    assign packet_now = ({7'd0, short_old} > threshold) & (envelope_old >= envelope_min);

    // samples since packet was last high, saturating at 256, when the reference is quiet
    assign low_old = current ? low_count[17:9] : low_count[8:0];
    assign low_next = packet_now ? 9'd0 : (low_old[8] ? 9'd256 : low_old + 9'd1);

    always @(posedge clk) begin
        short_change <= {1'b0, power} - {1'b0, short_old};
        floor_change <= {1'b0, power} - {1'b0, floor_old};
        envelope_decayed <= envelope_old - (envelope_old >> decay_shift);
        amplitude_4 <= amplitude;
        low_4 <= low_next;
        tag_4 <= current;
    end

    always @(posedge clk) begin
        if (reset) begin
            valid_4 <= 1'b0;
            sample_index <= 6'd0;
            detect <= 1'b0;
            detect_upper <= 1'b0;
            detect_index <= 6'd0;
        end else begin
            valid_4 <= tag_3[0];
            if (tag_3[1]) begin
                sample_index <= sample_index + 6'd1;
            end
            detect <= tag_3[0] & packet_now & low_old[8];
            detect_upper <= current;
            detect_index <= sample_index - 6'd1;
        end
    end

    // second half: S, P, E and the low count of this reference
    assign envelope_next = (amplitude_4 > envelope_decayed) ? amplitude_4 : envelope_decayed;
    assign short_step = $signed(short_change) >>> 3;
    assign floor_step = $signed(floor_change) >>> power_shift;

    always @(posedge clk) begin
        if (reset) begin
            short_power <= 48'd0;
            floor_power <= 48'd0;
            envelope <= 24'd0;
            low_count <= {2{9'd256}};
        end else if (valid_4) begin
            if (tag_4) begin
                short_power[47:24] <= short_power[47:24] + short_step[23:0];
                if (low_4[8]) begin
                    floor_power[47:24] <= floor_power[47:24] + floor_step[23:0];
                end
                envelope[23:12] <= envelope_next;
                low_count[17:9] <= low_4;
            end else begin
                short_power[23:0] <= short_power[23:0] + short_step[23:0];
                if (low_4[8]) begin
                    floor_power[23:0] <= floor_power[23:0] + floor_step[23:0];
                end
                envelope[11:0] <= envelope_next;
                low_count[8:0] <= low_4;
            end
        end
    end

endmodule
