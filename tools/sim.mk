# ---------------------------------------------------------------
# sim.mk  Testbench runs in Poppy and in Verilator
# ---------------------------------------------------------------

POPPY          ?= poppy
VERILATOR      ?= verilator
SIM_THREADS    ?= 4
SIM_SEED       ?= 1
SIM_PERIOD_NS  ?= 0.943
FLOW_HOME      ?= /opt/orfs/flow
SIM_BUILD      := $(BUILD)/bench
SIM_LIST       := tb/peu_tb.f
SIM_CELL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS      := $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                  -v $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_LISTED     := $(shell grep -v '^ *//' $(SIM_LIST) 2>/dev/null)
SIM_TESTS      := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("designs/peu.json"))["bench"]["plusargs"]))' 2>/dev/null)
TEST           ?= workload

# A run passes on exit 0 with BENCH PASS as the last line of the bench's output
sim_verdict     = status=$${PIPESTATUS[0]}; \
                  last=$$(grep -v '^- ' $(1) | grep -v '^ *$$' | tail -n 1); \
                  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$(2): pass"; \
                  else echo "$(2): FAIL (exit $$status, last line '$$last', log $(1))"; \
                  grep -i -m 5 'BENCH FAIL\|error' $(1); false; fi

.PHONY: sim sim-all sim-verilator sim-verilator-all sim-list-check

# ---------------------------------------------------------------
# Source list
# ---------------------------------------------------------------

sim-list-check:
	@missing="$(filter-out $(SIM_LISTED),$(wildcard rtl/*.sv tb/models/*.v))"; \
	if [ -n "$$missing" ]; then echo "$(SIM_LIST) lacks: $$missing"; exit 1; fi
	@if [ -z "$(SIM_TESTS)" ]; then echo "no bench runs found in designs/peu.json"; exit 1; fi

# ---------------------------------------------------------------
# Poppy, four-state
# ---------------------------------------------------------------

sim: sim-list-check
	@mkdir -p $(SIM_BUILD)
	@set -o pipefail; \
	$(POPPY) sim -f $(SIM_LIST) -v $(SIM_CELLS) --top peu_tb --threads $(SIM_THREADS) --seed $(SIM_SEED) \
	    +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_BUILD)/poppy_$(TEST).log > /dev/null; \
	$(call sim_verdict,$(SIM_BUILD)/poppy_$(TEST).log,$(TEST))

sim-all: sim-list-check
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	    start=$$(date +%s%N); \
	    if $(MAKE) --no-print-directory sim TEST=$$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$$test: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------
# Verilator, built and run as sign-off does
# ---------------------------------------------------------------

SIM_VERILATOR  := $(SIM_BUILD)/verilator/peu_tb

$(SIM_VERILATOR): $(SIM_LISTED) $(SIM_LIST) | sim-list-check
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module peu_tb -j $(SIM_THREADS) \
	    -Mdir $(@D) -o $(@F) -f $(SIM_LIST) -v $(SIM_CELLS) > $(SIM_BUILD)/verilator_build.log 2>&1 \
	    || { grep -i error $(SIM_BUILD)/verilator_build.log | head -20; exit 1; }

sim-verilator: $(SIM_VERILATOR)
	@set -o pipefail; \
	$(SIM_VERILATOR) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_BUILD)/verilator_$(TEST).log > /dev/null; \
	$(call sim_verdict,$(SIM_BUILD)/verilator_$(TEST).log,$(TEST))

sim-verilator-all: $(SIM_VERILATOR)
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	    start=$$(date +%s%N); \
	    if $(MAKE) --no-print-directory sim-verilator TEST=$$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo "$$test: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------
# Scan shift flush of the final netlists
# ---------------------------------------------------------------
# Poppy runs the netlists in four states from X, with run-time copies of the kit's
# models for every threshold; the lanes at the top are the lane's final netlist.

SCAN_DIR       := $(BUILD)/scan_sim
SCAN_THREADS   ?= 2
SCAN_TIMEOUT   ?= 1200
SCAN_CELLS     := $(SCAN_DIR)/cells/cells.f
SCAN_KIT       := $(addprefix $(SIM_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_MACROS    := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SCAN_LANE_NET  := $(BUILD)/peu_lane/final/peu_lane.v
SCAN_TOP_NET   := $(TOP_DIR)/final/peu.v
SCAN_LANE_LIST := $(BUILD)/peu_lane/place/scan_chains.txt
SCAN_TOP_LIST  := $(TOP_DIR)/place/scan_chains.txt
SCAN_SOURCES   := tb/scan_shift_tb.sv scripts/scan_trace.py $(SCAN_CELLS) $(SCAN_MACROS)

# $(call scan_trace,NETLIST,TOP,CHAIN FILE,DIR,BLOCK OPTION)
scan_trace      = $(PYTHON) scripts/scan_trace.py --netlist $(1) --top $(2) --chain-file $(3) \
                  --cells $(SCAN_KIT) $(SCAN_MACROS) $(5) --json $(4)/chains.json --include $(4)/chains.svh

# $(call scan_run,CHAIN TABLE DIR,NETLISTS,DEFINES,LOG); a pass is exit 0 and SCAN PASS last
scan_run        = set -o pipefail; \
                  timeout $(SCAN_TIMEOUT) $(POPPY) sim --top scan_shift_tb --seed $(SIM_SEED) --threads $(SCAN_THREADS) \
                      -nospecify $(3) +incdir+$(1) tb/scan_shift_tb.sv $(2) $(SCAN_MACROS) -f $(SCAN_CELLS) > $(4) 2>&1; \
                  status=$$?; last=$$(grep -v '^ *$$' $(4) | tail -n 1); \
                  [ $$status -eq 0 ] && [ "$$last" = "SCAN PASS" ]

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-test

$(SCAN_CELLS): scripts/sim_cells.py $(SCAN_KIT)
	@$(PYTHON) scripts/sim_cells.py --out $(@D) $(SCAN_KIT)

scan-sim: scan-sim-lane scan-sim-top

scan-sim-lane: $(SCAN_SOURCES) $(SCAN_LANE_NET) $(SCAN_LANE_LIST)
	@mkdir -p $(SCAN_DIR)/lane
	@start=$$(date +%s); \
	$(call scan_trace,$(SCAN_LANE_NET),peu_lane,$(SCAN_LANE_LIST),$(SCAN_DIR)/lane) || exit 1; \
	if $(call scan_run,$(SCAN_DIR)/lane,$(SCAN_LANE_NET),,$(SCAN_DIR)/lane/shift.log); then verdict=pass; else verdict=FAIL; fi; \
	grep '^chain .*checked\|^shift\|SCAN' $(SCAN_DIR)/lane/shift.log; \
	echo "scan-sim-lane: $$verdict in $$(( $$(date +%s) - start )) s (log $(SCAN_DIR)/lane/shift.log)"; \
	[ $$verdict = pass ]

scan-sim-top: $(SCAN_SOURCES) $(SCAN_LANE_NET) $(SCAN_LANE_LIST) $(SCAN_TOP_NET) $(SCAN_TOP_LIST)
	@mkdir -p $(SCAN_DIR)/lane $(SCAN_DIR)/top
	@start=$$(date +%s); \
	$(call scan_trace,$(SCAN_LANE_NET),peu_lane,$(SCAN_LANE_LIST),$(SCAN_DIR)/lane) > /dev/null || exit 1; \
	$(call scan_trace,$(SCAN_TOP_NET),peu,$(SCAN_TOP_LIST),$(SCAN_DIR)/top,--block peu_lane $(SCAN_DIR)/lane/chains.json) \
	    || exit 1; \
	if $(call scan_run,$(SCAN_DIR)/top,$(SCAN_TOP_NET) $(SCAN_LANE_NET),+define+SCAN_TOP,$(SCAN_DIR)/top/shift.log); \
	then verdict=pass; else verdict=FAIL; fi; \
	grep '^chain .*checked\|^shift\|SCAN' $(SCAN_DIR)/top/shift.log; \
	echo "scan-sim-top: $$verdict in $$(( $$(date +%s) - start )) s (log $(SCAN_DIR)/top/shift.log)"; \
	[ $$verdict = pass ]

# Both the trace and the flush must fail on each broken copy of the lane: chain 2
# open at its 400th flop, and the first flops of chains 0 and 1 swapped, which keeps
# every length and parity; the flush runs with the good lane's chain table.
SCAN_BAD        := $(SCAN_DIR)/bad
scan_bad_case   = $(PYTHON) scripts/scan_break.py $(2) $(SCAN_LANE_NET) $(SCAN_BAD)/$(1).v; \
                  if $(call scan_trace,$(SCAN_BAD)/$(1).v,peu_lane,$(SCAN_LANE_LIST),$(SCAN_BAD)/$(1)) \
                      > $(SCAN_BAD)/$(1).trace.txt; then echo "$(1): trace passed a broken chain"; exit 1; fi; \
                  grep '^FAIL' $(SCAN_BAD)/$(1).trace.txt; \
                  if $(call scan_run,$(SCAN_DIR)/lane,$(SCAN_BAD)/$(1).v,,$(SCAN_BAD)/$(1).log); \
                  then echo "$(1): flush passed a broken chain"; exit 1; fi; \
                  grep -m 3 '^chain .*cycle\|SCAN FAIL' $(SCAN_BAD)/$(1).log; echo "$(1): both fail, as they must"

scan-sim-test: scan-sim-lane scripts/scan_break.py
	@mkdir -p $(SCAN_BAD)/open $(SCAN_BAD)/swap
	@cut=$$(awk '$$1 == 2 && $$2 == 400 { print $$3 }' $(SCAN_LANE_LIST)); \
	$(call scan_bad_case,open,--open "$$cut")
	@first0=$$(awk '$$1 == 0 && $$2 == 0 { print $$3 }' $(SCAN_LANE_LIST)); \
	first1=$$(awk '$$1 == 1 && $$2 == 0 { print $$3 }' $(SCAN_LANE_LIST)); \
	$(call scan_bad_case,swap,--swap "$$first0" "$$first1")

# ---------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------
# RTL and final netlist run from X with every input but the resets at 0. The bad
# case is a copy of the RTL whose in_ready register has lost its reset.

RESET_DIR      := $(BUILD)/reset_sim
RESET_RTL      := $(filter rtl/%,$(SIM_LISTED)) $(SCAN_MACROS)

# $(call reset_run,SOURCES,OPTIONS,LOG,NAME); a pass is exit 0 and RESET PASS last
reset_run       = set -o pipefail; start=$$(date +%s); \
                  timeout $(SCAN_TIMEOUT) $(POPPY) sim --top reset_check_tb --seed $(SIM_SEED) --threads $(SCAN_THREADS) \
                      $(2) $(1) tb/reset_check_tb.sv > $(3) 2>&1; \
                  status=$$?; last=$$(grep -v '^ *$$' $(3) | tail -n 1); \
                  grep -m 6 '^checked\|^data outputs\|unknown at\|RESET' $(3); \
                  if [ $$status -eq 0 ] && [ "$$last" = "RESET PASS" ]; then verdict=pass; else verdict=FAIL; fi; \
                  echo "$(4): $$verdict in $$(( $$(date +%s) - start )) s (log $(3))"; [ $$verdict = pass ]

.PHONY: reset-sim reset-sim-rtl reset-sim-gates reset-sim-test

reset-sim: reset-sim-rtl reset-sim-gates

reset-sim-rtl: tb/reset_check_tb.sv $(RESET_RTL)
	@mkdir -p $(RESET_DIR)
	@$(call reset_run,$(RESET_RTL),-v $(SIM_CELLS),$(RESET_DIR)/rtl.log,reset-sim-rtl)

reset-sim-gates: tb/reset_check_tb.sv $(SCAN_TOP_NET) $(SCAN_LANE_NET) $(SCAN_CELLS) $(SCAN_MACROS)
	@mkdir -p $(RESET_DIR)
	@$(call reset_run,$(SCAN_TOP_NET) $(SCAN_LANE_NET) $(SCAN_MACROS),-nospecify +define+GATES -f $(SCAN_CELLS),$(RESET_DIR)/gates.log,reset-sim-gates)

reset-sim-test: tb/reset_check_tb.sv $(RESET_RTL)
	@mkdir -p $(RESET_DIR)/bad
	@awk '/head_valid *<= *1.b0;/ && !done { done = 1; next } { print }' rtl/peu_ingress.sv > $(RESET_DIR)/bad/peu_ingress.sv
	@! cmp -s rtl/peu_ingress.sv $(RESET_DIR)/bad/peu_ingress.sv || { echo "reset-sim-test: no head_valid reset to remove"; exit 1; }
	@if $(call reset_run,$(subst rtl/peu_ingress.sv,$(RESET_DIR)/bad/peu_ingress.sv,$(RESET_RTL)),-v $(SIM_CELLS),$(RESET_DIR)/bad/rtl.log,reset-sim-test); \
	then echo "reset-sim-test: the check passed an unreset head_valid"; exit 1; \
	else echo "reset-sim-test: fails on the copy without the head's reset, as it must"; fi
