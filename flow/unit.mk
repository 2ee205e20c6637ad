# one unit placed alone, for quick timing of its paths: make unit-place UNIT=canceller
export DESIGN_NAME = $(UNIT)
export DESIGN_NICKNAME = $(UNIT)
export PLATFORM = asap7

export NUM_CORES ?= 4
export SKIP_REPORT_METRICS = 1

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_TOP_PARAMS = $(if $(filter canceller lms_engine,$(UNIT)),TAPS 4)
export SDC_FILE = flow/unit.sdc

# libraries and synthesis as for the block
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan and placement
export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
