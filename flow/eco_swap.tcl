# threshold-voltage eco on the routed database: cells on failing hold paths take the next slower
# flavor and cells on failing setup paths the next faster, where the other check leaves room. The
# flavors share footprint and pins and differ only in their implant layers, so no wire moves.
# A tree whose registers spread over more than the skew target takes slower leaf buffers at its early
# end, and in shift a stage of the baseband delay chain moves that tree against the core tree.
#   ECO_ODB (read and written), ECO_TIMING (files of flow/eco_timing.tcl, one per mode and corner, named
#   *_MODE_CORNER.txt), ECO_SKEW_TARGET (ps)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# room a swap must leave on the other check, in ps. A faster flavor costs hold at FF about its own
# delay change: SDFHx1 from LVT to SLVT took 5.5 ps (12.4 to 6.9 ps) and gave 15.8 ps of setup at SS on
# the run of 0c16531, where a guard of 15 ps had left that launch register, and with it setup in wide
# at SS (-2.06 ps), without a candidate (runs/eco.rst); 10 ps covers that loss and leaves 4.5 ps
set setup_guard 40
set hold_guard 10
# a leaf clock buffer one flavor slower delays its registers' outputs at SS and their clock at FF by
# about its own delay change: BUFx16f from SLVT to LVT at 46 fF, 5.3 ps at SS and 2.1 ps at FF (the
# platform's Liberty tables), so its registers need 15 ps of setup room at their outputs
set leaf_setup_guard 15

set setup {}
set hold {}
# registers' worst hold slack at their data inputs
set input_hold {}
set paths {}
set slews {}
# register arrival bounds {earliest latest} by file and tree, by file and root (core or baseband), and
# each leaf buffer's {corner file tree root earliest latest} for each file
set tree_bounds {}
set root_bounds {}
set leaf_bounds {}
# the least setup room at each cell's outputs and hold room at its data inputs, by corner, for the skew rule
set corner_setup {}
set corner_input_hold {}
foreach name $::env(ECO_TIMING) {
  set corner [lindex [split [file rootname [file tail $name]] _] end]
  if {$corner ni {slow fast}} {
    utl::error FLW 34 "eco: no corner in the timing file name $name"
  }
  set file [open $name]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      worst {
        lassign $line - side slack
        utl::report "eco: [file rootname [file tail $name]] worst $side $slack ps"
      }
      cell {
        lassign $line - inst max min input_min
        if {$input_min ne "" && (![dict exists $input_hold $inst] || $input_min < [dict get $input_hold $inst])} {
          dict set input_hold $inst $input_min
        }
        if {$max ne "" && (![dict exists $setup $inst] || $max < [dict get $setup $inst])} {
          dict set setup $inst $max
        }
        if {$min ne "" && (![dict exists $hold $inst] || $min < [dict get $hold $inst])} {
          dict set hold $inst $min
        }
        foreach table {corner_setup corner_input_hold} value [list $max $input_min] {
          if {$value ne "" && (![dict exists [set $table] $corner $inst] || $value < [dict get [set $table] $corner $inst])} {
            dict set $table $corner $inst $value
          }
        }
      }
      slew {
        lassign $line - inst slack
        if {![dict exists $slews $inst] || $slack < [dict get $slews $inst]} {
          dict set slews $inst $slack
        }
      }
      path {
        # an endpoint that fails in several modes or corners is taken at its worst
        set key [list [lindex $line 1] [lindex $line 3]]
        if {![dict exists $paths $key] || [lindex $line 2] < [lindex [dict get $paths $key] 1]} {
          dict set paths $key [lrange $line 1 end]
        }
      }
      tree {
        lassign $line - tree earliest latest
        dict set tree_bounds $name $tree [list $earliest $latest]
      }
      root {
        lassign $line - root earliest latest
        dict set root_bounds $name $root [list $earliest $latest]
      }
      leaf {
        lassign $line - tree root leaf earliest latest
        dict lappend leaf_bounds $leaf [list $corner $name $tree $root $earliest $latest]
      }
      default {
        utl::error FLW 30 "eco: unread line in $name: $line"
      }
    }
  }
  close $file
}

proc flavor {master step} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavor]} {
    return NULL
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index > 2} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# slack through a cell as the sessions read it, -1 where none timed it
proc room {slacks name} {
  if {[dict exists $slacks $name]} {
    return [dict get $slacks $name]
  }
  return -1
}

proc swap {inst master reason} {
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    utl::error FLW 32 "eco: [$inst getName] does not take [$master getName]"
  }
  utl::report "eco: [$inst getName] $old to [$master getName] $reason"
}

# the buffer that drives a register's clock pin, where it drives registers only
proc clock_leaf {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return NULL
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return NULL
  }
  set driver NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      return NULL
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return NULL
  }
  return $driver
}

proc leaf_room {leaf} {
  global setup input_hold leaf_setup_guard hold_guard
  set net [[$leaf findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[room $setup $name] <= $leaf_setup_guard || [room $input_hold $name] <= $hold_guard} {
      return 0
    }
  }
  return 1
}

# the leaf buffer of a register's clock one flavor slower, where its registers leave room
proc slower_leaf {register role side endpoint slack} {
  global swapped counts
  set leaf [clock_leaf $register]
  if {$leaf eq "NULL" || [dict exists $swapped [$leaf getName]]} {
    return 0
  }
  set master [flavor [$leaf getMaster] 1]
  if {$master eq "NULL" || ![leaf_room $leaf]} {
    return 0
  }
  swap $leaf $master "as the $role clock buffer of the $side path to $endpoint ($slack ps)"
  dict set swapped [$leaf getName] 1
  dict incr counts $side
  return 1
}

# worst paths first; each cell moves one flavor per round
set swapped {}
set counts {min 0 max 0 slew 0 skew 0}
set stuck {min 0 max 0 slew 0 skew 0}
foreach path [lsort -real -index 1 [dict values $paths]] {
  lassign $path side slack endpoint
  set need [expr {-$slack + 2.0}]
  set moved 0
  foreach name [lrange $path 3 end] {
    if {[dict exists $swapped $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 31 "eco: no cell $name"
    }
    if {$side eq "min"} {
      set master [flavor [$inst getMaster] 1]
      set ok [expr {[room $setup $name] > $setup_guard}]
    } else {
      set master [flavor [$inst getMaster] -1]
      set ok [expr {[room $hold $name] > $hold_guard}]
    }
    if {$master eq "NULL" || !$ok} {
      continue
    }
    swap $inst $master "for the $side path to $endpoint ($slack ps)"
    dict set swapped $name 1
    dict incr counts $side
    incr moved
    # about 3 ps a stage at the fast corner and 2 at the slow one: on 4fa9276's routed database three
    # setup swaps on the worst path to the lms basis product rows gained 1.1 ps in all (runs/eco.rst)
    set need [expr {$need - ($side eq "min" ? 3.0 : 2.0)}]
    if {$need <= 0} {
      break
    }
  }
  # a setup path that its cells leave short takes a faster capture register, whose setup time is
  # shorter (SDFHx1 at SS: 21.4 ps in SLVT against 25.8 in LVT) and whose hold time is longer, so it
  # needs hold room at its data inputs as well as at its output
  # (an output port ends a path without a register, and has none)
  if {$side eq "max" && $need > 0 && [string first / $endpoint] >= 0} {
    set name [string map {[ \\[ ] \\]} [file dirname $endpoint]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 33 "eco: no capture register $name"
    }
    set master [flavor [$inst getMaster] -1]
    if {$master ne "NULL" && ![dict exists $swapped $name] && [room $hold $name] > $hold_guard
        && [room $input_hold $name] > $hold_guard} {
      swap $inst $master "as the capture register of the $side path to $endpoint ($slack ps)"
      dict set swapped $name 1
      dict incr counts $side
      incr moved
    }

    # and, once its cells are spent, a slower leaf buffer on that register's clock
    if {$moved == 0 && [slower_leaf $name "capture" $side $endpoint $slack]} {
      incr moved
    }
  }
  # a hold path whose cells are all at the slowest flavor takes a slower leaf buffer on its launch
  # register's clock, which delays every register of that leaf: each must keep setup room at its
  # output and hold room at its data inputs
  if {$side eq "min" && $moved == 0 && [slower_leaf [lindex $path end] "launch" $side $endpoint $slack]} {
    incr moved
  }
  if {$moved == 0} {
    dict incr stuck $side
    utl::report "eco: no cell to swap on the $side path to $endpoint ($slack ps)"
  }
}

# register skew: in each tree that spreads over the target, the leaf buffers of registers that arrive
# more than the target ahead of the tree's latest take the next slower flavor, where the buffer's own
# latest register stays ahead of its tree's latest by more than the step in every mode and corner, so
# that no tree's latest arrival moves. The step of BUFx16f at 92 fF is 8.2 ps from SLVT to LVT and 13.6
# from LVT to RVT at SS, 3.2 and 4.9 at FF (the platform's Liberty tables, 20 ps input slew), taken
# rounded up, since the leaves' input slews are longer: on 4fa9276's routed database, leaves from LVT to
# RVT took 11.6 ps off the worst hold in shift at SS. The step delays the leaf's registers at their
# outputs and their clock: at each corner their setup room at the outputs must exceed the step by 5 ps,
# and their hold room at the data inputs by 3 ps.
set skew_target $::env(ECO_SKEW_TARGET)
# by the flavor the leaf goes to
set skew_steps {L {slow 10.0 fast 4.0} R {slow 14.0 fast 5.0}}
set skew_setup_margin 5.0
set skew_hold_margin 3.0

# {corner setup hold ...}: the least setup room at the outputs and hold room at the data inputs of a
# leaf's registers at each corner, -1 where a corner leaves one of them untimed
proc leaf_corner_rooms {leaf} {
  global corner_setup corner_input_hold
  set rooms {}
  foreach corner {slow fast} {
    set least {}
    foreach table [list $corner_setup $corner_input_hold] {
      set value ""
      if {[dict exists $table $corner]} {
        set slacks [dict get $table $corner]
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
          # the tree's dummy loads (clkload*) have no timed output
          if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            set room [room $slacks [[$iterm getInst] getName]]
            if {$value eq "" || $room < $value} {
              set value $room
            }
          }
        }
      }
      lappend least [format %.1f [expr {$value eq "" ? -1 : $value}]]
    }
    lappend rooms $corner {*}$least
  }
  return $rooms
}

# rooms from leaf_corner_rooms, steps {corner ps}
proc leaf_skew_room {rooms steps} {
  global skew_setup_margin skew_hold_margin
  foreach {corner setup hold} $rooms {
    set step [dict get $steps $corner]
    if {$setup <= $step + $skew_setup_margin || $hold <= $step + $skew_hold_margin} {
      return 0
    }
  }
  return 1
}

dict for {name trees} $tree_bounds {
  dict for {tree bounds} $trees {
    lassign $bounds earliest latest
    if {$latest - $earliest > $skew_target} {
      utl::report [format "eco: %s tree %s spreads over %.1f ps, over the target of %s" \
        [file rootname [file tail $name]] $tree [expr {$latest - $earliest}] $skew_target]
    }
  }
}

# shift: the delay chain on the baseband selector's scan input (flow/shift_balance.tcl) moves the
# baseband tree against the core tree in shift alone. Where the skew over both trees at the worse
# corner is over the target and would fall by more than 0.5 ps, the stages that leave it least take the
# next slower or faster flavor. BUFx4 at
# 5.76 fF and 40 ps input slew moves 9.6 ps at SS and 4.0 at FF from LVT to RVT, and -5.7 and -2.5 ps
# from LVT to SLVT (the platform's Liberty tables). The chain moves one way only: slower while no stage
# is SLVT, faster while none is RVT. The leaf rule below then reads the baseband arrivals in shift as
# moved by that step.
set chain_steps {1 {slow 9.6 fast 4.0} -1 {slow -5.7 fast -2.5}}
set chain {}
foreach inst [$block getInsts] {
  if {[string match scan_delay* [$inst getName]]} {
    lappend chain $inst
  }
}
set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chain]
set flavors [lmap inst $chain {lindex [split [[$inst getMaster] getName] _] end}]
# {corner {core earliest, latest, baseband earliest, latest}} of the shift files, and the skew over
# both trees with the baseband tree moved by a step {corner shift}
set shift_parts {}
dict for {name roots} $root_bounds {
  if {[string match *_shift_* [file tail $name]]} {
    set corner [lindex [split [file rootname [file tail $name]] _] end]
    dict set shift_parts $corner [concat [dict get $roots core] [dict get $roots baseband]]
  }
}
proc shift_skew {parts step} {
  set worst 0
  dict for {corner bounds} $parts {
    lassign $bounds core_earliest core_latest baseband_earliest baseband_latest
    set shift [expr {$step eq "" ? 0 : [dict get $step $corner]}]
    set skew [expr {max($core_latest, $baseband_latest + $shift) - min($core_earliest, $baseband_earliest + $shift)}]
    set worst [expr {max($worst, $skew)}]
  }
  return $worst
}
set chain_step ""
set chain_now [expr {[dict size $shift_parts] > 0 ? [shift_skew $shift_parts ""] : 0}]
if {[llength $chain] > 0 && $chain_now > $skew_target} {
  set now $chain_now
  set best $now
  set pick ""
  foreach direction {1 -1} barred {SL R} {
    set stages {}
    foreach inst $chain flavor $flavors {
      if {$flavor eq $barred} {
        set stages {}
        break
      }
      if {[flavor [$inst getMaster] $direction] ne "NULL"} {
        lappend stages $inst
      }
    }
    # as many stages as leave the least skew, the steps taken as adding up
    for {set count 1} {$count <= [llength $stages]} {incr count} {
      set step [dict map {corner shift} [dict get $chain_steps $direction] {expr {$shift * $count}}]
      set skew [shift_skew $shift_parts $step]
      utl::report [format "eco: shift delay chain, %d stages (%s): skew over both trees %.1f ps, %.1f ps with %d %s" \
        [llength $chain] [join $flavors " "] $now $skew $count [expr {$direction > 0 ? "slower" : "faster"}]]
      if {$skew < $best - 0.5} {
        set best $skew
        set pick [list [lrange $stages 0 [expr {$count - 1}]] $direction $step]
      }
    }
  }
  if {$pick ne ""} {
    lassign $pick stages direction chain_step
    foreach stage $stages {
      swap $stage [flavor [$stage getMaster] $direction] [format "as a shift delay stage for register skew (%.1f to %.1f ps)" $now $best]
      dict set swapped [$stage getName] 1
      dict incr counts skew
    }
    # the shift files' baseband arrivals as the step moves them
    dict for {name roots} $root_bounds {
      if {[string match *_shift_* [file tail $name]]} {
        set corner [lindex [split [file rootname [file tail $name]] _] end]
        set shift [dict get $chain_step $corner]
        lassign [dict get $roots core] core_earliest core_latest
        lassign [dict get $roots baseband] baseband_earliest baseband_latest
        dict set tree_bounds $name both [list [expr {min($core_earliest, $baseband_earliest + $shift)}] \
          [expr {max($core_latest, $baseband_latest + $shift)}]]
      }
    }
    dict for {leaf entries} $leaf_bounds {
      dict set leaf_bounds $leaf [lmap entry $entries {
        lassign $entry corner name tree root earliest latest
        if {$root eq "baseband" && [string match *_shift_* [file tail $name]]} {
          set shift [dict get $chain_step $corner]
          list $corner $name $tree $root [expr {$earliest + $shift}] [expr {$latest + $shift}]
        } else {
          set entry
        }
      }]
    }
  }
}

set early {}
dict for {leaf entries} $leaf_bounds {
  # how far the leaf's earliest register arrives ahead of the latest one that the target allows, the
  # most in any mode and corner
  set lead 0
  foreach entry $entries {
    lassign $entry corner name tree root earliest latest
    lassign [dict get $tree_bounds $name $tree] tree_earliest tree_latest
    if {$tree_latest - $tree_earliest > $skew_target} {
      set lead [expr {max($lead, $tree_latest - $skew_target - $earliest)}]
    }
  }
  if {$lead > 0} {
    lappend early [list $lead $leaf $entries]
  }
}
foreach candidate [lsort -real -decreasing -index 0 $early] {
  lassign $candidate lead name entries
  if {[dict exists $swapped $name]} {
    continue
  }
  set leaf [$block findInst $name]
  set master NULL
  if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
    set master [flavor [$leaf getMaster] 1]
  }
  set reason ""
  if {$master eq "NULL"} {
    set reason "no slower flavor of its cell"
  } else {
    set step [dict get $skew_steps [lindex [split [$master getName] _] end]]
    # whether the step leaves every tree's latest register where it is
    foreach entry $entries {
      lassign $entry corner file tree root earliest latest
      if {$latest + [dict get $step $corner] >= [lindex [dict get $tree_bounds $file $tree] 1]} {
        set reason "its latest register would reach its tree's latest"
      }
    }
    if {$reason eq "" && ![leaf_skew_room [set rooms [leaf_corner_rooms $leaf]] $step]} {
      set reason "its registers lack the timing room (least setup and hold room by corner: $rooms)"
    }
  }
  if {$reason ne ""} {
    dict incr stuck skew
    utl::report [format "eco: early leaf %s (%.1f ps ahead) not swapped: %s" $name $lead $reason]
    continue
  }
  swap $leaf $master [format "as an early leaf for register skew (%.1f ps ahead)" $lead]
  dict set swapped $name 1
  dict incr counts skew
}

# drivers of nets over the slew limit take the next faster flavor, a stronger output stage
dict for {name slack} $slews {
  set inst [$block findInst $name]
  set master [flavor [$inst getMaster] -1]
  if {$master eq "NULL" || [dict exists $swapped $name] || [room $hold $name] <= $hold_guard} {
    dict incr stuck slew
    utl::report "eco: no faster flavor for $name, which drives a pin over its slew limit ($slack)"
    continue
  }
  swap $inst $master "for a pin over its slew limit ($slack)"
  dict set swapped $name 1
  dict incr counts slew
}

utl::report "eco: [dict get $counts min] cells slower for hold, [dict get $counts max] faster for setup,\
  [dict get $counts slew] faster for slew, [dict get $counts skew] for skew; [dict get $stuck min] hold\
  and [dict get $stuck max] setup paths, [dict get $stuck slew] slew drivers and [dict get $stuck skew] early\
  leaves without a candidate"

write_db $::env(ECO_ODB)
