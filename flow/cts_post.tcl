source flow/lookup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# srams on the register tree
foreach sram $::sram_clocks {
  lassign $sram name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${root}_regs" [$net getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 10 "no leaf of $root near sram $name"
  }
  $pin connect $nearest
  utl::report "cts: $name on [$nearest getName], [format %.1f [expr {double($nearest_distance) / $dbu}]] um from its driver"
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the tree before repair, for clock and hold analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
