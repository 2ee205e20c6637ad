`timescale 1ns/1ps
module tb_lms_loop;
    parameter TAPS = 6;
    parameter REPLAY_STAGES = 0;

    reg          clk = 1'b0;
    reg          reset = 1'b1;
    reg          detect = 1'b0;
    reg  [63:0]  record = 64'd0;
    reg          record_valid = 1'b0;
    reg  [63:0]  replay_source = 64'd0;
    reg          replay_source_valid = 1'b0;
    reg          replay_source_first = 1'b0;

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

    integer      edge_count = 0;
    integer      read_edge = -1;
    integer      update_edge = -1;
    integer      captured = 0;
    integer      j;
    reg [2*TAPS*32-1:0] previous_taps;

    lms_engine #(.TAPS(TAPS)) u_lms_engine (
        .clk(clk), .reset(reset), .scan_en(1'b0),
        .train_enable(1'b1), .two_passes(1'b1), .mu_shift(4'd0), .train_cycles(16'd2048),
        .select_narrow(1'b0), .current_set(7'd0),
        .load_request(1'b0), .load_write(1'b0), .load_word(1'b0), .load_data0(128'd0), .load_data1(128'd0),
        .detect(detect), .detect_upper(1'b0), .detect_index(6'd0),
        .record(record), .record_valid(record_valid), .record_upper(record_upper), .taps(taps),
        .capture_record(capture_record), .capture_valid(capture_valid), .capture_last(capture_last),
        .training_abort(training_abort),
        .replay_record(replay_record), .replay_valid(replay_valid), .replay_first(replay_first),
        .replay_done(1'b0),
        .writeback_request(writeback_request), .writeback_reference(writeback_reference),
        .writeback_set(writeback_set), .writeback_taps(writeback_taps), .reload_request(reload_request),
        .writeback_accept(1'b0), .training_active(training_active)
    );

    replay_path #(.STAGES(REPLAY_STAGES)) u_replay_path (
        .clk(clk),
        .source(replay_source), .source_valid(replay_source_valid), .source_first(replay_source_first),
        .record(replay_record), .valid(replay_valid), .first(replay_first)
    );

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        if (capture_valid) captured <= captured + 1;
        previous_taps <= taps;
        if (!reset && read_edge >= 0 && update_edge < 0 && taps !== previous_taps) update_edge <= edge_count - 1;
    end

    initial begin
        repeat (16) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        // one training of the lower reference, every record zero so no tap moves
        detect = 1'b1;
        @(negedge clk);
        detect = 1'b0;
        while (captured < 1024) begin
            record_valid = ~record_valid;
            @(negedge clk);
        end
        record_valid = 1'b0;

        // replay: record 20 is the only one that moves a tap; the source models the SRAM output
        repeat (3) @(negedge clk);
        for (j = 0; j < 64; j = j + 1) begin
            replay_source = (j == 20) ? {32'h1000_7000, 16'd800, 16'd1600} : 64'd0;
            replay_source_valid = 1'b1;
            replay_source_first = (j == 0);
            if (j == 20) read_edge = edge_count - 1;
            @(negedge clk);
        end
        replay_source_valid = 1'b0;
        repeat (20) @(negedge clk);
        if (update_edge < 0) $display("LMS loop latency not measured: no tap update seen");
        else $display("LMS loop latency %0d cycles", update_edge - read_edge);
        $finish;
    end
endmodule
