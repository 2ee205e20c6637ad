module packet_tracker (
    input  wire       bb_clk,
    input  wire       bb_reset,
    input  wire       word_taken,
    input  wire [7:0] length,
    output wire       header
);

    reg [7:0] remaining;

    assign header = remaining == 8'd0;

    always @(posedge bb_clk) begin
        if (bb_reset) begin
            remaining <= 8'd0;
        end else if (word_taken) begin
            if (header) begin
                remaining <= length;
            end else begin
                remaining <= remaining - 8'd1;
            end
        end
    end

endmodule
