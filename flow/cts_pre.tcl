# sram clock pins come off the core net, so the builder puts no macro tree under them;
# cts_post.tcl hangs each one on the nearest leaf of the register tree
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "cts: [llength $::sram_clocks] sram clock pins taken off the tree"

# clock wires are estimated on M5, where the tree is routed; estimated on M6, the tree came out the
# same within 1 ps (runs/clock_tree.rst)
set_wire_rc -clock -layer M5

# unit clock gates beside the mux, each the first-level driver of its branch, which took 47 ps off the
# median register (runs/clock_tree.rst). They are FIRM because the builder otherwise moves each gate to
# the middle of its registers, and cts_post.tcl releases them once the tree is built. Beside the mux each
# gate drives the wire to its branch, up to 143 um, so it is sized up here from the ICGx3 that placement
# used: ICGx5 took the median register 3.2 ps and the 90th percentile 6.2 ps earlier (runs/clock_tree.rst).
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findInst u_clock_mux.u_or] getLocation] root_x root_y
set ::root_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_mux.* [$inst getName]]
      && ![string match u_bb_clock.* [$inst getName]]} {
    lappend ::root_gates $inst
  }
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::root_gates] {
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  set column [expr {$index % 7 - 3}]
  set row [expr {$index / 7 + 1}]
  $inst setLocation [expr {$root_x + $column * round(2.16 * $dbu)}] [expr {$root_y + $row * round(0.54 * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}
utl::report "cts: $index clock gates moved beside the mux"
