module coefficient_store (
    input  wire         clk,
    input  wire         reset,

    input  wire [3:0]   plan,
    input  wire [2:0]   gain,
    input  wire         load_command,

    input  wire         set_write_valid,
    output reg          set_write_ready,
    input  wire [6:0]   set_write_index,
    input  wire [511:0] set_write_data,

    input  wire         writeback_request,
    output reg          writeback_accept,
    input  wire         writeback_reference,
    input  wire [6:0]   writeback_set,
    input  wire [255:0] writeback_taps,
    input  wire         reload_request,
    input  wire         training_active,

    output reg  [6:0]   current_set,
    output reg          load_request,
    output reg          load_write,
    output reg          load_word,
    output reg  [127:0] load_data0,
    output reg  [127:0] load_data1
);

    localparam OPERATION_IDLE = 2'd0;
    localparam OPERATION_WRITEBACK = 2'd1;
    localparam OPERATION_WRITE = 2'd2;
    localparam OPERATION_LOAD = 2'd3;

    reg  [1:0]   operation;
    reg  [1:0]   step;
    reg  [6:0]   operation_set;
    reg          operation_reference;
    reg          load_pending;
    reg          write_noticed;

    reg  [1:0]   sram_enable;
    reg  [1:0]   sram_write;
    reg  [7:0]   sram_address;
    reg  [127:0] sram_write_data0;
    reg  [127:0] sram_write_data1;
    reg          second_word;
    wire [1:0]   sram_select;
    wire [127:0] sram_read_data0;
    wire [127:0] sram_read_data1;

    reg          issue_valid;
    reg          issue_word;
    reg          read_valid;
    reg          read_word;

    wire         writeback_pending;
    wire         write_pending;
    wire         idle;
    reg  [1:0]   active_operation;
    reg  [6:0]   active_set;
    reg          active_reference;
    wire [1:0]   active_step;
    wire         last_step;
    wire [6:0]   selected_set;
    wire         set_changed;
    wire         in_use_write;
    wire         write_done_current;
    wire         load_event;

    // requests
    assign selected_set = {plan, gain};
    assign set_changed = selected_set != current_set;

    // a request stays visible for one cycle after its accept, so the accept masks it
    assign writeback_pending = writeback_request & ~writeback_accept;
    assign write_pending = set_write_valid & ~set_write_ready;

    assign in_use_write = set_write_valid & ~write_noticed & (set_write_index == current_set);
    assign write_done_current = operation == OPERATION_WRITE && step == 2'd1 && operation_set == current_set;
    assign load_event = set_changed | load_command | reload_request | write_done_current;

    always @(posedge clk) begin
        if (reset) begin
            current_set <= 7'd0;
            load_request <= 1'b0;
            write_noticed <= 1'b0;
        end else begin
            current_set <= selected_set;
            load_request <= load_event | in_use_write;
            if (set_write_ready) begin
                write_noticed <= 1'b0;
            end else if (set_write_valid) begin
                write_noticed <= 1'b1;
            end
        end
    end

    // arbiter, write-back before set write before load
    assign idle = operation == OPERATION_IDLE;
    assign active_step = idle ? 2'd0 : step;

    always @(*) begin
        active_operation = operation;
        active_set = operation_set;
        active_reference = operation_reference;
        if (idle) begin
            active_reference = writeback_reference;
            if (writeback_pending) begin
                active_operation = OPERATION_WRITEBACK;
                active_set = writeback_set;
            end else if (write_pending) begin
                active_operation = OPERATION_WRITE;
                active_set = set_write_index;
            end else if (load_pending) begin
                active_operation = OPERATION_LOAD;
                active_set = current_set;
            end
        end
    end

    assign last_step = active_operation == OPERATION_LOAD ? active_step == 2'd2 : active_step == 2'd1;

    always @(posedge clk) begin
        if (reset) begin
            operation <= OPERATION_IDLE;
            step <= 2'd0;
            operation_set <= 7'd0;
            operation_reference <= 1'b0;
            load_pending <= 1'b1;
            set_write_ready <= 1'b0;
            writeback_accept <= 1'b0;
        end else begin
            operation_set <= active_set;
            operation_reference <= active_reference;
            if (active_operation == OPERATION_IDLE || last_step) begin
                operation <= OPERATION_IDLE;
                step <= 2'd0;
            end else begin
                operation <= active_operation;
                step <= active_step + 2'd1;
            end

            if (load_event) begin
                load_pending <= 1'b1;
            end else if (idle && active_operation == OPERATION_LOAD) begin
                load_pending <= 1'b0;
            end

            set_write_ready <= active_operation == OPERATION_WRITE && last_step;
            writeback_accept <= active_operation == OPERATION_WRITEBACK && last_step;
        end
    end

    // sram port registers
    always @(posedge clk) begin
        if (reset) begin
            sram_enable <= 2'b00;
            sram_write <= 2'b00;
            sram_address <= 8'd0;
            sram_write_data0 <= 128'd0;
            sram_write_data1 <= 128'd0;
            second_word <= 1'b0;
        end else begin
            sram_address <= {active_set, active_step[0]};
            second_word <= active_step[0] &
                (active_operation == OPERATION_WRITE || active_operation == OPERATION_WRITEBACK);
            case (active_operation)
                OPERATION_WRITEBACK: begin
                    sram_enable <= {active_reference, ~active_reference};
                    sram_write <= 2'b11;
                    sram_write_data0 <= active_step[0] ? writeback_taps[255:128] : writeback_taps[127:0];
                    sram_write_data1 <= active_step[0] ? writeback_taps[255:128] : writeback_taps[127:0];
                end
                OPERATION_WRITE: begin
                    sram_enable <= 2'b11;
                    sram_write <= 2'b11;
                    sram_write_data0 <= active_step[0] ? set_write_data[255:128] : set_write_data[127:0];
                    sram_write_data1 <= active_step[0] ? set_write_data[511:384] : set_write_data[383:256];
                end
                OPERATION_LOAD: begin
                    sram_enable <= {2{~active_step[1]}};
                    sram_write <= 2'b00;
                end
                default: begin
                    sram_enable <= 2'b00;
                    sram_write <= 2'b00;
                end
            endcase
        end
    end

    // a core reset stops the clock between the two words of a write, and the first edge after it
    // still presents the registered word: a first word is dropped then and a second one written, so
    // the set is written whole or not at all
    assign sram_select = sram_enable & {2{~reset | second_word}};

    sram_256x128 u_sram_0 (
        .clk(clk),
        .enable(sram_select[0]),
        .write(sram_write[0]),
        .address(sram_address),
        .write_data(sram_write_data0),
        .read_data(sram_read_data0)
    );

    sram_256x128 u_sram_1 (
        .clk(clk),
        .enable(sram_select[1]),
        .write(sram_write[1]),
        .address(sram_address),
        .write_data(sram_write_data1),
        .read_data(sram_read_data1)
    );

    // tap load, one word a cycle
    always @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_word <= 1'b0;
            read_valid <= 1'b0;
            read_word <= 1'b0;
            load_write <= 1'b0;
            load_word <= 1'b0;
            load_data0 <= 128'd0;
            load_data1 <= 128'd0;
        end else begin
            issue_valid <= active_operation == OPERATION_LOAD && !active_step[1];
            issue_word <= active_step[0];
            read_valid <= issue_valid;
            read_word <= issue_word;
            load_write <= read_valid;
            load_word <= read_word;
            load_data0 <= sram_read_data0 & {128{read_valid}};
            load_data1 <= sram_read_data1 & {128{read_valid}};
        end
    end

endmodule
