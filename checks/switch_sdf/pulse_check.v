`timescale 1ps/1fs

// the tree stretches the high phase by some tens of ps at the slow corner, so each pin learns its own
// steady widths for both clocks, and every pulse during the switches must match one of them
module pulse_check #(parameter FOLLOW = 0) (input clock, input data);

    localparam WIDE = 1;
    localparam NARROW = 2;

    real rise_time, fall_time, width;
    real high_sum [1:2];
    real low_sum [1:2];
    real high [1:2];
    integer count [1:2];
    real wide_floor, wide_ceiling, narrow_floor, narrow_ceiling, low_floor;
    real min_wide, max_wide, min_narrow, max_narrow, min_low;
    integer kind, changes, pulses, errors;
    reg last_data;

    initial begin
        rise_time = -1.0;
        fall_time = -1.0;
        kind = 0;
        changes = 0;
        pulses = 0;
        errors = 0;
        high_sum[WIDE] = 0.0;
        high_sum[NARROW] = 0.0;
        low_sum[WIDE] = 0.0;
        low_sum[NARROW] = 0.0;
        count[WIDE] = 0;
        count[NARROW] = 0;
        min_wide = 1.0e9;
        max_wide = 0.0;
        min_narrow = 1.0e9;
        max_narrow = 0.0;
        min_low = 1.0e9;
    end

    task automatic fail(input [8*40:1] what, input real value);
        begin
            errors = errors + 1;
            if (errors <= 2)
                tb_switch_sdf.fail(what, value);
        end
    endtask

    // steady widths, whole periods only
    always @(posedge clock) begin
        if (tb_switch_sdf.learning != 0 && fall_time > rise_time && rise_time > 0.0) begin
            high_sum[tb_switch_sdf.learning] = high_sum[tb_switch_sdf.learning] + (fall_time - rise_time);
            low_sum[tb_switch_sdf.learning] = low_sum[tb_switch_sdf.learning] + ($realtime - fall_time);
            count[tb_switch_sdf.learning] = count[tb_switch_sdf.learning] + 1;
        end
        if (tb_switch_sdf.monitor) begin
            if (clock !== 1'b1)
                fail("clock unknown", 0.0);
            // the register behind the pin must follow its data through every switch
            if (FOLLOW && data !== 1'b0 && data !== 1'b1)
                fail("leaf register unknown", 0.0);
            if (data !== last_data)
                changes = changes + 1;
            width = $realtime - fall_time;
            if (width < min_low)
                min_low = width;
            if (width < low_floor)
                fail("low phase clipped", width);
        end
        rise_time = $realtime;
        last_data = data;
    end

    always @(negedge clock) begin
        fall_time = $realtime;
        if (tb_switch_sdf.monitor) begin
            if (clock !== 1'b0)
                fail("clock unknown", 0.0);
            width = fall_time - rise_time;
            pulses = pulses + 1;
            if (width > wide_floor && width < wide_ceiling) begin
                kind = WIDE;
                if (width < min_wide) min_wide = width;
                if (width > max_wide) max_wide = width;
            end else if (width > narrow_floor && width < narrow_ceiling) begin
                kind = NARROW;
                if (width < min_narrow) min_narrow = width;
                if (width > max_narrow) max_narrow = width;
            end else begin
                kind = 0;
                fail("high pulse clipped or merged", width);
            end
        end
    end

    always @(posedge tb_switch_sdf.learned) begin
        if (count[WIDE] > 0 && count[NARROW] > 0) begin
            high[WIDE] = high_sum[WIDE] / count[WIDE];
            high[NARROW] = high_sum[NARROW] / count[NARROW];
            wide_floor = high[WIDE] - tb_switch_sdf.tolerance;
            wide_ceiling = high[WIDE] + tb_switch_sdf.tolerance;
            narrow_floor = high[NARROW] - tb_switch_sdf.tolerance;
            narrow_ceiling = high[NARROW] + tb_switch_sdf.tolerance;
            low_floor = low_sum[WIDE] / count[WIDE];
            if (low_sum[NARROW] / count[NARROW] < low_floor)
                low_floor = low_sum[NARROW] / count[NARROW];
            low_floor = low_floor - tb_switch_sdf.tolerance;
            tb_switch_sdf.steady_seen(high[WIDE], high[NARROW]);
        end
    end

    always @(posedge tb_switch_sdf.closing) begin
        if (FOLLOW && changes == 0)
            fail("leaf register never toggled", 0.0);
        tb_switch_sdf.leaf_done(FOLLOW, changes, errors, min_wide, max_wide, min_narrow, max_narrow, min_low);
    end

endmodule
