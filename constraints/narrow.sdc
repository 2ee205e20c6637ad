# adc clocks
create_clock -name adc_w -period 833.333 [get_ports adc_w]
set_clock_uncertainty -setup 25 [get_clocks adc_w]
set_clock_uncertainty -hold 8 [get_clocks adc_w]

create_clock -name adc_n -period 1666.667 [get_ports adc_n]
set_clock_uncertainty -setup 50 [get_clocks adc_n]
set_clock_uncertainty -hold 8 [get_clocks adc_n]

# core clock
# core is the OR of the three gated branches; in this mode only the adc_n branch is live
create_generated_clock -name core -source [get_ports adc_n] -master_clock adc_n -divide_by 1 \
    [get_pins u_clock_mux.u_or/Y]
set_clock_uncertainty -setup 50 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# the wide and scan branches are idle; the live narrow ICG keeps its enable free for its gating check
set_case_analysis 0 [get_pins u_clock_mux.u_gate_wide/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_scan/GCLK]

# baseband clock
create_clock -name bb_clk -period 1250 [get_ports bb_clk]
set_clock_uncertainty -setup 37.5 [get_clocks bb_clk]
set_clock_uncertainty -hold 8 [get_clocks bb_clk]

# functional mode
# test_mode is static and scan_en only moves during shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# adc data, at the pin
set adc_ports [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay -clock adc_n -max 666.667 $adc_ports
set_input_delay -clock adc_n -min 30 $adc_ports

# gain backoff
set backoff_ports [get_ports {backoff_code[*] backoff_strobe}]
set_output_delay {*}[at_mean_arrival core] -max 833.333 $backoff_ports
set_output_delay {*}[at_mean_arrival core] -min 0 $backoff_ports

# baseband link
set baseband_inputs [get_ports {smp_ready cfg_data[*] cfg_valid}]
set_input_delay {*}[at_mean_arrival bb_clk] -max 625 $baseband_inputs
set_input_delay {*}[at_mean_arrival bb_clk] -min 0 $baseband_inputs

set baseband_outputs [get_ports {smp_data[*] smp_valid cfg_ready}]
set_output_delay {*}[at_mean_arrival bb_clk] -max 687.5 $baseband_outputs
set_output_delay {*}[at_mean_arrival bb_clk] -min 0 $baseband_outputs

# scan ports
# chains 0 to 6 hold core registers and chain 7 the baseband registers
# scan_clk is gated off by test_mode and only a data input here
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode scan_clk}]
set_input_delay {*}[at_mean_arrival core] -max 666.667 $core_scan_inputs
set_input_delay {*}[at_mean_arrival core] -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}[at_mean_arrival core] -max 666.667 $core_scan_outputs
set_output_delay {*}[at_mean_arrival core] -min 0 $core_scan_outputs

set_input_delay {*}[at_mean_arrival bb_clk] -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival bb_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival bb_clk] -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival bb_clk] -min 0 [get_ports {scan_out[7]}]

# asynchronous inputs
# these inputs carry no budget; a zero delay on the clock of their synchronizers lets OpenSTA time the bounds
set_input_delay 0 -clock core [get_ports {mode_narrow rst_n}]
set_input_delay 0 -clock bb_clk [get_ports bb_rst_n]

# mode_narrow enters through the core select synchronizer, and through the branch synchronizers while core is in reset
set_max_delay 800 -ignore_clock_latency -from [get_ports mode_narrow]
# mode_narrow has no hold relation to any clock
set_false_path -hold -from [get_ports mode_narrow]

# both resets assert asynchronously and release through their own synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n bb_rst_n}]
# reset release is resynchronized, so there is no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n bb_rst_n}]

# clock mux control
set mux_first_stages [get_cells {u_clock_mux.wide_sync_0* u_clock_mux.narrow_sync_0*}]
# each branch synchronizer takes the select from core and the other branch's last stage from the other adc clock
set_max_delay 800 -ignore_clock_latency -to $mux_first_stages
# the branch synchronizers resolve these inputs, so no hold relation applies
set_false_path -hold -to $mux_first_stages

# crossings between core and bb_clk
set crossing_first_stages [get_cells {u_config_parser.*.stage_0* u_output_packer.*.stage_0*}]
# gray pointers, in-reset flags and the flush state cross through two-flop synchronizers;
# the bound keeps the bits of a pointer within one wide core cycle of each other
set_max_delay 800 -ignore_clock_latency -from [get_clocks {core bb_clk}] -to $crossing_first_stages
# synchronized crossings have no hold relation
set_false_path -hold -from [get_clocks {core bb_clk}] -to $crossing_first_stages

# fifo words are read on the other clock only after their pointer has passed the synchronizer, two edges later at least
set_max_delay 800 -ignore_clock_latency -from [get_cells u_output_packer.u_fifo.storage*] -to [get_clocks bb_clk]
set_max_delay 800 -ignore_clock_latency -from [get_cells u_config_parser.u_fifo.storage*] -to [get_clocks core]
# a word is held until its pointer has crossed, so no hold relation applies
set_false_path -hold -from [get_cells u_output_packer.u_fifo.storage*] -to [get_clocks bb_clk]
set_false_path -hold -from [get_cells u_config_parser.u_fifo.storage*] -to [get_clocks core]
