# =============================================================================
# flow_top.mk
# Top level flow, RTL to placed database
# =============================================================================

TOP_PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TOP_THREADS      ?= 6
YOSYS            ?= yosys
OPENROAD         ?= openroad

.PHONY: top-synth top-floorplan top-pdn top-place

# -----------------------------------------------------------------------------
# Top settings
# -----------------------------------------------------------------------------
TOP_BUILD := $(BUILD)/pme_top

TOP_RTL ?= rtl/common/pme_pkg.sv \
           $(filter-out rtl/common/pme_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/lane/*.sv)) \
           $(sort $(wildcard rtl/spine/*.sv)) \
           rtl/pme_top.sv

# Lane abstract from the lane flow; a provisional one may stand in
TOP_LANE_LEF    ?= $(BUILD)/pme_lane/pme_lane.lef
TOP_LANE_LIB    ?= $(BUILD)/pme_lane/pme_lane_ss.lib
TOP_LANE_LIB_FF ?= $(patsubst %_ss.lib,%_ff.lib,$(TOP_LANE_LIB))

# Lane power for the placed top's drop estimate, from the routed lane's
# power check (50.9 mW at TT, run L05)
TOP_LANE_POWER_MW ?= 51

TOP_FLOW_SDC ?= constraints/pme_top_flow.sdc
TOP_FUNC_SDC ?= constraints/pme_top_func.sdc

TOP_QUEUE_LEF := $(TOP_PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_QUEUE_LIB := $(TOP_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TOP_TABLE_LIB := $(TOP_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Every tool run of the top gets the same environment
TOP_ENV = \
  DESIGN=pme_top \
  LEVEL=top \
  FLOW_DIR=flow \
  BUILD_DIR=$(TOP_BUILD) \
  PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
  THREADS=$(TOP_THREADS) \
  YOSYS_MAX_THREADS=$(TOP_THREADS) \
  TMPDIR=/tmp \
  VT_LIST="LVT RVT SLVT" \
  CLOCK_PERIOD_PS=888 \
  DIE_WIDTH_UM=238.248 \
  DIE_HEIGHT_UM=361.260 \
  MACRO_LEFS="$(TOP_QUEUE_LEF) $(TOP_LANE_LEF)" \
  MACRO_LIBS_SS="$(TOP_QUEUE_LIB) $(TOP_LANE_LIB)" \
  MACRO_LIBS_FF="$(TOP_QUEUE_LIB) $(TOP_LANE_LIB_FF)" \
  SDC_FILE=$(TOP_FLOW_SDC) \
  REPORT_SDC_FILE=$(TOP_FUNC_SDC) \
  SCAN_CHAIN_LIMIT=1300 \
  LANE_POWER_MW=$(TOP_LANE_POWER_MW)

# The lane is a black box in synthesis, read from its RTL ports, and the
# tables inside its body are known from their Liberty.
TOP_SYNTH_ENV = $(TOP_ENV) \
  SYNTH_UNIT_REPORT=1 \
  RTL_FILES="--blackboxed-module pme_lane $(TOP_RTL)" \
  MACRO_LIBS_SS="$(TOP_QUEUE_LIB) $(TOP_TABLE_LIB)" \
  MACRO_LIBS_FF="$(TOP_QUEUE_LIB) $(TOP_TABLE_LIB)"

TOP_OPENROAD = $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIB)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/reports/place.txt $(TOP_BUILD)/place.png

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/common/synth.tcl flow/common/platform_files.tcl \
                        flow/top/lane_parameters.tcl flow/top/synth_units.tcl
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_SYNTH_ENV) $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/common/synth.tcl
	$(TOP_ENV) tclsh flow/top/lane_parameters.tcl || { rm -f $@; exit 1; }
	$(TOP_ENV) tclsh flow/top/synth_units.tcl

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_LANE_VIEWS) flow/common/floorplan.tcl \
                              flow/common/scan_swap.tcl flow/common/platform.tcl flow/top/floorplan.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/common/floorplan.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/common/pdn.tcl flow/top/pdn.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_pdn.log flow/common/pdn.tcl

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/top/place_legal.tcl flow/top/scan_stitch.tcl \
                          $(TOP_FLOW_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place.log flow/top/place.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place_legal.log flow/top/place_legal.tcl

# Report of the placed top at the slow corner, and its picture
$(TOP_BUILD)/reports/place.txt: $(TOP_BUILD)/4_place.odb flow/top/place_report.tcl $(TOP_FUNC_SDC)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place_report.log flow/top/place_report.tcl

$(TOP_BUILD)/place.png: $(TOP_BUILD)/4_place.odb flow/top/place_image.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -gui \
	  -log $(TOP_BUILD)/logs/4_place_image.log flow/top/place_image.tcl

# -----------------------------------------------------------------------------
# Clock tree, routing and final views
# -----------------------------------------------------------------------------
.PHONY: top-cts top-grt top-route top-eco top-final

TOP_ROUTE_THREADS ?= 6
TOP_LANE_GDS      ?= $(LANE_BUILD)/6_final.gds

# Signals route on M2 to M7; M8 and M9 carry power alone. The global router
# gives the clock range only to clock nets without a register clock pin: the
# root, the spine's upper levels and the lane hub. They take M6 and M7, since
# with M4 to M7 the router laid 87 um of the 111 um net from the root buffer
# to the lane hub on M5 and moved the lane pins 12.6 ps later (run T36);
# with M6 to M7 it runs on M7 and the pins stood 14 to 19 ps earlier at
# global routing. Leaf nets keep M2 to M7. The bus inputs have
# little setup room at SS, so hold repair takes only the two smallest delay
# cells, after three HB4xp67 took 400 ps of one input's 371 ps (run T07).
# Its margin is 5 ps, since the ECO stage repairs hold again on extracted
# parasitics. The ECO's incremental detailed route stopped with DRT-1231 on
# scan flops' SI pins three times (run T17), with and without a free site
# beside each new cell, so the top's ECO routes every signal net again on the
# repaired placement, which ended with no violation (run T18). An output
# more than 40 um from its driver gets a buffer at the port, since the view
# loses the wire beyond the last cell (run T30). Each round's hold cells are
# sized to their shortfall and join the fence of the flop that they serve.
TOP_ROUTE_ENV = $(TOP_ENV) \
  THREADS=$(TOP_ROUTE_THREADS) \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 \
  MIN_CLOCK_LAYER=M6 \
  ROUTING_ADJUSTMENT=0.25 \
  UPPER_ROUTING_LAYERS=M6-M7 \
  UPPER_ROUTING_ADJUSTMENT=0.10 \
  SETUP_MARGIN_PS=10 \
  HOLD_MARGIN_PS=5 \
  HOLD_CELLS="HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*" \
  ROUTE_ITERATIONS=20 \
  ECO_REPAIR=1 \
  ECO_SETUP_MARGIN_PS=10 \
  ECO_HOLD_MARGIN_PS=5 \
  ECO_PAD_SITES=1 \
  ECO_REROUTE_ALL=1 \
  ECO_HOLD_SIZING=1 \
  ECO_HOLD_FENCES=1 \
  ECO_SLEW_MARGIN=20 \
  ECO_CLOCK_SLEW_PS=55 \
  ECO_CLOCK_SPAN_UM=30 \
  ECO_PORT_WIRE_UM=40

TOP_ROUTE_OPENROAD = $(TOP_ROUTE_ENV) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit

top-cts:   $(TOP_BUILD)/5_cts.odb
top-grt:   $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco:   $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/6_final.txt

# The tree balances the spine against the lanes' inner latency, which it
# reads from their views.
$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_LANE_LIB) flow/top/cts.tcl flow/top/clock_sinks.tcl flow/common/hold.tcl \
                        flow/common/fences.tcl flow/common/platform.tcl $(TOP_FLOW_SDC)
	$(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/5_cts.log flow/top/cts.tcl

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_cts.odb $(TOP_LANE_LIB_FF) flow/top/global_route.tcl \
                          flow/top/clock_sinks.tcl flow/common/global_route.tcl flow/common/legalize.tcl flow/common/hold.tcl \
                          flow/common/fences.tcl
	CORNERS="SS FF" $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/5_1_grt.log flow/top/global_route.tcl

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/top/detail_route.tcl flow/common/detail_route.tcl
	$(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/5_2_route.log flow/top/detail_route.tcl

$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb flow/common/extract.tcl
	$(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/5_2_extract.log flow/common/extract.tcl

# Last violations repaired on the routed database, with extracted parasitics
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/common/eco.tcl flow/common/fences.tcl \
                          flow/common/legalize.tcl flow/common/hold.tcl flow/common/port_buffers.tcl \
                          flow/top/eco_repair.tcl $(TOP_FLOW_SDC)
	CORNERS="SS FF" $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/5_3_eco.log flow/common/eco.tcl

# A second round repairs setup and hold on the first round's extraction and
# routes only the nets that it touches. The first round judged its new nets
# (port buffers, leaf copies, slew buffers) without parasitics, and its
# hold buffers cost up to 77 ps of setup once routed (run T20).
$(TOP_BUILD)/5_3_eco.spef: $(TOP_BUILD)/5_3_eco.odb flow/common/extract.tcl
	$(TOP_ROUTE_ENV) EXTRACT_STAGE=5_3_eco $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_3_extract.log flow/common/extract.tcl

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef flow/common/eco.tcl flow/common/fences.tcl \
                          flow/common/legalize.tcl flow/common/hold.tcl flow/top/eco_repair.tcl $(TOP_FLOW_SDC)
	CORNERS="SS FF" $(TOP_ROUTE_ENV) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco ECO_SLEW_MARGIN=0 ECO_REROUTE_ALL=0 \
	  ECO_SLEW_AFTER_HOLD=1 \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_4_eco.log flow/common/eco.tcl

# A third round takes the last setup misses into the ingress clock gates
# and the nets that the second round's route left in violation (13, run T23).
$(TOP_BUILD)/5_4_eco.spef: $(TOP_BUILD)/5_4_eco.odb flow/common/extract.tcl
	$(TOP_ROUTE_ENV) EXTRACT_STAGE=5_4_eco $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_4_extract.log flow/common/extract.tcl

$(TOP_BUILD)/5_5_eco.odb: $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/5_4_eco.spef flow/common/eco.tcl flow/common/fences.tcl \
                          flow/common/legalize.tcl flow/common/hold.tcl flow/top/eco_repair.tcl $(TOP_FLOW_SDC)
	CORNERS="SS FF" $(TOP_ROUTE_ENV) ECO_SOURCE=5_4_eco ECO_STAGE=5_5_eco ECO_SLEW_MARGIN=0 ECO_REROUTE_ALL=0 \
	  ECO_SLEW_AFTER_HOLD=1 \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_5_eco.log flow/common/eco.tcl

# The last round's route violations and slew misses are mended on its
# extraction: the cells that drive the violating nets move beside their
# loads, slew is repaired once more, and only the nets of changed cells and
# the violating nets are routed again.
$(TOP_BUILD)/5_5_eco.spef: $(TOP_BUILD)/5_5_eco.odb flow/common/extract.tcl
	$(TOP_ROUTE_ENV) EXTRACT_STAGE=5_5_eco $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_5_extract.log flow/common/extract.tcl

$(TOP_BUILD)/5_6_fix.odb: $(TOP_BUILD)/5_5_eco.odb $(TOP_BUILD)/5_5_eco.spef flow/top/route_fix.tcl $(TOP_FLOW_SDC)
	CORNERS="SS FF" $(TOP_ROUTE_ENV) FIX_SOURCE=5_5_eco FIX_STAGE=5_6_fix FIX_SLEW_MARGIN=10 \
	  FIX_SETUP_MARGIN=5 FIX_HOLD_MARGIN=2 \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_6_fix.log flow/top/route_fix.tcl

# A second pass takes the violations that the first one's route left, on its
# extraction: in run T34 the first pass rerouted a scan flop's nets after
# DRT-1231 and left five violations on three nets.
$(TOP_BUILD)/5_6_fix.spef: $(TOP_BUILD)/5_6_fix.odb flow/common/extract.tcl
	$(TOP_ROUTE_ENV) EXTRACT_STAGE=5_6_fix $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_6_extract.log flow/common/extract.tcl

$(TOP_BUILD)/5_7_fix.odb: $(TOP_BUILD)/5_6_fix.odb $(TOP_BUILD)/5_6_fix.spef flow/top/route_fix.tcl $(TOP_FLOW_SDC)
	CORNERS="SS FF" $(TOP_ROUTE_ENV) FIX_SOURCE=5_6_fix FIX_STAGE=5_7_fix FIX_SLEW_MARGIN=10 \
	  FIX_SETUP_MARGIN=5 FIX_HOLD_MARGIN=2 \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/5_7_fix.log flow/top/route_fix.tcl

# Fill, netlist, DEF and parasitics come from one session
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_7_fix.odb flow/common/finish.tcl
	$(TOP_ROUTE_ENV) FINISH_SOURCE=5_7_fix $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
	  -log $(TOP_BUILD)/logs/6_final.log flow/common/finish.tcl

$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_LANE_GDS) flow/common/gds.sh
	$(TOP_ENV) FLOW_HOME=$(FLOW_HOME) MACRO_GDS=$(TOP_LANE_GDS) flow/common/gds.sh > $(TOP_BUILD)/logs/6_gds.log 2>&1

# Picture of the routed top, which doc/images/top_route.png copies
.PHONY: top-route-image
top-route-image: $(TOP_BUILD)/route.png

$(TOP_BUILD)/route.png: $(TOP_BUILD)/6_final.odb flow/common/route_image.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -gui \
	  -log $(TOP_BUILD)/logs/6_route_image.log flow/common/route_image.tcl

$(TOP_BUILD)/reports/6_final.txt: $(TOP_BUILD)/6_final.odb flow/top/final_report.tcl flow/top/clock_sinks.tcl \
                                  flow/common/final_report.tcl $(TOP_FLOW_SDC)
	CORNERS="SS FF" $(TOP_ROUTE_OPENROAD) -log $(TOP_BUILD)/logs/6_final_report.log flow/top/final_report.tcl
