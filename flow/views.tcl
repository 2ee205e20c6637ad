# hand-off timing view of one mode at one corner, in a session of its own:
# with several corners loaded, a view takes the slow clock-to-output at the fast corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]

source $::env(PLATFORM_TCL)
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# the constraints without the port driving cells, which write_timing_model would count into every arc
set constraints $::env(VIEWS_DIR)/$mode.sdc
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name aci_${mode}_$corner $::env(VIEWS_DIR)/aci_${mode}_$corner.lib
