module capture_buffer (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        two_passes,

    input  wire [63:0] capture_record,
    input  wire        capture_valid,
    input  wire        capture_last,
    input  wire        training_abort,

    output reg  [63:0] replay_record,
    output reg         replay_valid,
    output reg         replay_first,
    output reg         replay_done
);

    localparam LAST_RECORD = 10'd1023;
    localparam LAST_SHORT_RECORD = 10'd1007;

    localparam HALF_FREE = 2'd0;
    localparam HALF_FILLING = 2'd1;
    localparam HALF_HANDED_OVER = 2'd2;

    localparam HALF_WITH_CAPTURE = 2'd0;
    localparam HALF_WAITING = 2'd1;
    localparam HALF_READING = 2'd2;

    // capture side
    reg        capture_active;
    reg        capture_skip;
    reg        capture_half;
    reg  [9:0] capture_index;
    reg  [1:0] capture_view [0:1];
    reg        passes;

    // replay side
    reg  [1:0] replay_view [0:1];
    reg        older_half;
    reg        replay_active;
    reg        replay_half;
    reg        replay_second;
    reg  [9:0] replay_index;
    reg        replay_end;

    // messages, each read by the other side one cycle later
    reg  [1:0] full_message;
    reg  [1:0] free_message;
    reg        end_message;
    reg        done_message;

    reg        issue_valid;
    reg        issue_first;
    reg        read_valid;
    reg        read_first;
    reg        bus_valid;
    reg        bus_first;
    reg        done_delay;
    reg        done_repeat;

    wire       record_taken;
    wire [9:0] record_index;
    wire       record_half;
    wire       block_start;
    wire       fill;
    wire [2:0] capture_target;

    wire       start;
    wire       start_half;
    wire       reading;
    wire       read_half;
    wire [9:0] read_index;
    wire       read_second;
    wire       pass_end;
    wire       replay_end_now;
    wire [2:0] replay_target;

    // record placement
    assign record_taken = capture_valid & ~training_abort;
    assign record_index = capture_active ? capture_index : 10'd0;
    assign record_half = capture_active & capture_half;
    assign block_start = record_index == 10'd0;
    assign fill = record_taken & (block_start ? capture_view[record_half] == HALF_FREE : ~capture_skip);
    assign capture_target = {record_half, record_index[1:0]};

    always @(posedge clk) begin
        if (reset || training_abort) begin
            capture_active <= 1'b0;
            capture_skip <= 1'b0;
            capture_half <= 1'b0;
            capture_index <= 10'd0;
            capture_view[0] <= HALF_FREE;
            capture_view[1] <= HALF_FREE;
            passes <= 1'b0;
            full_message <= 2'b00;
            end_message <= 1'b0;
        end else begin
            full_message <= 2'b00;
            end_message <= 1'b0;

            if (free_message[0]) begin
                capture_view[0] <= HALF_FREE;
            end
            if (free_message[1]) begin
                capture_view[1] <= HALF_FREE;
            end

            if (record_taken) begin
                if (!capture_active) begin
                    passes <= two_passes;
                end
                capture_active <= ~capture_last;
                end_message <= capture_last;

                if (block_start) begin
                    capture_skip <= ~fill;
                end
                if (fill && block_start) begin
                    capture_view[record_half] <= HALF_FILLING;
                end
                if (fill && record_index == LAST_RECORD) begin
                    capture_view[record_half] <= HALF_HANDED_OVER;
                    full_message[record_half] <= 1'b1;
                end

                capture_index <= record_index + 10'd1;
                if (record_index == LAST_RECORD) begin
                    capture_half <= ~record_half;
                end else begin
                    capture_half <= record_half;
                end
            end
        end
    end

    // replay order and passes
    assign start = ~replay_active & (replay_view[0] == HALF_WAITING | replay_view[1] == HALF_WAITING);
    assign start_half = (replay_view[0] == HALF_WAITING && replay_view[1] == HALF_WAITING) ? older_half : replay_view[1] == HALF_WAITING;

    assign reading = (replay_active | start) & ~training_abort;
    assign read_half = replay_active ? replay_half : start_half;
    assign read_index = replay_active ? replay_index : 10'd0;
    assign read_second = replay_active & replay_second;
    assign pass_end = read_index == (read_second ? LAST_SHORT_RECORD : LAST_RECORD);
    assign replay_end_now = pass_end & (read_second | ~passes);
    assign replay_target = {read_half, read_index[1:0]};

    always @(posedge clk) begin
        if (reset || training_abort) begin
            replay_view[0] <= HALF_WITH_CAPTURE;
            replay_view[1] <= HALF_WITH_CAPTURE;
            older_half <= 1'b0;
            replay_active <= 1'b0;
            replay_half <= 1'b0;
            replay_second <= 1'b0;
            replay_index <= 10'd0;
            replay_end <= 1'b0;
            free_message <= 2'b00;
            done_message <= 1'b0;
        end else begin
            free_message <= 2'b00;
            done_message <= 1'b0;

            if (full_message[0]) begin
                replay_view[0] <= HALF_WAITING;
                if (replay_view[1] != HALF_WAITING) begin
                    older_half <= 1'b0;
                end
            end
            if (full_message[1]) begin
                replay_view[1] <= HALF_WAITING;
                if (replay_view[0] != HALF_WAITING) begin
                    older_half <= 1'b1;
                end
            end

            if (reading) begin
                replay_half <= read_half;
                if (replay_end_now) begin
                    replay_active <= 1'b0;
                    replay_second <= 1'b0;
                    replay_index <= 10'd0;
                    replay_view[read_half] <= HALF_WITH_CAPTURE;
                    free_message[read_half] <= 1'b1;
                end else begin
                    replay_active <= 1'b1;
                    if (pass_end) begin
                        replay_second <= 1'b1;
                        replay_index <= 10'd0;
                    end else begin
                        replay_second <= read_second;
                        replay_index <= read_index + 10'd1;
                    end
                    if (!replay_active) begin
                        replay_view[read_half] <= HALF_READING;
                    end
                end
            end

            if (end_message) begin
                replay_end <= 1'b1;
            end else if (replay_end && !replay_active && full_message == 2'b00
                         && replay_view[0] == HALF_WITH_CAPTURE && replay_view[1] == HALF_WITH_CAPTURE) begin
                replay_end <= 1'b0;
                done_message <= 1'b1;
            end
        end
    end

    // replay flags: bus_* aligned with the replay registers, replay_* with the repeater
    always @(posedge clk) begin
        if (reset || training_abort) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            read_valid <= 1'b0;
            read_first <= 1'b0;
            bus_valid <= 1'b0;
            bus_first <= 1'b0;
            replay_valid <= 1'b0;
            replay_first <= 1'b0;
            done_delay <= 1'b0;
            done_repeat <= 1'b0;
            replay_done <= 1'b0;
        end else begin
            issue_valid <= reading;
            issue_first <= reading & (read_index == 10'd0);
            read_valid <= issue_valid;
            read_first <= issue_first;
            bus_valid <= read_valid;
            bus_first <= read_first;
            replay_valid <= bus_valid;
            replay_first <= bus_first;
            done_delay <= done_message;
            done_repeat <= done_delay;
            replay_done <= done_repeat;
        end
    end

    // sram banks, each with its own port, capture and replay registers
    wire [63:0] replay_term [0:7];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_bank
            localparam [2:0] INDEX = i;

            wire        capture_hit;
            wire        replay_hit;
            reg         sram_enable;
            reg         sram_write;
            reg  [7:0]  sram_address;
            reg         sram_read;
            reg  [3:0]  selected;
            reg  [63:0] write_data;
            reg  [63:0] replay_data;
            wire [63:0] read_data;
            wire        write_clk;
            wire        replay_clk;
            wire        write_gate;
            wire        replay_gate;

            assign capture_hit = fill & (capture_target == INDEX);
            assign replay_hit = reading & (replay_target == INDEX);

            always @(posedge clk) begin
                if (reset) begin
                    sram_enable <= 1'b0;
                    sram_write <= 1'b0;
                    sram_address <= 8'd0;
                    sram_read <= 1'b0;
                end else begin
                    sram_enable <= capture_hit | replay_hit;
                    sram_write <= capture_hit;
                    sram_address <= capture_hit ? record_index[9:2] : read_index[9:2];
                    sram_read <= sram_enable & ~sram_write & ~training_abort;
                end
            end

            // Four copies of the select, one per 16 bits of the replay bus, which runs the
            // length of the SRAM row to the repeater. The keep stops synthesis from merging them.
            genvar copy;
            for (copy = 0; copy < 4; copy = copy + 1) begin : g_select
                (* keep *)
                always @(posedge clk) begin
                    if (reset) begin
                        selected[copy] <= 1'b0;
                    end else begin
                        selected[copy] <= sram_read & ~training_abort;
                    end
                end
            end

            assign write_gate = reset | capture_hit;
            assign replay_gate = reset | sram_read;

            clock_gate u_write_gate (.clk(clk), .enable(write_gate), .test_enable(scan_en), .gated_clk(write_clk));
            clock_gate u_replay_gate (.clk(clk), .enable(replay_gate), .test_enable(scan_en), .gated_clk(replay_clk));

            always @(posedge write_clk) begin
                if (reset) begin
                    write_data <= 64'd0;
                end else begin
                    write_data <= capture_record;
                end
            end

            sram_256x64 u_sram (
                .clk(clk),
                .enable(sram_enable),
                .write(sram_write),
                .address(sram_address),
                .write_data(write_data),
                .read_data(read_data)
            );

            always @(posedge replay_clk) begin
                if (reset) begin
                    replay_data <= 64'd0;
                end else begin
                    replay_data <= read_data;
                end
            end

            assign replay_term[i] = replay_data & {{16{selected[3]}}, {16{selected[2]}}, {16{selected[1]}}, {16{selected[0]}}};
        end
    endgenerate

    wire [63:0] replay_bus;
    wire        repeater_gate;
    wire        repeater_clk;

    assign replay_bus = replay_term[0] | replay_term[1] | replay_term[2] | replay_term[3]
                      | replay_term[4] | replay_term[5] | replay_term[6] | replay_term[7];

    // Repeater stage on the replay bus. The bus runs from the SRAM row to the LMS engine, and
    // without this stage the wire and the engine's first multiplier stage share one cycle. The
    // repeater takes each record and holds it between records, since the engine reads the bus only
    // with replay_valid; during a reset it takes the bus's zero.
    assign repeater_gate = reset | bus_valid;

    clock_gate u_repeater_gate (.clk(clk), .enable(repeater_gate), .test_enable(scan_en), .gated_clk(repeater_clk));

    always @(posedge repeater_clk) begin
        replay_record <= replay_bus;
    end

endmodule
