module flush_guard (
    input  wire clk,
    input  wire reset,
    input  wire core_flush,

    input  wire bb_clk,
    input  wire bb_reset,
    input  wire bb_flush,
    output reg  link_open
);

    reg  core_flushing;
    wire core_flushing_seen;
    reg  core_flush_noticed;

    always @(posedge clk) begin
        if (reset) begin
            core_flushing <= 1'b1;
        end else begin
            core_flushing <= core_flush;
        end
    end

    sync_2ff u_flush_sync (.clk(bb_clk), .rst_n(1'b1), .d(core_flushing), .q(core_flushing_seen));

    // after a baseband flush, stay closed until the core side has been seen in flush and out of it
    // again, because the core side clears its pointers only when it sees the baseband flag, and
    // that clear arrives here after the baseband flush has ended
    always @(posedge bb_clk) begin
        if (bb_reset) begin
            core_flush_noticed <= 1'b0;
            link_open <= 1'b0;
        end else if (bb_flush) begin
            link_open <= 1'b0;
            if (core_flushing_seen) begin
                core_flush_noticed <= 1'b1;
            end
        end else if (!link_open) begin
            if (core_flushing_seen) begin
                core_flush_noticed <= 1'b1;
            end else if (core_flush_noticed) begin
                core_flush_noticed <= 1'b0;
                link_open <= 1'b1;
            end
        end
    end

endmodule
