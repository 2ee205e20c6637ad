set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock gates drive a branch of the tree each, and the mux or drives its root; flow/cts_pre.tcl sizes
# the gates up again once they stand beside the mux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_SL" && ![string match "u_clock_mux.*" [$inst getName]]} {
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_SL]
  }
}
[$block findInst u_clock_mux.u_or] swapMaster [$db findMaster OR3x4_ASAP7_75t_SL]

# clock mux beside the adc clock pins, in one row, so that pin to mux and the mux itself stay short;
# the tree builder starts from the or, wherever it stands
set pin_box [[lindex [[$block findBTerm adc_w] getBPins] 0] getBBox]
set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_y [expr {round(1.08 * $dbu) + 4 * round(0.27 * $dbu)}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} {
    set orient [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
  }
}

# free sites from the target eastwards, clear of taps and anything fixed
proc row_is_free {block x0 x1 y0 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

set mux_cells {u_clock_mux.u_gate_wide u_clock_mux.u_or u_clock_mux.u_gate_narrow u_clock_mux.u_gate_scan}
set width 0
foreach name $mux_cells {
  set width [expr {$width + [[[$block findInst $name] getMaster] getWidth]}]
}
set row_height [expr {round(0.27 * $dbu)}]
set x [expr {$row_x + $site_width * (($target_x - $width / 2 - $row_x) / $site_width)}]
while {![row_is_free $block $x [expr {$x + $width}] $row_y [expr {$row_y + $row_height}]]} {
  set x [expr {$x + $site_width}]
}
foreach name $mux_cells {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
utl::report "clock mux placed at ([format %.3f [expr {double($x - $width) / $dbu}]], [format %.3f [expr {double($row_y) / $dbu}]]) um"
