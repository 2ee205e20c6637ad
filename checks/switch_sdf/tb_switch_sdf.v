`timescale 1ps/1fs

module tb_switch_sdf;

`include "leaves.vh"

    localparam real WIDE_HALF = 416.6665;
    localparam real NARROW_HALF = 833.3335;
    localparam real NARROW_PERIOD = 1666.667;
    localparam real JITTER = 2.0;
    localparam real COMPLETION_LIMIT = 8.0;
    localparam real SETTLE_LIMIT = 16.0;
    localparam real SWEEP_END = 16000.0;

    localparam WIDE = 1;
    localparam NARROW = 2;

    integer seed, switches, errors, switch_cases, reversal_cases, i;
    integer followed, quiet, changes_total;
    real tolerance, step, reversal;
    real min_high_wide, max_high_wide, min_high_narrow, max_high_narrow, min_low;
    real worst_completion, worst_settle;
    real min_steady_wide, max_steady_wide, min_steady_narrow, max_steady_narrow;
    integer steady, first_seed, part, parts, index, start, expected_switches, expected_reversals;
    reg monitor, closing, learned;
    reg [1:0] learning;
    reg [8*256:1] sdf_file;

    reg adc_w, adc_n, scan_clk;
    reg rst_n, mode_narrow, test_mode, scan_en;
    reg gate_enable, sample_data;
    real wide_kick, narrow_kick;

    // the clock cone: mux, synchronizers, reset synchronizer, tree and one register per leaf
    aci dut (
        .adc_w(adc_w), .adc_n(adc_n), .scan_clk(scan_clk), .rst_n(rst_n), .mode_narrow(mode_narrow),
        .test_mode(test_mode), .scan_en(scan_en), .gate_enable(gate_enable), .sample_data(sample_data),
        .tie_low(1'b0), .tie_high(1'b1)
    );

    function real uniform(input real span);
        begin
            uniform = span * (($random(seed) & 32'h7fffffff) / 2147483648.0);
        end
    endfunction

    // clocks: both adc clocks run, with jitter on adc_n and a random phase step before each case
    always begin
        #(WIDE_HALF + wide_kick);
        wide_kick = 0.0;
        adc_w = 1'b1;
        #(WIDE_HALF);
        adc_w = 1'b0;
    end

    always begin
        #(NARROW_HALF + narrow_kick + uniform(2.0 * JITTER) - JITTER);
        narrow_kick = 0.0;
        adc_n = 1'b1;
        #(NARROW_HALF + uniform(2.0 * JITTER) - JITTER);
        adc_n = 1'b0;
    end

    always #2500 scan_clk = ~scan_clk;

    // the leaf registers take new data on every core cycle
    always @(negedge `ROOT_CLOCK)
        sample_data <= rst_n ? ~sample_data : 1'b0;

    // figures from every monitor
    task automatic fail(input [8*40:1] what, input real value);
        begin
            errors = errors + 1;
            if (errors <= 12)
                $display("error at %0.3f ps: %0s (%0.3f)", $realtime, what, value);
        end
    endtask

    // a steady pulse this far from its half period belongs to no adc clock
    task automatic steady_seen(input real wide_high, input real narrow_high);
        begin
            steady = steady + 1;
            if (wide_high > max_steady_wide) max_steady_wide = wide_high;
            if (narrow_high > max_steady_narrow) max_steady_narrow = narrow_high;
            if (wide_high < min_steady_wide) min_steady_wide = wide_high;
            if (narrow_high < min_steady_narrow) min_steady_narrow = narrow_high;
            if (wide_high < 0.75 * WIDE_HALF || wide_high > 1.25 * WIDE_HALF)
                fail("steady wide pulse off its half period", wide_high);
            if (narrow_high < 0.75 * NARROW_HALF || narrow_high > 1.25 * NARROW_HALF)
                fail("steady narrow pulse off its half period", narrow_high);
        end
    endtask

    task automatic leaf_done(input follow, input integer changes, input integer pin_errors, input real wide_low,
                   input real wide_high, input real narrow_low, input real narrow_high, input real low);
        begin
            errors = errors + (pin_errors > 2 ? pin_errors - 2 : 0);
            if (wide_low < min_high_wide) min_high_wide = wide_low;
            if (wide_high > max_high_wide) max_high_wide = wide_high;
            if (narrow_low < min_high_narrow) min_high_narrow = narrow_low;
            if (narrow_high > max_high_narrow) max_high_narrow = narrow_high;
            if (low < min_low) min_low = low;
            if (follow) begin
                followed = followed + 1;
                changes_total = changes_total + changes;
                if (changes == 0)
                    quiet = quiet + 1;
            end
        end
    endtask

    // +naive puts a plain mux on the mux output, which must end in a failure
    wire naive_core = mode_narrow ? adc_n : adc_w;

    initial begin
        if ($test$plusargs("naive"))
            force `ROOT_CLOCK = naive_core;
    end

    // completion at the mux output: the first whole pulse of the new clock, and none of the old after it
    pulse_check u_root (.clock(`ROOT_CLOCK), .data(1'b0));

    reg case_open, case_settled;
    integer case_target, case_flaps;
    real case_time, case_settle, cycles;

    always @(negedge `ROOT_CLOCK) begin
        #0.001;
        if (case_open && u_root.rise_time > case_time) begin
            if (u_root.kind == case_target) begin
                if (!case_settled) begin
                    case_settled = 1'b1;
                    case_settle = u_root.rise_time - case_time;
                end
            end else begin
                if (case_settled)
                    case_flaps = case_flaps + 1;
                case_settled = 1'b0;
            end
        end
    end

    task open_case;
        begin
            case_open = 1'b1;
            case_settled = 1'b0;
            case_flaps = 0;
            case_time = $realtime;
            case_target = mode_narrow ? NARROW : WIDE;
        end
    endtask

    task close_case(input reversed);
        begin
            case_open = 1'b0;
            cycles = case_settle / NARROW_PERIOD;
            if (!case_settled) begin
                fail("core did not settle on the selected clock", case_time);
            end else if (!reversed) begin
                switch_cases = switch_cases + 1;
                if (cycles > worst_completion) worst_completion = cycles;
                if (cycles > COMPLETION_LIMIT) fail("switch too slow (adc_n cycles)", cycles);
                if (case_flaps != 0) fail("old clock returned after the switch", case_flaps);
            end else begin
                reversal_cases = reversal_cases + 1;
                if (cycles > worst_settle) worst_settle = cycles;
                if (cycles > SETTLE_LIMIT) fail("reversal settled too late (adc_n cycles)", cycles);
            end
        end
    endtask

    task shift_idle_phase;
        begin
            if (mode_narrow)
                wide_kick = uniform(2.0 * WIDE_HALF);
            else
                narrow_kick = uniform(NARROW_PERIOD);
            #(uniform(3000.0));
        end
    endtask

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file))
            $sdf_annotate(sdf_file, dut);
        if (!$value$plusargs("part=%d", part)) part = 0;
        if (!$value$plusargs("parts=%d", parts)) parts = 1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        seed = seed + part;
        first_seed = seed;
        tolerance = 30.0;
        if ($value$plusargs("tolerance=%d", i)) tolerance = i;
        step = 100.0;
        if ($value$plusargs("step=%d", i)) step = i;
        switches = 100;
        if ($value$plusargs("switches=%d", i)) switches = i;

        errors = 0;
        switch_cases = 0;
        reversal_cases = 0;
        expected_switches = 0;
        expected_reversals = 0;
        min_high_wide = 1.0e9;
        max_high_wide = 0.0;
        min_high_narrow = 1.0e9;
        max_high_narrow = 0.0;
        min_low = 1.0e9;
        worst_completion = 0.0;
        worst_settle = 0.0;
        case_open = 1'b0;
        monitor = 1'b0;
        closing = 1'b0;
        learned = 1'b0;
        learning = 2'd0;
        steady = 0;
        min_steady_wide = 1.0e9;
        max_steady_wide = 0.0;
        min_steady_narrow = 1.0e9;
        max_steady_narrow = 0.0;
        followed = 0;
        quiet = 0;
        changes_total = 0;
        {adc_w, adc_n, scan_clk} = 3'b0;
        wide_kick = uniform(2.0 * WIDE_HALF);
        narrow_kick = uniform(NARROW_PERIOD);
        {test_mode, scan_en} = 2'b0;
        gate_enable = 1'b1;
        sample_data = 1'b0;
        mode_narrow = $test$plusargs("narrow");

        // reset and steady widths in both modes
        rst_n = 1'b0;
        #8000;
        rst_n = 1'b1;
        #30000;
        learning = mode_narrow ? NARROW : WIDE;
        #30000;
        learning = 2'd0;
        mode_narrow = ~mode_narrow;
        #30000;
        learning = mode_narrow ? NARROW : WIDE;
        #20000;
        learning = 2'd0;
        learned = 1'b1;
        #1;
        if (steady != LEAVES + 1)
            fail("pins without steady pulses in both modes", LEAVES + 1 - steady);
        monitor = 1'b1;

        // switches both ways, every parts-th case in this part
        for (i = 0; i < switches; i = i + 1) begin
            if (i % parts == part) begin
                expected_switches = expected_switches + 1;
                shift_idle_phase;
                mode_narrow = ~mode_narrow;
                open_case;
                #30000;
                close_case(1'b0);
            end
        end

        // a reversal at every step through a switch, from each mode
        index = 0;
        for (reversal = 0.0; reversal <= SWEEP_END; reversal = reversal + step) begin
            for (start = 0; start < 2; start = start + 1) begin
                if (index % parts == part) begin
                    expected_reversals = expected_reversals + 1;
                    if (mode_narrow != start) begin
                        mode_narrow = start;
                        #25000;
                    end
                    shift_idle_phase;
                    mode_narrow = ~mode_narrow;
                    #(reversal);
                    mode_narrow = ~mode_narrow;
                    open_case;
                    #32000;
                    close_case(1'b1);
                end
                index = index + 1;
            end
        end
        closing = 1'b1;
        #1;

        $display("switch run: part %0d of %0d, seed %0d, %0d pulses at the mux output, %0d leaves, %0d leaf registers toggled %0d times, tolerance %0.1f ps",
                 part, parts, first_seed, u_root.pulses, LEAVES, followed - quiet, changes_total, tolerance);
        $display("steady high wide %0.1f to %0.1f ps, narrow %0.1f to %0.1f ps (half periods %0.1f and %0.1f)",
                 min_steady_wide, max_steady_wide, min_steady_narrow, max_steady_narrow, WIDE_HALF, NARROW_HALF);
        $display("high wide %0.1f to %0.1f ps, high narrow %0.1f to %0.1f ps, shortest low %0.1f ps",
                 min_high_wide, max_high_wide, min_high_narrow, max_high_narrow, min_low);
        $display("cases: %0d switches, %0d reversals every %0.0f ps", switch_cases, reversal_cases, step);
        $display("worst completion %0.2f adc_n cycles (limit %0.0f), worst settle after a reversal %0.2f (limit %0.0f)",
                 worst_completion, COMPLETION_LIMIT, worst_settle, SETTLE_LIMIT);
        $display("figures %0d %0d %0d %0.2f %0.2f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0d %0d %0d",
                 switch_cases, reversal_cases, errors, worst_completion, worst_settle,
                 min_steady_wide, max_steady_wide, min_steady_narrow, max_steady_narrow,
                 min_high_wide, max_high_wide, min_high_narrow, max_high_narrow, min_low,
                 u_root.pulses, followed - quiet, LEAVES);
        $display("errors %0d", errors);
        if (errors == 0 && switch_cases == expected_switches && reversal_cases == expected_reversals && followed > 0
                && quiet == 0)
            $display("SWITCH BENCH PASS");
        else
            $display("SWITCH BENCH FAIL");
        $finish;
    end

endmodule
