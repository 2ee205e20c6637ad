source flow/lookup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the wide and narrow gates stand beside their clock pins, so the buffers that the builder put in front of them
# only add insertion delay; each is taken out and its loads moved to its input net
foreach gate {u_clock_mux.u_gate_wide u_clock_mux.u_gate_narrow} {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match "clkbuf_*" [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input
      }
    }
    utl::report "cts: [$buffer getName] taken out in front of $gate"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# srams on the register tree, each on the nearest leaf that has none yet: four srams on one leaf
# made it and its registers 100 ps late
set taken {}
foreach sram $::sram_clocks {
  lassign $sram name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  # the builder splits registers from clock gates into a tree of their own, named _regs, unless
  # it balances no insertion delay
  set leaves {}
  foreach net [$block getNets] {
    if {[string match "clknet_leaf_*_${root}_regs" [$net getName]]} {
      lappend leaves $net
    }
  }
  if {$leaves eq ""} {
    foreach net [$block getNets] {
      if {[string match "clknet_leaf_*_$root" [$net getName]]} {
        lappend leaves $net
      }
    }
  }
  foreach net $leaves {
    if {[$net getName] in $taken} {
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
  lappend taken [$nearest getName]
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
