# ---------------------------------------------------------------
# flat_timing.mk  Flat timing of the top with its lanes
# ---------------------------------------------------------------

FLAT_DIR      := $(BUILD)/flat_timing
FLAT_THREADS  ?= 2
FLAT_JOBS     ?= 2
FLAT_CORNERS  ?= SS TT FF
FLAT_MODES    ?= func shift capture
FLAT_LANES    := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
FLAT_TIMEOUT  ?= 20m

# The open timer unless tools/ names another that takes the same script
FLAT_TIMER    ?= sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

# Inputs: the layout flow's final files by default, with the netlist that is written without
# tap and fill cells, which have no timing view. FLAT_FROM=signoff takes the sign-off run's
# netlists and its parasitics per corner instead.
FLAT_FROM     ?= flow
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST  ?= $(BUILD)/signoff/peu/layout/final.v
FLAT_LANE_NETLIST ?= $(BUILD)/signoff/peu_lane/layout/final.v
flat_top_spef      = $(BUILD)/signoff/peu/parasitics/$(1).spef
flat_lane_spef     = $(BUILD)/signoff/peu_lane/parasitics/$(1).spef
else
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/final/peu.v
FLAT_LANE_NETLIST ?= $(BUILD)/peu_lane/final/peu_lane.v
flat_top_spef      = $(TOP_DIR)/final/5_finish.spef
flat_lane_spef     = $(BUILD)/peu_lane/final/5_finish.spef
endif

# $(call flat_inputs,FOLDER,TOP SPEF,LANE SPEF) copies the inputs first, since a layout
# run may rewrite them meanwhile, and fails if a file changed while it was copied. A
# missing SPEF is left missing for the timer to find.
define flat_inputs
	rm -rf $(1)/inputs; mkdir -p $(1)/inputs; \
	copy() { cp -p $$1 $$2 && cmp -s $$1 $$2 || { echo "flat timing: $$1 missing or changed while copied"; exit 1; }; }; \
	copy $(FLAT_TOP_NETLIST) $(1)/inputs/peu.v; \
	copy $(FLAT_LANE_NETLIST) $(1)/inputs/peu_lane.v; \
	$(foreach corner,$(FLAT_CORNERS),[ ! -f $(call $(2),$(corner)) ] || copy $(call $(2),$(corner)) $(1)/inputs/peu_$(corner).spef;) \
	$(foreach corner,$(FLAT_CORNERS),[ ! -f $(call $(3),$(corner)) ] || copy $(call $(3),$(corner)) $(1)/inputs/peu_lane_$(corner).spef;) \
	true
endef

# $(call flat_run,MODE,CORNER,FOLDER,SETTINGS) runs one mode at one corner in its own session
define flat_run
	rm -f $(3)/$(1).$(2).summary; \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/peu_$(1).sdc FLAT_DIR=$(3) FLAT_LANES="$(FLAT_LANES)" \
	    TOP_NETLIST=$(3)/inputs/peu.v LANE_NETLIST=$(3)/inputs/peu_lane.v \
	    TOP_SPEF=$(3)/inputs/peu_$(2).spef LANE_SPEF=$(3)/inputs/peu_lane_$(2).spef \
	    LIBS_$(2)="$(RESTRICTED_LIBS_$(2))" MACRO_LIBS="$(MACRO_LIBS)" $(4) \
	    timeout $(FLAT_TIMEOUT) $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(3)/$(1).$(2).log 2>&1; status=$$?; \
	grep -E '^(Error|Warning|\[ERROR|\[WARNING)' $(3)/$(1).$(2).log | sed -E 's/ for [^ ]+ / for NET /' \
	    | sort | uniq -c | sort -rn | head -n 20 > $(3)/$(1).$(2).messages; \
	if [ ! -s $(3)/$(1).$(2).summary ] || ! grep -q '^FLAT TIMING PASS' $(3)/$(1).$(2).summary; then status=1; fi; \
	if grep -qE '^(Error|\[ERROR)|^(Warning[ 0-9]*:|\[WARNING [A-Z]+-[0-9]+\]) .*(not found|unknown|could not|cannot|no such)' \
	        $(3)/$(1).$(2).log; then \
	    echo "FAIL  read or link messages, see $(1).$(2).messages" >> $(3)/$(1).$(2).summary; status=1; \
	fi; \
	exit $$status
endef

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))

.PHONY: flat-timing flat-timing-inputs flat-timing-runs test-flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

# Every session runs even when one fails, and the target fails if any did
flat-timing: flat-timing-inputs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) flat-timing-runs; status=$$?; \
	for run in $(FLAT_RUNS); do grep -hE '^(read  build|link|check|FAIL|FLAT)' $(FLAT_DIR)/$$run.summary; done; \
	for run in $(FLAT_RUNS); do grep -hE '^[a-z]+ +(setup|hold) ' $(FLAT_DIR)/$$run.summary; done; \
	echo "flat timing took $$(( $$(date +%s) - start )) s"; exit $$status

flat-timing-inputs:
	@$(call flat_inputs,$(FLAT_DIR),flat_top_spef,flat_lane_spef)

flat-timing-runs: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@$(call flat_run,$(basename $*),$(subst .,,$(suffix $*)),$(FLAT_DIR),)

# The check must fail on bad inputs. With the lane's parasitics missing, the session must
# stop and name the file. With the core period cut to 600 ps, setup at SS must fail.
flat_missing_spef = $(FLAT_DIR)/test/missing.spef
FLAT_BAD_PERIOD  := 600

test-flat-timing:
	@$(call flat_inputs,$(FLAT_DIR)/test/missing,flat_top_spef,flat_missing_spef)
	@! ( $(call flat_run,func,SS,$(FLAT_DIR)/test/missing,) )
	@grep -q 'FAIL  error: missing or empty input .*peu_lane_SS.spef' $(FLAT_DIR)/test/missing/func.SS.summary
	@echo "flat timing failed on a missing lane SPEF, as expected"
	@$(call flat_inputs,$(FLAT_DIR)/test/period,flat_top_spef,flat_lane_spef)
	@! ( $(call flat_run,func,SS,$(FLAT_DIR)/test/period,FLAT_PERIOD=$(FLAT_BAD_PERIOD)) )
	@grep -q 'FAIL  setup at SS: worst slack -' $(FLAT_DIR)/test/period/func.SS.summary
	@echo "flat timing failed on a period of $(FLAT_BAD_PERIOD) ps, as expected"
