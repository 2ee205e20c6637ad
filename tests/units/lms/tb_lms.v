`timescale 1ns/1ps
module tb_lms;
    parameter TAPS = 6;
    parameter REPLAY_STAGES = 0;

    reg          clk = 1'b0;
    reg          reset = 1'b1;
    reg          train_enable = 1'b1;
    reg          two_passes = 1'b1;
    reg  [3:0]   mu_shift = 4'd6;
    reg  [15:0]  train_cycles = 16'd9600;
    reg          select_narrow = 1'b0;
    reg  [6:0]   current_set = 7'd37;
    reg          load_request = 1'b0;
    reg          load_write = 1'b0;
    reg          load_word = 1'b0;
    reg  [127:0] load_data0 = 128'd0;
    reg  [127:0] load_data1 = 128'd0;
    reg          detect = 1'b0;
    reg          detect_upper = 1'b0;
    reg  [5:0]   detect_index = 6'd0;
    reg  [63:0]  record = 64'd0;
    reg          record_valid = 1'b0;
    reg  [63:0]  replay_source = 64'd0;
    reg          replay_source_valid = 1'b0;
    reg          replay_source_first = 1'b0;
    reg          replay_done = 1'b0;
    reg          writeback_accept = 1'b0;

    wire         record_upper;
    wire [2*TAPS*32-1:0] taps;
    wire [63:0]  capture_record;
    wire         capture_valid;
    wire         capture_last;
    wire         training_abort;
    wire [63:0]  replay_record;
    wire         replay_valid;
    wire         replay_first;
    wire         writeback_request;
    wire         writeback_reference;
    wire [6:0]   writeback_set;
    wire [255:0] writeback_taps;
    wire         reload_request;
    wire         training_active;

    reg  [63:0]  records [0:65535];
    reg  [31:0]  initial_taps [0:15];
    reg  [63:0]  captured [0:32767];
    integer      captured_count = 0;
    integer      blocks_ready = 0;
    integer      total_blocks;
    integer      detect_cycle;
    integer      detect_at;
    integer      abort_cycle;
    integer      record_number = 0;
    integer      cycle = 0;
    integer      k;
    integer      out;
    integer      first_capture_cycle = -1;
    integer      last_flag_count = 0;
    integer      abort_count = 0;
    integer      reload_count = 0;
    integer      writeback_count = 0;
    integer      pass;
    integer      j;
    integer      block;
    integer      length;

    lms_engine #(.TAPS(TAPS)) u_lms_engine (
        .clk(clk), .reset(reset), .scan_en(1'b0),
        .train_enable(train_enable), .two_passes(two_passes), .mu_shift(mu_shift), .train_cycles(train_cycles),
        .select_narrow(select_narrow), .current_set(current_set),
        .load_request(load_request), .load_write(load_write), .load_word(load_word),
        .load_data0(load_data0), .load_data1(load_data1),
        .detect(detect), .detect_upper(detect_upper), .detect_index(detect_index),
        .record(record), .record_valid(record_valid), .record_upper(record_upper), .taps(taps),
        .capture_record(capture_record), .capture_valid(capture_valid), .capture_last(capture_last),
        .training_abort(training_abort),
        .replay_record(replay_record), .replay_valid(replay_valid), .replay_first(replay_first),
        .replay_done(replay_done),
        .writeback_request(writeback_request), .writeback_reference(writeback_reference),
        .writeback_set(writeback_set), .writeback_taps(writeback_taps), .reload_request(reload_request),
        .writeback_accept(writeback_accept), .training_active(training_active)
    );

    // replay bus: the source stands for the SRAM output, REPLAY_STAGES extra registers model repeaters
    replay_path #(.STAGES(REPLAY_STAGES)) u_replay_path (
        .clk(clk),
        .source(replay_source), .source_valid(replay_source_valid), .source_first(replay_source_first),
        .record(replay_record), .valid(replay_valid), .first(replay_first)
    );

    always #0.5 clk = ~clk;
    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        if (!$value$plusargs("detect_cycle=%d", detect_cycle)) detect_cycle = 200;
        if (!$value$plusargs("detect_at=%d", detect_at)) detect_at = 90;
        if (!$value$plusargs("abort_cycle=%d", abort_cycle)) abort_cycle = -1;
        if ($value$plusargs("upper=%d", k)) detect_upper = k[0];
        if ($value$plusargs("passes=%d", k)) two_passes = (k == 2);
        if ($value$plusargs("mu=%d", k)) mu_shift = k[3:0];
        if ($value$plusargs("train_cycles=%d", k)) train_cycles = k[15:0];
        total_blocks = train_cycles / 2048;
        $readmemh("records.hex", records);
        $readmemh("taps.hex", initial_taps);
        out = $fopen("lms_trace.txt", "w");
        repeat (16) @(negedge clk);
        reset = 1'b0;

        // load both references, as the coefficient store does after a reset
        @(negedge clk);
        for (k = 0; k < 4; k = k + 1) begin
            load_data0[32*k +: 32] = initial_taps[k];
            load_data1[32*k +: 32] = initial_taps[8+k];
        end
        load_write = 1'b1;
        load_word = 1'b0;
        @(negedge clk);
        for (k = 0; k < 4; k = k + 1) begin
            load_data0[32*k +: 32] = initial_taps[4+k];
            load_data1[32*k +: 32] = initial_taps[12+k];
        end
        load_word = 1'b1;
        @(negedge clk);
        load_write = 1'b0;
    end

    // canceller record stream, one record every second cycle from sample 0
    always @(negedge clk) begin
        if (!reset && cycle >= 40 && cycle % 2 == 0) begin
            record <= records[record_number];
            record_valid <= 1'b1;
            record_number <= record_number + 1;
        end else begin
            record_valid <= 1'b0;
        end
        detect <= (cycle == detect_cycle);
        detect_index <= detect_at[5:0];
        if (abort_cycle >= 0 && cycle == abort_cycle) train_enable <= 1'b0;
    end

    // capture side of the buffer
    always @(posedge clk) begin
        if (capture_valid) begin
            if (captured_count == 0) first_capture_cycle = cycle;
            captured[captured_count] = capture_record;
            captured_count = captured_count + 1;
            if (captured_count % 1024 == 0) blocks_ready = blocks_ready + 1;
        end
        if (capture_last) last_flag_count = last_flag_count + 1;
        if (training_abort) abort_count = abort_count + 1;
        if (reload_request) reload_count = reload_count + 1;
    end

    // replay side: each complete block is read back in one or two passes, one record a cycle
    initial begin
        @(negedge reset);
        for (block = 0; block < total_blocks; block = block + 1) begin
            while (blocks_ready <= block && abort_count == 0) @(negedge clk);
            if (abort_count != 0) block = total_blocks;
            else begin
                repeat (4) @(negedge clk);
                for (pass = 0; pass < (two_passes ? 2 : 1); pass = pass + 1) begin
                    length = (pass == 0) ? 1024 : 1008;
                    for (j = 0; j < length; j = j + 1) begin
                        replay_source = captured[1024*block + j];
                        replay_source_valid = abort_count == 0;
                        replay_source_first = (j == 0);
                        @(negedge clk);
                    end
                end
                replay_source_valid = 1'b0;
                replay_source_first = 1'b0;
            end
        end
        if (abort_count == 0) begin
            @(negedge clk);
            replay_done = 1'b1;
            @(negedge clk);
            replay_done = 1'b0;
        end
    end

    // coefficient store side
    always @(negedge clk) begin
        writeback_accept <= writeback_request & ~writeback_accept & (cycle % 3 == 0);
        if (writeback_accept) begin
            writeback_count = writeback_count + 1;
            $fwrite(out, "writeback %0d %0d %h\n", writeback_reference, writeback_set, writeback_taps);
        end
    end

    initial begin
        repeat (total_blocks * 2048 + 6000) @(posedge clk);
        $fwrite(out, "captured %0d first %0d last %0d abort %0d reload %0d writebacks %0d active %0d\n",
                captured_count, first_capture_cycle, last_flag_count, abort_count, reload_count, writeback_count,
                training_active);
        for (k = 0; k < captured_count; k = k + 1) $fwrite(out, "cap %h\n", captured[k]);
        $fwrite(out, "taps %h\n", taps);
        $fclose(out);
        $finish;
    end
endmodule
