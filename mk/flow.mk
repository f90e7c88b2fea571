# =============================================================================
# flow.mk
# Lane partition flow, RTL to placed database and views
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANE_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LANE_LEF_DIR := $(PLATFORM_DIR)/lef

YOSYS        ?= yosys
OPENROAD     ?= openroad
FLOW_THREADS ?= 8

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-views lane-timing \
        ci-lane-place check-floorplan check-floorplan-fault

# -----------------------------------------------------------------------------
# Lane settings
# -----------------------------------------------------------------------------
LANE_BUILD := $(BUILD)/pme_lane

LANE_RTL ?= rtl/common/pme_pkg.sv \
            $(filter-out rtl/common/pme_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/lane/*.sv))

LANE_FLOW_SDC  ?= constraints/pme_lane_flow.sdc
LANE_FUNC_SDC  ?= constraints/pme_lane_func.sdc
LANE_VIEWS_SDC ?= constraints/pme_lane_views.sdc

LANE_MACROS := fakeram_256x128 fakeregfile_128x64

# Every tool run of the lane gets the same environment
LANE_ENV = \
  DESIGN=pme_lane \
  LEVEL=lane \
  FLOW_DIR=flow \
  BUILD_DIR=$(LANE_BUILD) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  THREADS=$(FLOW_THREADS) \
  YOSYS_MAX_THREADS=$(FLOW_THREADS) \
  TMPDIR=/tmp \
  VT_LIST="LVT RVT SLVT" \
  CLOCK_PERIOD_PS=888 \
  SYNTH_UNIT_REPORT=$(or $(SYNTH_UNIT_REPORT),1) \
  RTL_FILES="$(LANE_RTL)" \
  MACRO_LEFS="$(foreach m,$(LANE_MACROS),$(LANE_LEF_DIR)/$(m).lef)" \
  MACRO_LIBS_SS="$(foreach m,$(LANE_MACROS),$(LANE_LIB_DIR)/$(m).lib)" \
  MACRO_LIBS_FF="$(foreach m,$(LANE_MACROS),$(LANE_LIB_DIR)/$(m).lib)" \
  SDC_FILE=$(or $(STAGE_SDC),$(LANE_FLOW_SDC)) \
  CORE_UTILIZATION=54 \
  DIE_WIDTH_UM=104.004 \
  DIE_HEIGHT_UM=177.390 \
  PLACE_DENSITY=0.60 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M5 \
  MIN_CLOCK_LAYER=M2 \
  ROUTING_ADJUSTMENT=0.15 \
  SETUP_MARGIN_PS=10 \
  HOLD_MARGIN_PS=10 \
  ROUTE_ITERATIONS=30 \
  ECO_REPAIR=1 \
  ECO_SETUP_MARGIN_PS=10 \
  ECO_HOLD_MARGIN_PS=8 \
  ECO_PAD_SITES=1 \
  ECO_REROUTE_ALL=1 \
  SCAN_CHAINS="clk 4" \
  SCAN_CHAIN_LIMIT=1300 \
  CLOCK_TREE_BUDGET_PS=200 \
  QT_QPA_PLATFORM=offscreen

LANE_OPENROAD = $(LANE_ENV) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

COMMON_SCRIPTS := $(wildcard flow/common/*.tcl)
LANE_SCRIPTS   := $(wildcard flow/lane/*.tcl)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
lane-synth:     $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn:       $(LANE_BUILD)/3_pdn.odb
lane-place:     $(LANE_BUILD)/4_place.odb
lane-views:     $(LANE_BUILD)/pme_lane.lef $(LANE_BUILD)/pme_lane_ss.lib $(LANE_BUILD)/pme_lane_tt.lib \
                $(LANE_BUILD)/pme_lane_ff.lib $(LANE_BUILD)/pme_lane_ss_early.lib $(LANE_BUILD)/pme_lane_ff_early.lib

$(LANE_BUILD)/1_synth.v: $(LANE_RTL) flow/common/synth.tcl flow/common/platform_files.tcl
	mkdir -p $(LANE_BUILD)/logs
	$(LANE_ENV) $(YOSYS) -q -l $(LANE_BUILD)/logs/1_synth.log -c flow/common/synth.tcl

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.v flow/common/floorplan.tcl flow/common/scan_swap.tcl \
                               flow/lane/floorplan.tcl flow/common/platform.tcl
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_floorplan.log flow/common/floorplan.tcl

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/2_floorplan.odb flow/common/pdn.tcl flow/lane/pdn.tcl
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_pdn.log flow/common/pdn.tcl

# Mirroring runs alone in a session of its own, on the legalized database
# read from disk, where its result does not depend on the threads before it.
$(LANE_BUILD)/4_place.odb: $(LANE_BUILD)/3_pdn.odb flow/common/place.tcl flow/common/mirror.tcl \
                           flow/common/place_finish.tcl \
                           flow/common/scan_stitch.tcl flow/common/check_macros.tcl flow/common/fences.tcl \
                           flow/lane/place_setup.tcl flow/lane/place_spread.tcl \
                           $(LANE_FLOW_SDC) constraints/pme_lane_common.sdc constraints/pme_lane_budgets.sdc
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_place.log flow/common/place.tcl
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_place_mirror.log flow/common/mirror.tcl
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_place_finish.log flow/common/place_finish.tcl

# Timing of the placed lane in functional mode
lane-timing: STAGE_SDC = $(LANE_FUNC_SDC)
lane-timing: $(LANE_BUILD)/4_place.odb
	STAGE=4_place $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/4_place_func.log \
	  flow/common/report_timing.tcl

# -----------------------------------------------------------------------------
# Views for the top level, one corner a session
# -----------------------------------------------------------------------------
# Continuous integration takes them from the placed lane with the tree's
# budget. The sign-off build sets LANE_VIEW_STAGE=6_final for the routed lane.
LANE_VIEW_STAGE ?= 4_place
LANE_VIEW_DB    := $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb
LANE_VIEW_RUN    = VIEW_STAGE=$(LANE_VIEW_STAGE) $(LANE_OPENROAD)

# The views write the stage that they came from, and are made again when it
# is not the stage asked for: views of the placed lane, newer than the final
# database, once passed for the routed lane's views (run L12).
LANE_VIEW_STAMP := $(LANE_BUILD)/view_stage.txt
LANE_VIEW_BUILT := $(shell cat $(LANE_VIEW_STAMP) 2>/dev/null)
LANE_VIEW_FORCE := $(if $(filter $(LANE_VIEW_STAGE),$(LANE_VIEW_BUILT)),,lane-view-force)

.PHONY: lane-view-force
lane-view-force: ;

$(LANE_BUILD)/pme_lane.lef $(LANE_BUILD)/pme_lane_%.lib: STAGE_SDC = $(LANE_VIEWS_SDC)

$(LANE_BUILD)/pme_lane.lef: $(LANE_VIEW_DB) $(LANE_VIEW_FORCE) flow/common/abstract.tcl
	VIEW=lef $(LANE_VIEW_RUN) -log $(LANE_BUILD)/logs/abstract_lef.log flow/common/abstract.tcl
	echo $(LANE_VIEW_STAGE) > $(LANE_VIEW_STAMP)

$(LANE_BUILD)/pme_lane_%.lib: $(LANE_VIEW_DB) $(LANE_VIEW_FORCE) flow/common/abstract.tcl flow/common/early_view.tcl \
                              $(LANE_VIEWS_SDC)
	VIEW=lib CORNER=$(shell echo $* | tr a-z A-Z) $(LANE_VIEW_RUN) -log $(LANE_BUILD)/logs/abstract_$*.log \
	  flow/common/abstract.tcl
	echo $(LANE_VIEW_STAGE) > $(LANE_VIEW_STAMP)

# The slow and fast sessions write the early view too. The pattern above would
# also match an early view with the corner taken as ss_early, so each has a
# rule of its own without a recipe, and a late view is written again when its
# early view is missing.
LANE_EARLY_VIEWS := $(LANE_BUILD)/pme_lane_ss_early.lib $(LANE_BUILD)/pme_lane_ff_early.lib

$(LANE_EARLY_VIEWS): $(LANE_BUILD)/pme_lane_%_early.lib: $(LANE_BUILD)/pme_lane_%.lib ;

$(patsubst %_early.lib,%.lib,$(filter-out $(wildcard $(LANE_EARLY_VIEWS)),$(LANE_EARLY_VIEWS))): lane-view-force

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The placement stage itself stops on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an open supply.
ci-lane-place: $(LANE_BUILD)/4_place.odb

check-floorplan: $(LANE_BUILD)/4_place.odb
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
.PHONY: lane-cts

lane-cts: $(LANE_BUILD)/5_cts.odb

$(LANE_BUILD)/5_cts.odb: $(LANE_BUILD)/4_place.odb flow/common/cts.tcl flow/common/legalize.tcl flow/common/hold.tcl flow/common/fences.tcl flow/common/platform.tcl $(LANE_FLOW_SDC)
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_cts.log flow/common/cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
.PHONY: lane-grt lane-route lane-final lane-gds lane-final-report

lane-grt:          $(LANE_BUILD)/5_1_grt.odb
lane-route:        $(LANE_BUILD)/5_2_route.odb
lane-final:        $(LANE_BUILD)/6_final.odb
lane-gds:          $(LANE_BUILD)/6_final.gds
lane-final-report: $(LANE_BUILD)/reports/6_final_pme_lane_func.txt

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/5_cts.odb flow/common/global_route.tcl flow/common/legalize.tcl flow/common/hold.tcl flow/common/fences.tcl \
                           flow/common/platform.tcl $(LANE_FLOW_SDC)
	CORNERS="SS FF" $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_1_grt.log flow/common/global_route.tcl

$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/5_1_grt.odb flow/common/detail_route.tcl
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_2_route.log flow/common/detail_route.tcl

$(LANE_BUILD)/5_2_route.spef: $(LANE_BUILD)/5_2_route.odb flow/common/extract.tcl
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_2_extract.log flow/common/extract.tcl

# Last violations repaired on the routed database, with extracted parasitics.
# Run L14's first try of this round was stopped after 45 minutes, its log
# ending in the setup repair's first pass on one endpoint at +7.7 ps against
# a 10 ps margin; the log is buffered, so the step then running is not known.
# A second try, with a 5 ps margin, spent over 30 minutes in the global route
# of every signal net that follows the repair (gdb: FastRouteCore::
# mazeRouteMSMD under GlobalRouter::endIncremental), where L13's whole round
# had taken 21 minutes, and was stopped too. The round now routes only the
# nets that it touches; an incremental route that ends with violations still
# routes every net again (FLW-0115).
$(LANE_BUILD)/5_3_eco.odb: $(LANE_BUILD)/5_2_route.odb $(LANE_BUILD)/5_2_route.spef flow/common/eco.tcl flow/common/fences.tcl \
                           flow/common/legalize.tcl flow/common/hold.tcl $(LANE_FLOW_SDC)
	CORNERS="SS FF" $(LANE_ENV) ECO_SETUP_MARGIN_PS=5 ECO_REROUTE_ALL=0 \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(LANE_BUILD)/logs/5_3_eco.log flow/common/eco.tcl

# The first round routed every signal net again in runs L11 to L13, and 8 pins
# on macro output nets came out up to 330.7 ps against the 320 ps slew limit
# (run L11). A
# slew margin in that round left global routing unfinished after 40 minutes,
# so a second round repairs slew on the first round's extraction and routes
# only the nets that it touches.
$(LANE_BUILD)/5_3_eco.spef: $(LANE_BUILD)/5_3_eco.odb flow/common/extract.tcl
	EXTRACT_STAGE=5_3_eco $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/5_3_extract.log flow/common/extract.tcl

$(LANE_BUILD)/5_4_eco.odb: $(LANE_BUILD)/5_3_eco.odb $(LANE_BUILD)/5_3_eco.spef flow/common/eco.tcl flow/common/fences.tcl \
                           flow/common/legalize.tcl flow/common/hold.tcl $(LANE_FLOW_SDC)
	CORNERS="SS FF" $(LANE_ENV) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco ECO_REROUTE_ALL=0 ECO_SLEW_AFTER_HOLD=1 \
	  ECO_SETUP_MARGIN_PS=2 ECO_HOLD_MARGIN_PS=3 \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(LANE_BUILD)/logs/5_4_eco.log \
	  flow/common/eco.tcl

# -----------------------------------------------------------------------------
# Final database, netlist, parasitics, GDS and routed timing
# -----------------------------------------------------------------------------
$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/5_4_eco.odb flow/common/finish.tcl
	FINISH_SOURCE=5_4_eco $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_final.log flow/common/finish.tcl

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb flow/common/gds.sh
	$(LANE_ENV) FLOW_HOME=$(FLOW_HOME) flow/common/gds.sh > $(LANE_BUILD)/logs/6_gds.log 2>&1

# Picture of the routed lane, which doc/images/lane_route.png copies
.PHONY: lane-route-image
lane-route-image: $(LANE_BUILD)/route.png

$(LANE_BUILD)/route.png: $(LANE_BUILD)/6_final.odb flow/common/route_image.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=300 $(LANE_ENV) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -gui \
	  -log $(LANE_BUILD)/logs/6_route_image.log flow/common/route_image.tcl

$(LANE_BUILD)/reports/6_final_pme_lane_func.txt: STAGE_SDC = $(LANE_FUNC_SDC)
$(LANE_BUILD)/reports/6_final_pme_lane_func.txt: $(LANE_BUILD)/6_final.odb flow/common/final_report.tcl $(LANE_FUNC_SDC)
	CORNERS="SS FF" $(LANE_OPENROAD) -log $(LANE_BUILD)/logs/6_final_report.log \
	  flow/common/final_report.tcl
