# ---------------------------------------------------------------
# flow.mk  Layout stages of the lane and the top
# ---------------------------------------------------------------

BUILD        ?= build
PYTHON       ?= python3
KIT_DIR      ?= $(FLOW_HOME)/platforms/asap7
HASH_DIR     := $(BUILD)/hash

-include $(BUILD)/libs/libs.mk

.PHONY: floorplan-lane place-lane floorplan-top place-top FORCE
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------
# A .sum file is rewritten only when the content it sums changes, so a stage reruns
# when an input's content changes and not when only its date does.
sum = $(patsubst %,$(HASH_DIR)/%.sum,$(1))

$(HASH_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cut -d' ' -f1 | cmp -s - $@ || sha1sum $< | cut -d' ' -f1 > $@

FORCE:

# ---------------------------------------------------------------
# Inputs of every stage
# ---------------------------------------------------------------
VIEWS        := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(RESTRICTED_LIBS_SS) $(MACRO_LIBS)
CORNER_VIEWS := $(VIEWS) $(RESTRICTED_LIBS_TT) $(RESTRICTED_LIBS_FF)
COMMON       := flow/flow.mk tools/layout.mk flow/common/stage.tcl flow/common/wire_rc.tcl
CLOCKED      := $(COMMON) flow/common/clock.tcl flow/common/report_corners.tcl

export KIT_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export LIBS_SS = $(RESTRICTED_LIBS_SS)
export LIBS_TT = $(RESTRICTED_LIBS_TT)
export LIBS_FF = $(RESTRICTED_LIBS_FF)

# ---------------------------------------------------------------
# Netlists and constraints
# ---------------------------------------------------------------
LANE_DIR     := $(BUILD)/peu_lane
LANE_NETLIST ?= $(LANE_DIR)/synth/peu_lane.v
TOP_NETLIST  ?= $(TOP_DIR)/synth/peu.v
LANE_SDC     ?= constraints/peu_lane_func.sdc
LANE_SHIFT   ?= constraints/peu_lane_shift.sdc
LANE_CAPTURE ?= constraints/peu_lane_capture.sdc
TOP_SDC      ?= constraints/peu_func.sdc
TOP_SHIFT    ?= constraints/peu_shift.sdc
TOP_CAPTURE  ?= constraints/peu_capture.sdc

# The mode files source their level's common file
LANE_SDCS    := $(LANE_SDC) $(LANE_SHIFT) $(LANE_CAPTURE) $(wildcard constraints/peu_lane_common.sdc)
TOP_SDCS     := $(TOP_SDC) $(TOP_SHIFT) $(TOP_CAPTURE) $(wildcard constraints/peu_common.sdc)

# The lanes enter the top as the routed lane's abstract and timing views. A quick check of the
# top's floorplan alone may take the placed lane's abstract instead (LANE_ABSTRACT, LANE_TIMING).
LANE_VIEW_DIR ?= $(LANE_DIR)/views
LANE_ABSTRACT ?= $(LANE_VIEW_DIR)/peu_lane.lef
LANE_TIMING   ?= $(foreach corner,SS TT FF,$(LANE_VIEW_DIR)/peu_lane_$(corner).lib)
TOP_BLOCKS    = BLOCK_LEFS=$(LANE_ABSTRACT) BLOCK_LIBS_SS="$(filter %_SS.lib,$(LANE_TIMING))" \
                BLOCK_LIBS_TT="$(filter %_TT.lib,$(LANE_TIMING))" BLOCK_LIBS_FF="$(filter %_FF.lib,$(LANE_TIMING))"

# ---------------------------------------------------------------
# Lane
# ---------------------------------------------------------------
LANE_FLOORPLAN_IN := $(COMMON) $(VIEWS) $(LANE_NETLIST) $(LANE_SDCS) \
                     flow/lane/settings.tcl flow/lane/floorplan.tcl flow/lane/pins.tcl \
                     scripts/scan_swap.tcl
LANE_PLACE_IN     := $(COMMON) $(VIEWS) $(LANE_SDCS) $(LANE_DIR)/floorplan/1_floorplan.odb \
                     flow/lane/settings.tcl flow/lane/place.tcl scripts/scan_procs.tcl \
                     scripts/scan_stitch.tcl flow/common/spares.tcl flow/common/report_mode.tcl flow/common/picture.tcl

# A layout repeats exactly only at a fixed thread count. The lane's stages run at their own
# count, whatever count the top's stages take, so that one make call rebuilds both levels'
# final layouts as they were made: the lane's at six threads, the top's at eight.
LANE_LAYOUT_THREADS ?= 6
$(LANE_DIR)/%: override LAYOUT_THREADS = $(LANE_LAYOUT_THREADS)

floorplan-lane: $(LANE_DIR)/floorplan/1_floorplan.odb
place-lane:     $(LANE_DIR)/place/2_place.odb

$(LANE_DIR)/floorplan/1_floorplan.odb: $(call sum,$(LANE_FLOORPLAN_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC) BLOCK_LEFS= \
	    $(call layout_run,flow/lane/floorplan.tcl,$(@D)/floorplan.log)

$(LANE_DIR)/place/2_place.odb: $(call sum,$(LANE_PLACE_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(LANE_DIR)/floorplan/1_floorplan.odb SDC=$(LANE_SDC) BLOCK_LEFS= \
	    $(call layout_run,flow/lane/place.tcl,$(@D)/place.log)
	STAGE_DIR=$(@D) INPUT=$@ SDC=$(LANE_SHIFT) MODE=shift BLOCK_LEFS= \
	    $(call layout_run,flow/common/report_mode.tcl,$(@D)/shift.log)
	STAGE_DIR=$(@D) INPUT=$@ SDC=$(LANE_CAPTURE) MODE=capture BLOCK_LEFS= \
	    $(call layout_run,flow/common/report_mode.tcl,$(@D)/capture.log)
	STAGE_DIR=$(@D) DEF=$(@D)/2_place.def BLOCK_LEFS= PICTURE_RESOLUTION=0.1 \
	    $(call picture_run,flow/common/picture.tcl,$(@D)/picture.log)

$(LANE_DIR)/place/peu_lane.lef: $(LANE_DIR)/place/2_place.odb

# ---------------------------------------------------------------
# Lane clock tree, routing and finish
# ---------------------------------------------------------------
LANE_CTS_IN    := $(CLOCKED) $(CORNER_VIEWS) $(LANE_SDCS) $(LANE_DIR)/place/2_place.odb \
                  flow/lane/settings.tcl flow/lane/cts.tcl
LANE_ROUTE_IN  := $(CLOCKED) $(CORNER_VIEWS) $(LANE_SDCS) $(LANE_DIR)/cts/3_cts.odb \
                  flow/lane/settings.tcl flow/lane/route.tcl $(ROUTE_OVERFLOW)
LANE_FINISH_IN := $(CLOCKED) $(CORNER_VIEWS) $(LANE_SDCS) $(LANE_DIR)/route/4_route.odb \
                  flow/lane/settings.tcl flow/lane/finish.tcl

.PHONY: cts-lane route-lane finish-lane
cts-lane:    $(LANE_DIR)/cts/3_cts.odb
route-lane:  $(LANE_DIR)/route/4_route.odb
finish-lane: $(LANE_DIR)/final/5_finish.odb

# Each stage's timing in scan shift and in scan capture, from its saved database
# $(call shift_report,STAGE ODB,PARASITICS,SHIFT SDC,BLOCK VIEWS)
shift_report = STAGE_DIR=$(dir $(1)) INPUT=$(1) SDC=$(3) MODE=shift PARASITICS=$(2) $(4) \
    $(call layout_run,flow/common/report_corners.tcl,$(dir $(1))shift.log)
# $(call capture_report,STAGE ODB,PARASITICS,CAPTURE SDC,BLOCK VIEWS)
capture_report = STAGE_DIR=$(dir $(1)) INPUT=$(1) SDC=$(3) MODE=capture PARASITICS=$(2) $(4) \
    $(call layout_run,flow/common/report_corners.tcl,$(dir $(1))capture.log)

$(LANE_DIR)/cts/3_cts.odb: $(call sum,$(LANE_CTS_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(LANE_DIR)/place/2_place.odb SDC=$(LANE_SDC) BLOCK_LEFS= \
	    $(call layout_run,flow/lane/cts.tcl,$(@D)/cts.log)
	$(call shift_report,$@,placement,$(LANE_SHIFT),BLOCK_LEFS=)
	$(call capture_report,$@,placement,$(LANE_CAPTURE),BLOCK_LEFS=)

$(LANE_DIR)/route/4_route.odb: $(call sum,$(LANE_ROUTE_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(LANE_DIR)/cts/3_cts.odb SDC=$(LANE_SDC) BLOCK_LEFS= \
	    $(call layout_run,flow/lane/route.tcl,$(@D)/route.log)
	$(call shift_report,$@,extract,$(LANE_SHIFT),BLOCK_LEFS=)
	$(call capture_report,$@,extract,$(LANE_CAPTURE),BLOCK_LEFS=)

$(LANE_DIR)/final/5_finish.odb: $(call sum,$(LANE_FINISH_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(LANE_DIR)/route/4_route.odb SDC=$(LANE_SDC) BLOCK_LEFS= \
	    $(call layout_run,flow/lane/finish.tcl,$(@D)/finish.log)
	$(call shift_report,$@,extract,$(LANE_SHIFT),BLOCK_LEFS=)
	$(call capture_report,$@,extract,$(LANE_CAPTURE),BLOCK_LEFS=)
	STAGE_DIR=$(@D) DEF=$(@D)/5_finish.def BLOCK_LEFS= PICTURE_RESOLUTION=0.05 \
	    $(call picture_run,flow/common/picture.tcl,$(@D)/picture.log)

# ---------------------------------------------------------------
# Lane GDS and views
# ---------------------------------------------------------------
KIT_GDS      := $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LAYERS   := $(KIT_DIR)/KLayout/asap7.lyt

# The kit has no layout of the SRAM macros, so they stay empty cells, taken as their LEF
SRAM_EMPTY   := fakeram_.*

# $(call gds_merge,DEF,TOP,LEFS,GDS,OUT)
gds_merge = $(PYTHON) scripts/gds_merge.py --def $(1) --top $(2) --technology $(KIT_LAYERS) \
    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(3)) $(addprefix --gds ,$(KIT_GDS) $(4)) \
    --allow-empty '$(SRAM_EMPTY)' --out $(5)

LANE_GDS      := $(LANE_DIR)/final/peu_lane.gds
LANE_VIEW_SDC := $(LANE_VIEW_DIR)/$(notdir $(LANE_SDC))

.PHONY: gds-lane views-lane
gds-lane:   $(LANE_GDS)
views-lane: $(LANE_VIEW_DIR)/peu_lane.lef $(foreach corner,SS TT FF,$(LANE_VIEW_DIR)/peu_lane_$(corner).lib)

$(LANE_GDS): $(call sum,$(LANE_DIR)/final/5_finish.odb scripts/gds_merge.py $(KIT_GDS) $(KIT_LAYERS))
	$(call gds_merge,$(LANE_DIR)/final/peu_lane.def,peu_lane,,,$@)

# The views' constraints are the functional ones without the ports' driving cell
$(LANE_VIEW_SDC): $(LANE_SDCS)
	@mkdir -p $(@D)
	for file in $(LANE_SDC) $(wildcard constraints/peu_lane_common.sdc); do \
	    sed '/^ *set_driving_cell /d' $$file > $(@D)/$$(basename $$file); \
	done
	! grep -q set_driving_cell $(@D)/*.sdc

$(LANE_VIEW_DIR)/peu_lane.lef: $(call sum,$(LANE_DIR)/final/5_finish.odb flow/common/views.tcl)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(LANE_DIR)/final/5_finish.odb VIEW=abstract DESIGN=peu_lane BLOCK_LEFS= \
	    $(call layout_run,flow/common/views.tcl,$(@D)/abstract.log)

$(LANE_VIEW_DIR)/peu_lane_%.lib: $(call sum,$(LANE_DIR)/final/5_finish.odb $(CORNER_VIEWS) flow/common/views.tcl) \
                                 $(LANE_VIEW_SDC)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(LANE_DIR)/final/5_finish.odb VIEW=$* DESIGN=peu_lane SDC=$(LANE_VIEW_SDC) BLOCK_LEFS= \
	    $(call layout_run,flow/common/views.tcl,$(@D)/$*.log)

# ---------------------------------------------------------------
# Top
# ---------------------------------------------------------------
TOP_FLOORPLAN_IN := $(COMMON) $(VIEWS) $(LANE_ABSTRACT) $(LANE_TIMING) $(TOP_NETLIST) $(TOP_SDCS) \
                    $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/floorplan.tcl $(TOP_FLOW_DIR)/pins.tcl \
                    scripts/pin_order.py rtl/peu.sv scripts/scan_swap.tcl
TOP_PLACE_IN     := $(COMMON) $(VIEWS) $(LANE_ABSTRACT) $(LANE_TIMING) $(TOP_SDCS) $(TOP_DIR)/floorplan/1_floorplan.odb \
                    $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOW_DIR)/fanout_trees.tcl scripts/scan_procs.tcl \
                    scripts/scan_stitch_top.tcl flow/common/spares.tcl flow/common/report_mode.tcl \
                    flow/common/picture.tcl $(TOP_FLOW_DIR)/revision_ties.tcl

floorplan-top: $(TOP_DIR)/floorplan/1_floorplan.odb
place-top:     $(TOP_DIR)/place/2_place.odb

$(TOP_DIR)/floorplan/1_floorplan.odb: $(call sum,$(TOP_FLOORPLAN_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) $(TOP_BLOCKS) \
	    $(call layout_run,$(TOP_FLOW_DIR)/floorplan.tcl,$(@D)/floorplan.log)

$(TOP_DIR)/place/2_place.odb: $(call sum,$(TOP_PLACE_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(TOP_DIR)/floorplan/1_floorplan.odb SDC=$(TOP_SDC) $(TOP_BLOCKS) \
	    $(call layout_run,$(TOP_FLOW_DIR)/place.tcl,$(@D)/place.log)
	STAGE_DIR=$(@D) INPUT=$@ SDC=$(TOP_SHIFT) MODE=shift $(TOP_BLOCKS) \
	    $(call layout_run,flow/common/report_mode.tcl,$(@D)/shift.log)
	STAGE_DIR=$(@D) INPUT=$@ SDC=$(TOP_CAPTURE) MODE=capture $(TOP_BLOCKS) \
	    $(call layout_run,flow/common/report_mode.tcl,$(@D)/capture.log)
	STAGE_DIR=$(@D) DEF=$(@D)/2_place.def $(TOP_BLOCKS) PICTURE_RESOLUTION=0.25 \
	    $(call picture_run,flow/common/picture.tcl,$(@D)/picture.log)

# ---------------------------------------------------------------
# Top clock tree, routing and finish
# ---------------------------------------------------------------
TOP_CTS_IN    := $(CLOCKED) $(CORNER_VIEWS) $(LANE_ABSTRACT) $(LANE_TIMING) $(TOP_SDCS) \
                 $(TOP_DIR)/place/2_place.odb $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/cts.tcl
TOP_ROUTE_IN  := $(CLOCKED) $(CORNER_VIEWS) $(LANE_ABSTRACT) $(LANE_TIMING) $(TOP_SDCS) \
                 $(TOP_DIR)/cts/3_cts.odb $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/route.tcl $(ROUTE_OVERFLOW)
# A flow with an ECO stage repairs the routed database on extracted wires before the finish
TOP_ECO       := $(wildcard $(TOP_FLOW_DIR)/eco.tcl)
TOP_ROUTED    := $(if $(TOP_ECO),$(TOP_DIR)/eco/4_eco.odb,$(TOP_DIR)/route/4_route.odb)
TOP_ECO_IN    := $(CLOCKED) $(CORNER_VIEWS) $(LANE_ABSTRACT) $(LANE_TIMING) $(TOP_SDCS) \
                 $(TOP_DIR)/route/4_route.odb $(TOP_FLOW_DIR)/settings.tcl $(TOP_ECO) $(ECO_REPAIR)
TOP_FINISH_IN := $(CLOCKED) $(CORNER_VIEWS) $(LANE_ABSTRACT) $(LANE_TIMING) $(TOP_SDCS) \
                 $(TOP_ROUTED) $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/finish.tcl

.PHONY: cts-top route-top eco-top finish-top gds-top
cts-top:    $(TOP_DIR)/cts/3_cts.odb
route-top:  $(TOP_DIR)/route/4_route.odb
eco-top:    $(TOP_ROUTED)
finish-top: $(TOP_DIR)/final/5_finish.odb
gds-top:    $(TOP_DIR)/final/peu.gds

$(TOP_DIR)/cts/3_cts.odb: $(call sum,$(TOP_CTS_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(TOP_DIR)/place/2_place.odb SDC=$(TOP_SDC) $(TOP_BLOCKS) \
	    $(call layout_run,$(TOP_FLOW_DIR)/cts.tcl,$(@D)/cts.log)
	$(call shift_report,$@,placement,$(TOP_SHIFT),$(TOP_BLOCKS))
	$(call capture_report,$@,placement,$(TOP_CAPTURE),$(TOP_BLOCKS))

$(TOP_DIR)/route/4_route.odb: $(call sum,$(TOP_ROUTE_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(TOP_DIR)/cts/3_cts.odb SDC=$(TOP_SDC) $(TOP_BLOCKS) \
	    $(call layout_run,$(TOP_FLOW_DIR)/route.tcl,$(@D)/route.log)
	$(call shift_report,$@,extract,$(TOP_SHIFT),$(TOP_BLOCKS))
	$(call capture_report,$@,extract,$(TOP_CAPTURE),$(TOP_BLOCKS))

$(TOP_DIR)/eco/4_eco.odb: $(call sum,$(TOP_ECO_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(TOP_DIR)/route/4_route.odb SDC=$(TOP_SDC) $(TOP_BLOCKS) ECO_REPAIR=$(ECO_REPAIR) \
	    $(call layout_run,$(TOP_ECO),$(@D)/eco.log)
	$(call shift_report,$@,extract,$(TOP_SHIFT),$(TOP_BLOCKS))
	$(call capture_report,$@,extract,$(TOP_CAPTURE),$(TOP_BLOCKS))

$(TOP_DIR)/final/5_finish.odb: $(call sum,$(TOP_FINISH_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(TOP_ROUTED) SDC=$(TOP_SDC) $(TOP_BLOCKS) \
	    $(call layout_run,$(TOP_FLOW_DIR)/finish.tcl,$(@D)/finish.log)
	$(call shift_report,$@,extract,$(TOP_SHIFT),$(TOP_BLOCKS))
	$(call capture_report,$@,extract,$(TOP_CAPTURE),$(TOP_BLOCKS))
	STAGE_DIR=$(@D) DEF=$(@D)/5_finish.def $(TOP_BLOCKS) PICTURE_RESOLUTION=0.2 \
	    $(call picture_run,flow/common/picture.tcl,$(@D)/picture.log)

# The lanes' own GDS is merged in as a library beside the kit's cells
$(TOP_DIR)/final/peu.gds: $(call sum,$(TOP_DIR)/final/5_finish.odb $(LANE_GDS) scripts/gds_merge.py $(KIT_GDS) $(KIT_LAYERS))
	$(call gds_merge,$(TOP_DIR)/final/peu.def,peu,$(LANE_ABSTRACT),$(LANE_GDS),$@)

# ---------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------
.PHONY: layout
layout: gds-lane views-lane gds-top

# ---------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------
CHECK_LEFS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))
CHECK_LANE = $(PYTHON) scripts/check_floorplan.py --level lane --settings flow/lane/settings.tcl \
             --limits signoff/peu_lane.limits.toml $(CHECK_LEFS)
CHECK_TOP  = $(PYTHON) scripts/check_floorplan.py --level top --settings $(TOP_FLOW_DIR)/settings.tcl \
             --limits signoff/peu.limits.toml $(CHECK_LEFS) --lef $(LANE_ABSTRACT)

check-floorplan: check-floorplan-lane check-floorplan-top

# The check must also be seen to fail: once on a copy with a dictionary macro turned by
# 90 degrees, once on a copy whose first chain is cut at its first flop's scan input, and once on a copy
# whose upper bitmap bank stands 1 um off the lower one
check-floorplan-lane: $(LANE_DIR)/place/2_place.odb
	@$(CHECK_LANE) --def $(LANE_DIR)/place/2_place.def > $(LANE_DIR)/place/check_floorplan.txt; \
	    status=$$?; cat $(LANE_DIR)/place/check_floorplan.txt; exit $$status
	@sed -E '/^ +- u_dict_b1_lo[^ ]* fakeram/s/\) N ;/) E ;/' $(LANE_DIR)/place/2_place.def \
	    > $(LANE_DIR)/place/bad_rotated.def
	@! $(CHECK_LANE) --def $(LANE_DIR)/place/bad_rotated.def > $(LANE_DIR)/place/bad_rotated.txt
	@grep '^FAIL  macro orientation' $(LANE_DIR)/place/bad_rotated.txt
	@first=$$(awk '$$1 == 0 && $$2 == 0 { print $$3 }' $(LANE_DIR)/place/scan_chains.txt); \
	    awk -v pin="( $$first SI )" '{ at = index($$0, pin); if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); print }' \
	    $(LANE_DIR)/place/2_place.def > $(LANE_DIR)/place/bad_chain.def
	@! $(CHECK_LANE) --def $(LANE_DIR)/place/bad_chain.def > $(LANE_DIR)/place/bad_chain.txt
	@grep '^FAIL  scan chains' $(LANE_DIR)/place/bad_chain.txt
	@awk '/^ +- u_bank_b[^ ]* fakeram/ { $$8 = $$8 + 1000 } { print }' $(LANE_DIR)/place/2_place.def \
	    > $(LANE_DIR)/place/bad_stack.def
	@! $(CHECK_LANE) --def $(LANE_DIR)/place/bad_stack.def > $(LANE_DIR)/place/bad_stack.txt
	@grep '^FAIL  macros flush south' $(LANE_DIR)/place/bad_stack.txt

# A failing item that stands in tb/pending is reported as open. The check must also be seen to
# fail: on a copy with the outline of 578.61 x 260.28 um (2.22 to 1) and no open list, it must
# fail on the aspect. The copy's corners are in nanometres, so the DEF's units are checked first.
check-floorplan-top: $(TOP_DIR)/place/2_place.odb
	@$(CHECK_TOP) --pending tb/pending --def $(TOP_DIR)/place/2_place.def > $(TOP_DIR)/place/check_floorplan.txt; \
	    status=$$?; cat $(TOP_DIR)/place/check_floorplan.txt; exit $$status
	@grep -q '^UNITS DISTANCE MICRONS 1000 ;' $(TOP_DIR)/place/2_place.def
	@sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 578610 260280 ) ;/' $(TOP_DIR)/place/2_place.def \
	    > $(TOP_DIR)/place/bad_outline.def
	@! $(CHECK_TOP) --pending /dev/null --def $(TOP_DIR)/place/bad_outline.def > $(TOP_DIR)/place/bad_outline.txt
	@grep '^FAIL  top aspect' $(TOP_DIR)/place/bad_outline.txt

# ---------------------------------------------------------------
# Top constraint gate
# ---------------------------------------------------------------
# The gate must pass the final stage's report as it stands and stop on a copy with one more
# unconstrained endpoint, a register of the register file
SETUP_GATE_DIR      := $(TOP_DIR)/final/setup_gate
SETUP_GATE_ENDPOINT := u_reg_file.push_rows[0]$$_DFF_P_/D

# $(call setup_gate,FOLDER,STAGE)
setup_gate = printf '%s\n' 'source flow/common/stage.tcl' 'source $(TOP_FLOW_DIR)/settings.tcl' \
    'require_known_setup $(2) $$known_setup_lines' | STAGE_DIR=$(1) tclsh /dev/stdin

.PHONY: test-setup-gate
test-setup-gate:
	@mkdir -p $(SETUP_GATE_DIR)
	@$(call setup_gate,$(TOP_DIR)/final,5_finish) > $(SETUP_GATE_DIR)/final.txt 2>&1 \
	    || { cat $(SETUP_GATE_DIR)/final.txt; exit 1; }
	@grep -c '^constraints: known' $(SETUP_GATE_DIR)/final.txt | sed 's/^/test-setup-gate: final report passes with known lines: /'
	@grep -q 'unconstrained endpoints\.$$' $(TOP_DIR)/final/5_finish.check_setup.rpt
	@awk -v extra='  $(SETUP_GATE_ENDPOINT)' \
	    '/unconstrained endpoints\.$$/ { $$4 = $$4 + 1; print; print extra; next } { print }' \
	    $(TOP_DIR)/final/5_finish.check_setup.rpt > $(SETUP_GATE_DIR)/extra_endpoint.check_setup.rpt
	@! $(call setup_gate,$(SETUP_GATE_DIR),extra_endpoint) > $(SETUP_GATE_DIR)/extra_endpoint.txt 2>&1
	@grep -E '^constraints: (NEW|lines)' $(SETUP_GATE_DIR)/extra_endpoint.txt
	@grep -qF 'constraints: NEW    unconstrained endpoint: $(SETUP_GATE_ENDPOINT)' $(SETUP_GATE_DIR)/extra_endpoint.txt
	@echo 'test-setup-gate: the gate stops on one more unconstrained endpoint, $(SETUP_GATE_ENDPOINT)'
