# ---------------------------------------------------------------
# tools.mk  Synthesis and equivalence rules for gatesyn, eqcheck
# ---------------------------------------------------------------

GATESYN         ?= gatesyn
EQCHECK         ?= eqcheck
SYNTH_CPUS      ?= 0-7
SYNTH_THREADS   ?= 8
SYNTH_EFFORT    ?= medium
SIGNOFF_SDC     ?= /opt/signoff

LIBS_MK         := $(BUILD)/libs/libs.mk
RTL_PACKAGE     := rtl/peu_pkg.sv
RTL_SOURCES     ?= $(wildcard $(RTL_PACKAGE)) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
LANE_SOURCES    ?= $(RTL_SOURCES)
TOP_SOURCES     ?= $(RTL_SOURCES)
SDC_SOURCES     := $(wildcard constraints/*.sdc)

# Read when a recipe runs, so that a fresh 'make libs' is seen.
libs_of         = $(shell sed -n 's/^$(1) := //p' $(LIBS_MK))
comma           := ,
space           := $(subst ,, )
yaml_list       = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

LANE_SYNTH      := $(BUILD)/peu_lane/synth
TOP_SYNTH       := $(TOP_DIR)/synth
LANE_LIBERTY    ?=

.PHONY: synth-lane synth-top

synth-lane: $(LANE_SYNTH)/peu_lane.v
synth-top: $(TOP_SYNTH)/peu.v

# The sources are copied first: the reference is read again at the end
# of the run, and an edit in between would make it differ from the netlist.
# $(1) top, $(2) folder, $(3) sources, $(4) constraints, $(5) black boxes, $(6) block views
define synthesize
	rm -rf $(2)/sources $(2)/$(1).v
	mkdir -p $(2)/sources
	cp $(3) $(2)/sources/
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(addprefix $(2)/sources/,$(notdir $(3)))" SYNTH_SDC=$(4) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC) SYNTH_BLACKBOX="$(5)" SYNTH_BLOCK_LIBS="$(6)" \
	SYNTH_LIBS="$(call libs_of,RESTRICTED_LIBS_SS)" SYNTH_MACRO_LIBS="$(call libs_of,MACRO_LIBS)" \
	SYNTH_LEFS="$(call libs_of,TECH_LEF) $(call libs_of,CELL_LEFS) $(call libs_of,MACRO_LEFS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	taskset -c $(SYNTH_CPUS) $(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 40 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

$(LANE_SYNTH)/peu_lane.v: $(LANE_SOURCES) $(LANE_SDC) $(SDC_SOURCES) tools/synth.tcl $(LIBS_MK)
	$(call synthesize,peu_lane,$(LANE_SYNTH),$(LANE_SOURCES),$(LANE_SDC),,)

$(TOP_SYNTH)/peu.v: $(TOP_SOURCES) $(TOP_SDC) $(SDC_SOURCES) tools/synth.tcl $(LIBS_MK)
	$(call synthesize,peu,$(TOP_SYNTH),$(TOP_SOURCES),$(TOP_SDC),peu_lane,$(LANE_LIBERTY))

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------

# EQUIV_NETLIST: place (the placed, scan-stitched netlist) or synth
EQUIV_NETLIST   ?= place
EQUIV_WALL_S    ?= 480
EQUIV_HELD      := {scan_en: 0, test_mode: 0}
LANE_LEVEL      := $(BUILD)/peu_lane
TOP_LEVEL       := $(TOP_DIR)
LANE_PLACED     := $(LANE_LEVEL)/place/2_place.v
TOP_PLACED      := $(TOP_LEVEL)/place/2_place.v
EQUIV_TEST      := $(BUILD)/equiv_test

ifeq ($(filter place synth,$(EQUIV_NETLIST)),)
$(error EQUIV_NETLIST is place or synth, not $(EQUIV_NETLIST))
endif

.PHONY: equiv-lane equiv-top test-equiv-lane test-equiv-top

# Reference from the RTL
# $(1) top, $(2) job folder, $(3) sources, $(4) black boxes, $(5) ports that the netlist lacks
define equiv_reference
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(call libs_of,RESTRICTED_LIBS_SS) $(call libs_of,MACRO_LIBS)) \
	    $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(5)) \
	    -o $(2)/reference.v --findings $(2)/reference.findings $(3) > $(2)/reference.log 2>&1 \
	  || { tail -n 20 $(2)/reference.log; exit 1; }
endef

# Job from its template
# $(1) template, $(2) job folder, $(3) held inputs or nothing
define equiv_job
	sed -e "s|@JOB@|$(notdir $(2))|g" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    -e "s|@LIBERTY@|$(call yaml_list,$(call libs_of,RESTRICTED_LIBS_SS) $(call libs_of,MACRO_LIBS))|" \
	    $(if $(3),-e "s|@HELD@|constants: $(3)|",-e "/@HELD@/d") $(1) > $(2)/eqcheck.yaml
endef

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the level's real folder with the job folder below it. A run passes
# on the expected exit status with the verdict that goes with it.
# $(1) job folder, $(2) expected exit status: 0 equivalent, 1 a difference
define equiv_run
	cd "$$(realpath $(dir $(1)))" || exit 1; \
	  taskset -c $(SYNTH_CPUS) $(EQCHECK) --config $(notdir $(1))/eqcheck.yaml > $(notdir $(1))/eqcheck.log 2>&1; \
	  status=$$?; \
	  grep -h 'Verdict:' $(notdir $(1))/eqcheck.log | sed 's/^.*Verdict: /verdict: /' \
	    || tail -n 5 $(notdir $(1))/eqcheck.log; \
	  if [ $$status -ne $(2) ] || ! grep -q 'Verdict: $(if $(filter 0,$(2)),EQUIVALENT,NOT-EQUIVALENT)' \
	      $(notdir $(1))/eqcheck.log; then \
	    echo "equivalence: exit $$status, expected $(2)"; exit 1; \
	  fi
endef

# The netlist is copied first, since a layout run may rewrite it meanwhile
# $(1) netlist, $(2) job folder
define equiv_copy
	@test -f $(1) || { echo "equivalence: $(1) is missing"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1) $(2)/as_built.v
endef

# ---------------------------------------------------------------
# Lane, RTL against the netlist
# ---------------------------------------------------------------

# With scan chains, scan_en and test_mode are held at 0 and scan_out is
# taken off both designs. $(1) netlist, $(2) job folder, $(3) scan, $(4) expected exit status
define lane_proof
	$(call equiv_copy,$(1),$(2))
	$(call equiv_reference,peu_lane,$(2),$(LANE_SOURCES),,$(if $(3),scan_out))
	$(if $(3),$(PYTHON) scripts/scan_ports.py --port peu_lane.scan_out,cp) $(2)/as_built.v $(2)/peu_lane.v
	$(call equiv_job,tools/eqcheck_lane.yaml,$(2),$(if $(3),$(EQUIV_HELD)))
	$(call equiv_run,$(2),$(4))
endef

ifeq ($(EQUIV_NETLIST),synth)
equiv-lane: $(LANE_SYNTH)/peu_lane.v tools/eqcheck_lane.yaml
	$(call lane_proof,$(LANE_SYNTH)/peu_lane.v,$(LANE_LEVEL)/equiv_synth,,0)
else
equiv-lane: tools/eqcheck_lane.yaml
	$(call lane_proof,$(LANE_PLACED),$(LANE_LEVEL)/equiv_place,scan,0)
endif

# ---------------------------------------------------------------
# Top, RTL against the netlist with the lanes as boxes
# ---------------------------------------------------------------

# eqcheck finds no register relation between the RTL and the top's scan
# flops (exit 2), so the placed top is proved in two steps: the RTL against
# the synthesized netlist, then that netlist against the placed one,
# register by register.

# $(1) netlist, $(2) job folder, $(3) expected exit status
define top_proof
	$(call equiv_copy,$(1),$(2))
	$(call equiv_reference,peu,$(2),$(TOP_SOURCES),peu_lane,)
	cp $(2)/as_built.v $(2)/peu.v
	$(call equiv_job,tools/eqcheck_top.yaml,$(2),)
	$(call equiv_run,$(2),$(3))
endef

# The lanes' scan_in pins are tied to 0, as in the RTL: with scan_en at 0 the
# lane ignores them, as its own proof shows. $(1) synthesized netlist,
# $(2) placed netlist, $(3) job folder, $(4) expected exit status
define top_gate_proof
	$(call equiv_copy,$(2),$(3))
	cp $(1) $(3)/synthesized.v
	$(call equiv_reference,peu,$(3),$(TOP_SOURCES),peu_lane,scan_out)
	$(PYTHON) scripts/scan_ports.py --port peu.scan_out $(3)/synthesized.v $(3)/synth.v
	$(PYTHON) scripts/scan_ports.py --port peu.scan_out --tie "peu_lane.scan_in=4'h0" $(3)/as_built.v $(3)/peu.v
	$(call equiv_job,tools/eqcheck_top_gates.yaml,$(3),$(EQUIV_HELD))
	$(call equiv_run,$(3),$(4))
endef

ifeq ($(EQUIV_NETLIST),synth)
equiv-top: $(TOP_SYNTH)/peu.v tools/eqcheck_top.yaml
	$(call top_proof,$(TOP_SYNTH)/peu.v,$(TOP_LEVEL)/equiv_synth,0)
else
equiv-top: tools/eqcheck_top.yaml tools/eqcheck_top_gates.yaml
	$(call top_proof,$(TOP_SYNTH)/peu.v,$(TOP_LEVEL)/equiv_synth,0)
	$(call top_gate_proof,$(TOP_LEVEL)/equiv_synth/as_built.v,$(TOP_PLACED),$(TOP_LEVEL)/equiv_place,0)
endif

# ---------------------------------------------------------------
# Failure tests
# ---------------------------------------------------------------

# A copy of the placed netlist with its first AND2x2 made an OR2x2 passes
# only if its proof ends with exit 1, a difference.
define broken_copy
	@test -f $(1) || { echo "equivalence: $(1) is missing"; exit 1; }
	mkdir -p $(EQUIV_TEST)
	sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(1) > $(2)
	! cmp -s $(1) $(2)
endef

test-equiv-lane: tools/eqcheck_lane.yaml
	$(call broken_copy,$(LANE_PLACED),$(EQUIV_TEST)/peu_lane.v)
	$(call lane_proof,$(EQUIV_TEST)/peu_lane.v,$(LANE_LEVEL)/equiv_test,scan,1)

test-equiv-top: tools/eqcheck_top_gates.yaml
	$(call broken_copy,$(TOP_PLACED),$(EQUIV_TEST)/peu.v)
	$(call top_gate_proof,$(TOP_SYNTH)/peu.v,$(EQUIV_TEST)/peu.v,$(TOP_LEVEL)/equiv_test,1)
