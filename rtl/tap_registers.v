module tap_registers #(
    parameter TAPS = 6
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               load_write,
    input  wire               load_word,
    input  wire [127:0]       load_data0,
    input  wire [127:0]       load_data1,
    input  wire               training_start,
    input  wire               training_reference,
    input  wire               update_write,
    input  wire [TAPS*32-1:0] update_taps,
    input  wire [TAPS*48-1:0] update_digits,
    output wire [TAPS*32-1:0] taps0,
    output wire [TAPS*32-1:0] taps1,
    output wire [TAPS*32-1:0] training_taps,
    output wire [TAPS*96-1:0] training_digits
);

    reg [TAPS*32-1:0] lower_taps;
    reg [TAPS*32-1:0] upper_taps;
    reg [TAPS*32-1:0] active_taps;
    reg [TAPS*96-1:0] active_digits;

    // a load wins over an update, because a load always follows an abort
    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_tap
            wire word_match;

            if (k < 4) begin : g_low
                assign word_match = ~load_word;
            end else begin : g_high
                assign word_match = load_word;
            end

            always @(posedge clk) begin
                if (reset) begin
                    lower_taps[32*k +: 32] <= 32'd0;
                    upper_taps[32*k +: 32] <= 32'd0;
                end else if (load_write && word_match) begin
                    lower_taps[32*k +: 32] <= load_data0[32*(k%4) +: 32];
                    upper_taps[32*k +: 32] <= load_data1[32*(k%4) +: 32];
                end else if (update_write) begin
                    if (!training_reference) begin
                        lower_taps[32*k +: 32] <= update_taps[32*k +: 32];
                    end else begin
                        upper_taps[32*k +: 32] <= update_taps[32*k +: 32];
                    end
                end
            end

            // copy of the training reference's taps, so that no reference select sits in the LMS loop
            wire        active_write;
            wire        update_only;
            wire [31:0] set_value;
            wire [31:0] active_next;
            wire [47:0] set_digits;
            wire [47:0] active_next_digits;

            assign active_write = (load_write & word_match) | training_start | update_write;
            assign update_only = ~(load_write & word_match) & ~training_start;
            assign set_value = (load_write && word_match) ? (training_reference ? load_data1[32*(k%4) +: 32] : load_data0[32*(k%4) +: 32])
                             : (training_reference ? upper_taps[32*k +: 32] : lower_taps[32*k +: 32]);
            assign active_next = update_only ? update_taps[32*k +: 32] : set_value;

            // booth digits for the multipliers; an update brings its own, formed ahead of the
            // error signs in tap_update
            booth_encoder #(.WIDTH(16)) u_digits_i (.multiplier(set_value[15:0]), .digits(set_digits[23:0]));
            booth_encoder #(.WIDTH(16)) u_digits_q (.multiplier(set_value[31:16]), .digits(set_digits[47:24]));

            assign active_next_digits = update_only ? update_digits[48*k +: 48] : set_digits;

            // The digits are held once per product (ii, qi, qq, iq) to halve their fanout. The
            // keep stops synthesis from merging the copies.
            (* keep *)
            always @(posedge clk) begin
                if (reset) begin
                    active_taps[32*k +: 32] <= 32'd0;
                    active_digits[96*k +: 96] <= 96'd0;
                end else if (active_write) begin
                    active_taps[32*k +: 32] <= active_next;
                    active_digits[96*k +: 96] <= {active_next_digits[47:24], active_next_digits[47:24], active_next_digits[23:0], active_next_digits[23:0]};
                end
            end
        end
    endgenerate

    assign taps0 = lower_taps;
    assign taps1 = upper_taps;
    assign training_taps = active_taps;
    assign training_digits = active_digits;

endmodule
