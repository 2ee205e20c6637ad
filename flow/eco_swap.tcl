# threshold-voltage eco on the routed database: cells on failing hold paths take the next slower
# flavor and cells on failing setup paths the next faster, where the other check leaves room. The
# flavors share footprint and pins and differ only in their implant layers, so no wire moves.
#   ECO_ODB (read and written), ECO_TIMING (files of flow/eco_timing.tcl, one per mode and corner)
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
foreach name $::env(ECO_TIMING) {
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
set counts {min 0 max 0 slew 0}
set stuck {min 0 max 0 slew 0}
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
  [dict get $counts slew] faster for slew; [dict get $stuck min] hold and [dict get $stuck max] setup paths\
  and [dict get $stuck slew] slew drivers without a candidate"

write_db $::env(ECO_ODB)
