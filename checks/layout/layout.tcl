read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {x1 y1 x2 y2} {
  lassign $::keepout kx1 ky1 kx2 ky2
  expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}
}

proc commas {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc below_m5 {layer} {
  expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < 5}
}

set die [$block getDieArea]

# keep-out, as the hard blockage in the south-east corner
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  puts "LAYOUT FAIL no keep-out blockage in the south-east corner of [$::env(CHECK_ODB)]"
  exit 1
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_text [format "x >= %.3f, y <= %.3f um" [um $keepout_x1] [um $keepout_y2]]
if {[$die dx] - ($keepout_x2 - $keepout_x1) > 0.8 * [$die dx] + $dbu || $keepout_y2 - $keepout_y1 < 0.25 * [$die dy] - $dbu} {
  fail "keep-out $keepout_text is smaller than 20% of the width by 25% of the height"
}

# a cell, an sram move and a wire put into the keep-out, in memory only, to see the check fail
if {[info exists ::env(CHECK_INTRUDE)] && $::env(CHECK_INTRUDE)} {
  set x [expr {($keepout_x1 + $keepout_x2) / 2}]
  set y [expr {($keepout_y1 + $keepout_y2) / 2}]
  set intruder [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] keepout_intruder]
  $intruder setLocation $x $y
  $intruder setPlacementStatus PLACED
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$keepout_x2 - [[$inst getMaster] getWidth] / 2}] $keepout_y1
      break
    }
  }
  set net [odb::dbNet_create $block keepout_intruder_net]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint [expr {$x - 2000}] $y
  $encoder addPoint [expr {$x + 2000}] $y
  $encoder addTechVia [$tech findVia VIA23]
  $encoder addPoint [expr {$x + 2000}] [expr {$y + 2000}]
  $encoder end
  utl::report "layout: intruders added in memory (cell, sram, M2 and M3 wire with a via)"
}

# cells by threshold voltage, and the utilization
set cells 0
set slvt 0
set physical 0
set cell_area 0.0
set macro_area 0.0
set intruding_cells {}
set intruding_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      if {[$master isBlock]} {
        lappend intruding_srams [$inst getName]
      } else {
        lappend intruding_cells [$inst getName]
      }
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "LAYOUT FAIL no standard cells in $::env(CHECK_ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > 32.0} {
  fail "slvt share [format %.1f $share]% is over 32%"
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set synthesis_text ""
set synthesis_file [file join [file dirname $::env(CHECK_ODB)] 2_1_synth_area.txt]
if {[file readable $synthesis_file]} {
  set record [open $synthesis_file]
  set synthesized [string trim [read $record]]
  close $record
  set synthesis_text [format ", %.1f%% at synthesis" [expr {100.0 * ($synthesized + $macro_area) / $core_area}]]
}
utl::report [format "cells: %d standard cells, %d slvt (%.1f%%), %d fill, tap and decap" $cells $slvt $share $physical]
utl::report [format "utilization: %.1f%% (cells %.1f um2, srams %.1f um2, core %.1f um2)%s" \
  $utilization $cell_area $macro_area $core_area $synthesis_text]

# signal wires and vias below M5
set routed 0
set intruding_wires {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[below_m5 $layer] && [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend intruding_wires "[$net getName] on [$layer getName][expr {[$shape isVia] ? { (via)} : {}}]"
      }
    }
  }
}

# supply wires and vias below M5
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[below_m5 $layer] && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruding_wires "supply [$net getName] on [$layer getName][expr {[$box isVia] ? { (via)} : {}}]"
      }
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[below_m5 [$box getTechLayer]] && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruding_wires "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

foreach {what list} [list cell $intruding_cells sram $intruding_srams wire $intruding_wires] {
  foreach item [lrange $list 0 9] {
    utl::report "keep-out: $what $item"
  }
  if {[llength $list]} {
    fail "[llength $list] ${what}s in the keep-out"
  }
}
if {$routed == 0} {
  fail "no routed nets, so the wire check did not run"
}

set figure [format "slvt %.1f%% (%s of %s cells, limit 32%%), utilization %.1f%%%s, keep-out %s: %d cells, %d srams, %d wires below M5 over %s routed nets" \
  $share [commas $slvt] [commas $cells] $utilization $synthesis_text $keepout_text \
  [llength $intruding_cells] [llength $intruding_srams] [llength $intruding_wires] [commas $routed]]
foreach failure $failures {
  utl::report "FAIL $failure"
}
if {[llength $failures]} {
  puts "LAYOUT FAIL $figure"
  exit 1
}
puts "LAYOUT PASS $figure"
