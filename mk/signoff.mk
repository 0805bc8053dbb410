# ---------------------------------------------------------------
# signoff.mk  Whole sign-off of every level from a clean checkout
# ---------------------------------------------------------------

SIGNOFF_CORES   ?= 4
SIGNOFF_FLAGS   ?=
SIGNOFF_LOG     := $(BUILD)/signoff_all


.PHONY: signoff signoff-lane signoff-top signoff-checks

# Lane first: the top's levels check reads the lane's passing report
signoff: signoff-lane signoff-checks signoff-top

signoff-lane: designs
	$(MAKE) --no-print-directory layout
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/peu_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOG)/peu_lane.log
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/peu_lane.log

# The project's own checks of what the command does not judge
signoff-checks: signoff-lane
	$(MAKE) --no-print-directory test-cases
	$(MAKE) --no-print-directory check-cells \
	    CELL_CHECK_LANE="$(LANE_DIR)/final/peu_lane.v $(LANE_DIR)/final/peu_lane.def" \
	    CELL_CHECK_TOP="$(TOP_DIR)/final/peu.v $(TOP_DIR)/final/peu.def"
	$(MAKE) --no-print-directory check-floorplan test-cell-check
	$(MAKE) --no-print-directory check-pin-order test-pin-order
	$(MAKE) --no-print-directory check-hold-pins test-hold-pins test-setup-gate
	$(MAKE) --no-print-directory check-revision test-revision \
	    REVISION_NETLIST=$(TOP_DIR)/final/peu.v REVISION_DEF=$(TOP_DIR)/final/peu.def
	$(MAKE) --no-print-directory equiv-lane equiv-top
	$(MAKE) --no-print-directory scan-sim reset-sim scan-sim-test reset-sim-test
	$(MAKE) --no-print-directory flat-timing

# Feed points follow the routed top's straps
signoff-top: signoff-lane
	$(PYTHON) scripts/bump_sources.py $(TOP_DIR)/final/peu.def signoff/peu_bumps.toml
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/peu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOG)/peu.log
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/peu.log
