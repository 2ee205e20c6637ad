module output_packer (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] residual,
    input  wire        residual_valid,

    input  wire        bb_clk,
    input  wire        bb_reset,
    output wire [63:0] smp_data,
    output wire        smp_valid,
    input  wire        smp_ready
);

    reg  [31:0] first_sample;
    reg         have_first;
    wire        word_valid;
    reg  [63:0] packed_word;
    reg         packed_valid;
    wire        fifo_accept;
    wire        core_flush;
    wire        bb_flush;
    wire        link_open;
    wire        fifo_valid;
    wire        fifo_ready;
    wire [63:0] fifo_data;
    reg  [63:0] queue [0:2];
    reg  [1:0]  queue_count;
    wire [1:0]  count_after_take;
    wire        output_valid;
    wire        take;
    wire        fifo_pop;

    // pairing, even sample in the low half
    assign word_valid = residual_valid & have_first;

    always @(posedge clk) begin
        if (reset) begin
            first_sample <= 32'd0;
            have_first <= 1'b0;
        end else if (residual_valid) begin
            have_first <= ~have_first;
            if (!have_first) begin
                first_sample <= residual;
            end
        end
    end

    // a word that finds the fifo full waits here for one word period, which covers the return
    // of the read pointer, and is dropped if the next word comes first or a flush starts
    always @(posedge clk) begin
        if (reset || core_flush) begin
            packed_valid <= 1'b0;
            packed_word <= 64'd0;
        end else if (word_valid && (!packed_valid || fifo_accept)) begin
            packed_valid <= 1'b1;
            packed_word <= {residual, first_sample};
        end else if (fifo_accept) begin
            packed_valid <= 1'b0;
        end
    end

    async_fifo #(.WIDTH(64), .DEPTH(16)) u_fifo (
        .wr_clk(clk),
        .wr_reset(reset),
        .wr_valid(packed_valid),
        .wr_ready(fifo_accept),
        .wr_data(packed_word),
        .wr_flush(core_flush),
        .rd_clk(bb_clk),
        .rd_reset(bb_reset),
        .rd_valid(fifo_valid),
        .rd_ready(fifo_ready),
        .rd_data(fifo_data),
        .rd_flush(bb_flush)
    );

    flush_guard u_guard (
        .clk(clk),
        .reset(reset),
        .core_flush(core_flush),
        .bb_clk(bb_clk),
        .bb_reset(bb_reset),
        .bb_flush(bb_flush),
        .link_open(link_open)
    );

    // output queue, head at the port
    assign take = output_valid & smp_ready;
    assign fifo_ready = link_open & (queue_count != 2'd3);
    assign fifo_pop = fifo_valid & fifo_ready;
    assign count_after_take = queue_count - {1'b0, take};
    assign output_valid = queue_count != 2'd0;
    assign smp_valid = output_valid & ~bb_flush;
    assign smp_data = queue[0];

    always @(posedge bb_clk) begin
        if (bb_flush || !link_open) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= count_after_take + {1'b0, fifo_pop};
        end
    end

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_queue
            localparam [1:0] INDEX = i;

            wire [63:0] behind;

            if (i < 2) begin : g_shift
                assign behind = queue[i + 1];
            end else begin : g_last
                assign behind = queue[i];
            end

            always @(posedge bb_clk) begin
                if (bb_flush || !link_open) begin
                    queue[i] <= 64'd0;
                end else if (fifo_pop && count_after_take == INDEX) begin
                    queue[i] <= fifo_data;
                end else if (take) begin
                    queue[i] <= behind;
                end
            end
        end
    endgenerate

endmodule
