read_db $::env(CHECK_ODB)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
set corner $::env(CHECK_CORNER)
set block [ord::get_db_block]

# a root that drives the registers directly has no tree under it
foreach root {u_clock_mux.u_or u_bb_clock.u_mux} {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    puts "TREE $corner - $root missing - - - - 0 0 0"
    continue
  }
  set fanout 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set fanout [llength [[$iterm getNet] getITerms]]
    }
  }
  if {$fanout > 64} {
    puts "TREE $corner - $root untree - - - - $fanout 0 0"
  }
}

if {$::env(CHECK_SPEF) ne ""} {
  set parasitics "spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set parasitics "placement estimate"
}

# only clock arrivals count: with test_mode free, its input delay reaches the baseband clock pins as data
proc clock_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || ($clock ne "" && $name ne $clock)} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# database names, with escaped brackets
proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram neighbours: the registers on its own clock net, else the nearest ones
proc neighbours {sram registers} {
  set inst [[ord::get_db_block] findInst $sram]
  set net [[$inst findITerm clk] getNet]
  set found {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $registers $name]} {
        lappend found $name
      }
    }
  }
  if {[llength $found] > 0} {
    return [list net $found]
  }
  lassign [location $sram] x y
  set distances {}
  foreach name [dict keys $registers] {
    lassign [location $name] px py
    lappend distances [list [expr {abs($px - $x) + abs($py - $y)}] $name]
  }
  return [list nearest [lmap pair [lrange [lsort -integer -index 0 $distances] 0 15] {lindex $pair 1}]]
}

# each mode from its own constraints, without the on-chip variation derates
foreach mode {wide narrow shift} {
  if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    estimate_parasitics -placement
  }
  read_sdc constraints/$mode.sdc
  # opensta passes no rising edge through an icg whose enable or test enable is held at 1, so under
  # case analysis scan_clk would reach neither the core (u_gate_scan) nor the registers behind the
  # clock gates. test_mode and scan_en go free here, and each gate keeps its gating check.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  unset_timing_derate
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  set trees [dict create wide {core adc_w u_gate_wide} narrow {core adc_n u_gate_narrow} shift {scan_clk scan_clk u_gate_scan}]
  lassign [dict get $trees $mode] clock source gate
  set rows [list [list $clock $source $gate]]
  if {$mode ne "shift"} {
    lappend rows [list bb_clk bb_clk ""]
  }
  foreach row $rows {
    lassign $row clock source gate
    set registers [dict create]
    set srams [dict create]
    set unreached 0
    foreach pin [all_registers -clock_pins] {
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      if {$clock ni $clocks} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      if {[string match ICG* $reference]} {
        continue
      }
      set value [clock_arrival $pin $clock]
      if {$value eq ""} {
        incr unreached
        continue
      }
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[string match fakeram* $reference]} {
        dict set srams $name $value
      } else {
        dict set registers $name $value
      }
    }
    if {[dict size $registers] == 0} {
      puts "TREE $corner $mode $clock unreached - - - - $unreached $unreached 0"
      continue
    }

    set latest ""
    set earliest ""
    dict for {name value} $registers {
      if {$latest eq "" || $value > $latest} {
        set latest $value
        set latest_name $name
      }
      if {$earliest eq "" || $value < $earliest} {
        set earliest $value
        set earliest_name $name
      }
    }
    set insertion $latest
    set insertion_name $latest_name
    dict for {name value} $srams {
      if {$value > $insertion} {
        set insertion $value
        set insertion_name $name
      }
    }

    set to_mux "-"
    set mux "-"
    if {$gate ne ""} {
      set at_gate [clock_arrival [get_pins u_clock_mux.$gate/CLK] ""]
      set at_root [clock_arrival [get_pins u_clock_mux.u_or/Y] ""]
      if {$at_gate ne "" && $at_root ne ""} {
        set to_mux [format %.1f $at_gate]
        set mux [format %.1f [expr {$at_root - $at_gate}]]
      }
    }
    puts [format "TREE %s %s %s %s %.1f %.1f %s %s %d %d %d" $corner $mode $clock $source $insertion \
      [expr {$latest - $earliest}] $to_mux $mux [dict size $registers] $unreached [dict size $srams]]
    puts [string map {\\ ""} "  insertion at $insertion_name, register skew from $earliest_name to $latest_name"]

    if {[dict size $srams] > 0} {
      dict for {name value} $srams {
        lassign [neighbours $name $registers] basis found
        set sum 0.0
        foreach register $found {
          set sum [expr {$sum + [dict get $registers $register]}]
        }
        set offset [expr {$value - $sum / [llength $found]}]
        puts [format "SRAM %s %s %s %s %.1f %.1f %d %s" $corner $mode $clock [string map {\\ ""} $name] $value $offset \
          [llength $found] $basis]
      }
    }
  }
  sta::clear_sta
}
puts "PARASITICS $parasitics"
