source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database

# with CHECK_LEGALIZE set, as for a database from global placement, the cells are legalized in memory
# first, because check_placement and check_power_grid need them on the sites and rails
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
}

# a pattern that matches nothing only warns in OpenSTA, so count those warnings
set ::unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  ::sta::sta_warn_plain $id $message
  if {[string match "*not found*" $message]} {
    incr ::unmatched
  }
}

set failures {}
foreach mode {wide narrow shift flow} {
  sta::clear_sta
  set ::unmatched 0
  if {[catch {read_sdc constraints/$mode.sdc} message]} {
    lappend failures "$mode: read_sdc stopped: $message"
    continue
  }
  if {$::unmatched} {
    lappend failures "$mode: $::unmatched names match nothing"
  }
  # OpenSTA passes no rising edge through the scan ICG while test_mode holds its enable at 1, so shift is left to signoff --early
  if {$mode eq "shift"} {
    continue
  }
  # the flow constraints put scan_clk and a functional clock on every register by design
  set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
  if {$mode ne "flow"} {
    lappend checks -multiple_clock
  }
  utl::report "check_setup, $mode"
  if {![check_setup -verbose {*}$checks]} {
    lappend failures "$mode: check_setup is not clean"
  }
}

# placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure $failures {
  utl::report "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
utl::report "check_setup: constraints, placement and supplies clean"
