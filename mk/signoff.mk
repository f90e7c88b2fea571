# =============================================================================
# signoff.mk
# Full build to GDS, sign-off at both levels and own checks
# =============================================================================

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-build lane-handoff signoff-lane signoff-top signoff-checks signoff-runs signoff-sequence

# The top reads the routed lane's views, so the whole build runs with them
signoff: host-record
	$(MAKE) LANE_VIEW_STAGE=6_final signoff-build
	$(MAKE) -k -j 4 -O LANE_VIEW_STAGE=6_final signoff-runs

# The top's run reads the lane's, and the IR spread reads the top's power.
# The other own checks read only the final databases, so they run beside the
# sign-off runs. Every step runs even when one before it fails.
signoff-runs: signoff-sequence flat-timing check-targets scan-shift

signoff-sequence:
	@status=0; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) ir-spread || status=1; \
	exit $$status

signoff-build: lane-handoff top-final

# Host and tool versions of the build, for its run record
.PHONY: host-record
host-record:
	mkdir -p $(BUILD)
	{ echo "date      $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo "commit    $$(git rev-parse HEAD)"; \
	  echo "cpu       $$(lscpu | sed -n 's/^Model name: *//p')"; \
	  echo "cores     $$(nproc)"; \
	  echo "memory    $$(free -g | awk '/^Mem:/ {print $$2}') GiB"; \
	  echo "kernel    $$(uname -r)"; \
	  echo "openroad  $$($(OPENROAD) -version)"; \
	  echo "yosys     $$($(YOSYS) -V)"; \
	  echo "signoff   $$($(SIGNOFF) --version)"; } > $(BUILD)/host.txt

lane-handoff: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/reports/6_final_pme_lane_func.txt lane-views

# -----------------------------------------------------------------------------
# Sign-off command, one run a level
# -----------------------------------------------------------------------------
signoff-lane:
	signoff run signoff/pme_lane.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/pme_lane

signoff-top:
	signoff run signoff/pme_top.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/pme_top

# -----------------------------------------------------------------------------
# Own checks of the targets that the command does not measure
# -----------------------------------------------------------------------------
signoff-checks: flat-timing check-targets scan-shift ir-spread
