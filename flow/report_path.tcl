# the worst path into one pin in one mode at one corner, with its clock paths expanded, on any database
# with a tree: to read a failing path's launch and capture clocks against its data.
#   ODB, MODE, TIMING_CORNER (slow, typical or fast), SPEF (empty: placement estimate), PATH_TO, PATH_SIDE (min or max)
source flow/timing_session.tcl
timing_load $::env(TIMING_CORNER) $::env(ODB) $::env(PATH_WORK)
timing_parasitics $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
# the name is taken as it is: brackets and wildcards are escaped for the pattern
regsub -all {([][*?])} $::env(PATH_TO) {\\\1} pattern
set pins [get_pins -quiet $pattern]
if {[llength $pins] == 0} {
  utl::error FLW 50 "report_path: no pin $::env(PATH_TO)"
}
report_checks -path_delay $::env(PATH_SIDE) -to $pins -format full_clock_expanded -fields {slew cap input_pins} -digits 1
