module register_file (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] data,

    output reg         cancel_enable,
    output reg         train_enable,
    output reg         two_passes,
    output reg  [3:0]  plan,
    output reg  [15:0] train_cycles,
    output reg  [3:0]  mu_shift,
    output reg  [2:0]  detect_shift,
    output reg  [11:0] envelope_min,
    output reg  [3:0]  power_shift,
    output reg  [3:0]  decay_shift,
    output reg  [11:0] attack_level,
    output reg  [5:0]  attack_step,
    output reg  [7:0]  attack_holdoff,
    output reg  [11:0] release_level,
    output reg  [15:0] hold_cycles
);

    wire gated_clk;
    wire gate_enable;

    assign gate_enable = reset | write;

    clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_enable(scan_en), .gated_clk(gated_clk));

    // no write qualifier below, because the gate opens only for reset or a write
    always @(posedge gated_clk) begin
        if (reset) begin
            cancel_enable <= 1'b1;
            train_enable <= 1'b1;
            two_passes <= 1'b1;
            plan <= 4'd0;
            train_cycles <= 16'd9600;
            mu_shift <= 4'd4;
            detect_shift <= 3'd3;
            envelope_min <= 12'd256;
            power_shift <= 4'd10;
            decay_shift <= 4'd6;
            attack_level <= 12'd1800;
            attack_step <= 6'd8;
            attack_holdoff <= 8'd64;
            release_level <= 12'd600;
            hold_cycles <= 16'd4096;
        end else begin
            case (address)
                16'h0000: begin
                    cancel_enable <= data[0];
                    train_enable <= data[1];
                    two_passes <= data[2];
                end
                16'h0001: begin
                    if (data[3:0] <= 4'd11) begin
                        plan <= data[3:0];
                    end
                end
                16'h0002: train_cycles <= data[15:0];
                16'h0003: mu_shift <= data[3:0];
                16'h0004: detect_shift <= data[2:0];
                16'h0005: envelope_min <= data[11:0];
                16'h0006: power_shift <= data[3:0];
                16'h0007: decay_shift <= data[3:0];
                16'h0008: attack_level <= data[11:0];
                16'h0009: attack_step <= data[5:0];
                16'h000A: attack_holdoff <= data[7:0];
                16'h000B: release_level <= data[11:0];
                16'h000C: hold_cycles <= data[15:0];
                default: begin
                end
            endcase
        end
    end

endmodule
