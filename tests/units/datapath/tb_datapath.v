`timescale 1ns/1ps
module tb_datapath;
    parameter TAPS = 6;

    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg  [11:0] adc_i = 12'd0;
    reg  [11:0] adc_q = 12'd0;
    reg         adc_valid = 1'b0;
    reg         cancel_enable = 1'b1;
    reg         record_upper = 1'b0;
    reg  [2*TAPS*32-1:0] taps;
    reg  [2:0]  detect_shift = 3'd3;
    reg  [11:0] envelope_min = 12'd256;
    reg  [3:0]  power_shift = 4'd10;
    reg  [3:0]  decay_shift = 4'd6;

    wire [11:0] raw_i;
    wire [11:0] raw_q;
    wire        raw_valid;
    wire [11:0] sample_i;
    wire [11:0] sample_q;
    wire        stream_valid;
    wire [31:0] reference_data;
    wire        reference_upper;
    wire        reference_valid;
    wire [31:0] desired_data;
    wire        detect;
    wire        detect_upper;
    wire [5:0]  detect_index;
    wire [31:0] residual;
    wire        residual_valid;
    wire [63:0] record;
    wire        record_valid;

    reg  [24:0] stimulus [0:65535];
    reg  [31:0] tap_words [0:15];
    integer     cycles;
    integer     cycle;
    integer     k;
    integer     out;

    adc_input u_adc_input (
        .clk(clk), .reset(reset), .adc_i(adc_i), .adc_q(adc_q), .adc_valid(adc_valid),
        .raw_i(raw_i), .raw_q(raw_q), .raw_valid(raw_valid),
        .sample_i(sample_i), .sample_q(sample_q), .stream_valid(stream_valid)
    );

    band_splitter u_band_splitter (
        .clk(clk), .reset(reset), .sample_i(sample_i), .sample_q(sample_q), .stream_valid(stream_valid),
        .reference_data(reference_data), .reference_upper(reference_upper), .reference_valid(reference_valid),
        .desired_data(desired_data)
    );

    estimator u_estimator (
        .clk(clk), .reset(reset), .reference_data(reference_data), .reference_upper(reference_upper),
        .reference_valid(reference_valid), .detect_shift(detect_shift), .envelope_min(envelope_min),
        .power_shift(power_shift), .decay_shift(decay_shift), .detect(detect), .detect_upper(detect_upper), .detect_index(detect_index)
    );

    canceller #(.TAPS(TAPS)) u_canceller (
        .clk(clk), .reset(reset), .cancel_enable(cancel_enable), .reference_data(reference_data),
        .reference_upper(reference_upper), .reference_valid(reference_valid), .desired_data(desired_data),
        .taps(taps), .record_upper(record_upper), .residual(residual), .residual_valid(residual_valid),
        .record(record), .record_valid(record_valid)
    );

    always #0.5 clk = ~clk;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
        if (!$value$plusargs("cancel=%d", k)) k = 1;
        cancel_enable = k[0];
        if (!$value$plusargs("upper=%d", k)) k = 0;
        record_upper = k[0];
        if ($value$plusargs("detect_shift=%d", k)) detect_shift = k[2:0];
        if ($value$plusargs("envelope_min=%d", k)) envelope_min = k[11:0];
        if ($value$plusargs("power_shift=%d", k)) power_shift = k[3:0];
        if ($value$plusargs("decay_shift=%d", k)) decay_shift = k[3:0];
        $readmemh("stimulus.hex", stimulus);
        $readmemh("taps.hex", tap_words);
        for (k = 0; k < 2 * TAPS; k = k + 1) taps[32*k +: 32] = tap_words[k];
        out = $fopen("rtl_trace.txt", "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle == 16) reset = 1'b0;
            adc_valid = stimulus[cycle][24];
            adc_q = stimulus[cycle][23:12];
            adc_i = stimulus[cycle][11:0];
        end
        $fclose(out);
        $finish;
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (reference_valid) $fwrite(out, "ref %0d %h %h\n", reference_upper, reference_data, desired_data);
            if (residual_valid) $fwrite(out, "res %h\n", residual);
            if (record_valid) $fwrite(out, "rec %h\n", record);
            if (detect) $fwrite(out, "det %0d %0d\n", detect_upper, detect_index);
        end
    end
endmodule
