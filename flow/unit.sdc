# core clock of a unit placed alone
create_clock -name core -period 833.333 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# baseband clock, where the unit has one
if {[llength [get_ports -quiet bb_clk]]} {
  create_clock -name bb_clk -period 1250 [get_ports bb_clk]
  set_clock_uncertainty -setup 37.5 [get_clocks bb_clk]
  set_clock_groups -asynchronous -group core -group bb_clk
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports are taken as register outputs and inputs of the neighbouring units
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports -quiet bb_clk]]
set_input_delay -clock core 80 $data_inputs
set_output_delay -clock core 100 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]
