FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/aci
RESULTS = $(WORK_HOME)/results/asap7/aci/base

# the platform resets DONT_USE_CELLS, so it is given here; DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place place-timing place-paths check-floorplan check-setup ci clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# slack per mode at the slow corner, ideal clocks, placement parasitics
PLACE_TIMING_ODB ?= $(RESULTS)/3_place.odb
place-timing:
	$(ORFS) run RUN_SCRIPT=flow/place_timing.tcl RUN_LOG_NAME_STEM=place_timing ODB=$(PLACE_TIMING_ODB) MODES="wide narrow shift"

# the worst setup paths of one mode after placement, ideal clocks (MODE=wide by default)
MODE ?= wide
place-paths:
	$(ORFS) run RUN_SCRIPT=flow/place_paths.tcl RUN_LOG_NAME_STEM=place_paths_$(MODE) ODB=$(PLACE_TIMING_ODB) MODE=$(MODE)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-setup:
	$(ORFS) run RUN_SCRIPT=flow/check_setup.tcl RUN_LOG_NAME_STEM=check_setup

# ci on 6 cores: vectors, unit tests and the bench beside synthesis and the floorplan, then global
# placement, whose step stitches scan, and the checks and the early sign-off on its database
CI_ODB = $(RESULTS)/3_3_place_gp.odb
CI_TESTS_LOG = build/ci_tests.log

.PHONY: ci-checks

# the flow's make is kept serial, since its floorplan target breaks under -j
ci:
	mkdir -p build
	$(MAKE) --no-print-directory -k check-cases unit-tests bench SIGNOFF_CORES=5 > $(CI_TESTS_LOG) 2>&1 & \
	$(ORFS) NUM_CORES=1 floorplan; flow=$$?; \
	wait $$!; tests=$$?; \
	cat $(CI_TESTS_LOG); \
	test $$flow -eq 0 -a $$tests -eq 0
	$(ORFS) NUM_CORES=6 3_3_place_gp
	$(MAKE) --no-print-directory -j2 -Orecurse ci-checks early SIGNOFF_CORES=5 EARLY_ODB=$(CI_ODB)

ci-checks:
	$(MAKE) --no-print-directory -k check-floorplan check-setup NUM_CORES=1 CHECK_LEGALIZE=1 CHECK_ODB=$(CI_ODB)

# tests and sign-off

PYTHON ?= python3
SIGNOFF_CORES ?= 8
SIGNOFF = signoff run signoff/aci.toml -j $(SIGNOFF_CORES)

.PHONY: model check-cases unit-tests bench early picture desired-tone

PICTURE_STAGE ?= 6_final

model:
	$(MAKE) -C model/murphi

check-cases:
	$(PYTHON) model/make_cases.py --check
	$(PYTHON) tests/retrain/make_case.py --check

unit-tests:
	tests/switch/run.sh
	tests/fifo/run.sh
	tests/units/band_splitter/run.sh
	bash tests/units/control.sh

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

EARLY_ODB ?= $(RESULTS)/3_place.odb
early:
	$(SIGNOFF) --early $(EARLY_ODB) --out build/signoff/early

# a listed miss, kept out of ci until the channel filter is steeper
desired-tone:
	$(PYTHON) tests/units/band_splitter/desired_tone.py

picture:
	PICTURE_ODB=$(ECO_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(WORK_HOME)/picture_boxes.txt \
		openroad -exit -no_init flow/layout_picture.tcl
	$(PYTHON) flow/layout_picture.py $(WORK_HOME)/picture_boxes.txt runs/layout.png

# one unit placed alone, for quick timing work
UNIT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/unit.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=build/units/$(UNIT) UNIT=$(UNIT) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: unit-place unit-timing

unit-place:
	$(UNIT_ORFS) place

unit-timing:
	$(UNIT_ORFS) run RUN_SCRIPT=flow/unit_timing.tcl RUN_LOG_NAME_STEM=unit_timing

# clock tree to gds, from the placed database
.PHONY: cts route final

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# eco on the routed database, as the flow variant eco: rounds of threshold-voltage swaps judged on
# extracted parasitics in every mode at the slow and fast corners (runs/eco.rst), then fill and the
# final stage. A swap keeps footprint and pins, so the routing stands.
ECO_RESULTS = $(WORK_HOME)/results/asap7/aci/eco
ECO_REPORTS = $(WORK_HOME)/reports/asap7/aci/eco
# rounds of timing; each but the last is followed by swaps, which move a cell one flavor at most. On
# the routed core_scan trial, setup in wide at SS took all five rounds (-19.2, -13.3, -6.5, -2.0 and
# -0.4 ps, runs/eco.rst); on a5ab68a's routed database the rounds from the fifth on each swapped one
# launch register and still gained 0.8 to 4 ps at the eighth (runs/signoff.rst), so twelve
ECO_ROUNDS = 12
# register skew the rounds aim at: the requirements' 80 ps less 4 ps for what the final stage's own
# extraction and fill may move between the rounds' arrivals and the clock tree check's
ECO_SKEW_TARGET = 76

.PHONY: eco eco-timing eco-swap shift-gap scan-en-timing report-path clock-nets clock-breakdown

# the variant's later stages are cleared, so fill and the final stage always follow the swaps
eco: route
	mkdir -p $(ECO_RESULTS) $(WORK_HOME)/logs/asap7/aci/eco $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_REPORTS)/timing_* $(ECO_REPORTS)/swap_*
	cd $(RESULTS) && cp -p $$(ls | grep -v -e '^5_3_' -e '^5_route' -e '^6_') $(abspath $(ECO_RESULTS))
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/extract_spef.tcl RUN_LOG_NAME_STEM=5_2_extract \
		ODB=$(ECO_RESULTS)/5_2_route.odb SPEF=$(ECO_RESULTS)/5_2_route.spef
	flow/eco_rounds.sh $(ECO_ROUNDS) $(abspath $(ECO_RESULTS)) $(abspath $(ECO_REPORTS)) $(ECO_SKEW_TARGET)
	$(ORFS) FLOW_VARIANT=eco finish

# per-cell slack and failing paths of one mode at one corner (CORNER_NAME slow, typical or fast) with
# propagated clocks, on any database with a tree; SPEF empty takes the placement estimate, and
# SPEF=global_route a global route made in the session (flow/timing_session.tcl)
MODE_TIMING_ODB ?= $(RESULTS)/4_cts.odb
CORNER_NAME ?= fast
SPEF ?=
TIMING_OUT ?= build/eco_timing_$(MODE)_$(CORNER_NAME).txt
eco-timing:
	$(ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(MODE)_$(CORNER_NAME) \
		ODB=$(MODE_TIMING_ODB) MODE=$(MODE) TIMING_CORNER=$(CORNER_NAME) SPEF=$(SPEF) TIMING_OUT=$(abspath $(TIMING_OUT))

# the mean arrival gap between the two trees in shift (flow/shift_gap.tcl), at one corner, on any
# database with a tree; GAP_PARASITICS is placement, global_route or a SPEF path
GAP_ODB ?= $(RESULTS)/4_cts.odb
GAP_PARASITICS ?= placement
GAP_WORK ?= build/shift_gap
shift-gap:
	mkdir -p $(GAP_WORK)
	$(ORFS) run RUN_SCRIPT=flow/shift_gap.tcl RUN_LOG_NAME_STEM=shift_gap_$(CORNER_NAME)_$(notdir $(GAP_PARASITICS)) \
		ODB=$(abspath $(GAP_ODB)) TIMING_CORNER=$(CORNER_NAME) GAP_PARASITICS=$(GAP_PARASITICS) GAP_WORK=$(abspath $(GAP_WORK))

# scan_en's buffer stages and its timing against the flow's budget (flow/scan_en_timing.tcl)
SCAN_EN_ODB ?= $(ECO_RESULTS)/6_final.odb
SCAN_EN_WORK ?= build/scan_en
scan-en-timing:
	mkdir -p $(SCAN_EN_WORK)
	$(ORFS) run RUN_SCRIPT=flow/scan_en_timing.tcl RUN_LOG_NAME_STEM=scan_en_$(CORNER_NAME) \
		ODB=$(abspath $(SCAN_EN_ODB)) TIMING_CORNER=$(CORNER_NAME) SPEF=$(SPEF) SCAN_EN_WORK=$(abspath $(SCAN_EN_WORK))

# the worst path into one pin (flow/report_path.tcl): PATH_TO='u_x$$_DFF_P_/D' make report-path
# PATH_SIDE=min MODE=shift CORNER_NAME=fast; PATH_TO comes from the environment, where make leaves the
# $ of a flop's name alone
PATH_ODB ?= $(ECO_RESULTS)/6_final.odb
PATH_WORK ?= build/report_path
export PATH_TO
report-path:
	mkdir -p $(PATH_WORK)
	$(ORFS) run RUN_SCRIPT=flow/report_path.tcl RUN_LOG_NAME_STEM=report_path_$(MODE)_$(CORNER_NAME) \
		ODB=$(abspath $(PATH_ODB)) MODE=$(MODE) TIMING_CORNER=$(CORNER_NAME) SPEF=$(SPEF) \
		PATH_SIDE=$(PATH_SIDE) PATH_WORK=$(abspath $(PATH_WORK))

# every clock net's sinks, spread, global-route guides and worst sink slew (flow/clock_nets.tcl), at one
# corner, on any database with a tree; guides are read where the database holds them (5_1_grt.odb)
CLOCK_NETS_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_NETS_OUT ?= build/clock_nets/$(CORNER_NAME).tsv
clock-nets:
	mkdir -p $(dir $(CLOCK_NETS_OUT))
	$(ORFS) run RUN_SCRIPT=flow/clock_nets.tcl RUN_LOG_NAME_STEM=clock_nets_$(CORNER_NAME) \
		ODB=$(abspath $(CLOCK_NETS_ODB)) TIMING_CORNER=$(CORNER_NAME) SPEF=$(SPEF) CLOCK_NETS_OUT=$(abspath $(CLOCK_NETS_OUT))

# the clock path of the latest register, the latest sram and the median register of a mode, stage by
# stage, and the arrival spread of registers and sram pins (flow/clock_breakdown.tcl), at one corner
BREAKDOWN_ODB ?= $(ECO_RESULTS)/6_final.odb
BREAKDOWN_WORK ?= build/clock_breakdown
clock-breakdown:
	mkdir -p $(BREAKDOWN_WORK)
	$(ORFS) run RUN_SCRIPT=flow/clock_breakdown.tcl RUN_LOG_NAME_STEM=clock_breakdown_$(MODE)_$(CORNER_NAME) \
		ODB=$(abspath $(BREAKDOWN_ODB)) TIMING_CORNER=$(CORNER_NAME) SPEF=$(SPEF) MODE=$(MODE) \
		BREAKDOWN_WORK=$(abspath $(BREAKDOWN_WORK))

eco-swap:
	$(ORFS) run RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=eco_swap ECO_ODB=$(ECO_ODB) ECO_TIMING="$(ECO_TIMING)" \
		ECO_SKEW_TARGET=$(ECO_SKEW_TARGET)

# the whole run from a clean checkout with the eco, then sign-off and the own checks on the eco's database
.PHONY: signoff

signoff: eco
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) -D variant=eco --record --out build/signoff/aci || status=1; \
	$(PYTHON) tests/units/lms_loop/measure_lms_loop.py || status=1; \
	tests/switch/run.sh || status=1; \
	checks/run_all.sh $(ECO_RESULTS)/6_final.odb || status=1; \
	exit $$status

# hand-off views, made from the signed-off database and never rebuilding it (make eco first);
# VIEWS_FROM and VIEWS_STAGE name another run's results, VIEWS_PARASITICS=placement is for trials before routing
VIEWS ?= build/views
VIEWS_FROM ?= $(ECO_RESULTS)
VIEWS_STAGE ?= 6_final
VIEWS_ODB = $(VIEWS_FROM)/$(VIEWS_STAGE).odb
VIEWS_WORK = $(VIEWS)/work
MODES = wide narrow shift
VIEW_CORNERS = SS TT FF
VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(VIEWS_WORK) \
	DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=2 VIEW_ODB=$(abspath $(VIEWS_ODB)) \
	VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) $(if $(VIEWS_PARASITICS),VIEW_PARASITICS=$(VIEWS_PARASITICS))
VIEWS_STEPS = views-layout views-spef views-sdc views-liberty views-scan views-check

.PHONY: views views-database views-update $(VIEWS_STEPS)

# one step after the other: each later step reads what the earlier ones wrote
views: views-database
	for step in $(VIEWS_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

views-database:
	@test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB); the views are made from the signed-off layout, so run make final first" >&2; exit 1; }
	mkdir -p $(VIEWS_WORK)

views-layout: views-database
	rm -f $(VIEWS)/aci.gds $(VIEWS)/aci.lef $(VIEWS)/aci.v
	@test -f $(VIEWS_FROM)/$(VIEWS_STAGE).gds || { echo "views: no GDS $(VIEWS_FROM)/$(VIEWS_STAGE).gds" >&2; exit 1; }
	cp $(VIEWS_FROM)/$(VIEWS_STAGE).gds $(VIEWS)/aci.gds
	$(VIEWS_ORFS) run RUN_SCRIPT=flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

# asap7 has one set of extraction rules, and sign-off reads the one extraction at SS, TT and FF, so each
# corner's view is a copy of it; extract_parasitics rewrites the wires, so its session writes no database
views-spef: views-database
	rm -f $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aci_$(corner).spef)
	$(VIEWS_ORFS) run RUN_SCRIPT=flow/extract_spef.tcl RUN_LOG_NAME_STEM=views_spef \
		ODB=$(abspath $(VIEWS_ODB)) SPEF=$(abspath $(VIEWS_WORK))/aci.spef
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_WORK)/aci.spef $(VIEWS)/aci_$$corner.spef || exit 1; done

# one session a mode: the sdc helper refuses a second sdc with at_mean_arrival in a session
views-sdc: views-database
	for mode in $(MODES); do \
		rm -f $(VIEWS)/aci_$$mode.sdc; \
		$(VIEWS_ORFS) run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_MODE=$$mode || exit 1; \
	done

views-liberty: views-database
	for mode in $(MODES); do \
		for corner in $(VIEW_CORNERS); do \
			rm -f $(VIEWS)/aci_$${mode}_$$corner.lib; \
			$(VIEWS_ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
				VIEW_MODE=$$mode VIEW_CORNER=$$corner || exit 1; \
		done; \
	done

views-scan: views-database
	rm -f $(VIEWS)/aci_scan_chains.def $(VIEWS)/aci_scan_chains.tsv
	cp $(VIEWS_FROM)/scan_chains.def $(VIEWS)/aci_scan_chains.def
	$(VIEWS_ORFS) run RUN_SCRIPT=flow/views_scan.tcl RUN_LOG_NAME_STEM=views_scan VIEW_CHAINS=$(abspath $(VIEWS))/aci_scan_chains.def

# read back as integration would, with the platform's library lists from the flow's make
VIEWS_PLATFORM = TECH_LEF WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS

views-check:
	mkdir -p $(VIEWS_WORK)
	for name in $(VIEWS_PLATFORM); do $(VIEWS_ORFS) print-$$name || exit 1; done > $(VIEWS_WORK)/platform.txt
	$${PYTHON_EXE:-python3} flow/views_check.py $(VIEWS) --platform $(VIEWS_WORK)/platform.txt $(VIEWS_CHECK_ARGS)

# the committed copies of the small text views, which sign-off compares with the rebuilt ones
VIEWS_TEXT = $(foreach mode,$(MODES),aci_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),aci_$(mode)_$(corner).lib))

views-update:
	cd $(VIEWS) && for view in $(VIEWS_TEXT); do \
		grep -q 'from .*6_final.odb' $$view && ! grep -q 'placement parasitics' $$view || \
			{ echo "views: $$view is not made from 6_final.odb with extracted parasitics" >&2; exit 1; }; \
	done
	mkdir -p views
	for view in $(VIEWS_TEXT); do cp $(VIEWS)/$$view views/ || exit 1; done

clean-flow:
	rm -rf $(WORK_HOME)
