`timescale 1ps/1fs

module tb_switch;

    localparam real WIDE_HALF = 416.6665;
    localparam real WIDE_PERIOD = 833.333;
    localparam real NARROW_HALF = 833.3335;
    localparam real NARROW_PERIOD = 1666.667;
    localparam real SCAN_HALF = 2500.0;
    localparam real BB_HALF = 625.0;
    localparam real JITTER = 2.0;
    localparam real MARGIN = 5.0;

    // the shortest phase that timing allows at core: half the wide period less the wide setup
    // uncertainty (3% of the period)
    localparam real MIN_PHASE = WIDE_HALF - 0.03 * WIDE_PERIOD;

    localparam real COMPLETION_LIMIT = 8.0;
    localparam real STARTUP_LIMIT = 4.0;
    localparam real REQUEST_DELAY = 200.0;
    localparam real WIDE_OUTPUT_DELAY = 100.0;
    localparam real NARROW_OUTPUT_DELAY = 300.0;
    localparam PHASES = 16;

    // second requests are swept in steps of an eighth of the wide period, from the first request to
    // 3 adc_n cycles past the first switch's completion
    localparam real SWEEP_STEP = WIDE_PERIOD / 8.0;
    localparam real SWEEP_PAST = 3.0;
    localparam real SWEEP_END = 20.0;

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

    reg [11:0] adc_i;
    reg [11:0] adc_q;
    reg adc_valid;
    wire [11:0] raw_i;
    wire [11:0] raw_q;
    wire raw_valid;
    wire [11:0] sample_i;
    wire [11:0] sample_q;
    wire stream_valid;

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

    // a delay is taken when the low phase starts, so one set during the wait applies to the next
    real wide_low;
    real narrow_low;

    always begin
        wait (run_wide);
        wide_low = WIDE_HALF + wide_kick;
        wide_kick = 0.0;
        #(wide_low);
        adc_w = 1'b1;
        #(WIDE_HALF);
        adc_w = 1'b0;
    end

    always begin
        wait (run_narrow);
        narrow_low = NARROW_HALF + narrow_kick + uniform(2.0 * JITTER) - JITTER;
        narrow_kick = 0.0;
        #(narrow_low);
        adc_n = 1'b1;
        #(NARROW_HALF + uniform(2.0 * JITTER) - JITTER);
        adc_n = 1'b0;
    end

    always #(SCAN_HALF) scan_clk = ~scan_clk;

    always #(BB_HALF) bb_clk = ~bb_clk;

    // samples: the i lane counts adc_w edges and the q lane adc_n edges, so that every capture at
    // the port register names the clock edge that took it
    integer wide_count;
    integer narrow_count;

    initial begin
        wide_count = 0;
        narrow_count = 0;
        adc_i = 12'd0;
        adc_q = 12'd0;
        adc_valid = 1'b0;
    end

    always @(posedge adc_w) begin
        wide_count = wide_count + 1;
        adc_i <= #(WIDE_OUTPUT_DELAY) wide_count;
    end

    always @(posedge adc_n) begin
        narrow_count = narrow_count + 1;
        adc_q <= #(NARROW_OUTPUT_DELAY) narrow_count;
    end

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

    adc_input u_adc_input (
        .clk(core),
        .reset(core_reset),
        .adc_i(adc_i),
        .adc_q(adc_q),
        .adc_valid(adc_valid),
        .raw_i(raw_i),
        .raw_q(raw_q),
        .raw_valid(raw_valid),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .stream_valid(stream_valid)
    );

    // +naive drives core from a plain combinational mux and +no_feedback removes the cross feedback
    // between the branch synchronizers, so either must end the run in SWITCH FAIL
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

    // pulse sources
    real wide_rise;
    real narrow_rise;
    real scan_rise;

    initial begin
        wide_rise = -1.0e9;
        narrow_rise = -1.0e9;
        scan_rise = -1.0e9;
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

    function real distance(input real a, input real b);
        begin
            distance = a > b ? a - b : b - a;
        end
    endfunction

    // a pulse belongs to the clock that rose at the same instant, and to the one whose half
    // period fits best when two clocks rose together
    function integer pulse_source(input real rise, input real width);
        real best;
        begin
            pulse_source = SOURCE_NONE;
            best = 1.0e9;
            if (same_time(rise, wide_rise) && distance(width, WIDE_HALF) < best) begin
                best = distance(width, WIDE_HALF);
                pulse_source = SOURCE_WIDE;
            end
            if (same_time(rise, narrow_rise) && distance(width, NARROW_HALF) < best) begin
                best = distance(width, NARROW_HALF);
                pulse_source = SOURCE_NARROW;
            end
            if (same_time(rise, scan_rise) && distance(width, SCAN_HALF) < best) begin
                best = distance(width, SCAN_HALF);
                pulse_source = SOURCE_SCAN;
            end
        end
    endfunction

    // errors
    integer errors;
    reg monitor;
    reg allow_scan;
    reg allow_functional;
    reg switching;

    initial begin
        errors = 0;
        monitor = 1'b0;
        switching = 1'b0;
    end

    task fail(input [8*48:1] what, input real value);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("error at %0.3f ps: %0s (%0.3f)", $realtime, what, value);
            end
        end
    endtask

    // a figure against its limit, kept if it is the worst so far
    task judge(input [8*48:1] what, input real value, input real limit, inout real worst);
        begin
            if (value > worst) begin
                worst = value;
            end
            if (value > limit) begin
                fail(what, value);
            end
        end
    endtask

    // every pulse at the mux output and at the port register's clock pin
    switch_pulses u_core_pulses (.clock(core));
    switch_pulses u_leaf_pulses (.clock(u_adc_input.clk));

    always @(bb_clk or scan_clk) begin
        #0.1;
        if (monitor && bb_root !== (test_mode ? scan_clk : bb_clk)) begin
            fail("bb_clk root does not follow its select", 0.0);
        end
    end

    integer reset_edges;

    initial reset_edges = 0;

    always @(posedge core) begin
        if (core_reset === 1'b1 && rst_n === 1'b1) begin
            reset_edges = reset_edges + 1;
        end
    end

    // traffic at the port register: each capture must be the sample at the pin when its adc edge
    // rose, and the next one after the previous capture when the same clock ran on without a gap
    integer leaf_source;
    integer previous_leaf_source;
    integer captures;
    integer expected;
    integer last_wide_sample;
    integer last_narrow_sample;
    reg leaf_continues;
    real leaf_rise;
    real leaf_previous_rise;

    initial begin
        previous_leaf_source = SOURCE_NONE;
        captures = 0;
        last_wide_sample = -1;
        last_narrow_sample = -1;
        leaf_previous_rise = -1.0e9;
    end

    always @(posedge u_adc_input.clk) begin
        leaf_rise = $realtime;
        leaf_source = SOURCE_NONE;
        if (same_time(leaf_rise, wide_rise)) begin
            leaf_source = SOURCE_WIDE;
        end else if (same_time(leaf_rise, narrow_rise)) begin
            leaf_source = SOURCE_NARROW;
        end else if (same_time(leaf_rise, scan_rise)) begin
            leaf_source = SOURCE_SCAN;
        end
        #1.0;
        if (monitor && !test_mode) begin
            captures = captures + 1;
            leaf_continues = leaf_source == previous_leaf_source
                && leaf_rise - leaf_previous_rise < 2.0 * half_period(leaf_source) + MARGIN;
            if (^{raw_i, raw_q, raw_valid} === 1'bx) begin
                fail("port register unknown", 0.0);
            end else if (leaf_source == SOURCE_WIDE) begin
                expected = wide_count - 1;
                if (raw_i !== expected[11:0]) begin
                    fail("wide sample not the one at the pin", raw_i);
                end else if (expected == last_wide_sample) begin
                    fail("wide sample taken twice", expected);
                end else if (leaf_continues && expected != last_wide_sample + 1) begin
                    fail("wide sample skipped", expected);
                end
                last_wide_sample = expected;
            end else if (leaf_source == SOURCE_NARROW) begin
                expected = narrow_count - 1;
                if (raw_q !== expected[11:0]) begin
                    fail("narrow sample not the one at the pin", raw_q);
                end else if (expected == last_narrow_sample) begin
                    fail("narrow sample taken twice", expected);
                end else if (leaf_continues && expected != last_narrow_sample + 1) begin
                    fail("narrow sample skipped", expected);
                end
                last_narrow_sample = expected;
            end else begin
                fail("port register clocked by no adc edge", 0.0);
            end
        end
        previous_leaf_source = leaf_source;
        leaf_previous_rise = leaf_rise;
    end

    // cases
    reg case_open;
    reg case_settled;
    reg case_new_seen;
    integer case_kind;
    integer case_number;
    integer case_first_target;
    integer case_target;
    integer case_flaps;
    integer case_errors;
    real case_time;
    real case_reversal;
    real case_phase;
    real case_settle_rise;
    real case_new_rise;
    real cycles;
    real return_cycles;
    real return_start;
    real request_offset;
    real longest_gap;

    real worst_completion [1:2];
    integer switches [1:2];
    real worst_reversal_first;
    real worst_return;
    real worst_after_switch;
    real worst_startup;
    integer reversal_cases;
    integer reversal_switched;
    integer return_cases;
    integer after_switch_cases;
    integer start_cases;
    integer failed_cases;
    integer i;
    integer direction;
    integer phase;

    initial begin
        case_open = 1'b0;
        case_number = 0;
        worst_completion[SOURCE_WIDE] = 0.0;
        worst_completion[SOURCE_NARROW] = 0.0;
        switches[SOURCE_WIDE] = 0;
        switches[SOURCE_NARROW] = 0;
        worst_reversal_first = 0.0;
        worst_return = 0.0;
        worst_after_switch = 0.0;
        worst_startup = 0.0;
        reversal_cases = 0;
        reversal_switched = 0;
        return_cases = 0;
        after_switch_cases = 0;
        start_cases = 0;
        failed_cases = 0;
        longest_gap = 0.0;
    end

    // completion at the mux output: the first whole pulse of the selected clock, and none of any
    // other clock after it
    always @(negedge core) begin
        #0.001;
        if (monitor && switching && u_core_pulses.low_width > longest_gap) begin
            longest_gap = u_core_pulses.low_width;
        end
        if (case_open && u_core_pulses.rise_time > case_time) begin
            if (!case_new_seen && u_core_pulses.whole && u_core_pulses.source == case_first_target) begin
                case_new_seen = 1'b1;
                case_new_rise = u_core_pulses.rise_time;
            end
            if (u_core_pulses.whole && u_core_pulses.source == case_target) begin
                if (!case_settled) begin
                    case_settled = 1'b1;
                    case_settle_rise = u_core_pulses.rise_time;
                end
            end else begin
                if (case_settled) begin
                    case_flaps = case_flaps + 1;
                end
                case_settled = 1'b0;
            end
        end
    end

    function integer mode_source(input narrow);
        begin
            mode_source = test_mode ? SOURCE_SCAN : (narrow ? SOURCE_NARROW : SOURCE_WIDE);
        end
    endfunction

    function [8*16:1] direction_name(input integer target);
        begin
            direction_name = target == SOURCE_NARROW ? "wide to narrow" : "narrow to wide";
        end
    endfunction

    task open_case(input integer kind);
        begin
            case_open = 1'b1;
            case_kind = kind;
            case_number = case_number + 1;
            case_settled = 1'b0;
            case_new_seen = 1'b0;
            case_flaps = 0;
            case_errors = errors;
            case_time = $realtime;
            case_reversal = $realtime;
            case_target = mode_source(mode_narrow);
            case_first_target = case_target;
        end
    endtask

    task close_case;
        reg [8*48:1] verdict;
        begin
            case_open = 1'b0;
            cycles = (case_settle_rise - case_time) / NARROW_PERIOD;
            if (!case_settled) begin
                fail("core did not settle on the selected clock", case_time);
            end else if (case_kind == KIND_SWITCH) begin
                switches[case_target] = switches[case_target] + 1;
                judge("switch too slow (adc_n cycles)", cycles, COMPLETION_LIMIT, worst_completion[case_target]);
                if (case_flaps != 0) begin
                    fail("old clock returned after the switch", case_flaps);
                end
            end else if (case_kind == KIND_REVERSAL) begin
                reversal_cases = reversal_cases + 1;
                return_cycles = 0.0;
                cycles = 0.0;
                request_offset = 0.0;
                if (case_new_seen) begin
                    reversal_switched = reversal_switched + 1;
                    cycles = (case_new_rise - case_time) / NARROW_PERIOD;
                    return_start = case_new_rise > case_reversal ? case_new_rise : case_reversal;
                    return_cycles = (case_settle_rise - return_start) / NARROW_PERIOD;
                    request_offset = (case_reversal - case_new_rise) / NARROW_PERIOD;
                    judge("first switch too slow (adc_n cycles)", cycles, COMPLETION_LIMIT, worst_reversal_first);
                    if (case_reversal < case_new_rise) begin
                        return_cases = return_cases + 1;
                        judge("return too slow (adc_n cycles)", return_cycles, COMPLETION_LIMIT, worst_return);
                    end else begin
                        after_switch_cases = after_switch_cases + 1;
                        judge("switch after a switch too slow (adc_n cycles)", return_cycles, COMPLETION_LIMIT, worst_after_switch);
                    end
                end
                if (case_flaps > (case_new_seen ? 1 : 0)) begin
                    fail("clock changed again after the return", case_flaps);
                end
            end else begin
                start_cases = start_cases + 1;
                cycles = (case_settle_rise - case_time) / (2.0 * half_period(case_target));
                judge("start too slow (own cycles)", cycles, STARTUP_LIMIT, worst_startup);
                if (reset_edges != 16) begin
                    fail("core reset edges", reset_edges);
                end
            end
            verdict = errors == case_errors ? "PASS" : "FAIL";
            if (errors != case_errors) begin
                failed_cases = failed_cases + 1;
            end
            if (case_kind == KIND_SWITCH) begin
                $display("case %0d switch %0s, phase %0.1f ps: %0s, completion %0.2f adc_n cycles", case_number,
                         direction_name(case_target), case_phase, verdict, cycles);
            end else if (case_kind == KIND_REVERSAL) begin
                $display("case %0d reversal %0s, phase %0.1f ps, second request %0.1f ps after the first: %0s, %0s", case_number,
                         direction_name(case_first_target), case_phase, case_reversal - case_time,
                         verdict, case_new_seen ? "switched and returned" : "no switch");
                if (case_new_seen) begin
                    $display("    completion %0.2f adc_n cycles, second request %0.2f cycles %0s it, return %0.2f cycles after the later of the two",
                             cycles, request_offset < 0.0 ? -request_offset : request_offset,
                             request_offset < 0.0 ? "before" : "after", return_cycles);
                end
            end else begin
                $display("case %0d start in %0s: %0s, %0.2f cycles of the started clock", case_number,
                         case_target == SOURCE_SCAN ? "shift" : (case_target == SOURCE_NARROW ? "narrow" : "wide"),
                         verdict, cycles);
            end
        end
    endtask

    // the offset from an adc_w rise to the next adc_n rise, set by delaying the idle clock
    function real phase_now(input integer dummy);
        real offset;
        begin
            offset = narrow_rise - wide_rise;
            while (offset < 0.0) offset = offset + WIDE_PERIOD;
            while (offset >= WIDE_PERIOD) offset = offset - WIDE_PERIOD;
            phase_now = offset;
        end
    endfunction

    task set_phase(input real target);
        real shift;
        begin
            @(posedge adc_n);
            #1.0;
            shift = target - phase_now(0);
            if (mode_narrow) begin
                shift = -shift;
            end
            while (shift < 0.0) shift = shift + WIDE_PERIOD;
            while (shift >= WIDE_PERIOD) shift = shift - WIDE_PERIOD;
            if (mode_narrow) begin
                wide_kick = shift;
            end else begin
                narrow_kick = shift;
            end
            repeat (3) @(posedge adc_n);
            #1.0;
            case_phase = phase_now(0);
        end
    endtask

    task random_phase;
        begin
            if (mode_narrow) begin
                wide_kick = uniform(WIDE_PERIOD);
            end else begin
                narrow_kick = uniform(NARROW_PERIOD);
            end
            #(uniform(3000.0) + 2000.0);
            case_phase = phase_now(0);
        end
    endtask

    task switch_once;
        begin
            random_phase;
            mode_narrow = ~mode_narrow;
            open_case(KIND_SWITCH);
            #30000.0;
            close_case;
        end
    endtask

    // a second request the given time after the first, which returns to the first mode
    task reversal_at(input real target, input real offset);
        begin
            set_phase(target);
            @(posedge adc_n);
            #(REQUEST_DELAY);
            mode_narrow = ~mode_narrow;
            open_case(KIND_REVERSAL);
            case_first_target = mode_source(mode_narrow);
            case_target = mode_source(~mode_narrow);
            #(offset);
            mode_narrow = ~mode_narrow;
            case_reversal = $realtime;
            #45000.0;
            close_case;
        end
    endtask

    task sweep(input narrow_first, input real target);
        real offset;
        reg done;
        begin
            if (mode_narrow != narrow_first) begin
                mode_narrow = narrow_first;
                #30000.0;
            end
            offset = uniform(SWEEP_STEP);
            done = 1'b0;
            while (!done) begin
                reversal_at(target, offset);
                done = case_new_seen && case_reversal - case_new_rise >= SWEEP_PAST * NARROW_PERIOD;
                offset = offset + SWEEP_STEP;
                if (!done && offset > SWEEP_END * NARROW_PERIOD) begin
                    fail("sweep never passed the first switch", offset);
                    done = 1'b1;
                end
            end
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
            open_case(KIND_START);
            #40000.0;
            close_case;

            if (mode_narrow) begin
                wide_kick = uniform(WIDE_PERIOD);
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
        wide_kick = uniform(WIDE_PERIOD);
        rst_n = 1'b0;
        case_phase = 0.0;

        // start with the other adc clock stopped, samples flowing
        #(5000.0 + uniform(3000.0));
        adc_valid = 1'b1;
        rst_n = 1'b1;
        monitor = 1'b1;
        open_case(KIND_START);
        #100000.0;
        close_case;

        if (test_mode) begin
            run_wide = 1'b1;
            run_narrow = 1'b1;
            for (i = 0; i < 200; i = i + 1) begin
                #(uniform(4000.0));
                mode_narrow = ~mode_narrow;
            end
            #20000.0;
            if (u_core_pulses.pulses < 40) begin
                fail("too few scan pulses", u_core_pulses.pulses);
            end
        end else begin
            if (mode_narrow) begin
                wide_kick = uniform(WIDE_PERIOD);
                run_wide = 1'b1;
            end else begin
                narrow_kick = uniform(NARROW_PERIOD);
                run_narrow = 1'b1;
            end
            #(10000.0);
            switching = 1'b1;

            for (i = 0; i < 100; i = i + 1) begin
                switch_once;
            end

            // second requests in each direction, through the first switch and past it, at PHASES phases
            for (phase = 0; phase < PHASES; phase = phase + 1) begin
                for (direction = 0; direction < 2; direction = direction + 1) begin
                    sweep(direction, (phase + 0.5) * WIDE_PERIOD / PHASES + uniform(2.0 * JITTER) - JITTER);
                end
            end

            restart_after_reset;
            switch_once;
            restart_after_reset;
        end

        $display("switch run: start %0s, seed %0d, %0d pulses at core, %0d at the port register", start_mode, first_seed,
                 u_core_pulses.pulses, u_leaf_pulses.pulses);
        $display("shortest phase at core: high %0.3f ps, low %0.3f ps; at the port register: high %0.3f ps, low %0.3f ps (limit %0.3f ps)",
                 u_core_pulses.min_high, u_core_pulses.min_low, u_leaf_pulses.min_high, u_leaf_pulses.min_low, MIN_PHASE);
        $display("worst start %0.2f cycles of the started clock (limit %0.0f)", worst_startup, STARTUP_LIMIT);
        if (!test_mode) begin
            $display("cases: %0d starts, %0d switches wide to narrow, %0d narrow to wide, %0d reversals (%0d switched: second request before completion %0d, after %0d)",
                     start_cases, switches[SOURCE_NARROW], switches[SOURCE_WIDE], reversal_cases, reversal_switched,
                     return_cases, after_switch_cases);
            $display("worst completion %0.2f adc_n cycles wide to narrow, %0.2f narrow to wide (limit %0.0f), longest gap at core %0.1f ps",
                     worst_completion[SOURCE_NARROW], worst_completion[SOURCE_WIDE], COMPLETION_LIMIT, longest_gap);
            $display("reversals: worst first switch %0.2f adc_n cycles, worst return %0.2f, worst switch after a switch %0.2f (limit %0.0f)",
                     worst_reversal_first, worst_return, worst_after_switch, COMPLETION_LIMIT);
            $display("traffic: %0d captures at the port register", captures);
        end
        $display("cases failed %0d of %0d, errors %0d", failed_cases, case_number, errors);
        if (errors == 0 && failed_cases == 0 && start_cases > 0) begin
            $display("SWITCH PASS");
        end else begin
            $display("SWITCH FAIL");
        end
        $finish;
    end

endmodule

// every high and low phase of one clock pin: each high phase is a whole phase of one input clock,
// each low phase at least the shorter half period of its neighbours, and none below MIN_PHASE
module switch_pulses (input clock);

    real rise_time;
    real fall_time;
    real previous_fall;
    real high_width;
    real low_width;
    real low_limit;
    real min_high;
    real min_low;
    integer source;
    integer previous_source;
    integer pulses;
    reg have_pulse;
    reg whole;

    initial begin
        rise_time = 0.0;
        min_high = 1.0e9;
        min_low = 1.0e9;
        low_width = 0.0;
        pulses = 0;
        have_pulse = 1'b0;
        whole = 1'b0;
        source = tb_switch.SOURCE_NONE;
    end

    always @(clock) begin
        if (tb_switch.monitor && clock !== 1'b0 && clock !== 1'b1) begin
            tb_switch.fail("clock unknown", 0.0);
        end
    end

    always @(posedge clock) begin
        rise_time = $realtime;
    end

    always @(negedge clock) begin
        fall_time = $realtime;
        high_width = fall_time - rise_time;
        source = tb_switch.pulse_source(rise_time, high_width);
        whole = 1'b0;
        if (tb_switch.monitor && rise_time > 0.0) begin
            pulses = pulses + 1;
            if (high_width < min_high) begin
                min_high = high_width;
            end
            if (high_width < tb_switch.MIN_PHASE) begin
                tb_switch.fail("high phase below the minimum", high_width);
            end else if (source == tb_switch.SOURCE_NONE) begin
                tb_switch.fail("pulse from no input clock", high_width);
            end else if ((source == tb_switch.SOURCE_SCAN && !tb_switch.allow_scan)
                    || (source != tb_switch.SOURCE_SCAN && !tb_switch.allow_functional)) begin
                tb_switch.fail("pulse from a clock that must be off", high_width);
            end else if (high_width < tb_switch.half_period(source) - tb_switch.MARGIN) begin
                tb_switch.fail("high pulse clipped", high_width);
            end else if (high_width > tb_switch.half_period(source) + tb_switch.MARGIN) begin
                tb_switch.fail("high pulse merged", high_width);
            end else begin
                whole = 1'b1;
            end
            if (have_pulse) begin
                low_width = rise_time - previous_fall;
                low_limit = tb_switch.half_period(source) < tb_switch.half_period(previous_source)
                    ? tb_switch.half_period(source) : tb_switch.half_period(previous_source);
                if (low_width < min_low) begin
                    min_low = low_width;
                end
                if (low_width < tb_switch.MIN_PHASE) begin
                    tb_switch.fail("low phase below the minimum", low_width);
                end else if (low_width < low_limit - tb_switch.MARGIN) begin
                    tb_switch.fail("low phase clipped", low_width);
                end
            end
            have_pulse = 1'b1;
            previous_fall = fall_time;
            previous_source = source;
        end
    end

endmodule
