`timescale 1ps/1fs

module tb_switch;

    localparam real WIDE_HALF = 416.6665;
    localparam real NARROW_HALF = 833.3335;
    localparam real NARROW_PERIOD = 1666.667;
    localparam real SCAN_HALF = 2500.0;
    localparam real BB_HALF = 625.0;
    localparam real JITTER = 2.0;
    localparam real MARGIN = 5.0;
    localparam real COMPLETION_LIMIT = 8.0;
    localparam real SETTLE_LIMIT = 16.0;
    localparam real STARTUP_LIMIT = 4.0;
    localparam real SWEEP_STEP = 50.0;
    localparam real SWEEP_END = 16000.0;

    localparam SOURCE_NONE = 0;
    localparam SOURCE_WIDE = 1;
    localparam SOURCE_NARROW = 2;
    localparam SOURCE_SCAN = 3;

    localparam KIND_SWITCH = 0;
    localparam KIND_REVERSAL = 1;
    localparam KIND_START = 2;

    integer seed;
    integer first_seed;
    reg [8*8:1] start_mode;
    real reset_length;

    reg adc_w;
    reg adc_n;
    reg scan_clk;
    reg bb_clk;
    reg run_wide;
    reg run_narrow;
    real wide_kick;
    real narrow_kick;

    reg test_mode;
    reg mode_narrow;
    reg rst_n;
    wire core;
    wire core_reset;
    wire select_narrow;
    wire bb_root;

    function real uniform(input real span);
        begin
            uniform = span * (($random(seed) & 32'h7fffffff) / 2147483648.0);
        end
    endfunction

    // clocks
    initial begin
        adc_w = 1'b0;
        adc_n = 1'b0;
        scan_clk = 1'b0;
        bb_clk = 1'b0;
        wide_kick = 0.0;
        narrow_kick = 0.0;
    end

    always begin
        wait (run_wide);
        #(WIDE_HALF + wide_kick);
        wide_kick = 0.0;
        adc_w = 1'b1;
        #(WIDE_HALF);
        adc_w = 1'b0;
    end

    always begin
        wait (run_narrow);
        #(NARROW_HALF + narrow_kick + uniform(2.0 * JITTER) - JITTER);
        narrow_kick = 0.0;
        adc_n = 1'b1;
        #(NARROW_HALF + uniform(2.0 * JITTER) - JITTER);
        adc_n = 1'b0;
    end

    always #(SCAN_HALF) scan_clk = ~scan_clk;

    always #(BB_HALF) bb_clk = ~bb_clk;

    // design
    reset_sync #(.HOLD(16)) u_core_reset (.clk(core), .rst_n(rst_n), .reset(core_reset));

    clock_mux u_clock_mux (
        .adc_w(adc_w),
        .adc_n(adc_n),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .mode_narrow(mode_narrow),
        .rst_n(rst_n),
        .core_reset(core_reset),
        .core(core),
        .select_narrow(select_narrow)
    );

    clock_select u_bb_clock (.functional_clock(bb_clk), .scan_clock(scan_clk), .test_mode(test_mode), .clock(bb_root));

    // +naive drives core from a plain combinational mux and +no_feedback removes the cross
    // feedback between the branch synchronizers, so either must end the run in SWITCH FAIL
    wire naive_core;
    wire wide_alone;
    wire narrow_alone;

    assign naive_core = mode_narrow ? adc_n : adc_w;
    assign wide_alone = ~u_clock_mux.mux_select & ~test_mode;
    assign narrow_alone = u_clock_mux.mux_select & ~test_mode;

    initial begin
        if ($test$plusargs("naive")) begin
            force u_clock_mux.core = naive_core;
        end
        if ($test$plusargs("no_feedback")) begin
            force u_clock_mux.wide_request = wide_alone;
            force u_clock_mux.narrow_request = narrow_alone;
        end
    end

    // pulse measurement
    real wide_rise;
    real narrow_rise;
    real scan_rise;
    real rise_time;
    real fall_time;
    real previous_fall;
    real high_width;
    real low_width;
    real low_limit;
    real min_high;
    real min_low;
    real longest_gap;
    integer source;
    integer previous_source;
    integer pulses;
    integer errors;
    integer reset_edges;
    reg monitor;
    reg have_pulse;
    reg full_pulse;
    reg allow_scan;
    reg allow_functional;
    reg switching;

    initial begin
        wide_rise = -1.0e9;
        narrow_rise = -1.0e9;
        scan_rise = -1.0e9;
        rise_time = 0.0;
        min_high = 1.0e9;
        min_low = 1.0e9;
        longest_gap = 0.0;
        switching = 1'b0;
        pulses = 0;
        errors = 0;
        reset_edges = 0;
        monitor = 1'b0;
        have_pulse = 1'b0;
    end

    always @(posedge adc_w) wide_rise = $realtime;

    always @(posedge adc_n) narrow_rise = $realtime;

    always @(posedge scan_clk) scan_rise = $realtime;

    function real half_period(input integer which);
        begin
            case (which)
                SOURCE_WIDE: half_period = WIDE_HALF;
                SOURCE_NARROW: half_period = NARROW_HALF;
                SOURCE_SCAN: half_period = SCAN_HALF;
                default: half_period = 0.0;
            endcase
        end
    endfunction

    function same_time(input real a, input real b);
        begin
            same_time = (a - b < 0.01) && (b - a < 0.01);
        end
    endfunction

    // a pulse belongs to the clock that rose at the same instant, and to the one whose
    // half period fits best when two clocks rose together
    function integer pulse_source(input real rise, input real width);
        real best;
        real distance;
        begin
            pulse_source = SOURCE_NONE;
            best = 1.0e9;
            if (same_time(rise, wide_rise)) begin
                distance = width - WIDE_HALF;
                distance = distance < 0.0 ? -distance : distance;
                if (distance < best) begin
                    best = distance;
                    pulse_source = SOURCE_WIDE;
                end
            end
            if (same_time(rise, narrow_rise)) begin
                distance = width - NARROW_HALF;
                distance = distance < 0.0 ? -distance : distance;
                if (distance < best) begin
                    best = distance;
                    pulse_source = SOURCE_NARROW;
                end
            end
            if (same_time(rise, scan_rise)) begin
                distance = width - SCAN_HALF;
                distance = distance < 0.0 ? -distance : distance;
                if (distance < best) begin
                    best = distance;
                    pulse_source = SOURCE_SCAN;
                end
            end
        end
    endfunction

    task fail(input [8*48:1] what, input real value);
        begin
            errors = errors + 1;
            if (errors <= 12) begin
                $display("error at %0.3f ps: %0s (%0.3f)", $realtime, what, value);
            end
        end
    endtask

    always @(core) begin
        if (monitor && core !== 1'b0 && core !== 1'b1) begin
            fail("core is unknown", 0.0);
        end
    end

    always @(posedge core) begin
        rise_time = $realtime;
        if (core_reset === 1'b1 && rst_n === 1'b1) begin
            reset_edges = reset_edges + 1;
        end
    end

    always @(negedge core) begin
        fall_time = $realtime;
        high_width = fall_time - rise_time;
        source = pulse_source(rise_time, high_width);
        full_pulse = 1'b0;
        if (monitor && rise_time > 0.0) begin
            pulses = pulses + 1;
            if (high_width < min_high) begin
                min_high = high_width;
            end
            if (source == SOURCE_NONE) begin
                fail("pulse from no input clock", high_width);
            end else if ((source == SOURCE_SCAN && !allow_scan) || (source != SOURCE_SCAN && !allow_functional)) begin
                fail("pulse from a clock that must be off", high_width);
            end else if (high_width < half_period(source) - MARGIN) begin
                fail("high pulse clipped", high_width);
            end else if (high_width > half_period(source) + MARGIN) begin
                fail("high pulse merged", high_width);
            end else begin
                full_pulse = 1'b1;
            end
            if (have_pulse) begin
                low_width = rise_time - previous_fall;
                low_limit = half_period(source) < half_period(previous_source) ? half_period(source) : half_period(previous_source);
                low_limit = low_limit - MARGIN;
                if (low_width < min_low) begin
                    min_low = low_width;
                end
                if (switching && low_width > longest_gap) begin
                    longest_gap = low_width;
                end
                if (low_width < low_limit) begin
                    fail("low phase clipped", low_width);
                end
            end
            have_pulse = 1'b1;
            previous_fall = fall_time;
            previous_source = source;
            track_case;
        end
    end

    always @(bb_clk or scan_clk) begin
        #0.1;
        if (monitor && bb_root !== (test_mode ? scan_clk : bb_clk)) begin
            fail("bb_clk root does not follow its select", 0.0);
        end
    end

    // cases
    reg case_open;
    reg case_settled;
    integer case_target;
    integer case_flaps;
    real case_time;
    real case_settle;
    real cycles;
    real worst_completion;
    real worst_settle;
    real worst_startup;
    real reversal;
    integer switch_cases;
    integer reversal_cases;
    integer start_cases;
    integer toggles;
    integer toggle;
    integer i;

    initial begin
        case_open = 1'b0;
        worst_completion = 0.0;
        worst_settle = 0.0;
        worst_startup = 0.0;
        switch_cases = 0;
        reversal_cases = 0;
        start_cases = 0;
    end

    task track_case;
        begin
            if (case_open && rise_time > case_time) begin
                if (source == case_target && full_pulse) begin
                    if (!case_settled) begin
                        case_settled = 1'b1;
                        case_settle = rise_time - case_time;
                    end
                end else begin
                    if (case_settled) begin
                        case_flaps = case_flaps + 1;
                    end
                    case_settled = 1'b0;
                end
            end
        end
    endtask

    task open_case;
        begin
            case_open = 1'b1;
            case_settled = 1'b0;
            case_flaps = 0;
            case_time = $realtime;
            case_target = test_mode ? SOURCE_SCAN : (mode_narrow ? SOURCE_NARROW : SOURCE_WIDE);
        end
    endtask

    task close_case(input integer kind);
        begin
            case_open = 1'b0;
            cycles = case_settle / NARROW_PERIOD;
            if (!case_settled) begin
                fail("core did not settle on the selected clock", case_time);
            end else if (kind == KIND_SWITCH) begin
                switch_cases = switch_cases + 1;
                if (cycles > worst_completion) begin
                    worst_completion = cycles;
                end
                if (cycles > COMPLETION_LIMIT) begin
                    fail("switch too slow (adc_n cycles)", cycles);
                end
                if (case_flaps != 0) begin
                    fail("old clock returned after the switch", case_flaps);
                end
            end else if (kind == KIND_REVERSAL) begin
                reversal_cases = reversal_cases + 1;
                if (cycles > worst_settle) begin
                    worst_settle = cycles;
                end
                if (cycles > SETTLE_LIMIT) begin
                    fail("reversal settled too late (adc_n cycles)", cycles);
                end
            end else begin
                start_cases = start_cases + 1;
                cycles = case_settle / (2.0 * half_period(case_target));
                if (cycles > worst_startup) begin
                    worst_startup = cycles;
                end
                if (cycles > STARTUP_LIMIT) begin
                    fail("start too slow (own cycles)", cycles);
                end
                if (reset_edges != 16) begin
                    fail("core reset edges", reset_edges);
                end
            end
        end
    endtask

    // a random phase step on the idle clock before each case stands in for the drift between
    // two asynchronous clocks, which the jitter alone would take far too long to cover
    task shift_idle_phase;
        begin
            if (mode_narrow) begin
                wide_kick = uniform(2.0 * WIDE_HALF);
            end else begin
                narrow_kick = uniform(NARROW_PERIOD);
            end
            #(uniform(3000.0));
        end
    endtask

    task switch_once;
        begin
            shift_idle_phase;
            mode_narrow = ~mode_narrow;
            open_case;
            #30000.0;
            close_case(KIND_SWITCH);
        end
    endtask

    task reverse_after(input real delay);
        begin
            shift_idle_phase;
            mode_narrow = ~mode_narrow;
            #(delay);
            mode_narrow = ~mode_narrow;
            open_case;
            #40000.0;
            close_case(KIND_REVERSAL);
        end
    endtask

    task toggle_burst;
        begin
            shift_idle_phase;
            toggles = 2 + ($random(seed) & 3);
            for (toggle = 0; toggle < toggles; toggle = toggle + 1) begin
                mode_narrow = ~mode_narrow;
                #(uniform(6000.0));
            end
            open_case;
            #40000.0;
            close_case(KIND_REVERSAL);
        end
    endtask

    task restart_after_reset;
        begin
            switching = 1'b0;
            if (mode_narrow) begin
                run_wide = 1'b0;
            end else begin
                run_narrow = 1'b0;
            end
            #(5000.0 + uniform(2000.0));
            rst_n = 1'b0;
            reset_edges = 0;
            #(reset_length);
            rst_n = 1'b1;
            open_case;
            #40000.0;
            close_case(KIND_START);

            if (mode_narrow) begin
                wide_kick = uniform(2.0 * WIDE_HALF);
                run_wide = 1'b1;
            end else begin
                narrow_kick = uniform(NARROW_PERIOD);
                run_narrow = 1'b1;
            end
            #10000.0;
            switching = 1'b1;
        end
    endtask

    // run
    initial begin
        seed = 1;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        first_seed = seed;
        if (!$value$plusargs("start=%s", start_mode)) begin
            start_mode = "narrow";
        end
        reset_length = 4000.0;
        if ($value$plusargs("reset_ps=%d", i)) begin
            reset_length = i;
        end

        test_mode = start_mode == "scan";
        mode_narrow = start_mode == "narrow";
        allow_scan = test_mode;
        allow_functional = !test_mode;
        run_wide = start_mode != "narrow";
        run_narrow = start_mode != "wide";
        narrow_kick = uniform(NARROW_PERIOD);
        wide_kick = uniform(2.0 * WIDE_HALF);
        rst_n = 1'b0;

        // start with the other adc clock stopped
        #(5000.0 + uniform(3000.0));
        rst_n = 1'b1;
        monitor = 1'b1;
        open_case;
        #100000.0;
        close_case(KIND_START);

        if (test_mode) begin
            run_wide = 1'b1;
            run_narrow = 1'b1;
            for (i = 0; i < 200; i = i + 1) begin
                #(uniform(4000.0));
                mode_narrow = ~mode_narrow;
            end
            #20000.0;
            if (pulses < 40) begin
                fail("too few scan pulses", pulses);
            end
        end else begin
            if (mode_narrow) begin
                wide_kick = uniform(2.0 * WIDE_HALF);
                run_wide = 1'b1;
            end else begin
                narrow_kick = uniform(NARROW_PERIOD);
                run_narrow = 1'b1;
            end
            #(10000.0);
            switching = 1'b1;

            for (i = 0; i < 200; i = i + 1) begin
                switch_once;
            end

            for (reversal = 0.0; reversal <= SWEEP_END; reversal = reversal + SWEEP_STEP) begin
                reverse_after(reversal);
            end
            switch_once;
            for (reversal = 0.0; reversal <= SWEEP_END; reversal = reversal + SWEEP_STEP) begin
                reverse_after(reversal);
            end

            for (i = 0; i < 100; i = i + 1) begin
                toggle_burst;
            end

            restart_after_reset;
            switch_once;
            restart_after_reset;
        end

        $display("switch run: start %0s, seed %0d, %0d pulses", start_mode, first_seed, pulses);
        $display("min high %0.3f ps, min low %0.3f ps (limit %0.3f ps)", min_high, min_low,
                 (test_mode ? SCAN_HALF : WIDE_HALF) - MARGIN);
        $display("worst start %0.2f cycles of the started clock (limit %0.0f)", worst_startup, STARTUP_LIMIT);
        if (!test_mode) begin
            $display("cases: %0d starts, %0d switches, %0d reversals", start_cases, switch_cases, reversal_cases);
            $display("worst completion %0.2f adc_n cycles (limit %0.0f), longest gap at core %0.1f ps", worst_completion,
                     COMPLETION_LIMIT, longest_gap);
            $display("worst settle after a reversal %0.2f adc_n cycles (limit %0.0f)", worst_settle, SETTLE_LIMIT);
        end
        $display("errors %0d", errors);
        if (errors == 0 && start_cases > 0) begin
            $display("SWITCH PASS");
        end else begin
            $display("SWITCH FAIL");
        end
        $finish;
    end

endmodule
