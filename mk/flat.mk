# =============================================================================
# flat.mk
# Flat timing of both levels with extracted parasitics
# =============================================================================

STA          ?= sta
TCLSH        ?= tclsh
FLAT_THREADS ?= 2

.PHONY: flat-timing budget-report

# -----------------------------------------------------------------------------
# Inputs and limits
# -----------------------------------------------------------------------------
FLAT_BUILD ?= $(BUILD)/flat

FLAT_LANE_NETLIST ?= $(BUILD)/pme_lane/6_final.v
FLAT_LANE_SPEF    ?= $(BUILD)/pme_lane/6_final.spef
FLAT_TOP_NETLIST  ?= $(BUILD)/pme_top/6_final.v
FLAT_TOP_SPEF     ?= $(BUILD)/pme_top/6_final.spef

FLAT_LANE_SDC_FUNC  ?= constraints/pme_lane_func.sdc
FLAT_LANE_SDC_SHIFT ?= constraints/pme_lane_shift.sdc
FLAT_TOP_SDC_FUNC   ?= constraints/pme_top_func.sdc
FLAT_TOP_SDC_SHIFT  ?= constraints/pme_top_shift.sdc

FLAT_SKEW_LIMIT_PS        ?= 100
FLAT_INSERTION_LIMIT_PS   ?= 600
FLAT_LATENCY_TOLERANCE_PS ?= 5

FLAT_PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLAT_MACRO_LIBS   := $(FLAT_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                     $(FLAT_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

FLAT_ENV = \
  FLOW_DIR=flow \
  FLAT_DIR=$(FLAT_BUILD) \
  PLATFORM_DIR=$(FLAT_PLATFORM_DIR) \
  VT_LIST="LVT RVT SLVT" \
  MACRO_LEFS="" \
  MACRO_LIBS_SS="$(FLAT_MACRO_LIBS)" \
  MACRO_LIBS_FF="$(FLAT_MACRO_LIBS)" \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  LANE_SPEF=$(FLAT_LANE_SPEF) \
  LANE_SDC_FUNC=$(FLAT_LANE_SDC_FUNC) \
  LANE_SDC_SHIFT=$(FLAT_LANE_SDC_SHIFT) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) \
  TOP_SDC_FUNC=$(FLAT_TOP_SDC_FUNC) \
  TOP_SDC_SHIFT=$(FLAT_TOP_SDC_SHIFT) \
  FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
  FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) \
  FLAT_LATENCY_TOLERANCE_PS=$(FLAT_LATENCY_TOLERANCE_PS) \
  FLAT_THREADS=$(FLAT_THREADS) \
  STA=$(STA)

# -----------------------------------------------------------------------------
# Both corners and modes, lane alone then flat, and the summary
# -----------------------------------------------------------------------------
# Leaves flat_summary.txt, the reports of each run, and clock_arrival_ss.txt
# and clock_arrival_ff.txt with every core sink's arrival.
flat-timing:
	$(FLAT_ENV) scripts/flat_timing.sh

# -----------------------------------------------------------------------------
# Budgets and latency for chip integration
# -----------------------------------------------------------------------------
# Reads the figures that flat-timing left for the same netlists, and never
# starts a timing run of its own.
budget-report:
	FLAT_DIR=$(FLAT_BUILD) LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  $(TCLSH) scripts/budget_report.tcl
