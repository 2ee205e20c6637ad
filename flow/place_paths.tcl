# the worst setup paths of one mode at the slow corner, ideal clocks, placement parasitics
# (make place-paths MODE=wide): full paths of the three worst, then the worst endpoints
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(ODB)
read_sdc constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 80 -endpoint_path_count 1 -digits 1
