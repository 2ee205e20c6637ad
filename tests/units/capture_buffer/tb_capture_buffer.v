`timescale 1ps/1fs

module tb_capture_buffer;

    integer failures;

    reg         clk;
    reg         reset;
    reg         two_passes;
    reg  [63:0] capture_record;
    reg         capture_valid;
    reg         capture_last;
    reg         training_abort;
    wire [63:0] replay_record;
    wire        replay_valid;
    wire        replay_first;
    wire        replay_done;

    initial begin
        clk = 1'b0;
        forever #416 clk = ~clk;
    end

    capture_buffer dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .two_passes(two_passes),
        .capture_record(capture_record),
        .capture_valid(capture_valid),
        .capture_last(capture_last),
        .training_abort(training_abort),
        .replay_record(replay_record),
        .replay_valid(replay_valid),
        .replay_first(replay_first),
        .replay_done(replay_done)
    );

    function [63:0] record_of;
        input integer training;
        input integer block;
        input integer index;
        begin
            record_of = {training[7:0], block[7:0], index[15:0], ~index[15:0], 16'h5a00 ^ training[15:0]};
        end
    endfunction

    // training source, record k in source cycle 2k
    reg     checking;
    integer training;
    integer blocks;
    integer sent;
    integer source_cycle;
    integer abort_cycle;
    integer source_step;
    reg     sending;

    always @(posedge clk) begin
        training_abort <= 1'b0;
        capture_valid <= 1'b0;
        capture_last <= 1'b0;
        if (sending) begin
            if (source_cycle == abort_cycle) begin
                training_abort <= 1'b1;
            end
            if (source_cycle % source_step == 0 && sent < blocks * 1024) begin
                capture_valid <= 1'b1;
                capture_record <= record_of(training, sent / 1024, sent % 1024);
                capture_last <= sent == blocks * 1024 - 1;
                sent = sent + 1;
            end
            if (source_cycle == abort_cycle) begin
                sent = blocks * 1024;
            end
            source_cycle = source_cycle + 1;
            if (sent == blocks * 1024 && source_cycle > abort_cycle) begin
                sending = 1'b0;
            end
        end
    end

    // replay checker
    integer cycle;
    integer expected_block;
    integer expected_index;
    integer expected_pass;
    integer replayed;
    integer done_count;
    integer last_valid_cycle;
    integer done_cycle;
    integer stray;
    reg     passes_expected;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (replay_valid) begin
            last_valid_cycle = cycle;
            if (!checking) begin
                stray = stray + 1;
            end else begin
                if (replay_record !== record_of(training, expected_block, expected_index)) begin
                    if (failures < 20) begin
                        $display("FAIL replay %0d: block %0d record %0d pass %0d is %h", replayed, expected_block, expected_index, expected_pass, replay_record);
                    end
                    failures = failures + 1;
                end
                if (replay_first !== (expected_index == 0)) begin
                    if (failures < 20) begin
                        $display("FAIL replay_first %b at block %0d record %0d", replay_first, expected_block, expected_index);
                    end
                    failures = failures + 1;
                end
                replayed = replayed + 1;
                expected_index = expected_index + 1;
                if (expected_pass == 1 && expected_index == 1024) begin
                    expected_index = 0;
                    if (passes_expected) begin
                        expected_pass = 2;
                    end else begin
                        expected_block = expected_block + 1;
                    end
                end else if (expected_pass == 2 && expected_index == 1008) begin
                    expected_index = 0;
                    expected_pass = 1;
                    expected_block = expected_block + 1;
                end
            end
        end else if (replay_first) begin
            $display("FAIL replay_first without replay_valid");
            failures = failures + 1;
        end
        if (replay_done) begin
            done_count = done_count + 1;
            done_cycle = cycle;
            if (!checking) begin
                stray = stray + 1;
            end
        end
        if (training_abort) begin
            checking = 1'b0;
        end
    end

    // read to replay: each SRAM read cycle, matched in order with the replay_valid cycles. The
    // SRAM reads at the edge that ends its port cycle, the replay register takes the word at the
    // next edge and the repeater at the one after, so replay_valid is seen three cycles on.
    localparam READ_TO_REPLAY = 3;
    integer read_queue [0:15];
    integer read_head;
    integer read_tail;
    integer rb;
    integer read_cycle;

    always @(posedge clk) begin
        read_cycle = read_cycle + 1;
        if (replay_valid) begin
            if (read_head == read_tail) begin
                $display("FAIL replay_valid at %0d without an SRAM read", read_cycle);
                failures = failures + 1;
            end else begin
                if (read_cycle - read_queue[read_head % 16] != READ_TO_REPLAY) begin
                    if (failures < 20) begin
                        $display("FAIL replay_valid %0d cycles after its SRAM read, expected %0d", read_cycle - read_queue[read_head % 16], READ_TO_REPLAY);
                    end
                    failures = failures + 1;
                end
                read_head = read_head + 1;
            end
        end
        if (training_abort) begin
            read_head = read_tail;
        end
        for (rb = 0; rb < 8; rb = rb + 1) begin
            if (port_enable(rb) && !port_write(rb) && !training_abort) begin
                read_queue[read_tail % 16] = read_cycle;
                read_tail = read_tail + 1;
            end
        end
    end

    // sram ports: ownership, placement, handover latency
    integer last_write_cycle [0:1];
    integer first_read_cycle [0:1];
    integer handover_max;
    integer b;
    integer reads_in_half [0:1];
    integer writes_in_half [0:1];

    always @(posedge clk) begin
        reads_in_half[0] = 0;
        reads_in_half[1] = 0;
        writes_in_half[0] = 0;
        writes_in_half[1] = 0;
        for (b = 0; b < 8; b = b + 1) begin
            if (port_enable(b)) begin
                if (port_write(b)) begin
                    writes_in_half[b / 4] = writes_in_half[b / 4] + 1;
                    if (b % 4 == 3 && port_address(b) == 8'd255) begin
                        last_write_cycle[b / 4] = cycle;
                        first_read_cycle[b / 4] = -1;
                    end
                end else begin
                    reads_in_half[b / 4] = reads_in_half[b / 4] + 1;
                    if (b % 4 == 0 && port_address(b) == 8'd0 && first_read_cycle[b / 4] < 0) begin
                        first_read_cycle[b / 4] = cycle;
                        if (cycle - last_write_cycle[b / 4] > handover_max) begin
                            handover_max = cycle - last_write_cycle[b / 4];
                        end
                    end
                end
            end
        end
        if ((reads_in_half[0] != 0 && writes_in_half[0] != 0) || (reads_in_half[1] != 0 && writes_in_half[1] != 0)) begin
            $display("FAIL a half is written and read in one cycle at %0d", cycle);
            failures = failures + 1;
        end
        if (reads_in_half[0] + reads_in_half[1] > 1 || writes_in_half[0] + writes_in_half[1] > 1) begin
            $display("FAIL more than one read or write in cycle %0d", cycle);
            failures = failures + 1;
        end
    end

    function port_enable;
        input integer bank;
        begin
            case (bank)
                0: port_enable = dut.g_bank[0].sram_enable;
                1: port_enable = dut.g_bank[1].sram_enable;
                2: port_enable = dut.g_bank[2].sram_enable;
                3: port_enable = dut.g_bank[3].sram_enable;
                4: port_enable = dut.g_bank[4].sram_enable;
                5: port_enable = dut.g_bank[5].sram_enable;
                6: port_enable = dut.g_bank[6].sram_enable;
                default: port_enable = dut.g_bank[7].sram_enable;
            endcase
        end
    endfunction

    function port_write;
        input integer bank;
        begin
            case (bank)
                0: port_write = dut.g_bank[0].sram_write;
                1: port_write = dut.g_bank[1].sram_write;
                2: port_write = dut.g_bank[2].sram_write;
                3: port_write = dut.g_bank[3].sram_write;
                4: port_write = dut.g_bank[4].sram_write;
                5: port_write = dut.g_bank[5].sram_write;
                6: port_write = dut.g_bank[6].sram_write;
                default: port_write = dut.g_bank[7].sram_write;
            endcase
        end
    endfunction

    function [7:0] port_address;
        input integer bank;
        begin
            case (bank)
                0: port_address = dut.g_bank[0].sram_address;
                1: port_address = dut.g_bank[1].sram_address;
                2: port_address = dut.g_bank[2].sram_address;
                3: port_address = dut.g_bank[3].sram_address;
                4: port_address = dut.g_bank[4].sram_address;
                5: port_address = dut.g_bank[5].sram_address;
                6: port_address = dut.g_bank[6].sram_address;
                default: port_address = dut.g_bank[7].sram_address;
            endcase
        end
    endfunction

    function [63:0] stored;
        input integer bank;
        input integer word;
        begin
            case (bank)
                0: stored = dut.g_bank[0].u_sram.u_macro.mem[word];
                1: stored = dut.g_bank[1].u_sram.u_macro.mem[word];
                2: stored = dut.g_bank[2].u_sram.u_macro.mem[word];
                3: stored = dut.g_bank[3].u_sram.u_macro.mem[word];
                4: stored = dut.g_bank[4].u_sram.u_macro.mem[word];
                5: stored = dut.g_bank[5].u_sram.u_macro.mem[word];
                6: stored = dut.g_bank[6].u_sram.u_macro.mem[word];
                default: stored = dut.g_bank[7].u_sram.u_macro.mem[word];
            endcase
        end
    endfunction

    task check_count;
        input [8*48-1:0] label;
        input integer actual;
        input integer wanted;
        begin
            if (actual != wanted) begin
                $display("FAIL %0s: %0d, expected %0d", label, actual, wanted);
                failures = failures + 1;
            end
        end
    endtask

    task begin_training;
        input integer block_count;
        input        passes;
        input integer abort_at;
        begin
            training = training + 1;
            blocks = block_count;
            sent = 0;
            source_cycle = 0;
            abort_cycle = abort_at;
            two_passes = passes;
            passes_expected = passes;
            expected_block = 0;
            expected_index = 0;
            expected_pass = 1;
            replayed = 0;
            done_count = 0;
            stray = 0;
            handover_max = 0;
            checking = 1'b1;
            @(negedge clk);
            sending = 1'b1;
        end
    endtask

    task run_training;
        input [8*48-1:0] label;
        input integer block_count;
        input        passes;
        integer guard;
        integer total;
        begin
            begin_training(block_count, passes, -1);
            repeat (3) @(negedge clk);
            two_passes = ~passes;
            guard = 0;
            while (done_count == 0 && guard < 20000) begin
                @(posedge clk);
                guard = guard + 1;
            end
            repeat (20) @(posedge clk);
            total = block_count * (passes ? 2032 : 1024);
            $display("%0s: %0d records replayed, replay_done %0d cycle(s) after the last, handover %0d cycles",
                     label, replayed, done_cycle - last_valid_cycle, handover_max);
            check_count("records replayed", replayed, total);
            check_count("replay_done pulses", done_count, 1);
            if (done_cycle <= last_valid_cycle) begin
                $display("FAIL replay_done before the last record");
                failures = failures + 1;
            end
            if (handover_max > 8) begin
                $display("FAIL handover of %0d cycles", handover_max);
                failures = failures + 1;
            end
            check_count("stray replay outputs", stray, 0);
            check_free(label);
        end
    endtask

    task check_free;
        input [8*48-1:0] label;
        begin
            if (dut.capture_view[0] != 0 || dut.capture_view[1] != 0
                || dut.replay_view[0] != 0 || dut.replay_view[1] != 0
                || dut.capture_active || dut.replay_active || dut.replay_end) begin
                $display("FAIL %0s: a half is still held", label);
                failures = failures + 1;
            end
        end
    endtask

    task check_placement;
        input integer block;
        integer j;
        integer misplaced;
        begin
            misplaced = 0;
            for (j = 0; j < 1024; j = j + 1) begin
                if (stored(4 * (block % 2) + j % 4, j / 4) !== record_of(training, block, j)) begin
                    misplaced = misplaced + 1;
                end
            end
            check_count("records not at sram j mod 4, word j / 4", misplaced, 0);
        end
    endtask

    task abort_case;
        input [8*48-1:0] label;
        input integer abort_at;
        input integer abort_after_replayed;
        begin
            begin_training(4, 1'b1, abort_at);
            if (abort_after_replayed > 0) begin
                while (replayed < abort_after_replayed) @(posedge clk);
                @(negedge clk);
                force training_abort = 1'b1;
                @(negedge clk);
                release training_abort;
            end
            while (sending) @(posedge clk);
            @(negedge clk);
            stray = 0;
            repeat (9000) @(posedge clk);
            check_count({label, ": replay outputs after the abort"}, stray, 0);
            check_free(label);
        end
    endtask

    initial begin
        failures = 0;
        read_head = 0;
        read_tail = 0;
        read_cycle = 0;
        training = 0;
        cycle = 0;
        sending = 1'b0;
        checking = 1'b0;
        abort_cycle = -1;
        source_step = 2;
        reset = 1'b1;
        two_passes = 1'b1;
        capture_valid = 1'b0;
        capture_last = 1'b0;
        capture_record = 64'd0;
        training_abort = 1'b0;
        last_write_cycle[0] = 0;
        last_write_cycle[1] = 0;
        first_read_cycle[0] = 0;
        first_read_cycle[1] = 0;
        repeat (20) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        repeat (5) @(posedge clk);
        if (^{replay_valid, replay_first, replay_done, replay_record} === 1'bx) begin
            $display("FAIL unknown output after reset");
            failures = failures + 1;
        end

        // wide window, two passes, the full second pass case
        run_training("wide, two passes", 4, 1'b1);
        check_placement(2);
        check_placement(3);

        // narrow window
        run_training("narrow, two passes", 2, 1'b1);

        // one pass
        run_training("wide, one pass", 4, 1'b0);

        // one block
        run_training("one block", 1, 1'b1);

        // aborts
        abort_case("abort with the last write of block 1", 2 * 2047, 0);
        run_training("after abort", 4, 1'b1);
        abort_case("abort between full and first read", 2 * 2047 + 1, 0);
        abort_case("abort in pass 2", 6001, 0);
        abort_case("abort with the last replayed record in flight", -1, 4 * 2032 - 1);
        abort_case("abort at the first record", 0, 0);
        run_training("after the aborts", 4, 1'b1);
        check_placement(2);
        check_placement(3);

        // a record every cycle outruns replay, so blocks 2 and 3 find their halves held
        source_step = 1;
        begin_training(4, 1'b1, -1);
        while (done_count == 0) @(posedge clk);
        repeat (20) @(posedge clk);
        $display("skip case: %0d records replayed", replayed);
        check_count("records replayed with skipped blocks", replayed, 2 * 2032);
        check_count("replay_done pulses with skipped blocks", done_count, 1);
        check_free("skip case");
        source_step = 2;
        run_training("after the skip case", 2, 1'b1);

        if (failures == 0) begin
            $display("CAPTURE_BUFFER PASS");
        end else begin
            $display("CAPTURE_BUFFER FAIL (%0d)", failures);
        end
        $finish;
    end

    initial begin
        #200000000;
        $display("CAPTURE_BUFFER FAIL (time-out)");
        $finish;
    end

endmodule
