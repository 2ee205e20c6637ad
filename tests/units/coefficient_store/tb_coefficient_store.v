`timescale 1ps/1fs

module tb_coefficient_store;

    integer failures;
    integer cycle;

    reg          clk;
    reg          reset;
    reg  [3:0]   plan;
    reg  [2:0]   gain;
    reg          load_command;
    reg          set_write_valid;
    wire         set_write_ready;
    reg  [6:0]   set_write_index;
    reg  [511:0] set_write_data;
    reg          writeback_request;
    wire         writeback_accept;
    reg          writeback_reference;
    reg  [6:0]   writeback_set;
    wire [255:0] writeback_taps;
    reg          reload_request;
    wire [6:0]   current_set;
    wire         load_request;
    wire         load_write;
    wire         load_word;
    wire [127:0] load_data0;
    wire [127:0] load_data1;

    // the core clock stops while clock_run is low, as under rst_n
    reg          clock_run;

    initial begin
        clk = 1'b0;
        clock_run = 1'b1;
        forever begin
            #416;
            clk = clock_run & ~clk;
        end
    end

    coefficient_store dut (
        .clk(clk),
        .reset(reset),
        .plan(plan),
        .gain(gain),
        .load_command(load_command),
        .set_write_valid(set_write_valid),
        .set_write_ready(set_write_ready),
        .set_write_index(set_write_index),
        .set_write_data(set_write_data),
        .writeback_request(writeback_request),
        .writeback_accept(writeback_accept),
        .writeback_reference(writeback_reference),
        .writeback_set(writeback_set),
        .writeback_taps(writeback_taps),
        .reload_request(reload_request),
        .training_active(1'b0),
        .current_set(current_set),
        .load_request(load_request),
        .load_write(load_write),
        .load_word(load_word),
        .load_data0(load_data0),
        .load_data1(load_data1)
    );

    // the tap registers as the lms engine keeps them
    reg [255:0] taps_0;
    reg [255:0] taps_1;
    integer     last_load_cycle;
    integer     load_writes;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (load_write) begin
            load_writes = load_writes + 1;
            last_load_cycle = cycle;
            if (load_word) begin
                taps_0[255:128] = load_data0;
                taps_1[255:128] = load_data1;
            end else begin
                taps_0[127:0] = load_data0;
                taps_1[127:0] = load_data1;
            end
        end
    end

    // the write-back reads the live tap registers, as the lms engine offers them
    assign writeback_taps = writeback_reference ? taps_1 : taps_0;

    // decoder and lms handshakes
    always @(posedge clk) begin
        if (set_write_valid && set_write_ready) begin
            set_write_valid <= 1'b0;
        end
        if (writeback_request && writeback_accept) begin
            writeback_request <= 1'b0;
        end
    end

    // sram operations in order of service
    reg [8*16-1:0] operations [0:255];
    integer        operation_count;
    reg            previous_busy;

    always @(posedge clk) begin
        if ((dut.sram_enable != 2'b00) && !previous_busy) begin
            if (dut.sram_write == 2'b11 && dut.sram_enable == 2'b11) begin
                operations[operation_count] = "set write";
            end else if (dut.sram_write != 2'b00) begin
                operations[operation_count] = "write-back";
            end else begin
                operations[operation_count] = "load";
            end
            operation_count = operation_count + 1;
        end
        previous_busy = dut.sram_enable != 2'b00 && dut.sram_address[0] == 1'b0;
    end

    function [255:0] set_taps;
        input integer set;
        input integer reference;
        input integer version;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                set_taps[32 * k +: 32] = {version[7:0], set[7:0], reference[3:0], k[3:0], 8'h3c};
            end
        end
    endfunction

    function [255:0] memory_taps;
        input integer reference;
        input integer set;
        begin
            if (reference == 0) begin
                memory_taps = {dut.u_sram_0.u_macro.mem[2 * set + 1], dut.u_sram_0.u_macro.mem[2 * set]};
            end else begin
                memory_taps = {dut.u_sram_1.u_macro.mem[2 * set + 1], dut.u_sram_1.u_macro.mem[2 * set]};
            end
        end
    endfunction

    task check;
        input [8*96-1:0] label;
        input            condition;
        begin
            if (!condition) begin
                $display("FAIL %0s (cycle %0d)", label, cycle);
                failures = failures + 1;
            end
        end
    endtask

    task check_order;
        input [8*96-1:0] label;
        input [8*16-1:0] first;
        input [8*16-1:0] second;
        input [8*16-1:0] third;
        input integer    from;
        begin
            if (operations[from] != first || operations[from + 1] != second
                || (third != "" && operations[from + 2] != third)) begin
                $display("FAIL %0s: served %0s, %0s, %0s", label, operations[from], operations[from + 1], operations[from + 2]);
                failures = failures + 1;
            end
        end
    endtask

    task stage_set_write;
        input integer set;
        input integer version;
        begin
            set_write_index = set[6:0];
            set_write_data = {set_taps(set, 1, version), set_taps(set, 0, version)};
            set_write_valid = 1'b1;
        end
    endtask

    task request_writeback;
        input integer set;
        input integer reference;
        input integer version;
        begin
            writeback_set = set[6:0];
            writeback_reference = reference[0];
            if (reference == 0) begin
                taps_0 = set_taps(set, reference, version);
            end else begin
                taps_1 = set_taps(set, reference, version);
            end
            writeback_request = 1'b1;
        end
    endtask

    task settle;
        begin
            repeat (30) @(posedge clk);
        end
    endtask

    task check_taps_hold;
        input [8*96-1:0] label;
        input integer    set;
        begin
            check({label, ": taps of reference 0"}, taps_0 === memory_taps(0, set));
            check({label, ": taps of reference 1"}, taps_1 === memory_taps(1, set));
        end
    endtask

    // rst_n between the two words: the reset asserts after edge `cut` of the operation and stops
    // the clock, which then runs 16 edges in reset
    task cut_by_reset;
        input integer cut;
        begin
            repeat (cut + 1) @(posedge clk);
            #100;
            reset = 1'b1;
            clock_run = 1'b0;
            set_write_valid = 1'b0;
            writeback_request = 1'b0;
            #5000;
            clock_run = 1'b1;
            repeat (16) @(posedge clk);
            @(negedge clk);
            reset = 1'b0;
            settle;
        end
    endtask

    // load the set and name what each reference holds: old, new or torn
    reg [8*4-1:0] held_lower;
    reg [8*4-1:0] held_upper;

    function [8*4-1:0] held;
        input [255:0] taps;
        input [255:0] old_taps;
        input [255:0] new_taps;
        begin
            if (taps === old_taps) begin
                held = "old";
            end else if (taps === new_taps) begin
                held = "new";
            end else begin
                held = "torn";
            end
        end
    endfunction

    task read_back;
        input integer set;
        input integer old_version;
        input integer new_version;
        begin
            @(negedge clk);
            plan = set / 8;
            gain = set % 8;
            settle;
            held_lower = held(taps_0, set_taps(set, 0, old_version), set_taps(set, 0, new_version));
            held_upper = held(taps_1, set_taps(set, 1, old_version), set_taps(set, 1, new_version));
            @(negedge clk);
            plan = 4'd0;
            gain = 3'd0;
            settle;
        end
    endtask

    // load latency from a cause
    integer cause_cycle;
    integer latency;
    integer request_count;

    always @(posedge clk) begin
        if (load_request) begin
            request_count = request_count + 1;
        end
    end

    integer i;
    integer s;
    integer from;
    integer requests_before;
    integer cut;

    initial begin
        failures = 0;
        cycle = 0;
        load_writes = 0;
        operation_count = 0;
        previous_busy = 1'b0;
        request_count = 0;
        reset = 1'b1;
        plan = 4'd0;
        gain = 3'd0;
        load_command = 1'b0;
        set_write_valid = 1'b0;
        set_write_index = 7'd0;
        set_write_data = 512'd0;
        writeback_request = 1'b0;
        writeback_reference = 1'b0;
        writeback_set = 7'd0;
        reload_request = 1'b0;
        taps_0 = 256'd0;
        taps_1 = 256'd0;

        // fill every set through set writes, the reset load comes first
        repeat (20) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        cause_cycle = cycle;
        if (^{set_write_ready, writeback_accept, current_set, load_request, load_write, load_word, load_data0, load_data1} === 1'bx) begin
            $display("FAIL unknown output after reset");
            failures = failures + 1;
        end
        settle;
        check("load at the end of reset", load_writes == 2);
        $display("reset load done %0d cycles after reset", last_load_cycle - cause_cycle);
        for (s = 0; s < 96; s = s + 1) begin
            @(negedge clk);
            stage_set_write(s, 1);
            while (set_write_valid) @(posedge clk);
        end
        settle;
        for (s = 0; s < 96; s = s + 1) begin
            check("set write payload in both srams", memory_taps(0, s) === set_taps(s, 0, 1) && memory_taps(1, s) === set_taps(s, 1, 1));
        end
        check_taps_hold("set write to set 0 reloads", 0);

        // plan and gain changes load the new set within 16 cycles
        for (i = 0; i < 12; i = i + 1) begin
            @(negedge clk);
            plan = (i * 5) % 12;
            gain = (i * 3) % 8;
            cause_cycle = cycle;
            settle;
            latency = last_load_cycle - cause_cycle;
            check("plan or gain change loads within 16 cycles", latency <= 16);
            check_taps_hold("plan or gain change", plan * 8 + gain);
        end
        $display("load after a plan or gain change: %0d cycles", latency);

        // load command and reload
        @(negedge clk);
        requests_before = request_count;
        load_command = 1'b1;
        cause_cycle = cycle;
        @(negedge clk);
        load_command = 1'b0;
        settle;
        check("load command loads", last_load_cycle > cause_cycle && last_load_cycle - cause_cycle <= 16);
        check("load command raises load_request once", request_count == requests_before + 1);
        @(negedge clk);
        reload_request = 1'b1;
        cause_cycle = cycle;
        @(negedge clk);
        reload_request = 1'b0;
        settle;
        check("reload request loads", last_load_cycle > cause_cycle && last_load_cycle - cause_cycle <= 16);

        // all three pending in one cycle
        @(negedge clk);
        plan = 4'd2;
        gain = 3'd0;
        settle;
        @(negedge clk);
        from = operation_count;
        stage_set_write(17, 2);
        request_writeback(16, 1, 2);
        load_command = 1'b1;
        @(negedge clk);
        load_command = 1'b0;
        settle;
        check_order("write-back, set write, load pending together", "write-back", "set write", "load", from);
        check("write-back lands in its own sram only", memory_taps(1, 16) === set_taps(16, 1, 2) && memory_taps(0, 16) === set_taps(16, 0, 1));
        check_taps_hold("after the three requests", 16);

        // counterexample load_before_write: set write staged in the cycle of a plan change to that set
        @(negedge clk);
        from = operation_count;
        stage_set_write(24, 3);
        plan = 4'd3;
        cause_cycle = cycle;
        settle;
        check_order("set write staged with a plan change to its set", "set write", "load", "", from);
        check_taps_hold("set write staged with a plan change", 24);
        check("taps hold the new payload", taps_0 === set_taps(24, 0, 3) && taps_1 === set_taps(24, 1, 3));

        // counterexample load_before_writeback: training on set 0 ends during a set write to set 8,
        // and a plan change to set 8 follows
        @(negedge clk);
        plan = 4'd0;
        settle;
        @(negedge clk);
        from = operation_count;
        stage_set_write(8, 4);
        @(negedge clk);
        request_writeback(0, 0, 4);
        plan = 4'd1;
        settle;
        check_order("write-back and load pending after a set write", "set write", "write-back", "load", from);
        check("write-back holds the trained taps", memory_taps(0, 0) === set_taps(0, 0, 4));
        check_taps_hold("after the write-back and plan change", 8);
        check("taps hold set 8", taps_0 === set_taps(8, 0, 4));

        // counterexample late_training_abort: set write to the current set aborts at once
        @(negedge clk);
        requests_before = request_count;
        stage_set_write(8, 5);
        @(posedge clk);
        #1;
        check("set write to the current set raises load_request in the cycle after staging", load_request == 1'b1);
        settle;
        check("two load_request pulses for an in-use set write", request_count == requests_before + 2);
        check_taps_hold("set write to the current set", 8);
        check("taps reloaded with the payload", taps_1 === set_taps(8, 1, 5));

        // set write to another set raises no request
        @(negedge clk);
        requests_before = request_count;
        stage_set_write(9, 5);
        settle;
        check("set write to another set raises no load_request", request_count == requests_before);
        check_taps_hold("set write to another set", 8);

        // two set writes to one set
        @(negedge clk);
        stage_set_write(40, 6);
        while (set_write_valid) @(posedge clk);
        @(negedge clk);
        stage_set_write(40, 7);
        settle;
        check("later set write stays", memory_taps(0, 40) === set_taps(40, 0, 7) && memory_taps(1, 40) === set_taps(40, 1, 7));

        // counterexample short_warmup: plan change during the reset load, then a set write to another set
        @(negedge clk);
        reset = 1'b1;
        repeat (20) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        plan = 4'd5;
        gain = 3'd2;
        cause_cycle = cycle;
        @(negedge clk);
        stage_set_write(3, 8);
        settle;
        latency = last_load_cycle - cause_cycle;
        $display("load of the new set during the reset load and a set write: %0d cycles", latency);
        check("load during the reset load within 16 cycles", latency <= 16);
        check_taps_hold("plan change during the reset load", 42);

        // worst case queue: load running, then write-back, set write and a gain change
        @(negedge clk);
        load_command = 1'b1;
        @(negedge clk);
        load_command = 1'b0;
        @(negedge clk);
        request_writeback(70, 0, 9);
        stage_set_write(71, 9);
        gain = 3'd3;
        cause_cycle = cycle;
        settle;
        latency = last_load_cycle - cause_cycle;
        $display("gain change queued behind a load, a write-back and a set write: %0d cycles", latency);
        check("queued load within 16 cycles", latency <= 16);
        check_taps_hold("queued gain change", 43);

        // core reset between the two words of a set write to a set not in use, at every edge
        for (cut = 0; cut < 4; cut = cut + 1) begin
            @(negedge clk);
            stage_set_write(77, 20 + 2 * cut);
            while (set_write_valid) @(posedge clk);
            settle;
            @(negedge clk);
            stage_set_write(77, 21 + 2 * cut);
            cut_by_reset(cut);
            read_back(77, 20 + 2 * cut, 21 + 2 * cut);
            $display("set write cut by a core reset after edge %0d: set 77 holds %0s/%0s", cut, held_lower, held_upper);
            check("set write cut by a core reset leaves the set whole",
                  held_lower != "torn" && held_lower == held_upper);
        end

        // the same for a write-back of the upper reference
        for (cut = 0; cut < 4; cut = cut + 1) begin
            @(negedge clk);
            stage_set_write(77, 40 + 2 * cut);
            while (set_write_valid) @(posedge clk);
            settle;
            @(negedge clk);
            request_writeback(77, 1, 41 + 2 * cut);
            cut_by_reset(cut);
            read_back(77, 40 + 2 * cut, 41 + 2 * cut);
            $display("write-back cut by a core reset after edge %0d: set 77 holds %0s/%0s", cut, held_lower, held_upper);
            check("write-back cut by a core reset leaves the set whole",
                  held_lower == "old" && held_upper != "torn");
        end

        if (failures == 0) begin
            $display("COEFFICIENT_STORE PASS");
        end else begin
            $display("COEFFICIENT_STORE FAIL (%0d)", failures);
        end
        $finish;
    end

    initial begin
        #100000000;
        $display("COEFFICIENT_STORE FAIL (time-out)");
        $finish;
    end

endmodule
