`timescale 1ps/1fs

module tb_config_parser;

    integer core_period;
    integer failures;

    reg  core_oscillator;
    reg  core_running;
    reg  bb_clk;
    reg  rst_n;
    reg  bb_rst_n;
    wire clk;
    wire reset;
    wire bb_reset;

    reg  [63:0]  cfg_data;
    reg          cfg_valid;
    wire         cfg_ready;
    reg          set_accept;

    wire         cancel_enable;
    wire         train_enable;
    wire         two_passes;
    wire [3:0]   plan;
    wire [15:0]  train_cycles;
    wire [3:0]   mu_shift;
    wire [2:0]   detect_shift;
    wire [11:0]  envelope_min;
    wire [3:0]   power_shift;
    wire [3:0]   decay_shift;
    wire [11:0]  attack_level;
    wire [5:0]   attack_step;
    wire [7:0]   attack_holdoff;
    wire [11:0]  release_level;
    wire [15:0]  hold_cycles;
    wire         load_command;
    wire         set_write_valid;
    wire [6:0]   set_write_index;
    wire [511:0] set_write_data;

    // clocks, core stops while rst_n is low as behind the clock mux
    initial begin
        core_oscillator = 1'b0;
        forever #(core_period / 2) core_oscillator = ~core_oscillator;
    end

    always @(negedge core_oscillator) begin
        core_running <= rst_n;
    end

    assign clk = core_oscillator & core_running;

    initial begin
        bb_clk = 1'b0;
        forever #625 bb_clk = ~bb_clk;
    end

    reset_sync #(.HOLD(16)) u_core_reset (.clk(clk), .rst_n(rst_n), .reset(reset));
    reset_sync #(.HOLD(2)) u_bb_reset (.clk(bb_clk), .rst_n(bb_rst_n), .reset(bb_reset));

    config_parser dut (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .bb_clk(bb_clk),
        .bb_reset(bb_reset),
        .cfg_data(cfg_data),
        .cfg_valid(cfg_valid),
        .cfg_ready(cfg_ready),
        .cancel_enable(cancel_enable),
        .train_enable(train_enable),
        .two_passes(two_passes),
        .plan(plan),
        .train_cycles(train_cycles),
        .mu_shift(mu_shift),
        .detect_shift(detect_shift),
        .envelope_min(envelope_min),
        .power_shift(power_shift),
        .decay_shift(decay_shift),
        .attack_level(attack_level),
        .attack_step(attack_step),
        .attack_holdoff(attack_holdoff),
        .release_level(release_level),
        .hold_cycles(hold_cycles),
        .load_command(load_command),
        .set_write_valid(set_write_valid),
        .set_write_ready(set_accept),
        .set_write_index(set_write_index),
        .set_write_data(set_write_data)
    );

    // baseband word queue
    reg [63:0] queue [0:1023];
    integer    head;
    integer    tail;
    integer    taken;

    always @(posedge bb_clk) begin
        if (cfg_valid && cfg_ready) begin
            head = head + 1;
            taken = taken + 1;
        end
        if (head < tail) begin
            cfg_valid <= 1'b1;
            cfg_data <= queue[head];
        end else begin
            cfg_valid <= 1'b0;
            cfg_data <= 64'hdead_dead_dead_dead;
        end
    end

    task push;
        input [63:0] word;
        begin
            queue[tail] = word;
            tail = tail + 1;
        end
    endtask

    task drop_queue;
        begin
            head = tail;
        end
    endtask

    function [63:0] header;
        input [7:0]  opcode;
        input [7:0]  length;
        input [15:0] address;
        input [31:0] data;
        begin
            header = {opcode, length, address, data};
        end
    endfunction

    function [63:0] payload;
        input integer set;
        input integer word;
        begin
            payload = {set[15:0], word[15:0], 16'ha5c3 ^ set[15:0], 16'h1000 + word[15:0]};
        end
    endfunction

    task push_register;
        input [15:0] address;
        input [31:0] data;
        begin
            push(header(8'h01, 8'd0, address, data));
        end
    endtask

    task push_set;
        input integer set;
        integer w;
        begin
            push(header(8'h02, 8'd8, set[15:0], 32'd0));
            for (w = 0; w < 8; w = w + 1) begin
                push(payload(set, w));
            end
        end
    endtask

    // core side monitor
    integer load_count;
    integer set_count;
    integer set_seen [0:63];
    reg [511:0] set_data_seen [0:63];

    always @(posedge clk) begin
        if (!reset) begin
            if (load_command) begin
                load_count = load_count + 1;
            end
            if (set_write_valid && set_accept) begin
                set_seen[set_count] = set_write_index;
                set_data_seen[set_count] = set_write_data;
                set_count = set_count + 1;
            end
        end
    end

    // expected registers
    reg [31:0] expected [0:12];

    task expect_reset_values;
        begin
            expected[0] = 32'h7;
            expected[1] = 32'd0;
            expected[2] = 32'd9600;
            expected[3] = 32'd4;
            expected[4] = 32'd3;
            expected[5] = 32'd256;
            expected[6] = 32'd10;
            expected[7] = 32'd6;
            expected[8] = 32'd1800;
            expected[9] = 32'd8;
            expected[10] = 32'd64;
            expected[11] = 32'd600;
            expected[12] = 32'd4096;
        end
    endtask

    task check_registers;
        input [8*40-1:0] label;
        reg [31:0] actual [0:12];
        integer k;
        begin
            actual[0] = {29'd0, two_passes, train_enable, cancel_enable};
            actual[1] = {28'd0, plan};
            actual[2] = {16'd0, train_cycles};
            actual[3] = {28'd0, mu_shift};
            actual[4] = {29'd0, detect_shift};
            actual[5] = {20'd0, envelope_min};
            actual[6] = {28'd0, power_shift};
            actual[7] = {28'd0, decay_shift};
            actual[8] = {20'd0, attack_level};
            actual[9] = {26'd0, attack_step};
            actual[10] = {24'd0, attack_holdoff};
            actual[11] = {20'd0, release_level};
            actual[12] = {16'd0, hold_cycles};
            for (k = 0; k < 13; k = k + 1) begin
                if (actual[k] !== expected[k]) begin
                    $display("FAIL %0s: register %0d is %0d, expected %0d", label, k, actual[k], expected[k]);
                    failures = failures + 1;
                end
            end
        end
    endtask

    task check_set;
        input integer number;
        input integer set;
        integer w;
        begin
            if (set_count <= number) begin
                $display("FAIL set write %0d (set %0d) never reached the store", number, set);
                failures = failures + 1;
            end else begin
                if (set_seen[number] != set) begin
                    $display("FAIL set write %0d went to set %0d, expected %0d", number, set_seen[number], set);
                    failures = failures + 1;
                end
                for (w = 0; w < 8; w = w + 1) begin
                    if (set_data_seen[number][64 * w +: 64] !== payload(set, w)) begin
                        $display("FAIL set write %0d word %0d is %h", number, w, set_data_seen[number][64 * w +: 64]);
                        failures = failures + 1;
                    end
                end
            end
        end
    endtask

    task check_count;
        input [8*40-1:0] label;
        input integer actual;
        input integer wanted;
        begin
            if (actual != wanted) begin
                $display("FAIL %0s: %0d, expected %0d", label, actual, wanted);
                failures = failures + 1;
            end
        end
    endtask

    task drain;
        integer guard;
        begin
            guard = 0;
            while (head < tail && guard < 4000) begin
                @(posedge bb_clk);
                guard = guard + 1;
            end
            repeat (40) @(posedge bb_clk);
        end
    endtask

    // ready and flush checks on the baseband side
    reg cfg_ready_before;
    integer ready_rises_in_flush;

    always @(negedge bb_clk) begin
        if (cfg_ready && !cfg_ready_before) begin
            if (dut.u_fifo.rd_flush || dut.u_fifo.wr_flush) begin
                $display("FAIL cfg_ready rose at %0t while a fifo side was in flush", $time);
                failures = failures + 1;
            end
        end
        if (cfg_ready && bb_reset) begin
            $display("FAIL cfg_ready high at %0t during the baseband reset", $time);
            failures = failures + 1;
        end
        cfg_ready_before = cfg_ready;
    end

    always @(negedge bb_rst_n) begin
        #1;
        if (cfg_ready) begin
            $display("FAIL cfg_ready still high 1 ps after bb_rst_n fell");
            failures = failures + 1;
        end
    end

    integer i;
    integer edges;
    integer sets_before;
    integer taken_before;
    integer loads_before;

    initial begin
        if (!$value$plusargs("core_period=%d", core_period)) begin
            core_period = 1666;
        end
        failures = 0;
        head = 0;
        tail = 0;
        taken = 0;
        load_count = 0;
        set_count = 0;
        cfg_valid = 1'b0;
        cfg_data = 64'd0;
        set_accept = 1'b1;
        core_running = 1'b0;
        rst_n = 1'b0;
        bb_rst_n = 1'b0;
        cfg_ready_before = 1'b0;

        // both resets
        #5000;
        rst_n = 1'b1;
        #700;
        bb_rst_n = 1'b1;
        repeat (40) @(posedge bb_clk);
        expect_reset_values;
        check_registers("reset values");

        // every register
        push_register(16'h0000, 32'h2);
        push_register(16'h0001, 32'd7);
        push_register(16'h0002, 32'd4800);
        push_register(16'h0003, 32'd5);
        push_register(16'h0004, 32'd2);
        push_register(16'h0005, 32'd300);
        push_register(16'h0006, 32'd9);
        push_register(16'h0007, 32'd4);
        push_register(16'h0008, 32'd2000);
        push_register(16'h0009, 32'd3);
        push_register(16'h000A, 32'd99);
        push_register(16'h000B, 32'd500);
        push_register(16'h000C, 32'd1234);
        drain;
        expected[0] = 32'h2;
        expected[1] = 32'd7;
        expected[2] = 32'd4800;
        expected[3] = 32'd5;
        expected[4] = 32'd2;
        expected[5] = 32'd300;
        expected[6] = 32'd9;
        expected[7] = 32'd4;
        expected[8] = 32'd2000;
        expected[9] = 32'd3;
        expected[10] = 32'd99;
        expected[11] = 32'd500;
        expected[12] = 32'd1234;
        check_registers("register writes");

        // ignored writes, field truncation
        push_register(16'h0001, 32'd12);
        push_register(16'h0001, 32'h1c);
        push_register(16'h000D, 32'hffff);
        push_register(16'h0100, 32'hffff);
        push(header(8'h01, 8'd2, 16'h0000, 32'h7));
        push(header(8'h01, 8'd0, 16'h0000, 32'h5));
        push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        push_register(16'h0004, 32'hfffffff9);
        drain;
        expected[4] = 32'd1;
        check_registers("ignored register writes");
        push_register(16'h0001, 32'h13);
        drain;
        expected[1] = 32'd3;
        check_registers("plan from data[3:0]");
        push_register(16'h0001, 32'd11);
        drain;
        expected[1] = 32'd11;
        check_registers("plan 11");
        check_count("load pulses from payload words", load_count, 0);

        // load command and ignored opcodes
        push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        push(header(8'h03, 8'd1, 16'h0000, 32'h0));
        push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        push(header(8'h7f, 8'd3, 16'h0000, 32'h0));
        push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        push(header(8'h02, 8'd8, 16'h0001, 32'h0));
        push(header(8'h00, 8'd0, 16'h0000, 32'h1));
        drain;
        check_count("load pulses", load_count, 1);
        check_count("set writes from payload", set_count, 0);

        // set writes, bad index and length
        push_set(5);
        push_set(95);
        push(header(8'h02, 8'd8, 16'd96, 32'h0));
        for (i = 0; i < 8; i = i + 1) begin
            push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        end
        push(header(8'h02, 8'd7, 16'd3, 32'h0));
        for (i = 0; i < 7; i = i + 1) begin
            push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        end
        push(header(8'h02, 8'd8, 16'h0107, 32'h0));
        for (i = 0; i < 8; i = i + 1) begin
            push(payload(7, i));
        end
        drain;
        check_count("set writes", set_count, 3);
        check_set(0, 5);
        check_set(1, 95);
        check_set(2, 7);
        check_count("load pulses from set payload", load_count, 1);

        // stall while a set write waits
        set_accept = 1'b0;
        taken_before = taken;
        push_set(20);
        push_register(16'h0003, 32'd12);
        push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        push_set(21);
        for (i = 0; i < 10; i = i + 1) begin
            push_register(16'h0007, i);
        end
        repeat (200) @(posedge bb_clk);
        check_count("set writes while held", set_count, 3);
        check_count("loads while held", load_count, 1);
        check_registers("registers while held");
        if (!set_write_valid || set_write_index != 7'd20) begin
            $display("FAIL set write 20 is not offered while held");
            failures = failures + 1;
        end
        check_count("words taken while held", taken - taken_before, 9 + 8);
        set_accept = 1'b1;
        drain;
        check_count("set writes after hold", set_count, 5);
        check_set(3, 20);
        check_set(4, 21);
        check_count("loads after hold", load_count, 2);
        expected[3] = 32'd12;
        expected[7] = 32'd9;
        check_registers("writes after hold");

        // core reset alone in mid packet
        push(header(8'h02, 8'd8, 16'd30, 32'h0));
        push(payload(30, 0));
        push(payload(30, 1));
        push(payload(30, 2));
        while (head < tail - 1) @(posedge bb_clk);
        sets_before = set_count;
        loads_before = load_count;
        @(negedge bb_clk);
        for (i = 3; i < 8; i = i + 1) begin
            push(header(8'h03, 8'd0, 16'h0000, 32'h0));
        end
        push_register(16'h0002, 32'd777);
        #300;
        rst_n = 1'b0;
        edges = 0;
        while (cfg_ready) begin
            @(posedge bb_clk);
            #1;
            edges = edges + 1;
        end
        if (edges > 3) begin
            $display("FAIL cfg_ready fell %0d bb_clk edges after rst_n", edges);
            failures = failures + 1;
        end
        #4000;
        rst_n = 1'b1;
        drain;
        expect_reset_values;
        expected[2] = 32'd777;
        check_registers("after core reset");
        check_count("set writes after core reset", set_count, sets_before);
        check_count("loads from cut packet", load_count, loads_before);

        // baseband reset alone in mid packet, next packet offered in the first cycle
        push(header(8'h02, 8'd8, 16'd40, 32'h0));
        push(payload(40, 0));
        push(payload(40, 1));
        push(payload(40, 2));
        push(payload(40, 3));
        push(payload(40, 4));
        push(payload(40, 5));
        while (head < tail - 2) @(posedge bb_clk);
        @(negedge bb_clk);
        bb_rst_n = 1'b0;
        drop_queue;
        push_set(41);
        push_register(16'h0002, 32'd555);
        #4000;
        @(posedge bb_clk);
        #100;
        bb_rst_n = 1'b1;
        edges = 0;
        while (!cfg_ready) begin
            @(posedge bb_clk);
            #1;
            edges = edges + 1;
        end
        $display("cfg_ready back %0d bb_clk edges after bb_rst_n rose", edges);
        drain;
        check_count("set writes after bb reset", set_count, sets_before + 1);
        check_set(sets_before, 41);
        expected[2] = 32'd555;
        check_registers("after bb reset");

        // finished set write waiting across a baseband reset
        set_accept = 1'b0;
        push_set(50);
        drain;
        @(negedge bb_clk);
        bb_rst_n = 1'b0;
        drop_queue;
        push_register(16'h0003, 32'd3);
        #4000;
        bb_rst_n = 1'b1;
        repeat (50) @(posedge bb_clk);
        check_registers("held behind a waiting set write");
        set_accept = 1'b1;
        drain;
        check_count("set writes across bb reset", set_count, sets_before + 2);
        check_set(sets_before + 1, 50);
        expected[3] = 32'd3;
        check_registers("after waiting set write");

        // access in the first cycle after a core reset
        rst_n = 1'b0;
        #4000;
        push_register(16'h0009, 32'd33);
        rst_n = 1'b1;
        drain;
        expect_reset_values;
        expected[9] = 32'd33;
        check_registers("first access after core reset");

        // both resets, the baseband released first
        push(header(8'h02, 8'd8, 16'd60, 32'h0));
        push(payload(60, 0));
        while (head < tail) @(posedge bb_clk);
        rst_n = 1'b0;
        bb_rst_n = 1'b0;
        drop_queue;
        push_register(16'h000A, 32'd17);
        #4000;
        bb_rst_n = 1'b1;
        #9000;
        rst_n = 1'b1;
        drain;
        expect_reset_values;
        expected[10] = 32'd17;
        check_registers("both resets");
        check_count("set writes after both resets", set_count, sets_before + 2);

        if (failures == 0) begin
            $display("CONFIG_PARSER PASS");
        end else begin
            $display("CONFIG_PARSER FAIL (%0d)", failures);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("CONFIG_PARSER FAIL (time-out)");
        $finish;
    end

endmodule
