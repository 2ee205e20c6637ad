source flow/lookup.tcl
source flow/shift_balance.tcl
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

# srams on the register tree, each beside the nearest leaf that has none yet: four srams on one leaf
# made it and its registers 100 ps late. Hung on the leaf directly, up to 46 um away, the sram's
# 25 fF pin and wire slowed the leaf's registers to 60.2 to 117.0 ps of clock slew (slow, extracted)
# on eight of the ten leaves; behind a buffer on the leaf, the srams came 23 to 87 ps after their
# neighbouring registers (placement estimate). So each sram is a leaf of its own: a BUFx12 beside
# the leaf's driver, fed from the driver's input net, drives the sram alone.
set taken {}
set hung {}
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

  set leaf_driver [[$nearest getFirstOutput] getInst]
  set branch [$leaf_driver findITerm A]
  if {$branch eq "NULL" || [$branch getNet] eq "NULL"} {
    utl::error FLW 26 "the driver of [$nearest getName] has no input net"
  }
  $pin connect [$branch getNet]
  lappend taken [$nearest getName]
  lappend hung [list $name $nearest $nearest_distance]
}

# insert_buffer stops on a pin that odb connected behind the estimate's back (EST-0104), so the
# estimate is made again once all srams are connected
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry name nearest nearest_distance
  lassign [[$nearest getFirstOutput] getAvgXY] found driver_x driver_y
  set buffer [string map {. _ \\ "" [ "" ] ""} $name]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [list [get_pins "$name/clk"]] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name clock_$buffer -net_name clock_$buffer
  utl::report "cts: $name on a buffer of its own beside the driver of [$nearest getName], [format %.1f [expr {double($nearest_distance) / $dbu}]] um away"
}

# shift: the baseband tree delayed to the core tree's arrivals (flow/shift_balance.tcl)
set stages [balance_shift_trees {estimate_parasitics -placement}]
utl::report "cts: $stages delay stages on the scan input of the baseband clock selector"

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
