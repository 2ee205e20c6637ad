module reset_sync #(
    parameter HOLD = 2
) (
    input  wire clk,
    input  wire rst_n,
    output wire reset
);

    reg [HOLD-1:0] stages;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= {HOLD{1'b0}};
        end else begin
            stages <= {stages[HOLD-2:0], 1'b1};
        end
    end

    assign reset = ~stages[HOLD-1];

endmodule
