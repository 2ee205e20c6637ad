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

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
