`timescale 1ps/1fs

module fifo_traffic #(
    parameter WIDTH = 64,
    parameter DEPTH = 16,
    parameter SEED = 1
) (
    input wire wr_clk,
    input wire wr_reset,
    input wire rd_clk,
    input wire rd_reset,
    input wire stop
);

    localparam WORDS = 1 << 17;

    reg              wr_valid;
    reg  [WIDTH-1:0] wr_data;
    reg              rd_ready;
    wire             wr_ready;
    wire             wr_flush;
    wire             rd_valid;
    wire [WIDTH-1:0] rd_data;
    wire             rd_flush;

    async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
        .wr_clk(wr_clk),
        .wr_reset(wr_reset),
        .wr_valid(wr_valid),
        .wr_ready(wr_ready),
        .wr_data(wr_data),
        .wr_flush(wr_flush),
        .rd_clk(rd_clk),
        .rd_reset(rd_reset),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_data(rd_data),
        .rd_flush(rd_flush)
    );

    integer seed;
    integer written;
    integer read_count;
    integer last_read;
    integer errors;
    integer flushes;
    integer first_writes;
    integer wr_quiet;
    integer rd_quiet;
    integer sequence;
    real accept_time [0:WORDS-1];
    real last_wr_zero;
    real last_rd_zero;
    real first_rd_zero;
    real accepted;
    reg rd_zero_run;
    reg fresh;

    function [WIDTH-1:0] pack(input integer number);
        reg [31:0] low;
        reg [63:0] tag;
        begin
            low = number;
            tag = {low * 32'h9e3779b9, ~low};
            pack = {tag, low};
        end
    endfunction

    task fail(input [8*40:1] what, input integer value);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("error at %0.3f ps in %m: %0s (%0d)", $realtime, what, value);
            end
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            seed = seed * 7919 + SEED;
        end else begin
            seed = SEED;
        end
        written = 0;
        read_count = 0;
        last_read = -1;
        errors = 0;
        flushes = 0;
        first_writes = 0;
        wr_quiet = 0;
        rd_quiet = 0;
        last_wr_zero = -1.0e12;
        last_rd_zero = -1.0e12;
        first_rd_zero = -1.0e12;
        rd_zero_run = 1'b0;
        wr_valid = 1'b0;
        wr_data = pack(0);
        rd_ready = 1'b0;
    end

    // write side
    always @(posedge wr_clk) begin
        if (wr_flush === 1'b1) begin
            last_wr_zero = $realtime;
            wr_quiet = 0;
        end else begin
            if (wr_flush !== 1'b0 || (wr_ready !== 1'b0 && wr_ready !== 1'b1)) begin
                fail("write side unknown after reset", written);
            end
            if (wr_valid && wr_ready === 1'b1) begin
                if (wr_quiet == 0) begin
                    first_writes = first_writes + 1;
                end
                accept_time[written] = $realtime;
                written = written + 1;
            end
            wr_quiet = wr_quiet + 1;
        end

        if (stop) begin
            wr_valid <= 1'b0;
        end else if (wr_quiet < 2) begin
            wr_valid <= 1'b1;
        end else begin
            wr_valid <= ($random(seed) & 3) != 0;
        end
        wr_data <= pack(written);
    end

    // read side
    always @(posedge rd_clk) begin
        if (rd_flush === 1'b1) begin
            last_rd_zero = $realtime;
            if (!rd_zero_run) begin
                first_rd_zero = $realtime;
                flushes = flushes + 1;
            end
            rd_zero_run = 1'b1;
            rd_quiet = 0;
        end else begin
            rd_zero_run = 1'b0;
            if (rd_flush !== 1'b0 || (rd_valid !== 1'b0 && rd_valid !== 1'b1)) begin
                fail("read side unknown after reset", read_count);
            end
            if (rd_valid === 1'b1 && rd_ready) begin
                sequence = rd_data[31:0];
                if (^rd_data === 1'bx) begin
                    fail("unknown word", read_count);
                end else if (sequence >= written || sequence < 0) begin
                    fail("word never written", sequence);
                end else if (rd_data !== pack(sequence)) begin
                    fail("corrupt word", sequence);
                end else if (sequence <= last_read) begin
                    fail("word out of order", sequence);
                end else begin
                    // a word read after a read-side flush must have been accepted after the
                    // write side's last flush edge, and that edge must fall inside the read
                    // side's flush, or the word is left over from before the reset
                    accepted = accept_time[sequence];
                    fresh = accepted > last_rd_zero || (accepted > last_wr_zero && last_wr_zero > first_rd_zero);
                    if (!fresh) begin
                        fail("stale word", sequence);
                    end
                    // a word may go missing only across a flush
                    if (sequence > last_read + 1) begin
                        accepted = accept_time[last_read + 1];
                        if (!(last_rd_zero > accepted || last_wr_zero > accepted)) begin
                            fail("word lost without a flush", last_read + 1);
                        end
                    end
                    last_read = sequence;
                end
                read_count = read_count + 1;
            end
            rd_quiet = rd_quiet + 1;
        end

        if (rd_quiet < 2) begin
            rd_ready <= 1'b1;
        end else begin
            rd_ready <= ($random(seed) & 3) != 0;
        end
    end

endmodule
