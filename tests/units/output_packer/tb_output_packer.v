`timescale 1ps/1fs

module tb_output_packer;

    integer core_period;
    integer failures;

    reg  core_oscillator;
    reg  core_running;
    reg  bb_clk;
    reg  rst_n;
    reg  bb_rst_n;
    wire clk;
    wire reset;
    wire bb_reset;

    reg  [31:0] residual;
    reg         residual_valid;
    wire [63:0] smp_data;
    wire        smp_valid;
    reg         smp_ready;

    initial begin
        core_oscillator = 1'b0;
        forever #(core_period / 2) core_oscillator = ~core_oscillator;
    end

    always @(negedge core_oscillator) begin
        core_running <= rst_n;
    end

    assign clk = core_oscillator & core_running;

    initial begin
        bb_clk = 1'b0;
        forever #625 bb_clk = ~bb_clk;
    end

    reset_sync #(.HOLD(16)) u_core_reset (.clk(clk), .rst_n(rst_n), .reset(reset));
    reset_sync #(.HOLD(2)) u_bb_reset (.clk(bb_clk), .rst_n(bb_rst_n), .reset(bb_reset));

    output_packer dut (
        .clk(clk),
        .reset(reset),
        .residual(residual),
        .residual_valid(residual_valid),
        .bb_clk(bb_clk),
        .bb_reset(bb_reset),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .smp_ready(smp_ready)
    );

    // residual source, sample m carries m in I and a pattern of m in Q
    reg [15:0] sample;
    reg        phase;
    integer    start_delay;

    always @(posedge clk) begin
        if (reset) begin
            sample <= 16'd0;
            phase <= 1'b0;
            start_delay <= 7;
            residual_valid <= 1'b0;
            residual <= 32'hxxxxxxxx;
        end else if (start_delay != 0) begin
            start_delay <= start_delay - 1;
        end else begin
            phase <= ~phase;
            residual_valid <= ~phase;
            if (!phase) begin
                residual <= {sample ^ 16'ha5a5, sample};
                sample <= sample + 16'd1;
            end
        end
    end

    // baseband sink
    integer    ready_percent;
    integer    low_edges;
    integer    received;
    integer    gaps;
    reg        expect_restart;
    reg        lossless;
    reg [15:0] last_even;
    reg        have_last;
    reg [63:0] held_data;
    reg        held;

    always @(posedge bb_clk) begin
        if (smp_valid && smp_ready) begin
            received = received + 1;
            if (smp_data[31:16] !== (smp_data[15:0] ^ 16'ha5a5)
                || smp_data[47:32] !== smp_data[15:0] + 16'd1
                || smp_data[63:48] !== (smp_data[47:32] ^ 16'ha5a5)
                || smp_data[0] !== 1'b0) begin
                $display("FAIL word %h at %0t is not samples 2j and 2j + 1", smp_data, $time);
                failures = failures + 1;
            end
            if (expect_restart) begin
                if (smp_data[15:0] !== 16'd0) begin
                    $display("FAIL first word after the core reset holds sample %0d", smp_data[15:0]);
                    failures = failures + 1;
                end
                expect_restart = 1'b0;
            end else if (have_last) begin
                if (smp_data[15:0] == last_even || smp_data[15:0] - last_even > 16'h8000) begin
                    $display("FAIL word of sample %0d at %0t after sample %0d", smp_data[15:0], $time, last_even);
                    failures = failures + 1;
                end else if (smp_data[15:0] != last_even + 16'd2) begin
                    gaps = gaps + 1;
                    if (lossless) begin
                        $display("FAIL words lost before sample %0d at %0t", smp_data[15:0], $time);
                        failures = failures + 1;
                    end
                end
            end
            last_even = smp_data[15:0];
            have_last = 1'b1;
        end
        if (held && smp_data !== held_data) begin
            $display("FAIL smp_data changed while waiting at %0t", $time);
            failures = failures + 1;
        end
        held = smp_valid & ~smp_ready & ~bb_reset;
        held_data = smp_data;
        if (low_edges > 0) begin
            smp_ready <= 1'b0;
            low_edges = low_edges - 1;
        end else begin
            smp_ready <= ($random & 32'h7fffffff) % 100 < ready_percent;
        end
    end

    // valid and flush checks
    reg valid_before;

    always @(negedge bb_clk) begin
        if (smp_valid && !valid_before) begin
            if (dut.u_fifo.rd_flush || dut.u_fifo.wr_flush) begin
                $display("FAIL smp_valid rose at %0t while a fifo side was in flush", $time);
                failures = failures + 1;
            end
        end
        if (smp_valid && bb_reset) begin
            $display("FAIL smp_valid high at %0t during the baseband reset", $time);
            failures = failures + 1;
        end
        valid_before = smp_valid;
    end

    always @(negedge bb_rst_n) begin
        #1;
        if (smp_valid) begin
            $display("FAIL smp_valid still high 1 ps after bb_rst_n fell");
            failures = failures + 1;
        end
    end

    task check_count;
        input [8*40-1:0] label;
        input integer actual;
        input integer wanted;
        begin
            if (actual != wanted) begin
                $display("FAIL %0s: %0d, expected %0d", label, actual, wanted);
                failures = failures + 1;
            end
        end
    endtask

    task core_cycles;
        input integer count;
        begin
            repeat (count) @(posedge core_oscillator);
        end
    endtask

    integer i;
    integer edges;
    integer before;

    initial begin
        if (!$value$plusargs("core_period=%d", core_period)) begin
            core_period = 1666;
        end
        failures = 0;
        received = 0;
        gaps = 0;
        have_last = 1'b0;
        held = 1'b0;
        expect_restart = 1'b1;
        lossless = 1'b1;
        ready_percent = 100;
        low_edges = 0;
        smp_ready = 1'b1;
        core_running = 1'b0;
        rst_n = 1'b0;
        bb_rst_n = 1'b0;
        valid_before = 1'b0;

        #5000;
        rst_n = 1'b1;
        #700;
        bb_rst_n = 1'b1;
        repeat (30) @(posedge core_oscillator);
        if (^{smp_valid, smp_data} === 1'bx) begin
            $display("FAIL unknown output after reset");
            failures = failures + 1;
        end

        // steady stream
        core_cycles(800);
        if (received < 150) begin
            $display("FAIL only %0d words in the first 800 cycles", received);
            failures = failures + 1;
        end

        // ready low for 16 word periods at several phases
        for (i = 0; i < 24; i = i + 1) begin
            core_cycles(1 + i);
            #((i * 277) % (4 * core_period));
            low_edges = 16 * 4 * core_period / 1250;
            core_cycles(300);
        end
        ready_percent = 60;
        core_cycles(2000);
        ready_percent = 100;
        core_cycles(200);
        check_count("gaps without overflow", gaps, 0);

        // overflow keeps whole words in order
        lossless = 1'b0;
        ready_percent = 0;
        core_cycles(160);
        ready_percent = 100;
        core_cycles(200);
        check_count("gaps after one overflow", gaps, 1);

        // core reset alone in mid traffic
        ready_percent = 30;
        core_cycles(50);
        @(negedge bb_clk);
        rst_n = 1'b0;
        edges = 0;
        while (smp_valid) begin
            @(posedge bb_clk);
            #1;
            edges = edges + 1;
        end
        if (edges > 3) begin
            $display("FAIL smp_valid fell %0d bb_clk edges after rst_n", edges);
            failures = failures + 1;
        end
        #4000;
        expect_restart = 1'b1;
        ready_percent = 100;
        rst_n = 1'b1;
        before = received;
        core_cycles(400);
        if (received - before < 60) begin
            $display("FAIL %0d words after the core reset", received - before);
            failures = failures + 1;
        end
        if (expect_restart) begin
            $display("FAIL no word after the core reset");
            failures = failures + 1;
        end

        // baseband reset alone at several phases
        for (i = 0; i < 12; i = i + 1) begin
            ready_percent = (i % 3 == 0) ? 100 : 40;
            core_cycles(97 + i);
            #(i * 137);
            bb_rst_n = 1'b0;
            #4000;
            bb_rst_n = 1'b1;
            before = received;
            core_cycles(300);
            if (received - before < 30) begin
                $display("FAIL %0d words after baseband reset %0d", received - before, i);
                failures = failures + 1;
            end
        end

        // both resets at once
        ready_percent = 100;
        rst_n = 1'b0;
        bb_rst_n = 1'b0;
        #4000;
        expect_restart = 1'b1;
        bb_rst_n = 1'b1;
        #3000;
        rst_n = 1'b1;
        core_cycles(300);
        if (expect_restart) begin
            $display("FAIL no word after both resets");
            failures = failures + 1;
        end

        if (failures == 0) begin
            $display("OUTPUT_PACKER PASS (%0d words, %0d gaps)", received, gaps);
        end else begin
            $display("OUTPUT_PACKER FAIL (%0d)", failures);
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("OUTPUT_PACKER FAIL (time-out)");
        $finish;
    end

endmodule
