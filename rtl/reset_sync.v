module reset_sync #(
    parameter HOLD = 2,
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [COPIES-1:0] reset
);

    reg [HOLD-2:0] stages;

    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= {(HOLD-1){1'b0}};
        end else begin
            stages[0] <= 1'b1;
            for (k = 1; k < HOLD - 1; k = k + 1) begin
                stages[k] <= stages[k-1];
            end
        end
    end

    // the last stage is duplicated, one flop per reset region; keep stops synthesis merging them
    genvar i;
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : g_copy
            reg last;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    last <= 1'b0;
                end else begin
                    last <= stages[HOLD-2];
                end
            end

            assign reset[i] = ~last;
        end
    endgenerate

endmodule
