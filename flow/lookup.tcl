# flops of the two-flop synchronizers, by their source in the synthesized netlist, with names as odb prints them
proc synchronizer_flops {netlist} {
  set flops {}
  set file [open $netlist]
  set source ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\(\* src = "([^"]*)"} $line -> source]} {
      continue
    }
    if {[regexp {^\s*DFFHQN\S*\s+\\?(\S+)\s*\(} $line -> name] && [string match "*sync_2ff.v*" $source]} {
      dict set flops [string map {[ \\[ ] \\]} $name] 1
    }
    set source ""
  }
  close $file
  return $flops
}

# srams of one unit in bank order, whether the bank number sits in the instance name or a generate label
proc srams_of {unit master} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "^$unit\\.\\D*(\\d+)" [$inst getName] -> bank]} {
      lappend banks [list $bank $inst]
    }
  }
  return [lmap bank [lsort -integer -index 0 $banks] {lindex $bank 1}]
}

# clock root of a clock pin, through clock gates and buffers: the core or the baseband tree, or ""
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getId]
  if {[info exists ::clock_roots($key)]} {
    return $::clock_roots($key)
  }
  set root ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst getName] in {u_clock_mux.u_or u_bb_clock.u_mux}} {
      set root [$inst getName]
    } else {
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL"} {
        set root [clock_root $input]
      }
    }
  }
  set ::clock_roots($key) $root
  return $root
}
