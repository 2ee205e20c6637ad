# placed timing of a unit alone, slow corner: make unit-timing UNIT=canceller
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc flow/unit.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -format full -fields {fanout cap} -digits 1 -group_path_count 3 -endpoint_path_count 1
