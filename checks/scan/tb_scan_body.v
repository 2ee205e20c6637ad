    localparam PERIOD = 5000;

    reg adc_w, adc_n, bb_clk, scan_clk;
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

    reg [8*256:1] sdf_file;

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file))
            $sdf_annotate(sdf_file, dut);
    end

    reg [CYCLES-1:0] pattern [0:CHAINS-1];
    integer seed, cycle, chain, bit, length;
    integer errors, compared, flops;
    reg expected;
    reg value;
    integer run;

    task miss(input integer which, input integer where, input [8*24:1] what, input got, input want);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("chain %0d: %0s %0d is %b, expected %b", which, what, where, got, want);
        end
    endtask

    task check_flop(input integer which, input integer position, input value);
        begin
            expected = pattern[which][CYCLES - 1 - position] ^ ~position[0];
            flops = flops + 1;
            if (value !== expected)
                miss(which, position, "flop", value, expected);
        end
    endtask

    initial begin
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        errors = 0;
        compared = 0;
        flops = 0;

        // shift mode, every functional input quiet
        {adc_w, adc_n, bb_clk, scan_clk} = 4'b0;
        {rst_n, bb_rst_n, mode_narrow} = 3'b110;
        {test_mode, scan_en} = 2'b11;
        {adc_valid, smp_ready, cfg_valid} = 3'b0;
        adc_i = 0;
        adc_q = 0;
        cfg_data = 0;
        scan_in = 0;
        // runs of 1 to 64 equal bits: every edge of the pattern still passes every flop, but
        // few flops toggle in a cycle, which keeps the gate-level run short
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            value = $random(seed);
            run = 0;
            for (bit = 0; bit < CYCLES; bit = bit + 1) begin
                if (run == 0) begin
                    value = ~value;
                    run = 1 + ($random(seed) & 63);
                end
                pattern[chain][bit] = value;
                run = run - 1;
            end
        end
        #(PERIOD);

        // bit t comes out before edge t + length, inverted once per flop
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[chain][cycle];
            #(PERIOD / 2 - 1);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = lengths[chain];
                if (cycle >= length) begin
                    expected = pattern[chain][cycle - length] ^ length[0];
                    compared = compared + 1;
                    if (scan_out[chain] !== expected)
                        miss(chain, cycle, "scan_out at cycle", scan_out[chain], expected);
                end
            end
            #1 scan_clk = 1'b1;
            #(PERIOD / 2) scan_clk = 1'b0;
        end
        #(PERIOD / 2);
        check_flops;

        length = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            length = length + lengths[chain];
        $display("scan run: %0d chains, %0d flops, %0d cycles, %0d bits compared at scan_out, %0d flops compared, %0d errors",
                 CHAINS, length, CYCLES, compared, flops, errors);
        if (errors == 0 && flops == length && compared > 0)
            $display("SCAN BENCH PASS");
        else
            $display("SCAN BENCH FAIL");
        $finish;
    end
