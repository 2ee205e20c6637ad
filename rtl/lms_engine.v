module lms_engine #(
    parameter TAPS = 6
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 train_enable,
    input  wire                 two_passes,
    input  wire [3:0]           mu_shift,
    input  wire [15:0]          train_cycles,
    input  wire                 select_narrow,
    input  wire [6:0]           current_set,

    input  wire                 load_request,
    input  wire                 load_write,
    input  wire                 load_word,
    input  wire [127:0]         load_data0,
    input  wire [127:0]         load_data1,

    input  wire                 detect,
    input  wire                 detect_upper,
    input  wire [5:0]           detect_index,
    input  wire [63:0]          record,
    input  wire                 record_valid,
    output wire                 record_upper,
    output wire [2*TAPS*32-1:0] taps,

    output reg  [63:0]          capture_record,
    output wire                 capture_valid,
    output wire                 capture_last,
    output wire                 training_abort,

    input  wire [63:0]          replay_record,
    input  wire                 replay_valid,
    input  wire                 replay_first,
    input  wire                 replay_done,

    output wire                 writeback_request,
    output wire                 writeback_reference,
    output wire [6:0]           writeback_set,
    output reg  [255:0]         writeback_taps,
    output wire                 reload_request,
    input  wire                 writeback_accept,

    output wire                 training_active
);

    localparam LINEAR = TAPS - 2;

    wire                 training_reference;
    wire                 training_started;
    wire [3:0]           training_mu;
    wire                 replay_enable;
    wire                 abort_training;
    wire                 drained;
    wire                 datapath_enable;
    wire                 datapath_clk;
    wire                 updates_pending;

    wire [TAPS*32-1:0]   lower_taps;
    wire [TAPS*32-1:0]   upper_taps;
    wire [TAPS*32-1:0]   training_taps;
    wire [TAPS*96-1:0]   training_digits;
    wire [TAPS*32-1:0]   updated_taps;
    wire [TAPS*48-1:0]   updated_digits;

    wire                 accept;
    wire                 first;
    wire [11:0]          high_i;
    wire [11:0]          high_q;
    wire                 round_i;
    wire                 round_q;
    wire [11:0]          previous_i;
    wire [11:0]          previous_q;
    wire [11:0]          basis_i;
    wire [11:0]          basis_q;
    wire [23:0]          basis;
    wire [TAPS*24-1:0]   operands;
    wire [TAPS*2-1:0]    carries;
    wire [TAPS-1:0]      clears;
    wire [22:0]          estimate_i;
    wire [22:0]          estimate_q;
    wire [29:0]          new_linear;
    wire [29:0]          new_cubic;
    wire                 below_i;
    wire                 below_q;

    reg  [23:0]          cubic_delay;
    reg  [6:2]           valid_pipe;
    reg  [5:2]           first_pipe;
    reg  [31:0]          desired_pipe [2:5];
    reg  [23:0]          linear_pipe [3:5];
    reg  [23:0]          cubic_pipe [2:5];
    wire [4*30*LINEAR-1:0] linear_windows;
    wire [4*60-1:0]      cubic_windows;
    reg  [TAPS-1:0]      negative_i;
    reg  [TAPS-1:0]      negative_q;
    reg  [TAPS-1:0]      same_sign_i;
    reg  [TAPS-1:0]      same_sign_q;

    training_control u_training_control (
        .clk(clk),
        .reset(reset),
        .train_enable(train_enable),
        .mu_shift(mu_shift),
        .train_cycles(train_cycles),
        .select_narrow(select_narrow),
        .current_set(current_set),
        .load_request(load_request),
        .detect(detect),
        .detect_upper(detect_upper),
        .detect_index(detect_index),
        .record_valid(record_valid),
        .replay_done(replay_done),
        .updates_pending(updates_pending),
        .writeback_accept(writeback_accept),
        .training_reference(training_reference),
        .training_started(training_started),
        .training_mu(training_mu),
        .training_set(writeback_set),
        .capture_enable(capture_valid),
        .capture_last_enable(capture_last),
        .replay_enable(replay_enable),
        .abort_training(abort_training),
        .training_abort(training_abort),
        .reload_request(reload_request),
        .drained(drained),
        .writeback_request(writeback_request),
        .datapath_enable(datapath_enable),
        .training_active(training_active)
    );

    assign writeback_reference = training_reference;
    assign record_upper = training_reference;

    // the replay datapath only runs while a training is in progress
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(datapath_enable),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    tap_registers #(.TAPS(TAPS)) u_tap_registers (
        .clk(clk),
        .reset(reset),
        .load_write(load_write),
        .load_word(load_word),
        .load_data0(load_data0),
        .load_data1(load_data1),
        .training_start(training_started),
        .training_reference(training_reference),
        .update_write(valid_pipe[6]),
        .update_taps(updated_taps),
        .update_digits(updated_digits),
        .taps0(lower_taps),
        .taps1(upper_taps),
        .training_taps(training_taps),
        .training_digits(training_digits)
    );

    assign taps = {upper_taps, lower_taps};

    always @(posedge datapath_clk) begin
        capture_record <= record;
    end

    // operands of record n in the replay register
    assign accept = replay_valid & replay_enable;
    assign first = replay_first;
    assign high_i = replay_record[15:4];
    assign high_q = replay_record[31:20];
    assign round_i = replay_record[3] & ~(high_i == 12'h7ff);
    assign round_q = replay_record[19] & ~(high_q == 12'h7ff);

    third_order_basis u_basis (
        .clk(datapath_clk),
        .reset(reset),
        .advance(accept),
        .clear(first),
        .reference_i(replay_record[15:0]),
        .reference_q(replay_record[31:16]),
        .operand_i(previous_i),
        .operand_q(previous_q),
        .basis_i(basis_i),
        .basis_q(basis_q)
    );

    // History before the first record of a pass reads as zero. The multipliers take the
    // operands ungated and clear their products a cycle later, which keeps replay_first and
    // its fanout off the multiplier inputs.
    genvar k;
    genvar r;
    generate
        for (k = 0; k < LINEAR; k = k + 1) begin : g_linear
            wire [23:0] operand;

            if (k == 0) begin : g_newest
                assign operand = {high_q, high_i};
                assign carries[1:0] = {round_q, round_i};
                assign clears[0] = 1'b0;
            end else if (k == 1) begin : g_previous
                assign operand = {previous_q, previous_i};
                assign carries[2*k +: 2] = 2'b00;
                assign clears[k] = first_pipe[2];
            end else begin : g_older
                reg [23:0] history;

                always @(posedge datapath_clk) begin
                    if (accept) begin
                        history <= first ? 24'd0 : g_linear[k-1].operand;
                    end
                end

                assign operand = history;
                assign carries[2*k +: 2] = 2'b00;
                assign clears[k] = first_pipe[2];
            end

            assign operands[24*k +: 24] = operand;
        end
    endgenerate

    assign basis = first ? 24'd0 : {basis_q, basis_i};

    always @(posedge datapath_clk) begin
        if (accept) begin
            cubic_delay <= basis;
        end
    end

    assign operands[24*LINEAR +: 24] = {basis_q, basis_i};
    assign operands[24*(LINEAR+1) +: 24] = cubic_delay;
    assign carries[2*LINEAR +: 4] = 4'b0000;
    assign clears[LINEAR +: 2] = {2{first_pipe[2]}};

    // multiplier 2, adder tree 2; only the newest samples take a rounding carry
    complex_fir #(.TAPS(TAPS), .ROUNDED_TAPS(1)) u_fir (
        .clk(datapath_clk),
        .digits(training_digits),
        .taps(training_taps),
        .operands(operands),
        .carries(carries),
        .clears(clears),
        .estimate_i(estimate_i),
        .estimate_q(estimate_q)
    );

    // record tags, cleared by an abort so that no update in flight lands
    always @(posedge clk) begin
        if (reset || abort_training) begin
            valid_pipe <= 5'd0;
        end else begin
            valid_pipe <= {valid_pipe[5:2], accept};
        end
    end

    assign updates_pending = (|valid_pipe) | accept;

    always @(posedge datapath_clk) begin
        first_pipe <= {first_pipe[4:2], first};
        desired_pipe[2] <= replay_record[63:32];
        desired_pipe[3] <= desired_pipe[2];
        desired_pipe[4] <= desired_pipe[3];
        desired_pipe[5] <= desired_pipe[4];
        cubic_pipe[2] <= basis;
        cubic_pipe[3] <= cubic_pipe[2];
        cubic_pipe[4] <= cubic_pipe[3];
        cubic_pipe[5] <= cubic_pipe[4];
        linear_pipe[3] <= {previous_q, previous_i};
        linear_pipe[4] <= linear_pipe[3];
        linear_pipe[5] <= linear_pipe[4];
    end

    // err < 0 exactly when g < rnd(acc, 9)
    assign below_i = $signed({{7{desired_pipe[5][15]}}, desired_pipe[5][15:0]}) < $signed(estimate_i);
    assign below_q = $signed({{7{desired_pipe[5][31]}}, desired_pipe[5][31:16]}) < $signed(estimate_q);

    // The signs and their comparison start the update path, so each tap update has its own
    // copies, and the comparison one per lane. The keep stops synthesis from merging them.
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_sign
            (* keep *)
            always @(posedge datapath_clk) begin
                negative_i[k] <= below_i;
            end

            (* keep *)
            always @(posedge datapath_clk) begin
                negative_q[k] <= below_q;
            end

            (* keep *)
            always @(posedge datapath_clk) begin
                same_sign_i[k] <= below_i == below_q;
            end

            (* keep *)
            always @(posedge datapath_clk) begin
                same_sign_q[k] <= below_i == below_q;
            end
        end
    endgenerate

    // update operands of record n, kept as (zi + zq) >>> mu and (zi - zq) >>> mu
    lms_step u_linear_step (
        .operand(linear_pipe[5]),
        .mu(training_mu),
        .step(new_linear)
    );

    lms_step u_cubic_step (
        .operand(cubic_pipe[5]),
        .mu(training_mu),
        .step(new_cubic)
    );

    // Each bit of the update window fed an adder input in all four candidates of both lanes of its
    // tap update, and the register with its fanout buffers came to 172 ps before the first adder
    // cell on the slowest path after placement. Each candidate now has its own copy of the windows.
    // The keep stops synthesis from merging the copies.
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_window
            reg [30*LINEAR-1:0] linear_window;
            reg [59:0]          cubic_window;

            if (LINEAR > 1) begin : g_shift
                (* keep *)
                always @(posedge datapath_clk) begin
                    if (valid_pipe[5]) begin
                        linear_window <= {first_pipe[5] ? {30*(LINEAR-1){1'b0}} : linear_window[30*(LINEAR-1)-1:0], new_linear};
                    end
                end
            end else begin : g_single
                (* keep *)
                always @(posedge datapath_clk) begin
                    if (valid_pipe[5]) begin
                        linear_window <= new_linear;
                    end
                end
            end

            (* keep *)
            always @(posedge datapath_clk) begin
                if (valid_pipe[5]) begin
                    cubic_window <= {first_pipe[5] ? 30'd0 : cubic_window[29:0], new_cubic};
                end
            end

            assign linear_windows[30*LINEAR*r +: 30*LINEAR] = linear_window;
            assign cubic_windows[60*r +: 60] = cubic_window;
        end
    endgenerate

    // update
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_update
            wire [4*30-1:0] steps;

            for (r = 0; r < 4; r = r + 1) begin : g_copy
                if (k < LINEAR) begin : g_linear_step
                    assign steps[30*r +: 30] = linear_windows[30*LINEAR*r + 30*k +: 30];
                end else begin : g_cubic_step
                    assign steps[30*r +: 30] = cubic_windows[60*r + 30*(k-LINEAR) +: 30];
                end
            end

            tap_update u_tap_update (
                .tap(training_taps[32*k +: 32]),
                .steps(steps),
                .negative_i(negative_i[k]),
                .negative_q(negative_q[k]),
                .same_sign_i(same_sign_i[k]),
                .same_sign_q(same_sign_q[k]),
                .updated(updated_taps[32*k +: 32]),
                .updated_digits(updated_digits[48*k +: 48])
            );
        end
    endgenerate

    // write-back copy, taken once the last update has landed
    always @(posedge clk) begin
        if (reset) begin
            writeback_taps <= 256'd0;
        end else if (drained) begin
            writeback_taps <= {{(8-TAPS)*32{1'b0}}, training_taps};
        end
    end

endmodule
