# how far the baseband tree's mean arrival is ahead of the core tree's in shift, at one corner, on any
# database with a tree, as flow/shift_balance.tcl measures it: under the placement estimate that the
# delay chain is set on, under the global-route estimate, or with extracted parasitics, so that the
# chain's stopping rule can be judged against the routed layout
#   ODB, TIMING_CORNER (slow, typical or fast), GAP_PARASITICS (placement, global_route or a SPEF path)
source $::env(PLATFORM_TCL)
source flow/views_libraries.tcl
source flow/lookup.tcl
source flow/shift_balance.tcl

set corner [dict get {slow SS typical TT fast FF} $::env(TIMING_CORNER)]
foreach library [view_libraries $corner $::env(GAP_WORK)/liberty] {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

shift_tree_clock
set parasitics $::env(GAP_PARASITICS)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source flow/grt_layers.tcl
    global_route
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} {
      utl::error FLW 26 "shift gap: no parasitics $parasitics"
    }
    read_spef $parasitics
  }
}
lassign [shift_tree_sinks] core_sinks baseband_sinks
lassign [shift_tree_gaps $core_sinks $baseband_sinks] late_gap early_gap gap
set stages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "scan_delay*" [$inst getName]]} {
    incr stages
  }
}
# where the gap arises: the mean arrivals of each tree and the arrivals at the roots of the trees
foreach {name sinks} [list core $core_sinks baseband $baseband_sinks] {
  utl::report [format "shift gap: %s registers, mean arrival %.1f ps (late) and %.1f ps (early)" $name \
    [mean_arrival $sinks arrival_max_rise] [mean_arrival $sinks arrival_min_rise]]
}
set roots [list u_bb_clock.u_mux/[shift_selector_scan_term]]
foreach inst {u_bb_clock.u_mux u_clock_mux.u_or} {
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend roots $inst/[[$iterm getMTerm] getName]
    }
  }
}
foreach root $roots {
  utl::report [format "shift gap: %s, arrival %.1f ps (late) and %.1f ps (early)" $root \
    [get_property [get_pins $root] arrival_max_rise] [get_property [get_pins $root] arrival_min_rise]]
}
utl::report [format "shift gap: %s at %s, %d delay stages, baseband %.1f ps (late) and %.1f ps (early) before core, %.1f ps on their mean" \
  [file tail $parasitics] $corner $stages $late_gap $early_gap $gap]
