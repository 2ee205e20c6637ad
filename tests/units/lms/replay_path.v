module replay_path #(
    parameter STAGES = 0
) (
    input  wire        clk,
    input  wire [63:0] source,
    input  wire        source_valid,
    input  wire        source_first,
    output wire [63:0] record,
    output wire        valid,
    output wire        first
);
    reg [65:0] stage [0:STAGES];
    integer k;
    always @(posedge clk) begin
        stage[0] <= {source_first, source_valid, source};
        for (k = 1; k <= STAGES; k = k + 1) stage[k] <= stage[k-1];
    end
    assign record = stage[STAGES][63:0];
    assign valid = stage[STAGES][64];
    assign first = stage[STAGES][65];
endmodule
