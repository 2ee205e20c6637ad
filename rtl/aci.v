module aci #(
    parameter TAPS = 4
) (
    input  wire        adc_w,
    input  wire        adc_n,
    input  wire [11:0] adc_i,
    input  wire [11:0] adc_q,
    input  wire        adc_valid,
    input  wire        mode_narrow,
    input  wire        rst_n,
    output wire [5:0]  backoff_code,
    output wire        backoff_strobe,

    input  wire        bb_clk,
    input  wire        bb_rst_n,
    output wire [63:0] smp_data,
    output wire        smp_valid,
    input  wire        smp_ready,
    input  wire [63:0] cfg_data,
    input  wire        cfg_valid,
    output wire        cfg_ready,

    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    wire         core;
    wire         mux_reset;
    wire         adc_reset;
    wire         backoff_reset;
    wire         splitter_reset;
    wire         estimator_reset;
    wire         canceller_reset;
    wire         lms_reset;
    wire         capture_reset;
    wire         store_reset;
    wire         parser_reset;
    wire         packer_reset;
    wire         select_narrow;
    wire         bb_root;
    wire         bb_reset;

    wire [11:0]  raw_i;
    wire [11:0]  raw_q;
    wire         raw_valid;
    wire [11:0]  sample_i;
    wire [11:0]  sample_q;
    wire         stream_valid;

    wire [31:0]  desired_data;
    wire [31:0]  reference_data;
    wire         reference_valid;
    wire         reference_upper;

    wire         detect;
    wire         detect_upper;
    wire [5:0]   detect_index;
    wire [63:0]  record;
    wire         record_valid;
    wire         record_upper;
    wire [2*TAPS*32-1:0] taps;

    wire [31:0]  residual;
    wire         residual_valid;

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
    wire         set_write_ready;
    wire [6:0]   set_write_index;
    wire [511:0] set_write_data;

    wire [6:0]   current_set;
    wire         load_request;
    wire         load_write;
    wire         load_word;
    wire [127:0] load_data0;
    wire [127:0] load_data1;
    wire         writeback_request;
    wire         writeback_accept;
    wire         writeback_reference;
    wire [6:0]   writeback_set;
    wire [255:0] writeback_taps;
    wire         reload_request;
    wire         training_active;

    wire [63:0]  capture_record;
    wire         capture_valid;
    wire         capture_last;
    wire         training_abort;
    wire [63:0]  replay_record;
    wire         replay_valid;
    wire         replay_first;
    wire         replay_done;

    // clocks and resets
    clock_mux u_clock_mux (
        .adc_w(adc_w),
        .adc_n(adc_n),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .mode_narrow(mode_narrow),
        .rst_n(rst_n),
        .core_reset(mux_reset),
        .core(core),
        .select_narrow(select_narrow)
    );

    clock_select u_bb_clock (
        .functional_clock(bb_clk),
        .scan_clock(scan_clk),
        .test_mode(test_mode),
        .clock(bb_root)
    );

    // one last stage per unit, so that no reset net spans the core
    reset_sync #(.HOLD(16), .COPIES(11)) u_core_reset (
        .clk(core),
        .rst_n(rst_n),
        .reset({
            mux_reset,
            adc_reset,
            backoff_reset,
            splitter_reset,
            estimator_reset,
            canceller_reset,
            lms_reset,
            capture_reset,
            store_reset,
            parser_reset,
            packer_reset
        })
    );

    reset_sync #(.HOLD(16)) u_bb_reset (
        .clk(bb_root),
        .rst_n(bb_rst_n),
        .reset(bb_reset)
    );

    // adc side
    adc_input u_adc_input (
        .clk(core),
        .reset(adc_reset),
        .adc_i(adc_i),
        .adc_q(adc_q),
        .adc_valid(adc_valid),
        .raw_i(raw_i),
        .raw_q(raw_q),
        .raw_valid(raw_valid),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .stream_valid(stream_valid)
    );

    backoff u_backoff (
        .clk(core),
        .reset(backoff_reset),
        .raw_i(raw_i),
        .raw_q(raw_q),
        .raw_valid(raw_valid),
        .attack_level(attack_level),
        .attack_step(attack_step),
        .attack_holdoff(attack_holdoff),
        .release_level(release_level),
        .hold_cycles(hold_cycles),
        .backoff_code(backoff_code),
        .backoff_strobe(backoff_strobe)
    );

    // signal path
    band_splitter u_band_splitter (
        .clk(core),
        .reset(splitter_reset),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .stream_valid(stream_valid),
        .reference_data(reference_data),
        .reference_upper(reference_upper),
        .reference_valid(reference_valid),
        .desired_data(desired_data)
    );

    estimator u_estimator (
        .clk(core),
        .reset(estimator_reset),
        .reference_data(reference_data),
        .reference_upper(reference_upper),
        .reference_valid(reference_valid),
        .detect_shift(detect_shift),
        .envelope_min(envelope_min),
        .power_shift(power_shift),
        .decay_shift(decay_shift),
        .detect(detect),
        .detect_upper(detect_upper),
        .detect_index(detect_index)
    );

    canceller #(.TAPS(TAPS)) u_canceller (
        .clk(core),
        .reset(canceller_reset),
        .cancel_enable(cancel_enable),
        .reference_data(reference_data),
        .reference_upper(reference_upper),
        .reference_valid(reference_valid),
        .desired_data(desired_data),
        .taps(taps),
        .record_upper(record_upper),
        .residual(residual),
        .residual_valid(residual_valid),
        .record(record),
        .record_valid(record_valid)
    );

    // training
    lms_engine #(.TAPS(TAPS)) u_lms_engine (
        .clk(core),
        .reset(lms_reset),
        .scan_en(scan_en),
        .train_enable(train_enable),
        .two_passes(two_passes),
        .mu_shift(mu_shift),
        .train_cycles(train_cycles),
        .select_narrow(select_narrow),
        .current_set(current_set),
        .load_request(load_request),
        .load_write(load_write),
        .load_word(load_word),
        .load_data0(load_data0),
        .load_data1(load_data1),
        .detect(detect),
        .detect_upper(detect_upper),
        .detect_index(detect_index),
        .record(record),
        .record_valid(record_valid),
        .record_upper(record_upper),
        .taps(taps),
        .capture_record(capture_record),
        .capture_valid(capture_valid),
        .capture_last(capture_last),
        .training_abort(training_abort),
        .replay_record(replay_record),
        .replay_valid(replay_valid),
        .replay_first(replay_first),
        .replay_done(replay_done),
        .writeback_request(writeback_request),
        .writeback_accept(writeback_accept),
        .writeback_reference(writeback_reference),
        .writeback_set(writeback_set),
        .writeback_taps(writeback_taps),
        .reload_request(reload_request),
        .training_active(training_active)
    );

    capture_buffer u_capture_buffer (
        .clk(core),
        .reset(capture_reset),
        .scan_en(scan_en),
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

    coefficient_store u_coefficient_store (
        .clk(core),
        .reset(store_reset),
        .plan(plan),
        .gain(backoff_code[5:3]),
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
        .training_active(training_active),
        .current_set(current_set),
        .load_request(load_request),
        .load_write(load_write),
        .load_word(load_word),
        .load_data0(load_data0),
        .load_data1(load_data1)
    );

    // baseband link
    config_parser u_config_parser (
        .clk(core),
        .reset(parser_reset),
        .bb_clk(bb_root),
        .bb_reset(bb_reset),
        .scan_en(scan_en),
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
        .set_write_ready(set_write_ready),
        .set_write_index(set_write_index),
        .set_write_data(set_write_data)
    );

    output_packer u_output_packer (
        .clk(core),
        .reset(packer_reset),
        .bb_clk(bb_root),
        .bb_reset(bb_reset),
        .residual(residual),
        .residual_valid(residual_valid),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .smp_ready(smp_ready)
    );

    // chains are stitched after placement
    assign scan_out = 8'b0;

endmodule
