module config_parser (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         bb_clk,
    input  wire         bb_reset,
    input  wire [63:0]  cfg_data,
    input  wire         cfg_valid,
    output wire         cfg_ready,

    output wire         cancel_enable,
    output wire         train_enable,
    output wire         two_passes,
    output wire [3:0]   plan,
    output wire [15:0]  train_cycles,
    output wire [3:0]   mu_shift,
    output wire [2:0]   detect_shift,
    output wire [11:0]  envelope_min,
    output wire [3:0]   power_shift,
    output wire [3:0]   decay_shift,
    output wire [11:0]  attack_level,
    output wire [5:0]   attack_step,
    output wire [7:0]   attack_holdoff,
    output wire [11:0]  release_level,
    output wire [15:0]  hold_cycles,

    output wire         load_command,
    output wire         set_write_valid,
    input  wire         set_write_ready,
    output wire [6:0]   set_write_index,
    output wire [511:0] set_write_data
);

    wire        header;
    wire        link_open;
    wire        fifo_write;
    wire        fifo_ready;
    wire        bb_flush;
    wire        core_flush;
    wire        word_valid;
    wire        word_ready;
    wire [64:0] word_data;
    wire        register_write;
    wire [15:0] register_address;
    wire [31:0] register_data;

    // baseband side
    assign fifo_write = cfg_valid & link_open;
    assign cfg_ready = fifo_ready & link_open;

    packet_tracker u_tracker (
        .bb_clk(bb_clk),
        .bb_reset(bb_reset),
        .word_taken(cfg_valid & cfg_ready),
        .length(cfg_data[55:48]),
        .header(header)
    );

    async_fifo #(.WIDTH(65), .DEPTH(8)) u_fifo (
        .wr_clk(bb_clk),
        .wr_reset(bb_reset),
        .wr_valid(fifo_write),
        .wr_ready(fifo_ready),
        .wr_data({header, cfg_data}),
        .wr_flush(bb_flush),
        .rd_clk(clk),
        .rd_reset(reset),
        .rd_valid(word_valid),
        .rd_ready(word_ready),
        .rd_data(word_data),
        .rd_flush(core_flush)
    );

    flush_guard u_guard (
        .clk(clk),
        .reset(reset),
        .core_flush(core_flush),
        .bb_clk(bb_clk),
        .bb_reset(bb_reset),
        .bb_flush(bb_flush),
        .link_open(link_open)
    );

    // core side
    packet_decoder u_decoder (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .flush(core_flush),
        .word_valid(word_valid),
        .word_ready(word_ready),
        .word_data(word_data),
        .register_write(register_write),
        .register_address(register_address),
        .register_data(register_data),
        .load_command(load_command),
        .set_write_valid(set_write_valid),
        .set_write_ready(set_write_ready),
        .set_write_index(set_write_index),
        .set_write_data(set_write_data)
    );

    register_file u_registers (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .write(register_write),
        .address(register_address),
        .data(register_data),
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
        .hold_cycles(hold_cycles)
    );

endmodule
