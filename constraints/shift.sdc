# scan clock
# core is not defined here: scan_clk reaches the core registers through the mux and the baseband registers through their selector
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# adc clocks, for the clock mux control only
create_clock -name adc_w -period 833.333 [get_ports adc_w]
set_clock_uncertainty -setup 25 [get_clocks adc_w]
set_clock_uncertainty -hold 8 [get_clocks adc_w]

create_clock -name adc_n -period 1666.667 [get_ports adc_n]
set_clock_uncertainty -setup 50 [get_clocks adc_n]
set_clock_uncertainty -hold 8 [get_clocks adc_n]

# the wide and narrow branches are idle; test_mode holds both functional enables off
set_case_analysis 0 [get_pins u_clock_mux.u_gate_wide/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_narrow/GCLK]

# shift mode
# every register on scan_clk, every scan flop taking its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# ports
# the tester times every port against scan_clk
set tester_inputs [get_ports {adc_i[*] adc_q[*] adc_valid smp_ready cfg_data[*] cfg_valid scan_in[*] scan_en test_mode}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $tester_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $tester_inputs

set tester_outputs [get_ports {backoff_code[*] backoff_strobe smp_data[*] smp_valid cfg_ready scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $tester_outputs

# asynchronous inputs
# these inputs carry no budget; a zero delay on scan_clk lets OpenSTA time the bounds below
set_input_delay 0 -clock scan_clk [get_ports {mode_narrow rst_n bb_rst_n}]

# mode_narrow enters through the core select synchronizer
set_max_delay 800 -ignore_clock_latency -from [get_ports mode_narrow]
# mode_narrow has no hold relation to any clock
set_false_path -hold -from [get_ports mode_narrow]

# both resets assert asynchronously and release through their own synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n bb_rst_n}]
# reset release is resynchronized, so there is no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n bb_rst_n}]
