`timescale 1ps/1fs

module tb_switch_sdf;

`include "leaves.vh"

    localparam real WIDE_HALF = 416.6665;
    localparam real WIDE_PERIOD = 833.333;
    localparam real NARROW_HALF = 833.3335;
    localparam real NARROW_PERIOD = 1666.667;
    localparam real JITTER = 2.0;

    localparam real COMPLETION_LIMIT = 8.0;
    localparam real REQUEST_DELAY = 200.0;

    // second requests are swept from the first request to 3 adc_n cycles past the first switch's
    // completion, in steps of a quarter of the wide period unless +sweep_steps says otherwise
    localparam real SWEEP_PAST = 3.0;
    localparam real SWEEP_END = 20.0;

    localparam WIDE = 1;
    localparam NARROW = 2;

    localparam KIND_SWITCH = 0;
    localparam KIND_REVERSAL = 1;

    integer seed, switches, phases, errors, i;
    integer first_seed, part, parts, sweep_index, direction, phase;
    integer steady, followed, leaf_captures;
    real tolerance, max_insertion, sweep_step;
    real min_steady_wide, max_steady_wide, min_steady_narrow, max_steady_narrow, min_steady_low;
    real min_high_wide, max_high_wide, min_high_narrow, max_high_narrow, min_high_leaf, min_low_leaf;
    real high_margin, low_margin;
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

    // clocks: both adc clocks run, with jitter on adc_n, and the idle one is delayed to set a phase
    // a delay is taken when the low phase starts, so one set during the wait applies to the next
    real wide_low, narrow_low;

    always begin
        wide_low = WIDE_HALF + wide_kick;
        wide_kick = 0.0;
        #(wide_low);
        adc_w = 1'b1;
        #(WIDE_HALF);
        adc_w = 1'b0;
    end

    always begin
        narrow_low = NARROW_HALF + narrow_kick + uniform(2.0 * JITTER) - JITTER;
        narrow_kick = 0.0;
        #(narrow_low);
        adc_n = 1'b1;
        #(NARROW_HALF + uniform(2.0 * JITTER) - JITTER);
        adc_n = 1'b0;
    end

    always #2500 scan_clk = ~scan_clk;

    real wide_rise, narrow_rise;

    initial begin
        wide_rise = -1.0e9;
        narrow_rise = -1.0e9;
    end

    always @(posedge adc_w) wide_rise = $realtime;

    always @(posedge adc_n) narrow_rise = $realtime;

    // traffic: the leaf registers take a new sample on every core cycle, changed once the latest
    // leaf has seen its edge, so each leaf edge must take a value its previous edge did not
    always @(posedge `ROOT_CLOCK)
        sample_data <= #(max_insertion + 150.0) rst_n ? ~sample_data : 1'b0;

    // figures from every monitor
    task automatic fail(input [8*40:1] what, input real value);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("error at %0.3f ps: %0s (%0.3f)", $realtime, what, value);
        end
    endtask

    // a steady pulse this far from its half period belongs to no adc clock
    task automatic steady_seen(input real wide_high, input real narrow_high, input real low);
        begin
            steady = steady + 1;
            if (wide_high > max_steady_wide) max_steady_wide = wide_high;
            if (narrow_high > max_steady_narrow) max_steady_narrow = narrow_high;
            if (wide_high < min_steady_wide) min_steady_wide = wide_high;
            if (narrow_high < min_steady_narrow) min_steady_narrow = narrow_high;
            if (low < min_steady_low) min_steady_low = low;
            if (wide_high < 0.75 * WIDE_HALF || wide_high > 1.25 * WIDE_HALF)
                fail("steady wide pulse off its half period", wide_high);
            if (narrow_high < 0.75 * NARROW_HALF || narrow_high > 1.25 * NARROW_HALF)
                fail("steady narrow pulse off its half period", narrow_high);
        end
    endtask

    task automatic leaf_done(input follow, input integer captures, input real wide_low, input real wide_high,
                             input real narrow_low, input real narrow_high, input real high, input real low,
                             input real pin_high_margin, input real pin_low_margin);
        begin
            if (pin_high_margin < high_margin) high_margin = pin_high_margin;
            if (pin_low_margin < low_margin) low_margin = pin_low_margin;
            if (wide_low < min_high_wide) min_high_wide = wide_low;
            if (wide_high > max_high_wide) max_high_wide = wide_high;
            if (narrow_low < min_high_narrow) min_high_narrow = narrow_low;
            if (narrow_high > max_high_narrow) max_high_narrow = narrow_high;
            if (high < min_high_leaf) min_high_leaf = high;
            if (low < min_low_leaf) min_low_leaf = low;
            if (follow) begin
                followed = followed + 1;
                leaf_captures = leaf_captures + captures;
            end
        end
    endtask

    // +naive puts a plain mux on the mux output, and +no_feedback gives each branch's first synchronizer
    // stage the mode pin alone, without the other branch's state, so either must end in a failure
    wire naive_core = mode_narrow ? adc_n : adc_w;
    wire wide_alone = ~mode_narrow;

    initial begin
        if ($test$plusargs("naive"))
            force `ROOT_CLOCK = naive_core;
        if ($test$plusargs("no_feedback")) begin
`ifdef WIDE_FIRST
`ifdef NARROW_FIRST
            #20000;
            force `WIDE_FIRST = wide_alone;
            force `NARROW_FIRST = mode_narrow;
`else
            fail("no first narrow synchronizer stage to force", 0.0);
`endif
`else
            fail("no first wide synchronizer stage to force", 0.0);
`endif
        end
    end

    // completion at the mux output: the first whole pulse of the selected clock, and none of any
    // other clock after it
    pulse_check #(0, 0, 1) u_root (.clock(`ROOT_CLOCK), .data(1'b0), .d(1'b0));

    // a mux output that stops for 100 ns ends the run
    integer watched;

    initial begin
        #20000;
        forever begin
            watched = u_root.edges;
            #100000;
            if (u_root.edges == watched) begin
                fail("no pulse at the mux output for 100 ns", 0.0);
                $display("SWITCH BENCH FAIL");
                $finish;
            end
        end
    end

    reg case_open, case_settled, case_new_seen;
    integer case_kind, case_number, case_first_target, case_target, case_flaps, case_errors;
    integer failed_cases, reversal_cases, reversal_switched, return_cases, after_switch_cases;
    integer switch_count [1:2];
    real worst_completion [1:2];
    real case_time, case_reversal, case_phase, case_settle_rise, case_new_rise, cycles, return_cycles;
    real return_start, request_offset;
    real worst_reversal_first, worst_return, worst_after_switch;

    always @(negedge `ROOT_CLOCK) begin
        #0.001;
        if (case_open && u_root.rise_time > case_time) begin
            if (!case_new_seen && u_root.kind == case_first_target) begin
                case_new_seen = 1'b1;
                case_new_rise = u_root.rise_time;
            end
            if (u_root.kind == case_target) begin
                if (!case_settled) begin
                    case_settled = 1'b1;
                    case_settle_rise = u_root.rise_time;
                end
            end else begin
                if (case_settled)
                    case_flaps = case_flaps + 1;
                case_settled = 1'b0;
            end
        end
    end

    function integer mode_source(input narrow);
        begin
            mode_source = narrow ? NARROW : WIDE;
        end
    endfunction

    function [8*16:1] direction_name(input integer target);
        begin
            direction_name = target == NARROW ? "wide to narrow" : "narrow to wide";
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
                switch_count[case_target] = switch_count[case_target] + 1;
                if (cycles > worst_completion[case_target]) worst_completion[case_target] = cycles;
                if (cycles > COMPLETION_LIMIT) fail("switch too slow (adc_n cycles)", cycles);
                if (case_flaps != 0) fail("old clock returned after the switch", case_flaps);
            end else begin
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
                    if (cycles > worst_reversal_first) worst_reversal_first = cycles;
                    if (cycles > COMPLETION_LIMIT) fail("first switch too slow (adc_n cycles)", cycles);
                    if (case_reversal < case_new_rise) begin
                        return_cases = return_cases + 1;
                        if (return_cycles > worst_return) worst_return = return_cycles;
                        if (return_cycles > COMPLETION_LIMIT) fail("return too slow (adc_n cycles)", return_cycles);
                    end else begin
                        after_switch_cases = after_switch_cases + 1;
                        if (return_cycles > worst_after_switch) worst_after_switch = return_cycles;
                        if (return_cycles > COMPLETION_LIMIT) fail("switch after a switch too slow (cycles)", return_cycles);
                    end
                end
                if (case_flaps > (case_new_seen ? 1 : 0)) fail("clock changed again after the return", case_flaps);
            end
            verdict = errors == case_errors ? "PASS" : "FAIL";
            if (errors != case_errors)
                failed_cases = failed_cases + 1;
            if (case_kind == KIND_SWITCH)
                $display("case %0d switch %0s, phase %0.1f ps: %0s, completion %0.2f adc_n cycles", case_number,
                         direction_name(case_target), case_phase, verdict, cycles);
            else begin
                $display("case %0d reversal %0s, phase %0.1f ps, second request %0.1f ps after the first: %0s, %0s", case_number,
                         direction_name(case_first_target), case_phase, case_reversal - case_time,
                         verdict, case_new_seen ? "switched and returned" : "no switch");
                if (case_new_seen)
                    $display("    completion %0.2f adc_n cycles, second request %0.2f cycles %0s it, return %0.2f cycles after the later of the two",
                             cycles, request_offset < 0.0 ? -request_offset : request_offset,
                             request_offset < 0.0 ? "before" : "after", return_cycles);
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
            if (mode_narrow)
                shift = -shift;
            while (shift < 0.0) shift = shift + WIDE_PERIOD;
            while (shift >= WIDE_PERIOD) shift = shift - WIDE_PERIOD;
            if (mode_narrow)
                wide_kick = shift;
            else
                narrow_kick = shift;
            repeat (3) @(posedge adc_n);
            #1.0;
            case_phase = phase_now(0);
        end
    endtask

    task switch_once;
        begin
            if (mode_narrow)
                wide_kick = uniform(WIDE_PERIOD);
            else
                narrow_kick = uniform(NARROW_PERIOD);
            #(uniform(3000.0) + 2000.0);
            case_phase = phase_now(0);
            mode_narrow = ~mode_narrow;
            open_case(KIND_SWITCH);
            #30000;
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
            #45000;
            close_case;
        end
    endtask

    task sweep(input narrow_first, input real target);
        real offset;
        reg done;
        begin
            if (mode_narrow != narrow_first) begin
                mode_narrow = narrow_first;
                #30000;
            end
            offset = uniform(sweep_step);
            done = 1'b0;
            while (!done) begin
                reversal_at(target, offset);
                done = case_new_seen && case_reversal - case_new_rise >= SWEEP_PAST * NARROW_PERIOD;
                offset = offset + sweep_step;
                if (!done && offset > SWEEP_END * NARROW_PERIOD) begin
                    fail("sweep never passed the first switch", offset);
                    done = 1'b1;
                end
            end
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
        tolerance = 0.03 * WIDE_PERIOD;
        if ($value$plusargs("tolerance=%d", i)) tolerance = i;
        switches = 40;
        if ($value$plusargs("switches=%d", i)) switches = i;
        phases = 4;
        if ($value$plusargs("phases=%d", i)) phases = i;

        errors = 0;
        sweep_step = WIDE_PERIOD / 4.0;
        if ($value$plusargs("sweep_steps=%d", i))
            if (i > 0)
                sweep_step = WIDE_PERIOD / i;
            else
                fail("sweep_steps below 1", i);

        case_number = 0;
        failed_cases = 0;
        reversal_cases = 0;
        reversal_switched = 0;
        return_cases = 0;
        after_switch_cases = 0;
        switch_count[WIDE] = 0;
        switch_count[NARROW] = 0;
        worst_completion[WIDE] = 0.0;
        worst_completion[NARROW] = 0.0;
        worst_reversal_first = 0.0;
        worst_return = 0.0;
        worst_after_switch = 0.0;
        min_high_wide = 1.0e9;
        max_high_wide = 0.0;
        min_high_narrow = 1.0e9;
        max_high_narrow = 0.0;
        min_high_leaf = 1.0e9;
        min_low_leaf = 1.0e9;
        high_margin = 1.0e9;
        low_margin = 1.0e9;
        case_open = 1'b0;
        case_phase = 0.0;
        monitor = 1'b0;
        closing = 1'b0;
        learned = 1'b0;
        learning = 2'd0;
        steady = 0;
        min_steady_wide = 1.0e9;
        max_steady_wide = 0.0;
        min_steady_narrow = 1.0e9;
        max_steady_narrow = 0.0;
        min_steady_low = 1.0e9;
        max_insertion = 0.0;
        followed = 0;
        leaf_captures = 0;
        {adc_w, adc_n, scan_clk} = 3'b0;
        wide_kick = uniform(WIDE_PERIOD);
        narrow_kick = uniform(NARROW_PERIOD);
        {test_mode, scan_en} = 2'b0;
        gate_enable = 1'b1;
        sample_data = 1'b0;
        mode_narrow = $test$plusargs("narrow");

        // reset, then steady widths and insertion in both modes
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

        // the tolerance is 3% of the wide period, the setup uncertainty of core in wide, so a phase
        // may fall short of the pin's steady wide phase by at most that much
        // every pin counts its pulses from the same root edge
        @(posedge `ROOT_CLOCK);
        #1;
        monitor = 1'b1;

        // switches both ways at random phases, every parts-th in this part
        for (i = 0; i < switches; i = i + 1)
            if (i % parts == part)
                switch_once;

        // second requests in each direction, through the first switch and past it, at each phase
        sweep_index = 0;
        for (phase = 0; phase < phases; phase = phase + 1)
            for (direction = 0; direction < 2; direction = direction + 1) begin
                if (sweep_index % parts == part)
                    sweep(direction, (phase + 0.5) * WIDE_PERIOD / phases + uniform(2.0 * JITTER) - JITTER);
                sweep_index = sweep_index + 1;
            end

        #30000;
        @(posedge `ROOT_CLOCK);
        #1;
        closing = 1'b1;
        #1;

        $display("switch run: part %0d of %0d, seed %0d, %0d pulses at the mux output, %0d leaves, %0d leaf registers with %0d captures, tolerance %0.1f ps, latest leaf %0.1f ps after the mux output",
                 part, parts, first_seed, u_root.pulses, LEAVES, followed, leaf_captures, tolerance, max_insertion);
        $display("steady high wide %0.1f to %0.1f ps, narrow %0.1f to %0.1f ps (half periods %0.1f and %0.1f), shortest steady low %0.1f ps",
                 min_steady_wide, max_steady_wide, min_steady_narrow, max_steady_narrow, WIDE_HALF, NARROW_HALF, min_steady_low);
        $display("high wide %0.1f to %0.1f ps, high narrow %0.1f to %0.1f ps; shortest phase at the mux output high %0.1f low %0.1f ps, at the leaves high %0.1f low %0.1f ps; smallest margin to a pin's minimum high %0.1f low %0.1f ps",
                 min_high_wide, max_high_wide, min_high_narrow, max_high_narrow, u_root.min_high, u_root.min_low,
                 min_high_leaf, min_low_leaf, high_margin, low_margin);
        $display("cases: %0d switches wide to narrow, %0d narrow to wide, %0d reversals (%0d switched: second request before completion %0d, after %0d)",
                 switch_count[NARROW], switch_count[WIDE], reversal_cases, reversal_switched, return_cases, after_switch_cases);
        $display("worst completion %0.2f adc_n cycles wide to narrow, %0.2f narrow to wide; reversals: first switch %0.2f, return %0.2f, switch after a switch %0.2f (limit %0.0f)",
                 worst_completion[NARROW], worst_completion[WIDE], worst_reversal_first, worst_return, worst_after_switch,
                 COMPLETION_LIMIT);
        $display("figures %0d %0d %0d %0d %0d %0d %0d %0.2f %0.2f %0.2f %0.2f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0d %0d %0d %0d %0.1f %0.1f %0.2f %0d %0d",
                 switch_count[NARROW], switch_count[WIDE], reversal_cases, reversal_switched, failed_cases, case_number, errors,
                 worst_completion[NARROW], worst_completion[WIDE], worst_reversal_first, worst_return,
                 u_root.min_high, u_root.min_low, min_high_leaf, min_low_leaf,
                 min_steady_wide, max_steady_wide, min_steady_narrow, max_steady_narrow,
                 min_high_wide, max_high_wide, min_high_narrow, max_high_narrow,
                 u_root.pulses, LEAVES, followed, leaf_captures, high_margin, low_margin,
                 worst_after_switch, return_cases, after_switch_cases);
        $display("cases failed %0d of %0d, errors %0d", failed_cases, case_number, errors);
        if (errors == 0 && failed_cases == 0 && case_number > 0 && followed > 0)
            $display("SWITCH BENCH PASS");
        else
            $display("SWITCH BENCH FAIL");
        $finish;
    end

endmodule
