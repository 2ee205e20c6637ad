module adc_input (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] adc_i,
    input  wire [11:0] adc_q,
    input  wire        adc_valid,
    output reg  [11:0] raw_i,
    output reg  [11:0] raw_q,
    output reg         raw_valid,
    output reg  [11:0] sample_i,
    output reg  [11:0] sample_q,
    output reg         stream_valid
);

    // port registers, a sample taken during the reset is marked invalid
    always @(posedge clk) begin
        raw_i <= adc_i;
        raw_q <= adc_q;
    end

    always @(posedge clk) begin
        if (reset) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= adc_valid;
        end
    end

    // stream start and zero fill
    always @(posedge clk) begin
        if (reset) begin
            sample_i <= 12'd0;
            sample_q <= 12'd0;
            stream_valid <= 1'b0;
        end else begin
            sample_i <= raw_valid ? raw_i : 12'd0;
            sample_q <= raw_valid ? raw_q : 12'd0;
            stream_valid <= stream_valid | raw_valid;
        end
    end

endmodule
