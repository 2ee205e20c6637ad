module sync_2ff #(
    parameter WIDTH = 1,
    parameter RESET = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage_0;
    reg [WIDTH-1:0] stage_1;

    generate
        if (RESET != 0) begin : g_clear
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_0 <= {WIDTH{1'b0}};
                    stage_1 <= {WIDTH{1'b0}};
                end else begin
                    stage_0 <= d;
                    stage_1 <= stage_0;
                end
            end
        end else begin : g_plain
            always @(posedge clk) begin
                stage_0 <= d;
                stage_1 <= stage_0;
            end
        end
    endgenerate

    assign q = stage_1;

endmodule
