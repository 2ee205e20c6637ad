source flow/lookup.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database

# with CHECK_LEGALIZE set, as for a database from global placement, the cells are legalized in memory
# first, because global placement leaves a few of them in the keep-out for legalization to move out
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline against the synthesized area
set stage_area 0.0
set macro_area 0.0
set synthesized [open $::env(RESULTS_DIR)/2_1_synth_area.txt]
set synthesized_area [string trim [read $synthesized]]
close $synthesized
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set stage_area [expr {$stage_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {($synthesized_area + $macro_area) / $core_area}]
set utilization [expr {($stage_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
utl::report "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f $aspect]"
utl::report "utilization: [format %.1f [expr {100 * $start_utilization}]]% from synthesis, [format %.1f [expr {100 * $utilization}]]% at this stage"
# the outline is fixed at rtl freeze, where synthesis filled 54% of the core; later rtl fixes may move
# that by a point or two
if {abs($die_width - 259.20) > 0.001 || abs($die_height - 173.34) > 0.001} {
  fail "die is [format %.3f $die_width] x [format %.3f $die_height] um, not the frozen 259.200 x 173.340 um"
}
if {$start_utilization > 0.56} {
  fail "utilization from synthesis is [format %.3f $start_utilization], over 0.56"
}
if {abs($aspect - 1.5) > 0.02} {
  fail "core aspect ratio is [format %.3f $aspect], not 1.5"
}
# growth from scan, buffering and repair
if {$utilization > 0.75} {
  fail "utilization [format %.3f $utilization] is over 0.75"
}

# keep-out, south-east corner
set keepout_x1 [expr {round(0.8 * [$die dx])}]
set keepout_y2 [expr {round(0.25 * [$die dy])}]
set keepout [list $keepout_x1 [$die yMin] [$die xMax] $keepout_y2]
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x1 && [$box yMax] >= $keepout_y2 && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
    set covered 1
  }
}
if {!$covered} {
  fail "keep-out has no hard placement blockage over it"
}
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x1 && [$box yMax] >= $keepout_y2 && [$box xMax] >= [$die xMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-out has no routing blockage on $layer"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    fail "row [$row getName] enters the keep-out"
  }
}

# cells by their centre, since global placement leaves them overlapping edges until legalization
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set inside [overlaps $box {*}$keepout]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {$x >= [lindex $keepout 0] && $y <= [lindex $keepout 3]}]
  }
  if {$inside} {
    fail "instance [$inst getName] enters the keep-out"
  }
}

# supply shapes below M5; signal wires are held out by the M1 to M4 blockages above
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] < 5 && [overlaps $shape {*}$keepout]} {
        fail "supply shape on [$layer getName] of [$net getName] enters the keep-out"
      }
    }
  }
}

# macros
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  foreach second [lrange $macros [expr {$i + 1}] end] {
    set box [$second getBBox]
    if {[overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# capture row on the north edge: pairs face each other across a channel of 14 um or more
set capture_srams [srams_of u_capture_buffer fakeram_256x64]
if {[llength $capture_srams] != 8} {
  fail "[llength $capture_srams] capture srams found, 8 expected"
}
set capture_y ""
set i 0
foreach inst $capture_srams {
  set box [$inst getBBox]
  if {$capture_y eq ""} {
    set capture_y [$box yMin]
  } elseif {[$box yMin] != $capture_y} {
    fail "capture sram $i is out of the row"
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 2.2} {
    fail "capture sram $i is not against the north edge"
  }
  set expected [expr {$i % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "capture sram $i is [$inst getOrient], not $expected"
  }
  if {$i % 2} {
    set channel [um [expr {[$box xMin] - [[[lindex $capture_srams [expr {$i - 1}]] getBBox] xMax]}]]
    if {$channel < 14.0} {
      fail "channel before capture sram $i is [format %.2f $channel] um"
    }
  }
  incr i
}

# coefficient srams on the west edge, facing each other
lassign [srams_of u_coefficient_store fakeram_256x128] west east
if {$east eq ""} {
  fail "the two coefficient srams are not found"
} else {
  if {[[$west getBBox] xMin] != [$core xMin]} {
    fail "coefficient sram 0 is not on the west edge"
  }
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "coefficient srams do not face each other"
  }
  if {[um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] < 14.0} {
    fail "coefficient channel is under 14 um"
  }
}

# pins by interface
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    return ""
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set middle [expr {[$die dx] / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge [edge_of $box]
  if {[regexp {^(smp_|cfg_|bb_)} $name]} {
    if {$edge ne "north" || $x < $middle} {
      fail "port $name is not on the east half of the north edge"
    }
  } elseif {$edge ne "south"} {
    fail "port $name is on the $edge edge, not the south"
  } elseif {[regexp {^scan_} $name] && $x > $middle} {
    fail "port $name is not in the west part of the south edge"
  } elseif {[regexp {^backoff_} $name] && ($x > $keepout_x1 || $keepout_x1 - $x > 10 * $dbu)} {
    fail "port $name is not just west of the keep-out"
  } elseif {[regexp {^adc_[wn]$} $name] && abs($x - $middle) > 2 * $dbu} {
    fail "adc clock $name is not at the middle of the south edge"
  } elseif {$x >= $keepout_x1} {
    fail "port $name is in front of the keep-out"
  }
}
foreach name {bb_clk bb_rst_n} {
  set box [pin_box $name]
  if {$box ne "" && [um [expr {[$die xMax] - [$box xMax]}]] > 5.0} {
    fail "port $name is not at the east end of the north edge"
  }
}

# routing layers
set settings [open flow/config.mk]
set text [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $text] || ![regexp -line {^export MIN_ROUTING_LAYER = M[12]$} $text]} {
  fail "signal routing is not set to M1 to M7 in flow/config.mk"
}

# scan chains

# next scan input on a net, through buffers and inverters: {flop instance} or {port name}
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set onward [next_stage [[$inst findITerm Y] getNet]]
      if {$onward ne ""} {
        return $onward
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  return ""
}

set synchronizers [synchronizer_flops $::env(RESULTS_DIR)/1_2_yosys.v]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[dict exists $synchronizers [$inst getName]]} {
      fail "synchronizer flop [$inst getName] is a scan flop"
    }
  }
}
set lengths {}
set stitched 0
for {set i 0} {$i < 8} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set stage [expr {$net eq "NULL" ? "" : [next_stage $net]}]
  set length 0
  set roots {}
  while {[lindex $stage 0] eq "flop" && $length <= $scan_flops} {
    set flop [lindex $stage 1]
    dict set roots [clock_root [$flop findITerm CLK]] 1
    incr length
    set stage [next_stage [[$flop findITerm QN] getNet]]
  }
  if {$stage ne [list port "scan_out\[$i\]"]} {
    fail "chain $i does not run from scan_in\[$i\] to scan_out\[$i\]"
  }
  set tree [expr {$i < 7 ? "u_clock_mux.u_or" : "u_bb_clock.u_mux"}]
  if {[dict keys $roots] ne [list $tree]} {
    fail "chain $i is not on the $tree tree alone: [dict keys $roots]"
  }
  lappend lengths $length
  incr stitched $length
}
utl::report "scan: $scan_flops scan flops, chains [join $lengths { }]"
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flops"
}
# the baseband tree has too few flops for a full chain; a shorter chain adds no shift cycles
set core_lengths [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest == 0 || ($longest - $shortest) > 0.1 * $longest} {
  fail "core chains are not balanced within 10%: $shortest to $longest"
}
if {[lindex $lengths 7] > $longest} {
  fail "the baseband chain is longer than the core chains"
}

foreach failure $failures {
  utl::report "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
utl::report "check_floorplan: floorplan and scan targets met"
