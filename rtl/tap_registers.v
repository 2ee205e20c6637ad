module tap_registers #(
    parameter TAPS = 6
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               load_write,
    input  wire               load_word,
    input  wire [127:0]       load_data0,
    input  wire [127:0]       load_data1,
    input  wire               update_write,
    input  wire               update_reference,
    input  wire [TAPS*32-1:0] update_taps,
    output wire [TAPS*32-1:0] taps0,
    output wire [TAPS*32-1:0] taps1
);

    reg [TAPS*32-1:0] lower_taps;
    reg [TAPS*32-1:0] upper_taps;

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
                    if (!update_reference) begin
                        lower_taps[32*k +: 32] <= update_taps[32*k +: 32];
                    end else begin
                        upper_taps[32*k +: 32] <= update_taps[32*k +: 32];
                    end
                end
            end
        end
    endgenerate

    assign taps0 = lower_taps;
    assign taps1 = upper_taps;

endmodule
