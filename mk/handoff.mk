# =============================================================================
# handoff.mk
# Top views, Liberty check and hand-off folder
# =============================================================================

.PHONY: top-views liberty-check handoff handoff-views handoff-collect

# -----------------------------------------------------------------------------
# Top views, one corner a session
# -----------------------------------------------------------------------------
TOP_VIEW_DIR     ?= $(TOP_BUILD)
TOP_VIEWS_SDC    ?= constraints/pme_top_views.sdc
TOP_VIEW_THREADS ?= 4

TOP_VIEW_ENV = $(TOP_ENV) \
  THREADS=$(TOP_VIEW_THREADS) \
  VIEW_DIR=$(TOP_VIEW_DIR) \
  SDC_FILE=$(TOP_VIEWS_SDC)

TOP_VIEW_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(TOP_VIEW_THREADS) -exit

top-views: $(TOP_VIEW_DIR)/pme_top.lef $(TOP_VIEW_DIR)/pme_top_ss.lib $(TOP_VIEW_DIR)/pme_top_tt.lib \
           $(TOP_VIEW_DIR)/pme_top_ff.lib $(TOP_VIEW_DIR)/pme_top_ss_early.lib $(TOP_VIEW_DIR)/pme_top_ff_early.lib

$(TOP_VIEW_DIR)/pme_top.lef: $(TOP_BUILD)/6_final.odb flow/top/abstract.tcl
	mkdir -p $(TOP_VIEW_DIR)/logs
	$(TOP_VIEW_ENV) VIEW=lef $(TOP_VIEW_OPENROAD) -log $(TOP_VIEW_DIR)/logs/abstract_lef.log flow/top/abstract.tcl

# The platform takes the typical corner's macro views from the slow list, so
# both lists name the lane view of the corner being written.
$(TOP_VIEW_DIR)/pme_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(LANE_BUILD)/pme_lane_%.lib \
                               flow/top/abstract.tcl flow/common/early_view.tcl $(TOP_VIEWS_SDC)
	mkdir -p $(TOP_VIEW_DIR)/logs
	$(TOP_VIEW_ENV) VIEW=lib CORNER=$(shell echo $* | tr a-z A-Z) \
	  MACRO_LIBS_SS="$(TOP_QUEUE_LIB) $(LANE_BUILD)/pme_lane_$*.lib" \
	  MACRO_LIBS_FF="$(TOP_QUEUE_LIB) $(LANE_BUILD)/pme_lane_$*.lib" \
	  $(TOP_VIEW_OPENROAD) -log $(TOP_VIEW_DIR)/logs/abstract_$*.log flow/top/abstract.tcl

# The early views read the lanes' early views, and are checked against the
# late view of their corner. The pattern above would take an early view's
# corner as ss_early, so they have a rule of their own.
TOP_EARLY_VIEWS := $(TOP_VIEW_DIR)/pme_top_ss_early.lib $(TOP_VIEW_DIR)/pme_top_ff_early.lib

$(TOP_EARLY_VIEWS): $(TOP_VIEW_DIR)/pme_top_%_early.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
                    $(LANE_BUILD)/pme_lane_%_early.lib $(TOP_VIEW_DIR)/pme_top_%.lib flow/top/abstract.tcl \
                    flow/common/early_view.tcl $(TOP_VIEWS_SDC)
	mkdir -p $(TOP_VIEW_DIR)/logs
	$(TOP_VIEW_ENV) VIEW=early_lib CORNER=$(shell echo $* | tr a-z A-Z) \
	  MACRO_LIBS_SS="$(TOP_QUEUE_LIB) $(LANE_BUILD)/pme_lane_$*_early.lib" \
	  MACRO_LIBS_FF="$(TOP_QUEUE_LIB) $(LANE_BUILD)/pme_lane_$*_early.lib" \
	  $(TOP_VIEW_OPENROAD) -log $(TOP_VIEW_DIR)/logs/abstract_$*_early.log flow/top/abstract.tcl

$(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef: $(LANE_BUILD)/6_final.odb

# -----------------------------------------------------------------------------
# Liberty views against flat timing
# -----------------------------------------------------------------------------
# Each view's port arcs are set against the same arcs in flat timing of the
# routed netlists with their parasitics, at SS and FF, the lane alone and the
# top with its four lanes. The tolerance of 5 ps stays below the specification's
# 8 ps hold uncertainty, so that a view's error can never take a whole hold
# margin at the level above. An arc that stays inside one level is written
# from the same netlist and parasitics as flat timing reads, and agrees far
# closer.
LIBERTY_CHECK_DIR       ?= $(BUILD)/liberty_check
LIBERTY_CHECK_LEVELS    ?= pme_lane pme_top
LIBERTY_CHECK_TOLERANCE ?= 5
LIBERTY_CHECK_THREADS   ?= 4
LIBERTY_CHECK_LANE_SS   ?= $(LANE_BUILD)/pme_lane_ss.lib
LIBERTY_CHECK_LANE_FF   ?= $(LANE_BUILD)/pme_lane_ff.lib
LIBERTY_CHECK_TOP_SS    ?= $(TOP_VIEW_DIR)/pme_top_ss.lib
LIBERTY_CHECK_TOP_FF    ?= $(TOP_VIEW_DIR)/pme_top_ff.lib

# The early views' clock to output is judged against flat timing's earliest
# arrival, in the same run as the late view of the corner.
LIBERTY_CHECK_LANE_SS_EARLY ?= $(LANE_BUILD)/pme_lane_ss_early.lib
LIBERTY_CHECK_LANE_FF_EARLY ?= $(LANE_BUILD)/pme_lane_ff_early.lib
LIBERTY_CHECK_TOP_SS_EARLY  ?= $(TOP_VIEW_DIR)/pme_top_ss_early.lib
LIBERTY_CHECK_TOP_FF_EARLY  ?= $(TOP_VIEW_DIR)/pme_top_ff_early.lib

LIBERTY_CHECK_ENV = \
  FLOW_DIR=flow \
  PLATFORM_DIR=$(FLAT_PLATFORM_DIR) \
  VT_LIST="LVT RVT SLVT" \
  MACRO_LEFS="" \
  MACRO_LIBS_SS="$(FLAT_MACRO_LIBS)" \
  MACRO_LIBS_FF="$(FLAT_MACRO_LIBS)"

LIBERTY_CHECK_INPUTS = \
  $(if $(filter pme_lane,$(LIBERTY_CHECK_LEVELS)),$(LIBERTY_CHECK_LANE_SS) $(LIBERTY_CHECK_LANE_FF) \
    $(LIBERTY_CHECK_LANE_SS_EARLY) $(LIBERTY_CHECK_LANE_FF_EARLY) $(LANE_VIEWS_SDC)) \
  $(if $(filter pme_top,$(LIBERTY_CHECK_LEVELS)),$(LIBERTY_CHECK_TOP_SS) $(LIBERTY_CHECK_TOP_FF) \
    $(LIBERTY_CHECK_TOP_SS_EARLY) $(LIBERTY_CHECK_TOP_FF_EARLY) $(TOP_VIEWS_SDC) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)) \
  $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) scripts/liberty_check.py scripts/liberty_check.tcl

# One run a level and corner, each a target of its own, so that make -j runs
# them side by side: the top's flat run took 19 minutes a corner (run T25).
LIBERTY_CHECK_JOBS ?= 4
LIBERTY_CHECK_RUN_NAMES = $(foreach level,$(LIBERTY_CHECK_LEVELS),$(level)_SS $(level)_FF)

liberty_check_liberty = $(LIBERTY_CHECK_$(if $(filter pme_lane_%,$(1)),LANE,TOP)_$(lastword $(subst _, ,$(1))))
liberty_check_early   = $(LIBERTY_CHECK_$(if $(filter pme_lane_%,$(1)),LANE,TOP)_$(lastword $(subst _, ,$(1)))_EARLY)
liberty_check_sdc     = $(if $(filter pme_lane_%,$(1)),$(LANE_VIEWS_SDC),$(TOP_VIEWS_SDC))

LIBERTY_CHECK_LANE_INPUTS = $(LIBERTY_CHECK_LANE_SS) $(LIBERTY_CHECK_LANE_FF) $(LIBERTY_CHECK_LANE_SS_EARLY) \
  $(LIBERTY_CHECK_LANE_FF_EARLY) $(LANE_VIEWS_SDC) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) \
  scripts/liberty_check.py scripts/liberty_check.tcl
LIBERTY_CHECK_TOP_INPUTS = $(LIBERTY_CHECK_TOP_SS) $(LIBERTY_CHECK_TOP_FF) $(LIBERTY_CHECK_TOP_SS_EARLY) \
  $(LIBERTY_CHECK_TOP_FF_EARLY) $(TOP_VIEWS_SDC) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(LIBERTY_CHECK_LANE_INPUTS)

.PHONY: liberty-check-pme_lane_SS liberty-check-pme_lane_FF liberty-check-pme_top_SS liberty-check-pme_top_FF
liberty-check-pme_lane_SS liberty-check-pme_lane_FF: liberty-check-%: $(LIBERTY_CHECK_LANE_INPUTS)
liberty-check-pme_top_SS liberty-check-pme_top_FF: liberty-check-%: $(LIBERTY_CHECK_TOP_INPUTS)
liberty-check-pme_lane_SS liberty-check-pme_lane_FF liberty-check-pme_top_SS liberty-check-pme_top_FF: liberty-check-%:
	$(LIBERTY_CHECK_ENV) $(PYTHON) scripts/liberty_check.py --level $(patsubst %_SS,%,$(patsubst %_FF,%,$*)) \
	  --corner $(lastword $(subst _, ,$*)) --liberty $(call liberty_check_liberty,$*) \
	  --early-liberty $(call liberty_check_early,$*) --sdc $(call liberty_check_sdc,$*) \
	  --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF) \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --tolerance $(LIBERTY_CHECK_TOLERANCE) \
	  --threads $(LIBERTY_CHECK_THREADS) --sta $(STA) --work $(LIBERTY_CHECK_DIR)/$* > /dev/null

liberty-check: $(LIBERTY_CHECK_INPUTS)
	@status=0; \
	$(MAKE) -k -j $(LIBERTY_CHECK_JOBS) $(addprefix liberty-check-,$(LIBERTY_CHECK_RUN_NAMES)) || status=1; \
	for run in $(LIBERTY_CHECK_RUN_NAMES); do \
	  cat $(LIBERTY_CHECK_DIR)/$$run/report.txt 2>/dev/null || { echo "LIBERTY CHECK $$run FAIL: no report"; status=1; }; echo; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Standalone SDC views
# -----------------------------------------------------------------------------
# The flow's SDCs take each port budget's reference register from the sign-off
# installation's at_mean_arrival, which is not handed over. The hand-off copy
# of each mode's SDC names the register that it resolved on the released
# layout, with the views that sign-off reads at SS, TT and FF loaded together,
# and holds the shared files inline. Each corner alone then gives the offsets
# that the copy lists.
HANDOFF_SDC_DIR     ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_THREADS ?= 2
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_MODES   := func shift

HANDOFF_SDC_BUILD_pme_lane := $(LANE_BUILD)
HANDOFF_SDC_BUILD_pme_top  := $(TOP_BUILD)

HANDOFF_SDC_LIBS_pme_lane_SS := $(FLAT_MACRO_LIBS)
HANDOFF_SDC_LIBS_pme_lane_TT := $(FLAT_MACRO_LIBS)
HANDOFF_SDC_LIBS_pme_lane_FF := $(FLAT_MACRO_LIBS)
HANDOFF_SDC_LIBS_pme_top_SS  := $(TOP_QUEUE_LIB) $(LANE_BUILD)/pme_lane_ss.lib
HANDOFF_SDC_LIBS_pme_top_TT  := $(TOP_QUEUE_LIB) $(LANE_BUILD)/pme_lane_tt.lib
HANDOFF_SDC_LIBS_pme_top_FF  := $(TOP_QUEUE_LIB) $(LANE_BUILD)/pme_lane_ff_early.lib

HANDOFF_SDC_RUN_pme_lane = $(HANDOFF_LANE_RUN)
HANDOFF_SDC_RUN_pme_top  = $(HANDOFF_TOP_RUN)

handoff_sdc_env = $(LIBERTY_CHECK_ENV) \
  HANDOFF_ODB=$(HANDOFF_SDC_BUILD_$(1))/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF_SDC_BUILD_$(1))/6_final.spef \
  HANDOFF_SDC=constraints/$(1)_$(2).sdc \
  HANDOFF_RESOLVED=$(HANDOFF_SDC_DIR)/$(1)_$(2).resolved \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),HANDOFF_MACRO_LIBS_$(corner)="$(HANDOFF_SDC_LIBS_$(1)_$(corner))")

HANDOFF_SDC_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit

.PHONY: handoff-sdc-write
handoff-sdc-write:

define handoff_sdc_rules
$(HANDOFF_SDC_DIR)/$(1)_$(2).resolved: $(HANDOFF_SDC_BUILD_$(1))/6_final.odb $(HANDOFF_SDC_BUILD_$(1))/6_final.spef \
    $(wildcard constraints/$(1)_*.sdc) $(sort $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_LIBS_$(1)_$(corner)))) \
    scripts/handoff_sdc.tcl scripts/clock_gate_case.tcl
	mkdir -p $(HANDOFF_SDC_DIR)/logs
	$(call handoff_sdc_env,$(1),$(2)) HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" HANDOFF_OUT=$$@ \
	  $(HANDOFF_SDC_OPENROAD) -log $(HANDOFF_SDC_DIR)/logs/$(1)_$(2).log scripts/handoff_sdc.tcl

$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(corner).measured): \
    $(HANDOFF_SDC_DIR)/$(1)_$(2)_%.measured: $(HANDOFF_SDC_DIR)/$(1)_$(2).resolved
	$(call handoff_sdc_env,$(1),$(2)) HANDOFF_CORNERS=$$* HANDOFF_OUT=$$@ \
	  $(HANDOFF_SDC_OPENROAD) -log $(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_$$*.log scripts/handoff_sdc.tcl

# Rewritten on every hand-off, because the header names the run and commit
$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc: $(HANDOFF_SDC_DIR)/$(1)_$(2).resolved \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(corner).measured) \
    scripts/handoff_sdc.py handoff-sdc-write
	@test -n "$$(HANDOFF_SDC_RUN_$(1))" || { echo "handoff: name the run of $(1)"; exit 1; }
	$(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(1)_$(2).sdc --resolved $(HANDOFF_SDC_DIR)/$(1)_$(2).resolved \
	  --measured $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(corner).measured) \
	  --run "$$(HANDOFF_SDC_RUN_$(1))" --commit $$$$(git rev-parse HEAD) --out $$@
endef

$(foreach level,pme_lane pme_top,$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# -----------------------------------------------------------------------------
# Hand-off folder
# -----------------------------------------------------------------------------
# Everything comes from the routed levels, the lane's views too. The checks
# run again on every hand-off and may fail, since a design that is not signed
# off is handed over from its best run. Their reports must exist and be newer
# than the netlists and parasitics, and the manifest gives each verdict.
HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_RUN        ?=
HANDOFF_LANE_RUN   ?= $(HANDOFF_RUN)
HANDOFF_TOP_RUN    ?= $(HANDOFF_RUN)
# The views are written one corner a session, and the sessions run side by side
HANDOFF_JOBS       ?= 3

HANDOFF_FLAT_REPORTS ?= $(addprefix $(FLAT_BUILD)/,flat_summary.txt budget_report.txt clock_arrival_ss.txt \
                          clock_arrival_ff.txt lane_clock_arrival_ss.txt lane_clock_arrival_ff.txt \
                          flat_timing_func_ss.txt flat_timing_func_ff.txt flat_timing_shift_ss.txt \
                          flat_timing_shift_ff.txt)

# Destination in the folder, then source
handoff_level = \
  $(1)/$(1).gds=$(2)/6_final.gds \
  $(1)/$(1).lef=$(3)/$(1).lef \
  $(foreach corner,ss tt ff ss_early ff_early,$(1)/$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
  $(1)/$(1).v=$(2)/6_final.v \
  $(foreach corner,ss tt ff,$(1)/$(1)_$(corner).spef=$(2)/6_final.spef) \
  $(foreach mode,$(HANDOFF_SDC_MODES),$(1)/sdc/$(1)_$(mode).sdc=$(HANDOFF_SDC_DIR)/$(1)_$(mode).sdc)

HANDOFF_FILES = $(call handoff_level,pme_lane,$(LANE_BUILD),$(LANE_BUILD)) \
                $(call handoff_level,pme_top,$(TOP_BUILD),$(TOP_VIEW_DIR))

HANDOFF_REPORTS = $(foreach report,$(HANDOFF_FLAT_REPORTS),reports/$(notdir $(report))=$(report)) \
                  $(foreach run,pme_lane_SS pme_lane_FF pme_top_SS pme_top_FF, \
                    reports/liberty_check_$(run).txt=$(LIBERTY_CHECK_DIR)/$(run)/report.txt)

HANDOFF_JUDGED = $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef

HANDOFF_NOTES = \
  --note "Each level's SS, TT and FF parasitics are one extraction, because the kit has one RC rule set." \
  --note "Each SDC stands alone. Its port budgets count from the register that its header names, nearest" \
  --note "to the mean clock arrival at SS, TT and FF, with each corner's offset from the mean." \
  --note "The late Liberty views (_ss, _tt, _ff.lib) serve setup and the late side of every check." \
  --note "The early views (_ss_early, _ff_early.lib) serve hold, with each output's earliest clock to output."

handoff:
	@test -n "$(HANDOFF_LANE_RUN)" -a -n "$(HANDOFF_TOP_RUN)" || \
	  { echo "handoff: name the run that made the layouts, e.g. make handoff HANDOFF_RUN=T22"; exit 1; }
	$(MAKE) -j $(HANDOFF_JOBS) LANE_VIEW_STAGE=6_final handoff-views
	-$(MAKE) LANE_VIEW_STAGE=6_final flat-timing
	-$(MAKE) LANE_VIEW_STAGE=6_final budget-report
	-$(MAKE) LANE_VIEW_STAGE=6_final liberty-check
	$(MAKE) LANE_VIEW_STAGE=6_final handoff-collect

handoff-views: $(foreach entry,$(HANDOFF_FILES),$(lastword $(subst =, ,$(entry))))

handoff-collect:
	@$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --lane-run "$(HANDOFF_LANE_RUN)" \
	  --top-run "$(HANDOFF_TOP_RUN)" $(addprefix --file ,$(HANDOFF_FILES)) $(addprefix --report ,$(HANDOFF_REPORTS)) \
	  --newer-than $(HANDOFF_JUDGED) $(HANDOFF_NOTES) > /dev/null
	@echo "hand-off in $(HANDOFF_DIR), manifest $(HANDOFF_DIR)/MANIFEST.txt"
