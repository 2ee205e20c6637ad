module async_fifo #(
    parameter WIDTH = 64,
    parameter DEPTH = 16
) (
    input  wire             wr_clk,
    input  wire             wr_reset,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_flush,

    input  wire             rd_clk,
    input  wire             rd_reset,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_flush
);

    localparam ADDR = $clog2(DEPTH);

    reg  [WIDTH-1:0] storage [0:DEPTH-1];

    wire             rd_reset_seen;
    wire [ADDR:0]    rd_gray_sync;
    reg  [ADDR:0]    rd_gray_seen;
    reg  [ADDR:0]    wr_pointer;
    reg  [ADDR:0]    wr_gray;
    wire [ADDR:0]    wr_pointer_next;
    wire             full;

    wire             wr_reset_seen;
    wire [ADDR:0]    wr_gray_sync;
    reg  [ADDR:0]    wr_gray_seen;
    reg  [ADDR:0]    rd_pointer;
    reg  [ADDR:0]    rd_gray;
    wire [ADDR:0]    rd_pointer_next;
    wire             empty;

    // write side
    sync_2ff u_read_flag (.clk(wr_clk), .rst_n(1'b1), .d(rd_reset), .q(rd_reset_seen));
    sync_2ff #(.WIDTH(ADDR + 1)) u_read_pointer (.clk(wr_clk), .rst_n(1'b1), .d(rd_gray), .q(rd_gray_sync));

    assign wr_flush = wr_reset | rd_reset_seen;
    assign full = wr_gray == {~rd_gray_seen[ADDR:ADDR-1], rd_gray_seen[ADDR-2:0]};
    assign wr_ready = ~wr_flush & ~full;
    assign wr_pointer_next = wr_pointer + 1'b1;

    // pointers cross in three stages and the in-reset flag in two, so a pointer cleared by the
    // other side's reset never arrives ahead of that side's flag
    // The flush is the last gate in front of each pointer register, after the held or advanced value.
    // Merged into the count, the clear became OA21(QN, a, NAND2(QN, b)) in the final netlist, which is 0
    // during a flush but stays X in four-state simulation from an unknown start (checks/xprop). The keep
    // holds the value apart, so the clear is one gate on it and the flush.
    (* keep *) wire [ADDR:0] wr_pointer_held = wr_valid && wr_ready ? wr_pointer_next : wr_pointer;
    (* keep *) wire [ADDR:0] wr_gray_held = wr_valid && wr_ready ? wr_pointer_next ^ (wr_pointer_next >> 1) : wr_gray;

    always @(posedge wr_clk) begin
        if (wr_flush) begin
            rd_gray_seen <= {(ADDR + 1){1'b0}};
            wr_pointer <= {(ADDR + 1){1'b0}};
            wr_gray <= {(ADDR + 1){1'b0}};
        end else begin
            rd_gray_seen <= rd_gray_sync;
            wr_pointer <= wr_pointer_held;
            wr_gray <= wr_gray_held;
        end
    end

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            storage[wr_pointer[ADDR-1:0]] <= wr_data;
        end
    end

    // read side
    sync_2ff u_write_flag (.clk(rd_clk), .rst_n(1'b1), .d(wr_reset), .q(wr_reset_seen));
    sync_2ff #(.WIDTH(ADDR + 1)) u_write_pointer (.clk(rd_clk), .rst_n(1'b1), .d(wr_gray), .q(wr_gray_sync));

    assign rd_flush = rd_reset | wr_reset_seen;
    assign empty = rd_gray == wr_gray_seen;
    assign rd_valid = ~rd_flush & ~empty;
    assign rd_pointer_next = rd_pointer + 1'b1;
    assign rd_data = storage[rd_pointer[ADDR-1:0]];

    // the flush is the last gate in front of each pointer register, as on the write side
    (* keep *) wire [ADDR:0] rd_pointer_held = rd_valid && rd_ready ? rd_pointer_next : rd_pointer;
    (* keep *) wire [ADDR:0] rd_gray_held = rd_valid && rd_ready ? rd_pointer_next ^ (rd_pointer_next >> 1) : rd_gray;

    always @(posedge rd_clk) begin
        if (rd_flush) begin
            wr_gray_seen <= {(ADDR + 1){1'b0}};
            rd_pointer <= {(ADDR + 1){1'b0}};
            rd_gray <= {(ADDR + 1){1'b0}};
        end else begin
            wr_gray_seen <= wr_gray_sync;
            rd_pointer <= rd_pointer_held;
            rd_gray <= rd_gray_held;
        end
    end

endmodule
