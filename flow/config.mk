export DESIGN_NAME = aci
export DESIGN_NICKNAME = aci
export PLATFORM = asap7

export WORK_HOME ?= build/aci
export NUM_CORES = 8

# test_mode gates the clock ahead of the port reference pins, where the stock metrics search never ends
export SKIP_REPORT_METRICS = 1

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/flow.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the multipliers map faster without the stock full-adder cells and the generic abc pass;
# synthesis stays flat so that the constraints can name the flat instances;
# -nofsm keeps the RTL's state encodings, since re-encoded state registers (3 to 6 and 2 to 4 bits)
# have no partner in the RTL for sign-off's register matching
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# floorplan
# the outline is computed in flow/floorplan.tcl; this only seeds the first initialize_floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.6667
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
# the floorplan only strips the abc buffers; timing is repaired after the clock tree, which keeps the CI run short
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = flow/pdn.tcl

# repair_design over-fixes by a fifth: with no margin, 8 pins came out at 320.8 ps of slew against
# 320 at the fast corner after routing (make signoff on c770960)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement
export HOLD_SLACK_MARGIN = 10
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/clock_root.tcl
export PRE_GLOBAL_PLACE_TCL = flow/gpl_timing.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# clock tree
# slvt buffers keep the insertion delay inside its budget; repair waits for the tree, see cts_post.tcl
# clusters of 30 sinks within 60 um take one level off the register tree (median insertion 415 to 389 ps)
# BUFx16f and BUFx12 only: with BUFx8 the builder's levels drove up to 116 um of wire and 13 leaves each,
# and on the same placement the latest register came 382.2 ps against 346.6 ps with these two
# (placement estimate, narrow, slow corner, runs/clock_tree.rst)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list "BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL" \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_LAST_GASP = 1
export TNS_END_PERCENT = 5

# routing
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl

# final report
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl
