# timing of one mode at one corner on the routed database, for the threshold-voltage eco: the worst
# setup and hold slack at every cell output, and the cells of each failing path. Each mode and corner
# runs in a session of its own, as sign-off times them, since the sdc helper takes one mode's
# constraints and a generated clock's latency mixes corners in a session that holds two.
#   ODB, MODE, TIMING_CORNER (slow, typical or fast), SPEF (empty: placement estimate), TIMING_OUT

# the clock gates of shift pass no rising edge in OpenSTA while held open, which leaves the core
# registers untimed; the hand-off sessions' library copies without the gate condition serve here too
# (flow/timing_session.tcl loads them)
source flow/timing_session.tcl
source flow/lookup.tcl
timing_load $::env(TIMING_CORNER) $::env(ODB) [file dirname $::env(TIMING_OUT)]
timing_parasitics $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

set out [open $::env(TIMING_OUT) w]
foreach side {max min} {
  puts $out "worst $side [sta::format_time [sta::worst_slack_cmd $side] 4]"
}

# worst slack through each cell, at its outputs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set setup ""
  set hold ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6} {
        continue
      }
      if {$side eq "max" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
      if {$side eq "min" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
  }
  # a register also gets the worst hold slack at its data inputs, the room it has to take a faster
  # flavor as the capture register of a setup path (a faster flop needs more hold)
  set input_hold ""
  if {[$master isSequential]} {
    foreach iterm [$inst getITerms] {
      # the kit's registers name their clock pin CLK
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6} {
        continue
      }
      if {$input_hold eq "" || $slack < $input_hold} {
        set input_hold $slack
      }
    }
  }
  if {$setup ne "" || $hold ne "" || $input_hold ne ""} {
    puts $out [list cell [$inst getName] $setup $hold $input_hold]
  }
}

# drivers of the pins over their slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![dict exists $drivers [$driver getName]] || $slack < [dict get $drivers [$driver getName]]} {
    dict set drivers [$driver getName] $slack
  }
}
dict for {name slack} $drivers {
  puts $out [list slew $name $slack]
}

# failing paths: slack, endpoint, then the cells that drive the data path, back to the launching register
set limit [expr {[info exists ::env(PATH_SLACK)] ? $::env(PATH_SLACK) : 0}]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -slack_max $limit] {
    set cells {}
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
      lappend cells [$inst getName]
      if {[[$inst getMaster] isSequential]} {
        break
      }
    }
    puts $out [concat [list path $side [sta::format_time [$end slack] 4] [get_full_name [$end pin]]] $cells]
  }
}

# register clock arrivals for the skew rules of flow/eco_swap.tcl, without the derates, as the
# requirements' register skew is read: the bounds of each tree as the skew is judged (the core and the
# baseband tree, or both as one in shift, where scan_clk drives them), of each root's registers (core or
# baseband), and of the registers on each leaf, by the cell that drives their clock pins. Clock gates and
# srams are not registers here.
unset_timing_derate
sta::arrivals_invalid
sta::find_timing_cmd 1
set bounds {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set root [dict get {u_clock_mux.u_or core u_bb_clock.u_mux baseband "" ""} [clock_root $clock]]
  if {$root eq ""} {
    continue
  }
  set tree [expr {$::env(MODE) eq "shift" ? "both" : $root}]
  set arrival [clock_arrival [get_pins "[$inst getName]/CLK"]]
  if {$arrival eq ""} {
    continue
  }
  set leaf [[[$clock getNet] getFirstOutput] getInst]
  foreach key [list [list tree $tree] [list root $root] [list leaf $tree $root [$leaf getName]]] {
    if {[dict exists $bounds $key]} {
      lassign [dict get $bounds $key] earliest latest count
      dict set bounds $key [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}] [incr count]]
    } else {
      dict set bounds $key [list $arrival $arrival 1]
    }
  }
}
dict for {key value} $bounds {
  lassign $value earliest latest count
  puts $out [list {*}$key [format %.2f $earliest] [format %.2f $latest] $count]
}
close $out
