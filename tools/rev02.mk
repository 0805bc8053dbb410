# ---------------------------------------------------------------
# rev02.mk  Revision 0x02 synthesis and bench runs, gatesyn and Poppy
# ---------------------------------------------------------------

REV02_SYNTH_RTL   = $(wildcard $(REV02_SOURCE)/rtl/peu_pkg.sv) \
                    $(filter-out %/peu_pkg.sv,$(sort $(wildcard $(REV02_SOURCE)/rtl/*.sv)))
REV02_LANE_SYNTH := $(BUILD)/rev02/peu_lane/synth
REV02_TOP_SYNTH  := $(BUILD)/rev02/peu/synth
REV02_SIM        := $(REV02_WORK)/sim
REV02_RUNS        = $(PYTHON) -c 'import json; import sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                    designs/peu_rev02.json

# $(call layout_try,SCRIPT,LOG) runs a layout script whose failure the caller tests, for failing cases
layout_try = laypnr -threads $(LAYOUT_THREADS) -no_splash -log $(2) -exit $(1) > /dev/null 2>&1

.PHONY: rev02-synth sim-rev02 sim-rev02-verilator sim-rev02-poppy test-bench-rev02 equiv-rev02 test-equiv-rev02

# ---------------------------------------------------------------
# Synthesis of the copy
# ---------------------------------------------------------------
# Main's rule on the copy's RTL: the same script, libraries, constraints and settings,
# and the top with the lane as a black box
rev02-synth: $(REV02_LANE_SYNTH)/peu_lane.v $(REV02_TOP_SYNTH)/peu.v

$(REV02_LANE_SYNTH)/peu_lane.v: $(REV02_MADE) $(LANE_SDC) $(SDC_SOURCES) tools/synth.tcl $(LIBS_MK)
	$(call synthesize,peu_lane,$(REV02_LANE_SYNTH),$(REV02_SYNTH_RTL),$(LANE_SDC),,)

$(REV02_TOP_SYNTH)/peu.v: $(REV02_MADE) $(TOP_SDC) $(SDC_SOURCES) tools/synth.tcl $(LIBS_MK)
	$(call synthesize,peu,$(REV02_TOP_SYNTH),$(REV02_SYNTH_RTL),$(TOP_SDC),peu_lane,$(LANE_LIBERTY))

# ---------------------------------------------------------------
# Source lists
# ---------------------------------------------------------------
# $(call rev02_list,RTL FOLDER,LIST) writes the copy's bench list with the RTL taken from
# the folder given
rev02_list = mkdir -p $(dir $(2)) && sed -e 's|^rtl/|$(1)/|' -e 's|^tb/|$(REV02_SOURCE)/tb/|' \
             $(REV02_SOURCE)/tb/peu_tb.f > $(2)

# ---------------------------------------------------------------
# Bench runs on the patched RTL
# ---------------------------------------------------------------
# Every run of the revision 0x02 design description, from the project's root as sign-off runs it.
# $(call rev02_runs,COMMAND,LOG FOLDER,NAME) runs COMMAND with each run's plusargs and counts
# the runs that pass.
define rev02_runs
passed=0; failed=0; \
while read -r plusargs; do \
    test=$$(echo "$$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
    start=$$(date +%s%N); \
    set -o pipefail; $(1) $$plusargs +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(2)/$$test.log > /dev/null; \
    if $(call sim_verdict,$(2)/$$test.log,$(3) $$test) > $(2)/$$test.verdict; \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
    echo "$$(head -n 1 $(2)/$$test.verdict), $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
done < <($(REV02_RUNS)); \
echo "$(3): $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq 12 ]
endef

sim-rev02: sim-rev02-verilator sim-rev02-poppy

$(REV02_SIM)/verilator/peu_tb: $(REV02_MADE)
	@$(call rev02_list,$(REV02_SOURCE)/rtl,$(REV02_SIM)/peu_tb.f)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module peu_tb -j $(SIM_THREADS) \
	    -Mdir $(@D) -o $(@F) -f $(REV02_SIM)/peu_tb.f -v $(SIM_CELLS) > $(REV02_SIM)/verilator_build.log 2>&1 \
	    || { grep -i error $(REV02_SIM)/verilator_build.log | head -20; exit 1; }

sim-rev02-verilator: $(REV02_SIM)/verilator/peu_tb
	@mkdir -p $(REV02_SIM)/verilator_runs
	@began=$$(date +%s%N); \
	$(call rev02_runs,$(REV02_SIM)/verilator/peu_tb,$(REV02_SIM)/verilator_runs,verilator); \
	status=$$?; grep -h '^FIGURE values_per_kcycle' $(REV02_SIM)/verilator_runs/workload.log; \
	echo "sim-rev02-verilator: $$(( ($$(date +%s%N) - began) / 1000000 )) ms in all"; exit $$status

sim-rev02-poppy: $(REV02_MADE)
	@$(call rev02_list,$(REV02_SOURCE)/rtl,$(REV02_SIM)/peu_tb.f)
	@mkdir -p $(REV02_SIM)/poppy_runs
	@$(call rev02_runs,$(POPPY) sim -f $(REV02_SIM)/peu_tb.f -v $(SIM_CELLS) --top peu_tb \
	    --threads $(SIM_THREADS) --seed $(SIM_SEED),$(REV02_SIM)/poppy_runs,poppy)

# ---------------------------------------------------------------
# Failing cases of the patched bench
# ---------------------------------------------------------------
# The patched bench must fail a run on release 1.2's RTL and on each hand mutant of the new
# combine term: operation 3 as the result alone, as prior AND result, and as NOT prior AND
# result. A run counts as failed only with a BENCH FAIL line, so that a copy that does not
# compile cannot pass the test.
REV02_BENCH_TEST := $(REV02_WORK)/bench_test
REV02_AND_NOT    := combined = prior_bit && !result;

# $(call rev02_mutant,NAME,REPLACEMENT) copies the copy's RTL with the operation 3 term replaced
define rev02_mutant
rm -rf $(REV02_BENCH_TEST)/$(1) && mkdir -p $(REV02_BENCH_TEST)/$(1) && \
cp -r $(REV02_SOURCE)/rtl $(REV02_BENCH_TEST)/$(1)/rtl && \
sed -i 's/$(REV02_AND_NOT)/combined = $(2);/' $(REV02_BENCH_TEST)/$(1)/rtl/peu_combine.sv && \
! cmp -s $(REV02_SOURCE)/rtl/peu_combine.sv $(REV02_BENCH_TEST)/$(1)/rtl/peu_combine.sv
endef

# $(call rev02_must_fail,NAME,RTL FOLDER)
define rev02_must_fail
$(call rev02_list,$(2),$(REV02_BENCH_TEST)/$(1)/peu_tb.f); \
mkdir -p $(REV02_BENCH_TEST)/$(1)/runs; \
{ $(call rev02_runs,$(POPPY) sim -f $(REV02_BENCH_TEST)/$(1)/peu_tb.f -v $(SIM_CELLS) --top peu_tb \
    --threads $(SIM_THREADS) --seed $(SIM_SEED),$(REV02_BENCH_TEST)/$(1)/runs,$(1)); } > $(REV02_BENCH_TEST)/$(1)/runs.txt; \
failing=$$(grep -l '^BENCH FAIL' $(REV02_BENCH_TEST)/$(1)/runs/*.log | xargs -r -n 1 basename | sed 's/\.log$$//' | tr '\n' ' '); \
if [ -z "$$failing" ]; then cat $(REV02_BENCH_TEST)/$(1)/runs.txt; echo "test-bench-rev02: $(1) failed no run"; exit 1; fi; \
echo "test-bench-rev02: $(1) fails $$(echo $$failing | wc -w) runs: $$failing"
endef

test-bench-rev02: $(REV02_MADE)
	@mkdir -p $(REV02_BENCH_TEST)
	@$(call rev02_must_fail,release_1_2,rtl)
	@$(call rev02_mutant,result,result)
	@$(call rev02_must_fail,result,$(REV02_BENCH_TEST)/result/rtl)
	@$(call rev02_mutant,prior_and,prior_bit \&\& result)
	@$(call rev02_must_fail,prior_and,$(REV02_BENCH_TEST)/prior_and/rtl)
	@$(call rev02_mutant,not_prior_and,!prior_bit \&\& result)
	@$(call rev02_must_fail,not_prior_and,$(REV02_BENCH_TEST)/not_prior_and/rtl)
	@echo "test-bench-rev02: the patched bench fails on release 1.2's RTL and on the three mutants, as it must"

# ---------------------------------------------------------------
# Equivalence of the ECO netlists, eqcheck
# ---------------------------------------------------------------
# As the release's proofs, on the patched RTL: the lane's final ECO netlist against the
# RTL with scan held off; the top in two steps, the RTL against its synthesized netlist
# and that netlist against the ECO's final one register by register, the lanes as boxes.
# Release 1.2's final netlists are the failing cases: each differs from revision 0x02.

# $(1) netlist, $(2) job folder, $(3) expected exit status
define rev02_lane_proof
	$(call equiv_copy,$(1),$(2))
	$(call equiv_reference,peu_lane,$(2),$(REV02_SYNTH_RTL),,scan_out)
	$(PYTHON) scripts/scan_ports.py --port peu_lane.scan_out $(2)/as_built.v $(2)/peu_lane.v
	$(call equiv_job,tools/eqcheck_lane.yaml,$(2),$(EQUIV_HELD))
	$(call equiv_run,$(2),$(3))
endef

# $(1) job folder
define rev02_top_rtl_proof
	$(call equiv_copy,$(REV02_TOP_SYNTH)/peu.v,$(1))
	$(call equiv_reference,peu,$(1),$(REV02_SYNTH_RTL),peu_lane,)
	cp $(1)/as_built.v $(1)/peu.v
	$(call equiv_job,tools/eqcheck_top.yaml,$(1),)
	$(call equiv_run,$(1),0)
endef

# $(1) synthesized netlist, $(2) final netlist, $(3) job folder, $(4) expected exit status
define rev02_top_gate_proof
	$(call equiv_copy,$(2),$(3))
	cp $(1) $(3)/synthesized.v
	$(call equiv_reference,peu,$(3),$(REV02_SYNTH_RTL),peu_lane,scan_out)
	$(PYTHON) scripts/scan_ports.py --port peu.scan_out $(3)/synthesized.v $(3)/synth.v
	$(PYTHON) scripts/scan_ports.py --port peu.scan_out --tie "peu_lane.scan_in=4'h0" $(3)/as_built.v $(3)/peu.v
	$(call equiv_job,tools/eqcheck_top_gates.yaml,$(3),$(EQUIV_HELD))
	$(call equiv_run,$(3),$(4))
endef

equiv-rev02: $(REV02_TOP_SYNTH)/peu.v tools/eqcheck_lane.yaml tools/eqcheck_top.yaml tools/eqcheck_top_gates.yaml
	$(call rev02_lane_proof,$(REV02_LANE)/final/peu_lane.v,$(REV02_LANE)/equiv_eco,0)
	$(call rev02_top_rtl_proof,$(REV02_TOP)/equiv_synth)
	$(call rev02_top_gate_proof,$(REV02_TOP)/equiv_synth/as_built.v,$(REV02_TOP)/final/peu.v,$(REV02_TOP)/equiv_eco,0)

test-equiv-rev02: $(REV02_TOP_SYNTH)/peu.v tools/eqcheck_lane.yaml tools/eqcheck_top_gates.yaml
	$(call rev02_lane_proof,$(LANE_DIR)/final/peu_lane.v,$(REV02_LANE)/equiv_test,1)
	$(call rev02_top_gate_proof,$(REV02_TOP_SYNTH)/peu.v,$(TOP_DIR)/final/peu.v,$(REV02_TOP)/equiv_test,1)
	@echo "test-equiv-rev02: release 1.2's final netlists differ from revision 0x02 at both levels, as they must"
