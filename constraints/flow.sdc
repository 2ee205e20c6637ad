# adc clocks
create_clock -name adc_w -period 833.333 [get_ports adc_w]
set_clock_uncertainty -setup 25 [get_clocks adc_w]
set_clock_uncertainty -hold 8 [get_clocks adc_w]

create_clock -name adc_n -period 1666.667 [get_ports adc_n]
set_clock_uncertainty -setup 50 [get_clocks adc_n]
set_clock_uncertainty -hold 8 [get_clocks adc_n]

# core clock
# the flow builds and repairs for wide, the faster functional mode; narrow and shift are checked by sign-off
create_generated_clock -name core -source [get_ports adc_w] -master_clock adc_w -divide_by 1 \
    [get_pins u_clock_mux.u_or/Y]
set_clock_uncertainty -setup 25 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# the narrow branch is idle in wide; holding it keeps adc_n off the core tree
set_case_analysis 0 [get_pins u_clock_mux.u_gate_narrow/GCLK]

# baseband clock
create_clock -name bb_clk -period 1250 [get_ports bb_clk]
set_clock_uncertainty -setup 37.5 [get_clocks bb_clk]
set_clock_uncertainty -hold 8 [get_clocks bb_clk]

# scan clock
# test_mode and scan_en stay free, so scan_clk reaches both trees and shift paths get hold repair
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_clk reaches the core registers through the mux's scan branch, but core, defined on the mux
# output, stops it there, so the flow saw no path between the baseband and core trees in shift and
# sign-off found hold misses into the synchronizers between them (-11.9 ps at SS after the ECO, make
# signoff on 768b8de). A second clock on the mux output, generated from scan_clk, carries scan_clk on
# to the core registers, so the flow repairs those paths as sign-off times them in shift. The tree
# builder stops on two generated clocks on one pin (CTS-0114), so core_scan is created once the tree
# is built (flow/cts_post.tcl reads this file again then); until then the budgets below count from
# scan_clk
set test_clocks {scan_clk}
set scan_reference scan_clk
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name core_scan -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
      -add [get_pins u_clock_mux.u_or/Y]
  set_clock_uncertainty -setup 150 [get_clocks core_scan]
  set_clock_uncertainty -hold 8 [get_clocks core_scan]
  # the flow's estimates put the core tree later against the baseband tree than extraction does: on
  # the closing run (make signoff on 02972ad) the baseband registers' mean arrival fell 23.7 ps further
  # behind the core mean at SS once extracted (make shift-gap, runs/clock_tree.rst). Paths from the
  # core tree, or from tester inputs counted from it, into the baseband registers therefore lose that
  # much hold after routing, and the flow repairs them with 17 ps more uncertainty, which with its
  # 10 ps hold margin covers 27 ps; paths the other way gain it and keep the common 8 ps
  set_clock_uncertainty -hold 25 -from [get_clocks core_scan] -to [get_clocks scan_clk]
  lappend test_clocks core_scan
  set scan_reference core_scan
}

# scan_clk and the functional clocks never run together: test_mode is static
set_clock_groups -physically_exclusive -group $test_clocks -group {adc_w adc_n core bb_clk}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# fanout bound for repair_design: a placement buffer that drove 110 loads over 13 by 9 um passed the
# global-route estimate, yet its routed slew reached 366 ps at SS and 392 ps at FF against 320
# (make signoff steps on 92613ab, runs/signoff.rst); nets of 32 loads at most keep that load apart
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# adc data, at the pin
set adc_ports [get_ports {adc_i[*] adc_q[*] adc_valid}]
set_input_delay -clock adc_w -max 333.333 $adc_ports
set_input_delay -clock adc_w -min 30 $adc_ports

# gain backoff
set backoff_ports [get_ports {backoff_code[*] backoff_strobe}]
set_output_delay {*}[at_mean_arrival core] -max 416.667 $backoff_ports
set_output_delay {*}[at_mean_arrival core] -min 0 $backoff_ports

# baseband link
set baseband_inputs [get_ports {smp_ready cfg_data[*] cfg_valid}]
set_input_delay {*}[at_mean_arrival bb_clk] -max 625 $baseband_inputs
set_input_delay {*}[at_mean_arrival bb_clk] -min 0 $baseband_inputs

# in shift the tester drives these inputs on scan_clk (shift.sdc); its hold budget here lets the flow
# repair the miss that sign-off found into the config fifo words (-34.5 ps, make signoff on 524a231).
# Sign-off counts the tester's budgets from the register nearest the mean arrival of every register
# on scan_clk, 15,514 core and 751 baseband flops in the chains; here scan_clk reaches the baseband
# registers alone, and counted from their mean the flow left cfg_data into the config fifo words at
# -6.4 ps (core_scan trial, routed, runs/clock_tree.rst). So the budgets of every port that the tester
# drives or reads in shift count from the core registers' mean, on core_scan once the tree is built
set tester_inputs [get_ports {adc_i[*] adc_q[*] adc_valid smp_ready cfg_data[*] cfg_valid}]
set_input_delay {*}[at_mean_arrival $scan_reference] -max 2000 -add_delay $tester_inputs
set_input_delay {*}[at_mean_arrival $scan_reference] -min 0 -add_delay $tester_inputs

set baseband_outputs [get_ports {smp_data[*] smp_valid cfg_ready}]
set_output_delay {*}[at_mean_arrival bb_clk] -max 687.5 $baseband_outputs
set_output_delay {*}[at_mean_arrival bb_clk] -min 0 $baseband_outputs

# scan ports
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}[at_mean_arrival $scan_reference] -max 2000 $scan_inputs
set_input_delay {*}[at_mean_arrival $scan_reference] -min 0 [get_ports {scan_en test_mode}]
# each scan_in port drives one buffer and a long wire to its chain's first flop, which the placement
# estimate reads far slower than extraction: from scan_in[2] 65.1 ps against 27.3 ps routed at FF, so
# the flow saw +30.9 ps of hold where sign-off found -7.1 ps in shift (make signoff on 02972ad,
# make report-path, runs/eco.rst). The flow's budget for these inputs is that much earlier than
# sign-off's, so it repairs those paths as extraction will time them
set scan_wire_margin 40
set_input_delay {*}[at_mean_arrival $scan_reference] -min [expr {-$scan_wire_margin}] [get_ports {scan_in[*]}]

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival $scan_reference] -max 2000 $scan_outputs
set_output_delay {*}[at_mean_arrival $scan_reference] -min 0 $scan_outputs

# in wide and narrow the scan data inputs are timed against the functional clocks (wide.sdc); the
# same budgets here let the flow repair the hold miss that sign-off found from scan_in[0] in wide
# (-29.5 ps, make signoff on c770960), which the scan_clk budgets above did not show
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival core] -max 333.333 -add_delay $core_scan_inputs
set_input_delay {*}[at_mean_arrival core] -min 0 -add_delay $core_scan_inputs
set_input_delay {*}[at_mean_arrival bb_clk] -max 500 -add_delay [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival bb_clk] -min 0 -add_delay [get_ports {scan_in[7]}]

# scan outputs also carry the last flop's functional output
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}[at_mean_arrival core] -max 333.333 -add_delay $core_scan_outputs
set_output_delay {*}[at_mean_arrival bb_clk] -max 500 -add_delay [get_ports {scan_out[7]}]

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
