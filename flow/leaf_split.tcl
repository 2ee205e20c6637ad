# leaf nets that reach round an sram. The tree builder clusters registers by distance alone, so a leaf
# may hold registers on both sides of an sram. Leaf nets route on the signal layers, where an sram
# blocks M1 to M4, and on the closing run's database the router took clknet_leaf_12_core_regs 30 um
# below sram 1 of the coefficient store on M2 to M4 to reach the registers beyond it: its far ten
# registers saw 103.8 ps of clock slew at TT against 60, the next worst leaf 52.1 ps (runs/clock_tree.rst).
# Each register that its leaf driver cannot reach by either L-shaped route without crossing an sram
# moves to a buffer of the leaf driver's own cell, placed among those registers and fed from the
# leaf driver's input net, so that they stay at the same depth of the tree. Where every sink lies beyond
# the sram, the leaf driver itself moves to their middle.

# whether the segment from (x0 y0) to (x1 y1), horizontal or vertical, enters the box's interior
proc leaf_split_crosses {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  return [expr {$high_x > $left && $low_x < $right && $high_y > $bottom && $low_y < $top}]
}

# whether both L-shaped routes from the driver to the sink cross one of the boxes
proc leaf_split_blocked {driver_x driver_y x y boxes} {
  set across_first 0
  set up_first 0
  foreach box $boxes {
    if {[leaf_split_crosses $driver_x $driver_y $x $driver_y $box]
        || [leaf_split_crosses $x $driver_y $x $y $box]} {
      set across_first 1
    }
    if {[leaf_split_crosses $driver_x $driver_y $driver_x $y $box]
        || [leaf_split_crosses $driver_x $y $x $y $box]} {
      set up_first 1
    }
  }
  return [expr {$across_first && $up_first}]
}

# splits every leaf net that matches the pattern; returns the number of leaves split. The caller
# estimates the parasitics again, since the buffers' inputs are moved by odb.
proc split_macro_leaves {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set split 0
  set moves {}
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set blocked {}
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      lassign [$iterm getAvgXY] found x y
      if {[leaf_split_blocked $driver_x $driver_y $x $y $boxes]} {
        lappend blocked $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $blocked] == 0} {
      continue
    }
    # every sink beyond the sram: the leaf driver itself moves among its sinks, and its input net, a
    # tree net routed on M5 and above, crosses the sram instead; legalization follows in cts_post.tcl
    if {[llength $blocked] == $sinks} {
      set x [expr {$sum_x / $sinks}]
      set y [expr {$sum_y / $sinks}]
      set inside 0
      foreach box $boxes {
        if {[leaf_split_crosses $x $y $x $y $box]} {
          set inside 1
        }
      }
      if {$inside} {
        utl::warn FLW 60 "cts: every sink of [$net getName] lies beyond an sram, and their middle inside one; left as it is"
        continue
      }
      set leaf [$driver getInst]
      set master [$leaf getMaster]
      set x [expr {$x - [$master getWidth] / 2}]
      set y [expr {$y - [$master getHeight] / 2}]
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      utl::report "cts: every sink of [$net getName] lies beyond an sram; [$leaf getName] moves among them\
        to ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]])"
      incr split
      continue
    }
    set leaf [$driver getInst]
    set input [[$leaf findITerm A] getNet]
    set x [expr {double($sum_x) / [llength $blocked] / $dbu}]
    set y [expr {double($sum_y) / [llength $blocked] / $dbu}]
    set name split_[$leaf getName]
    set pins [lmap iterm $blocked {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name split_[$net getName]
    # the buffer is found through its loads, since insert_buffer may number the names it is given; the
    # name is compared as a prefix, since a gated branch's name holds escaped brackets
    set buffer [[[[lindex $blocked 0] getNet] getFirstOutput] getInst]
    if {$buffer eq $leaf || [string first $name [$buffer getName]] != 0} {
      utl::error FLW 61 "cts: no buffer $name in front of the sinks beyond the sram"
    }
    lappend moves [list $buffer $input]
    utl::report "cts: [llength $blocked] of $sinks sinks of [$net getName] lie beyond an sram and move to [$buffer getName]\
      at ([format %.1f $x], [format %.1f $y]), fed from [$input getName]"
    incr split
  }
  # the inputs move once every buffer is in, since insert_buffer stops on a pin that odb connected
  # behind the estimate's back (EST-0104)
  foreach move $moves {
    lassign $move buffer input
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $input
  }
  return $split
}
