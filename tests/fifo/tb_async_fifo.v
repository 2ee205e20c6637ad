`timescale 1ps/1fs

module tb_async_fifo;

    localparam real WIDE_HALF = 416.6665;
    localparam real NARROW_HALF = 833.3335;
    localparam real BB_HALF = 625.0;
    localparam real JITTER = 2.0;
    localparam ROUNDS = 30;

    integer seed;
    integer first_seed;
    integer value;
    integer round;
    integer kind;
    integer cases;
    real core_reset_length;
    real bb_reset_length;

    reg adc_w;
    reg adc_n;
    reg bb_clk;
    reg rst_n;
    reg bb_rst_n;
    reg mode_narrow;
    reg stop;
    wire core;
    wire core_reset;
    wire bb_reset;
    wire select_narrow;

    function real uniform(input real span);
        begin
            uniform = span * (($random(seed) & 32'h7fffffff) / 2147483648.0);
        end
    endfunction

    // clocks
    initial begin
        adc_w = 1'b0;
        adc_n = 1'b0;
        bb_clk = 1'b0;
    end

    always #(WIDE_HALF) adc_w = ~adc_w;

    // a small frequency offset walks adc_n through every phase of adc_w
    always #(NARROW_HALF + 0.37 + uniform(2.0 * JITTER) - JITTER) adc_n = ~adc_n;

    always #(BB_HALF + uniform(2.0 * JITTER) - JITTER) bb_clk = ~bb_clk;

    // clocking and the two crossings
    reset_sync #(.HOLD(16)) u_core_reset (.clk(core), .rst_n(rst_n), .reset(core_reset));
    reset_sync #(.HOLD(2)) u_bb_reset (.clk(bb_clk), .rst_n(bb_rst_n), .reset(bb_reset));

    clock_mux u_clock_mux (
        .adc_w(adc_w),
        .adc_n(adc_n),
        .scan_clk(1'b0),
        .test_mode(1'b0),
        .mode_narrow(mode_narrow),
        .rst_n(rst_n),
        .core_reset(core_reset),
        .core(core),
        .select_narrow(select_narrow)
    );

    fifo_traffic #(.WIDTH(64), .DEPTH(16), .SEED(11)) u_sample (
        .wr_clk(core),
        .wr_reset(core_reset),
        .rd_clk(bb_clk),
        .rd_reset(bb_reset),
        .stop(stop)
    );

    fifo_traffic #(.WIDTH(65), .DEPTH(8), .SEED(23)) u_config (
        .wr_clk(bb_clk),
        .wr_reset(bb_reset),
        .rd_clk(core),
        .rd_reset(core_reset),
        .stop(stop)
    );

    // +no_flag cuts the in-reset flags between the two sides, so the run must end in FIFO FAIL
    initial begin
        if ($test$plusargs("no_flag")) begin
            force u_sample.u_fifo.rd_reset_seen = 1'b0;
            force u_sample.u_fifo.wr_reset_seen = 1'b0;
            force u_config.u_fifo.rd_reset_seen = 1'b0;
            force u_config.u_fifo.wr_reset_seen = 1'b0;
        end
    end

    // resets and mode changes
    task toggle_mode;
        begin
            if (rst_n && !core_reset) begin
                mode_narrow = ~mode_narrow;
            end
        end
    endtask

    task pulse_core_reset;
        begin
            rst_n = 1'b0;
            #(core_reset_length);
            rst_n = 1'b1;
        end
    endtask

    task pulse_bb_reset;
        begin
            bb_rst_n = 1'b0;
            #(bb_reset_length);
            bb_rst_n = 1'b1;
        end
    endtask

    initial begin
        seed = 5;
        if ($value$plusargs("seed=%d", value)) begin
            seed = value;
        end
        first_seed = seed;
        core_reset_length = 4000.0;
        if ($value$plusargs("core_reset_ps=%d", value)) begin
            core_reset_length = value;
        end
        bb_reset_length = 16000.0;
        if ($value$plusargs("bb_reset_ps=%d", value)) begin
            bb_reset_length = value;
        end
        cases = 0;
        stop = 1'b0;
        mode_narrow = 1'b0;
        rst_n = 1'b0;
        bb_rst_n = 1'b0;

        // release in a random order
        #(20000.0 + uniform(5000.0));
        if (uniform(1.0) < 0.5) begin
            rst_n = 1'b1;
            #(uniform(20000.0));
            bb_rst_n = 1'b1;
        end else begin
            bb_rst_n = 1'b1;
            #(uniform(20000.0));
            rst_n = 1'b1;
        end
        #200000.0;

        for (round = 0; round < ROUNDS; round = round + 1) begin
            for (kind = 0; kind < 5; kind = kind + 1) begin
                #(50000.0 + uniform(100000.0));
                toggle_mode;
                #(30000.0 + uniform(100000.0));
                case (kind)
                    0: pulse_core_reset;
                    1: pulse_bb_reset;
                    2: begin
                        fork
                            pulse_core_reset;
                            begin
                                #(uniform(core_reset_length + 20000.0));
                                pulse_bb_reset;
                            end
                        join
                    end
                    3: begin
                        toggle_mode;
                        #(uniform(8000.0));
                        pulse_bb_reset;
                    end
                    default: begin
                        toggle_mode;
                        #(uniform(8000.0));
                        pulse_core_reset;
                    end
                endcase
                cases = cases + 1;
            end
        end

        // drain
        #100000.0;
        stop = 1'b1;
        #200000.0;
        report;
        $finish;
    end

    task report;
        integer total;
        begin
            total = u_sample.errors + u_config.errors;
            $display("fifo run: seed %0d, %0d reset cases, rst_n low %0.0f ps, bb_rst_n low %0.0f ps",
                     first_seed, cases, core_reset_length, bb_reset_length);
            $display("sample fifo 64x16: %0d written, %0d read, %0d flushes, %0d writes in the first cycle after a flush, %0d errors",
                     u_sample.written, u_sample.read_count, u_sample.flushes, u_sample.first_writes, u_sample.errors);
            $display("config fifo 65x8: %0d written, %0d read, %0d flushes, %0d writes in the first cycle after a flush, %0d errors",
                     u_config.written, u_config.read_count, u_config.flushes, u_config.first_writes, u_config.errors);
            if (u_sample.last_read != u_sample.written - 1) begin
                $display("error: sample fifo did not drain");
                total = total + 1;
            end
            if (u_config.last_read != u_config.written - 1) begin
                $display("error: config fifo did not drain");
                total = total + 1;
            end
            if (u_sample.first_writes == 0 || u_config.first_writes == 0 || cases != 5 * ROUNDS) begin
                $display("error: reset cases not exercised");
                total = total + 1;
            end
            if (total == 0) begin
                $display("FIFO PASS");
            end else begin
                $display("FIFO FAIL");
            end
        end
    endtask

endmodule
