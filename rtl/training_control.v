module training_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        train_enable,
    input  wire [3:0]  mu_shift,
    input  wire [15:0] train_cycles,
    input  wire        select_narrow,
    input  wire [6:0]  current_set,
    input  wire        load_request,
    input  wire        detect,
    input  wire        detect_upper,
    input  wire [5:0]  detect_index,
    input  wire        record_valid,
    input  wire        replay_done,
    input  wire        updates_pending,
    input  wire        writeback_accept,
    output reg         training_reference,
    output reg         training_started,
    output reg  [3:0]  training_mu,
    output reg  [6:0]  training_set,
    output reg         capture_enable,
    output reg         capture_last_enable,
    output wire        replay_enable,
    output wire        abort_training,
    output reg         training_abort,
    output reg         reload_request,
    output wire        drained,
    output reg         writeback_request,
    output wire        datapath_enable,
    output wire        training_active
);

    localparam IDLE = 3'd0;
    localparam ARMED = 3'd1;
    localparam CAPTURE = 3'd2;
    localparam REPLAY = 3'd3;
    localparam DRAIN = 3'd4;
    localparam WRITEBACK = 3'd5;

    reg  [2:0]  state;
    reg  [5:0]  record_index;
    reg  [5:0]  start_index;
    reg  [4:0]  blocks;
    reg  [14:0] record_count;
    reg         select_narrow_q;

    wire        running;
    wire        start;
    wire        take_record;
    wire        last_record;

    // decimated sample index of the canceller records, modulo 64
    always @(posedge clk) begin
        if (reset) begin
            record_index <= 6'd0;
        end else if (record_valid) begin
            record_index <= record_index + 6'd1;
        end
    end

    always @(posedge clk) begin
        select_narrow_q <= select_narrow;
    end

    assign running = (state == ARMED) | (state == CAPTURE) | (state == REPLAY) | (state == DRAIN);
    assign abort_training = running & (load_request | ~train_enable | (select_narrow != select_narrow_q));
    assign start = (state == IDLE) & detect & train_enable & (train_cycles[15:11] != 5'd0);

    assign take_record = record_valid & ((state == CAPTURE) | ((state == ARMED) & (record_index == start_index)));
    assign last_record = (record_count[14:10] == blocks - 5'd1) & (record_count[9:0] == 10'h3ff);

    // training sequence
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            training_reference <= 1'b0;
            training_mu <= 4'd0;
            training_set <= 7'd0;
            start_index <= 6'd0;
            blocks <= 5'd0;
            record_count <= 15'd0;
            writeback_request <= 1'b0;
        end else if (abort_training) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ARMED;
                        training_reference <= detect_upper;
                        training_mu <= mu_shift;
                        training_set <= current_set;
                        start_index <= detect_index + 6'd16;
                        blocks <= train_cycles[15:11];
                        record_count <= 15'd0;
                    end
                end

                ARMED: begin
                    if (take_record) begin
                        state <= CAPTURE;
                        record_count <= 15'd1;
                    end
                end

                CAPTURE: begin
                    if (take_record) begin
                        record_count <= record_count + 15'd1;
                        if (last_record) begin
                            state <= REPLAY;
                        end
                    end
                end

                REPLAY: begin
                    if (replay_done) begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (!updates_pending) begin
                        state <= WRITEBACK;
                        writeback_request <= 1'b1;
                    end
                end

                WRITEBACK: begin
                    if (writeback_accept) begin
                        state <= IDLE;
                        writeback_request <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            training_started <= 1'b0;
            capture_enable <= 1'b0;
            capture_last_enable <= 1'b0;
            training_abort <= 1'b0;
            reload_request <= 1'b0;
        end else begin
            training_started <= start;
            capture_enable <= take_record & ~abort_training;
            capture_last_enable <= take_record & ~abort_training & (state == CAPTURE) & last_record;
            training_abort <= abort_training;
            reload_request <= abort_training & ~load_request;
        end
    end

    assign replay_enable = ((state == CAPTURE) | (state == REPLAY) | (state == DRAIN)) & ~abort_training;
    assign drained = (state == DRAIN) & ~updates_pending & ~abort_training;
    assign datapath_enable = running | reset;
    assign training_active = state != IDLE;

endmodule
