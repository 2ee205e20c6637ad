# one corner's libraries (flow/views_libraries.tcl), a database and its parasitics, for the probe
# sessions (flow/shift_gap.tcl, flow/scan_en_timing.tcl, flow/report_path.tcl, flow/clock_breakdown.tcl) and
# the eco (flow/eco_timing.tcl)
source $::env(PLATFORM_TCL)
source flow/views_libraries.tcl

# timing_corner: slow, typical or fast; work: a folder for the library copies
proc timing_load {timing_corner odb work} {
  set corner [dict get {slow SS typical TT fast FF} $timing_corner]
  foreach library [view_libraries $corner $work/liberty] {
    read_liberty $library
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  return $corner
}

# a SPEF path, global_route, or empty for the placement estimate; after sta::clear_sta, which drops them,
# set again.
# Returns what the parasitics are, for the report.
proc timing_parasitics {spef} {
  if {$spef eq ""} {
    estimate_parasitics -placement
    return "placement estimate"
  }
  # a global route made in this session with the global route stage's layer settings, for a database
  # from before that stage, such as a trial's tree
  if {$spef eq "global_route"} {
    source $::env(FASTROUTE_TCL)
    source flow/grt_layers.tcl
    global_route
    estimate_parasitics -global_routing
    return "global-route estimate"
  }
  if {![file exists $spef]} {
    utl::error FLW 26 "timing session: no parasitics $spef"
  }
  read_spef $spef
  return [file tail $spef]
}

# the latest rising clock arrival at a pin, in ps from its clock's edge, or "" where no clock reaches it;
# data arrivals at the pin, such as an input delay through a gate's enable, do not count
proc clock_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] end]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} {
      continue
    }
    set name [lindex [$path tag] 3]
    set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}
