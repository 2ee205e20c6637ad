read_db $::env(CHECK_ODB)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
if {$::env(CHECK_NETLIST) ne ""} {
  write_verilog $::env(CHECK_NETLIST)
}

# port drive and load as in the mode constraints, without case analysis, so every mux arc gets a delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}
if {$::env(CHECK_SDF) ne ""} {
  write_sdf -digits 3 $::env(CHECK_SDF)
}
