# clock path breakdown at one corner: for the latest register, the latest sram and the median register of
# a mode's functional clock, each stage from the clock pin to the sink (cell delay, wire delay, distance),
# and the arrival spread of registers and sram pins. Used to judge clock tree trials (runs/clock_tree.rst).
#   ODB, TIMING_CORNER (slow, typical or fast), SPEF (empty: placement estimate), MODE,
#   BREAKDOWN_WORK (a folder for the library copies)
source flow/timing_session.tcl
timing_load $::env(TIMING_CORNER) $::env(ODB) $::env(BREAKDOWN_WORK)
set parasitics [timing_parasitics $::env(SPEF)]
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [dict get {wide core narrow core shift scan_clk} $mode]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# stages from the sink back to the port
proc breakdown {sink_iterm} {
  global dbu
  set rows {}
  set load $sink_iterm
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      break
    }
    set load_time [clock_arrival [sta_pin $load]]
    lassign [xy $load] lx ly
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend rows [format "  %-14s %-28s wire %6.1f ps  at %6.1f" port [$net getName] $load_time $load_time]
      break
    }
    set inst [$driver getInst]
    set out_time [clock_arrival [sta_pin $driver]]
    lassign [xy $driver] dx dy
    set distance [expr {double(abs($dx - $lx) + abs($dy - $ly)) / $dbu}]
    # the clock input of the driver: the one with the latest clock arrival
    set input ""
    set in_time ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set time [clock_arrival [sta_pin $iterm]]
      if {$time ne "" && ($in_time eq "" || $time > $in_time)} {
        set in_time $time
        set input $iterm
      }
    }
    set cell_delay [expr {$in_time eq "" ? 0 : $out_time - $in_time}]
    lappend rows [format "  %-14s %-28s cell %6.1f  wire %6.1f ps  %6.1f um  fanout %4d  at %6.1f  %s" \
      [string range [[$inst getMaster] getName] 0 13] [string range [$net getName] 0 27] $cell_delay \
      [expr {$load_time - $out_time}] $distance [expr {[llength [$net getITerms]] - 1}] $load_time \
      [string map {\\ ""} [$inst getName]]]
    if {$input eq ""} {
      break
    }
    set load $input
  }
  foreach row [lreverse $rows] {
    puts $row
  }
}

set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
  if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference]} {
    continue
  }
  set value [clock_arrival $pin]
  if {$value eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match fakeram* $reference]} {
    lappend srams [list $value $iterm]
  } else {
    lappend registers [list $value $iterm]
  }
}
set registers [lsort -real -index 0 $registers]
set srams [lsort -real -index 0 $srams]
set count [llength $registers]
proc pct {list p} {
  return [lindex [lindex $list [expr {int(($p / 100.0) * ([llength $list] - 1))}]] 0]
}
puts [format "SPREAD %s %s registers %d min %.1f p10 %.1f median %.1f p90 %.1f p99 %.1f max %.1f" $mode $parasitics \
  $count [pct $registers 0] [pct $registers 10] [pct $registers 50] [pct $registers 90] [pct $registers 99] [pct $registers 100]]
puts [format "SPREAD %s srams %d min %.1f max %.1f" $mode [llength $srams] [pct $srams 0] [pct $srams 100]]
foreach entry $srams {
  lassign $entry value iterm
  puts [format "  sram %6.1f %s" $value [string map {\\ ""} [[$iterm getInst] getName]]]
}
puts "PATH latest sram"
breakdown [lindex [lindex $srams end] 1]
puts "PATH latest register"
breakdown [lindex [lindex $registers end] 1]
puts "PATH median register"
breakdown [lindex [lindex $registers [expr {$count / 2}]] 1]
puts "PATH earliest register"
breakdown [lindex [lindex $registers 0] 1]

# each clock gate of the tree: arrival at its clock pin, and the spread of the registers behind it
puts "GATES"
set gate_sinks [dict create]
foreach entry $registers {
  lassign $entry value iterm
  # climb to the nearest gate above the register
  set load $iterm
  set gate ""
  for {set level 0} {$level < 30} {incr level} {
    set net [$load getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set load [$inst findITerm A]
    if {$load eq "NULL"} {
      break
    }
  }
  dict lappend gate_sinks $gate $value
}
dict for {gate values} $gate_sinks {
  set values [lsort -real $values]
  if {$gate eq ""} {
    set at "-"
  } else {
    set at [format %.1f [clock_arrival [get_pins "$gate/CLK"]]]
  }
  puts [format "  gate %-70s at %6s  registers %5d  min %6.1f  max %6.1f" [string map {\\ ""} $gate] $at \
    [llength $values] [lindex $values 0] [lindex $values end]]
}
