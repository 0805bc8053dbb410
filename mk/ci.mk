# ---------------------------------------------------------------
# ci.mk  Steps run by CI on every landing
# ---------------------------------------------------------------

CI_DIR          := $(BUILD)/ci
CI_MAKEFILE     := $(firstword $(MAKEFILE_LIST))
CI_THREADS      ?= 8
CI_CPUS         ?= 0-$(shell expr $(CI_THREADS) - 1)
CI_SETTINGS      = SYNTH_THREADS=$(CI_THREADS) SYNTH_CPUS=$(CI_CPUS) LAYOUT_THREADS=$(CI_THREADS) LANE_LAYOUT_THREADS=$(CI_THREADS) LIBS_JOBS=$(CI_THREADS)
CI_MAKE          = $(MAKE) --no-print-directory -f $(CI_MAKEFILE) -S $(CI_SETTINGS)
CI_LANE_PLACED  := $(BUILD)/peu_lane/place/2_place.def
CI_TOP_NETLIST  := $(TOP_DIR)/synth/peu.v
ci_comma        := ,

CI_STEPS        := designs cases lane-function top-function libs synth-lane synth-top place-lane \
                   check-floorplan check-cells test-cell-check equiv-lane test-equiv-lane \
                   lane-early top-early

.PHONY: ci ci-summary designs $(addprefix ci-,$(CI_STEPS))

# ---------------------------------------------------------------
# Design files for sign-off
# ---------------------------------------------------------------
# The lane's RTL list follows its module hierarchy, so it is written from the sources
designs:
	$(PYTHON) scripts/design_files.py designs/peu_lane.json $(BUILD)/designs/peu_lane.json

# ---------------------------------------------------------------
# Step runners
# ---------------------------------------------------------------
# $(1) step, $(2) time limit in minutes, $(3) command; passes on exit status 0
define ci_command
	@echo "== $(1)"
	@start=$$(date +%s); \
	timeout --kill-after=60 $(2)m $(3) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	    echo "passed in $$seconds s" > $(CI_DIR)/$(1).passed; \
	elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "stopped at the limit of $(2) minutes" > $(CI_DIR)/$(1).failed; \
	else \
	    echo "exit status $$status after $$seconds s" > $(CI_DIR)/$(1).failed; \
	fi; \
	if [ -f $(CI_DIR)/$(1).failed ]; then tail -n 25 $(CI_DIR)/$(1).log; exit 1; fi
endef

# $(1) step, $(2) time limit in minutes, $(3) sign-off arguments.
# A partial run (--only, --early) can at best be PARTIAL, and OPEN means that every miss is on
# the pending list; FAIL, ERROR, a crash or a missing verdict line fail the step.
define ci_signoff
	@echo "== $(1)"
	@start=$$(date +%s); \
	timeout --kill-after=60 $(2)m signoff run $(3) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -oE '^SIGNOFF [A-Z]+' $(CI_DIR)/$(1).log | tail -n 1 | cut -d' ' -f2); \
	case "$$status:$$verdict" in \
	    0:PARTIAL|0:OPEN|0:PASS) echo "SIGNOFF $$verdict in $$seconds s" > $(CI_DIR)/$(1).passed ;; \
	    124:*|137:*) echo "stopped at the limit of $(2) minutes" > $(CI_DIR)/$(1).failed ;; \
	    *:) echo "no verdict line, exit status $$status" > $(CI_DIR)/$(1).failed ;; \
	    *) echo "SIGNOFF $$verdict, exit status $$status" > $(CI_DIR)/$(1).failed ;; \
	esac; \
	if [ -f $(CI_DIR)/$(1).failed ]; then tail -n 25 $(CI_DIR)/$(1).log; exit 1; fi
endef

# ---------------------------------------------------------------
# Entry point
# ---------------------------------------------------------------
# Every step runs that can; one whose input step failed is counted as failed, not run.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -f $(CI_MAKEFILE) -k -j1 $(addprefix ci-,$(CI_STEPS)) || true
	@$(MAKE) --no-print-directory -f $(CI_MAKEFILE) ci-summary

ci-summary:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.passed ]; then \
	        passed=$$((passed + 1)); printf '%-16s passed  %s\n' $$step "$$(cat $(CI_DIR)/$$step.passed)"; \
	    elif [ -f $(CI_DIR)/$$step.failed ]; then \
	        failed=$$((failed + 1)); printf '%-16s FAILED  %s\n' $$step "$$(cat $(CI_DIR)/$$step.failed)"; \
	    else \
	        failed=$$((failed + 1)); printf '%-16s FAILED  not run, a step it needs failed\n' $$step; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------
# Function: specification, design and bench
# ---------------------------------------------------------------
ci-designs:
	$(call ci_command,designs,2,$(CI_MAKE) designs)

# The generator's cases against tests/cases, with the check's failing cases
ci-cases:
	$(call ci_command,cases,5,$(CI_MAKE) test-cases)

# Coverage counts every bench run together: 90% of lines and of branches at each level
ci-lane-function: ci-designs
	$(call ci_signoff,lane-function,50,signoff/peu_lane.toml -j $(CI_THREADS) --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage$(ci_comma)mutants)

ci-top-function:
	$(call ci_signoff,top-function,50,signoff/peu.toml -j $(CI_THREADS) --only lock$(ci_comma)design$(ci_comma)bench$(ci_comma)coverage$(ci_comma)mutants)

# ---------------------------------------------------------------
# Libraries, synthesis and the lane through global placement
# ---------------------------------------------------------------
ci-libs:
	$(call ci_command,libs,10,$(CI_MAKE) libs)

ci-synth-lane: ci-libs
	$(call ci_command,synth-lane,10,$(CI_MAKE) synth-lane)

ci-synth-top: ci-libs
	$(call ci_command,synth-top,10,$(CI_MAKE) synth-top)

ci-place-lane: ci-synth-lane
	$(call ci_command,place-lane,30,$(CI_MAKE) place-lane)

# ---------------------------------------------------------------
# Project checks and equivalence
# ---------------------------------------------------------------
ci-check-floorplan: ci-place-lane
	$(call ci_command,check-floorplan,10,$(CI_MAKE) check-floorplan-lane)

ci-check-cells: ci-place-lane ci-synth-top
	$(call ci_command,check-cells,10,$(CI_MAKE) check-cells)

ci-test-cell-check: ci-libs
	$(call ci_command,test-cell-check,5,$(CI_MAKE) test-cell-check)

# Placed lane against the RTL
ci-equiv-lane: ci-place-lane
	$(call ci_command,equiv-lane,10,$(CI_MAKE) equiv-lane EQUIV_NETLIST=place)

# Broken copy of that netlist must fail
ci-test-equiv-lane: ci-place-lane
	$(call ci_command,test-equiv-lane,10,$(CI_MAKE) test-equiv-lane)

# ---------------------------------------------------------------
# Early sign-off: constraints and taps
# ---------------------------------------------------------------
ci-lane-early: ci-place-lane ci-designs
	$(call ci_signoff,lane-early,10,signoff/peu_lane.toml --early $(CI_LANE_PLACED))

ci-top-early: ci-synth-top
	$(call ci_signoff,top-early,10,signoff/peu.toml --early $(CI_TOP_NETLIST))
