# ---------------------------------------------------------------
# Makefile  Kington-PEU build, layout and sign-off entry points
# ---------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
PYTHON      ?= python3

# The top's layout scripts and build folder (release 1.0's flow is built from its tag, v1.0)
TOP_FLOW_DIR := flow/top
TOP_DIR      := $(BUILD)/peu

.PHONY: all help
all: help

help:
	@echo "targets: libs synth-lane synth-top floorplan-lane place-lane floorplan-top place-top"
	@echo "         cts-lane route-lane finish-lane gds-lane views-lane"
	@echo "         cts-top route-top eco-top finish-top gds-top layout"
	@echo "         equiv-lane equiv-top check-cells check-floorplan check-pin-order check-hold-pins"
	@echo "         check-revision test-revision check-spares test-spares"
	@echo "         flat-timing sim test signoff ci"
	@echo "         handoff test-handoff wire-compare wire-timing"

# ---------------------------------------------------------------
# Restricted libraries and cell-list check
# ---------------------------------------------------------------
LIBS_JOBS       ?= 8
LANE_SDC        ?= $(if $(wildcard constraints/peu_lane_func.sdc),constraints/peu_lane_func.sdc,$(BUILD)/peu_lane/synth/clock.sdc)
TOP_SDC         ?= constraints/peu_func.sdc
CELL_CHECK_LANE ?= $(BUILD)/peu_lane/synth/peu_lane.v
CELL_CHECK_TOP  ?= $(TOP_DIR)/synth/peu.v
CELL_CASES      := tests/cases/cell_list

.PHONY: libs check-cells test-cell-check

libs: $(BUILD)/libs/libs.mk

$(BUILD)/libs/libs.mk: scripts/restrict_libs.py
	$(PYTHON) scripts/restrict_libs.py --out $(BUILD)/libs --jobs $(LIBS_JOBS)

check-cells: $(BUILD)/libs/libs.mk
	$(PYTHON) scripts/check_cells.py --block peu_lane --report $(BUILD)/libs/cell_check.txt \
	    --level peu_lane $(CELL_CHECK_LANE) --level peu $(CELL_CHECK_TOP)

# Cases named good_* must pass and bad_* must fail, missing.v included.
test-cell-check: $(BUILD)/libs/libs.mk
	@passed=0; failed=0; \
	for case in $(sort $(wildcard $(CELL_CASES)/good_* $(CELL_CASES)/bad_*)) $(CELL_CASES)/bad_missing.v; do \
	    $(PYTHON) scripts/check_cells.py --block peu_lane --level peu_lane $$case > $(BUILD)/libs/cell_cases.log 2>&1; \
	    status=$$?; \
	    case $$(basename $$case) in good_*) want=0 ;; *) want=1 ;; esac; \
	    if [ $$status -eq $$want ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$$case: exit $$status, expected $$want"; cat $(BUILD)/libs/cell_cases.log; fi; \
	done; \
	echo "cell check cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Clock alone, for synthesis before the lane's constraints exist
$(BUILD)/peu_lane/synth/clock.sdc:
	mkdir -p $(@D)
	printf '%s\n' 'create_clock -name clk -period 943 [get_ports clk]' \
	    'set_clock_uncertainty -setup 28 [get_clocks clk]' > $@

# Tool-specific rules live in tools/, everything else is portable
include tools/tools.mk
include tools/layout.mk
include tools/sim.mk

include mk/ci.mk
include mk/docs.mk
include mk/signoff.mk
include mk/flat_timing.mk
include mk/pins.mk
include mk/hold_pins.mk
include mk/revision.mk
include mk/floorplan.mk
include mk/handoff.mk
include mk/wires.mk
include mk/spares.mk
include mk/cases.mk
