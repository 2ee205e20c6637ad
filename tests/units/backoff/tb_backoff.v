`timescale 1ns/1ps
module tb_backoff;
    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg  [11:0] adc_i = 12'd0;
    reg  [11:0] adc_q = 12'd0;
    reg         adc_valid = 1'b1;
    reg  [11:0] attack_level;
    reg  [5:0]  attack_step;
    reg  [7:0]  attack_holdoff;
    reg  [11:0] release_level;
    reg  [15:0] hold_cycles;

    wire [11:0] raw_i;
    wire [11:0] raw_q;
    wire        raw_valid;
    wire [11:0] sample_i;
    wire [11:0] sample_q;
    wire        stream_valid;
    wire [5:0]  backoff_code;
    wire        backoff_strobe;

    reg  [24:0] stimulus [0:65535];
    integer     cycles;
    integer     edges = 0;
    integer     k;
    integer     out;

    adc_input u_adc_input (
        .clk(clk), .reset(reset), .adc_i(adc_i), .adc_q(adc_q), .adc_valid(adc_valid),
        .raw_i(raw_i), .raw_q(raw_q), .raw_valid(raw_valid),
        .sample_i(sample_i), .sample_q(sample_q), .stream_valid(stream_valid)
    );

    backoff u_backoff (
        .clk(clk), .reset(reset), .raw_i(raw_i), .raw_q(raw_q), .raw_valid(raw_valid),
        .attack_level(attack_level), .attack_step(attack_step), .attack_holdoff(attack_holdoff),
        .release_level(release_level), .hold_cycles(hold_cycles),
        .backoff_code(backoff_code), .backoff_strobe(backoff_strobe)
    );

    always #0.5 clk = ~clk;
    always @(posedge clk) edges <= edges + 1;

    // line e holds the outputs after edge e; the sample driven before edge e is captured at e
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
        if (!$value$plusargs("attack_level=%d", k)) k = 1800;
        attack_level = k[11:0];
        if (!$value$plusargs("attack_step=%d", k)) k = 8;
        attack_step = k[5:0];
        if (!$value$plusargs("attack_holdoff=%d", k)) k = 64;
        attack_holdoff = k[7:0];
        if (!$value$plusargs("release_level=%d", k)) k = 600;
        release_level = k[11:0];
        if (!$value$plusargs("hold_cycles=%d", k)) k = 4096;
        hold_cycles = k[15:0];
        $readmemh("stimulus.hex", stimulus);
        out = $fopen("backoff_trace.txt", "w");
        while (edges < cycles) begin
            @(negedge clk);
            $fwrite(out, "%0d %0d %0d\n", edges, backoff_code, backoff_strobe);
            if (edges == 16) reset = 1'b0;
            adc_valid = stimulus[edges + 1][24];
            adc_q = stimulus[edges + 1][23:12];
            adc_i = stimulus[edges + 1][11:0];
        end
        $fclose(out);
        $finish;
    end
endmodule
