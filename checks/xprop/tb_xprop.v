`timescale 1ps/1ps

module tb_xprop;

    localparam WIDE_HIGH = 417;
    localparam WIDE_LOW = 416;
    localparam NARROW_HALF = 833;
    localparam BB_HALF = 625;
    localparam SCAN_HALF = 2500;
    localparam RESET_LENGTH = 12000;
    localparam SETTLE_CYCLES = 24;
    localparam RUN_CYCLES = 900;

    reg adc_w, adc_n, bb_clk, scan_clk;
    reg run_wide, run_narrow;
    reg rst_n, bb_rst_n, mode_narrow, test_mode, scan_en;
    reg adc_valid, smp_ready, cfg_valid;
    reg [11:0] adc_i, adc_q;
    reg [63:0] cfg_data;
    reg [7:0] scan_in;
    wire [7:0] scan_out;
    wire [5:0] backoff_code;
    wire backoff_strobe, smp_valid, cfg_ready;
    wire [63:0] smp_data;

    aci dut (
        .adc_w(adc_w), .adc_n(adc_n), .adc_i(adc_i), .adc_q(adc_q), .adc_valid(adc_valid),
        .mode_narrow(mode_narrow), .rst_n(rst_n), .backoff_code(backoff_code), .backoff_strobe(backoff_strobe),
        .bb_clk(bb_clk), .bb_rst_n(bb_rst_n), .smp_data(smp_data), .smp_valid(smp_valid), .smp_ready(smp_ready),
        .cfg_data(cfg_data), .cfg_valid(cfg_valid), .cfg_ready(cfg_ready),
        .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
    );

    // clocks; the stopped adc clock rests low
    initial begin
        {adc_w, adc_n, bb_clk, scan_clk} = 4'b0;
    end

    always begin
        wait (run_wide);
        #(WIDE_LOW) adc_w = 1'b1;
        #(WIDE_HIGH) adc_w = 1'b0;
    end

    always begin
        wait (run_narrow);
        #(NARROW_HALF) adc_n = 1'b1;
        #(NARROW_HALF) adc_n = 1'b0;
    end

    always #(BB_HALF) bb_clk = ~bb_clk;

    always #(SCAN_HALF) scan_clk = ~scan_clk;

    wire adc_clock = mode_narrow ? adc_n : adc_w;

    // checks
    integer seed, errors, checks, strobes, words, configs;
    reg watching;
    reg [8*256:1] sdf_file;

    task unknown(input [8*16:1] name, input [63:0] value);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("error at %0d ps: %0s is %0b", $time, name, value);
        end
    endtask

    always @(posedge adc_clock) begin
        #(WIDE_LOW - 20);
        if (watching) begin
            checks = checks + 1;
            if (^backoff_code === 1'bx) unknown("backoff_code", backoff_code);
            if (backoff_strobe !== 1'b0 && backoff_strobe !== 1'b1) unknown("backoff_strobe", backoff_strobe);
            if (backoff_strobe === 1'b1) strobes = strobes + 1;
        end
    end

    always @(posedge bb_clk) begin
        if (watching) begin
            checks = checks + 1;
            if (smp_valid !== 1'b0 && smp_valid !== 1'b1) unknown("smp_valid", smp_valid);
            if (cfg_ready !== 1'b0 && cfg_ready !== 1'b1) unknown("cfg_ready", cfg_ready);
            if (smp_valid === 1'b1 && smp_ready) words = words + 1;
            if (cfg_ready === 1'b1 && cfg_valid) configs = configs + 1;
        end
    end

    // configuration words, each held until taken; samples in bursts
    reg [63:0] packets [0:15];
    integer packet_count, offered, cycle;

    always @(posedge bb_clk) begin
        if (cfg_valid && cfg_ready === 1'b1)
            offered = offered + 1;
        #100;
        cfg_valid = watching && offered < packet_count;
        cfg_data = cfg_valid ? packets[offered] : 64'd0;
        smp_ready = $random(seed);
    end

    always @(posedge adc_clock) begin
        cycle = cycle + 1;
        #50;
        adc_valid = watching;
        adc_i = watching && cycle % 200 < 60 ? $random(seed) : 12'd0;
        adc_q = watching && cycle % 200 < 60 ? $random(seed) : 12'd0;
    end

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file))
            $sdf_annotate(sdf_file, dut);
        seed = 7;
        errors = 0;
        checks = 0;
        strobes = 0;
        words = 0;
        configs = 0;
        offered = 0;
        cycle = 0;
        watching = 1'b0;

        // registers: attack low enough for the bursts, quick release; then a set write and a load
        packets[0] = {8'h01, 8'd0, 16'h0008, 32'd600};
        packets[1] = {8'h01, 8'd0, 16'h000C, 32'd8};
        packets[2] = {8'h02, 8'd8, 16'h0000, 32'd0};
        for (offered = 0; offered < 8; offered = offered + 1)
            packets[3 + offered] = {16'h0400 + offered, 16'h0000, 16'h0200, 16'h0000};
        packets[11] = {8'h03, 8'd0, 16'h0000, 32'd0};
        packet_count = 12;
        offered = 0;

        mode_narrow = $test$plusargs("narrow");
        run_wide = !mode_narrow;
        run_narrow = mode_narrow;
        {test_mode, scan_en} = 2'b00;
        {adc_valid, smp_ready, cfg_valid} = 3'b000;
        adc_i = 0;
        adc_q = 0;
        cfg_data = 0;
        scan_in = 0;

        // both resets together, then checks from the end of the longer synchronizer hold;
        // +no_reset leaves both resets high, which must end in a failure
        rst_n = $test$plusargs("no_reset");
        bb_rst_n = rst_n;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        bb_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge bb_clk);
        repeat (SETTLE_CYCLES) @(posedge adc_clock);
        watching = 1'b1;
        repeat (RUN_CYCLES) @(posedge adc_clock);
        watching = 1'b0;

        $display("xprop run: %0s start, %0d checks, %0d strobes, %0d sample words, %0d configuration words, %0d errors",
                 mode_narrow ? "narrow" : "wide", checks, strobes, words, configs, errors);
        if (errors == 0 && strobes > 0 && words > 0 && configs == packet_count)
            $display("XPROP BENCH PASS");
        else
            $display("XPROP BENCH FAIL");
        $finish;
    end

endmodule
