module clock_mux (
    input  wire adc_w,
    input  wire adc_n,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire mode_narrow,
    input  wire rst_n,
    input  wire core_reset,
    output wire core,
    output wire select_narrow
);

    wire       mode_sync;
    reg        select_narrow_q;
    reg  [1:0] hold_count;
    wire       mux_select;
    wire       wide_request;
    wire       narrow_request;
    reg        wide_sync_0;
    reg        wide_sync_1;
    reg        narrow_sync_0;
    reg        narrow_sync_1;
    wire       wide_clock;
    wire       narrow_clock;
    wire       scan_clock;

    // mode select in core
    sync_2ff u_mode_sync (.clk(core), .rst_n(1'b1), .d(mode_narrow), .q(mode_sync));

    // a new select holds through the old branch's last two pulses, which its synchronizer still
    // passes, so it can change again from the new branch's first pulse, once that switch is complete
    always @(posedge core) begin
        if (core_reset) begin
            select_narrow_q <= mode_sync;
            hold_count <= 2'd0;
        end else if (hold_count != 2'd0) begin
            hold_count <= hold_count - 2'd1;
        end else if (mode_sync != select_narrow_q) begin
            select_narrow_q <= mode_sync;
            hold_count <= 2'd2;
        end
    end

    assign select_narrow = select_narrow_q;

    // the pin drives the branches while core is in reset, because core may not be running yet,
    // so mode_narrow must hold still until the core reset ends
    assign mux_select = core_reset ? mode_narrow : select_narrow_q;

    // branch enables
    assign wide_request = ~mux_select & ~narrow_sync_1 & ~test_mode;
    assign narrow_request = mux_select & ~wide_sync_1 & ~test_mode;

    always @(posedge adc_w or negedge rst_n) begin
        if (!rst_n) begin
            wide_sync_0 <= 1'b0;
            wide_sync_1 <= 1'b0;
        end else begin
            wide_sync_0 <= wide_request;
            wide_sync_1 <= wide_sync_0;
        end
    end

    always @(posedge adc_n or negedge rst_n) begin
        if (!rst_n) begin
            narrow_sync_0 <= 1'b0;
            narrow_sync_1 <= 1'b0;
        end else begin
            narrow_sync_0 <= narrow_request;
            narrow_sync_1 <= narrow_sync_0;
        end
    end

    // gated branches
    ICGx1_ASAP7_75t_SL u_gate_wide (.CLK(adc_w), .ENA(wide_sync_1), .SE(1'b0), .GCLK(wide_clock));
    ICGx1_ASAP7_75t_SL u_gate_narrow (.CLK(adc_n), .ENA(narrow_sync_1), .SE(1'b0), .GCLK(narrow_clock));
    ICGx1_ASAP7_75t_SL u_gate_scan (.CLK(scan_clk), .ENA(test_mode), .SE(1'b0), .GCLK(scan_clock));

    OR3x2_ASAP7_75t_SL u_or (.A(wide_clock), .B(narrow_clock), .C(scan_clock), .Y(core));

endmodule
