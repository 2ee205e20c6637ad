`timescale 1ns/1ps
module tb_band_splitter;

    reg         clk;
    reg         reset;
    reg  [11:0] sample_i;
    reg  [11:0] sample_q;
    reg         stream_valid;
    wire [31:0] desired;
    wire [31:0] reference;
    wire        reference_valid;
    wire        reference_upper;

    reg  [23:0] stimulus [0:4095];
    integer     count;
    integer     n;

    band_splitter dut (
        .clk(clk),
        .reset(reset),
        .sample_i(sample_i),
        .sample_q(sample_q),
        .stream_valid(stream_valid),
        .reference_data(reference),
        .reference_upper(reference_upper),
        .reference_valid(reference_valid),
        .desired_data(desired)
    );

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        if (reference_valid && !reference_upper) begin
            $display("D %h", desired);
        end
        if (reference_valid) begin
            $display("R%0d %h", reference_upper, reference);
        end
    end

    initial begin
        $readmemh("build/units/band_splitter/stimulus.hex", stimulus);
        count = 2000;
        clk = 0;
        reset = 1;
        sample_i = 12'h000;
        sample_q = 12'h000;
        stream_valid = 0;
        repeat (16) @(posedge clk);
        #0.1 reset = 0;
        sample_i = 0;
        sample_q = 0;
        repeat (5) @(posedge clk);
        for (n = 0; n < count; n = n + 1) begin
            #0.1;
            sample_i = stimulus[n][11:0];
            sample_q = stimulus[n][23:12];
            stream_valid = 1;
            @(posedge clk);
        end
        repeat (40) @(posedge clk);
        $finish;
    end

endmodule
