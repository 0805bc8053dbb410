# ---------------------------------------------------------------
# handoff.mk  Hand-off views, constraints and manifest of both levels
# ---------------------------------------------------------------

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_TEST     := $(HANDOFF_WORK)/test
LANE_HANDOFF     := $(HANDOFF_DIR)/peu_lane
TOP_HANDOFF      := $(HANDOFF_DIR)/peu
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift capture

# The caller names the layout runs that made the final layouts
LANE_LAYOUT_RUN  ?= not given
TOP_LAYOUT_RUN   ?= not given

# The open timer reads the constraints back, as an integrator's own timer would
HANDOFF_TIMER    ?= sta -no_init -no_splash -threads 1 -exit

# Routing layers of each level, and of the kit
LANE_LAYERS      := M1 M2 M3 M4 M5 M6
TOP_LAYERS       := M1 M2 M3 M4 M5 M6 M7 M8 M9
ROUTING_LAYERS   := M1 M2 M3 M4 M5 M6 M7 M8 M9

# The final layouts are taken as they stand, and the hand-off never starts a layout run. They are
# named by absolute path, which no rule of the flow makes, so make only compares their dates.
# A revision made by ECO names its own level folders and final stage.
HANDOFF_STAGE    ?= 5_finish
HANDOFF_LANE_DIR ?= $(LANE_DIR)
HANDOFF_TOP_DIR  ?= $(TOP_DIR)
handoff_level    = $(if $(filter peu_lane,$(1)),$(HANDOFF_LANE_DIR),$(HANDOFF_TOP_DIR))
handoff_final    = $(abspath $(call handoff_level,$(1))/final/$(2))
LANE_FINAL_DB    := $(call handoff_final,peu_lane,$(HANDOFF_STAGE).odb) $(call handoff_final,peu_lane,$(HANDOFF_STAGE).spef)
TOP_FINAL_DB     := $(call handoff_final,peu,$(HANDOFF_STAGE).odb) $(call handoff_final,peu,$(HANDOFF_STAGE).spef)
LANE_FLOW_VIEWS  := $(abspath $(addprefix $(LANE_VIEW_DIR)/,peu_lane.lef $(foreach corner,$(HANDOFF_CORNERS),peu_lane_$(corner).lib)))

HANDOFF_FINALS   := $(LANE_FINAL_DB) $(TOP_FINAL_DB) $(LANE_FLOW_VIEWS) \
                    $(foreach level,peu_lane peu,$(call handoff_final,$(level),$(level).gds) \
                        $(call handoff_final,$(level),$(level).v) $(call handoff_final,$(level),$(level).def))

VIEW_SCRIPTS     := flow/common/views.tcl flow/common/stage.tcl
HANDOFF_SCRIPTS  := flow/common/handoff.tcl flow/common/stage.tcl

handoff_libs_ready = test -n "$(firstword $(RESTRICTED_LIBS_SS))" || { echo "handoff: no restricted libraries, run make libs"; exit 1; }

# ---------------------------------------------------------------
# Hand-off files
# ---------------------------------------------------------------
level_files      = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v .spef \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
LANE_FILES       := $(call level_files,peu_lane)
TOP_FILES        := $(call level_files,peu)
CELL_REPORT      := $(HANDOFF_DIR)/cell_list.txt
HANDOFF_CHECKS   := $(HANDOFF_WORK)/peu_lane/views.check \
                    $(foreach level,peu_lane peu,$(HANDOFF_WORK)/$(level)/abstract.check \
                        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(mode).check))

.PHONY: handoff test-handoff test-handoff-sdc test-handoff-abstract test-handoff-cells

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_CHECKS) | grep -E '^(abstract|handoff sdc|lane views):'
	@grep '^cell list:' $(CELL_REPORT)
	@echo "hand-off in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST.txt"

$(HANDOFF_FINALS):
	@echo "handoff: $@ is missing, so the final layouts and the lane's views come first"; exit 1

# ---------------------------------------------------------------
# Copies of the layout flow's final files
# ---------------------------------------------------------------
HANDOFF_COPIES   := $(foreach level,peu_lane peu,$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .v .spef))

$(LANE_HANDOFF)/peu_lane.gds:  $(call handoff_final,peu_lane,peu_lane.gds)
$(LANE_HANDOFF)/peu_lane.v:    $(call handoff_final,peu_lane,peu_lane.v)
$(LANE_HANDOFF)/peu_lane.spef: $(call handoff_final,peu_lane,$(HANDOFF_STAGE).spef)
$(TOP_HANDOFF)/peu.gds:        $(call handoff_final,peu,peu.gds)
$(TOP_HANDOFF)/peu.v:          $(call handoff_final,peu,peu.v)
$(TOP_HANDOFF)/peu.spef:       $(call handoff_final,peu,$(HANDOFF_STAGE).spef)

# The plain netlist is the one that flat timing and the cell-list check read, without tap and fill
# cells. The extraction is the layout's own, which the views and flat timing read. The kit has one
# set of extraction rules, so one file serves every corner.
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp -p $< $@.part
	cmp -s $< $@.part || { echo "handoff: $< changed while it was copied"; exit 1; }
	mv $@.part $@

# ---------------------------------------------------------------
# Abstracts and timing views
# ---------------------------------------------------------------
# The views' constraints are the functional ones without the ports' driving cell, as in the
# layout flow's rule for the lane's views
$(HANDOFF_WORK)/view/%_func.sdc: constraints/%_func.sdc constraints/%_common.sdc
	@mkdir -p $(@D)
	for file in $^; do sed '/^ *set_driving_cell /d' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/$*_func.sdc $(@D)/$*_common.sdc

$(LANE_HANDOFF)/peu_lane.lef: $(LANE_FINAL_DB) $(VIEW_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu_lane
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu_lane,$(HANDOFF_STAGE).odb) VIEW=abstract DESIGN=peu_lane BLOCK_LEFS= \
	    $(call layout_run,flow/common/views.tcl,$(HANDOFF_WORK)/peu_lane/abstract.log)

$(TOP_HANDOFF)/peu.lef: $(TOP_FINAL_DB) $(VIEW_SCRIPTS) $(LANE_HANDOFF)/peu_lane.lef
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu,$(HANDOFF_STAGE).odb) VIEW=abstract DESIGN=peu BLOCK_LEFS=$(LANE_HANDOFF)/peu_lane.lef \
	    $(call layout_run,flow/common/views.tcl,$(HANDOFF_WORK)/peu/abstract.log)

# One corner a session
$(LANE_HANDOFF)/peu_lane_%.lib: $(LANE_FINAL_DB) $(VIEW_SCRIPTS) $(HANDOFF_WORK)/view/peu_lane_func.sdc
	@$(handoff_libs_ready)
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu_lane
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu_lane,$(HANDOFF_STAGE).odb) VIEW=$* DESIGN=peu_lane BLOCK_LEFS= \
	    SDC=$(HANDOFF_WORK)/view/peu_lane_func.sdc \
	    $(call layout_run,flow/common/views.tcl,$(HANDOFF_WORK)/peu_lane/$*.log)

# The top is timed with the lanes' views of the same corner, which enter beside the SRAM views
$(TOP_HANDOFF)/peu_%.lib: $(TOP_FINAL_DB) $(VIEW_SCRIPTS) $(HANDOFF_WORK)/view/peu_func.sdc \
                          $(LANE_HANDOFF)/peu_lane_%.lib
	@$(handoff_libs_ready)
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu,$(HANDOFF_STAGE).odb) VIEW=$* DESIGN=peu BLOCK_LEFS= \
	    SDC=$(HANDOFF_WORK)/view/peu_func.sdc MACRO_LIBS="$(MACRO_LIBS) $(LANE_HANDOFF)/peu_lane_$*.lib" \
	    $(call layout_run,flow/common/views.tcl,$(HANDOFF_WORK)/peu/$*.log)

# The top was laid out and signed off on the lane's views of the flow, so the lane's hand-off
# views must be those same files
$(HANDOFF_WORK)/peu_lane/views.check: $(LANE_HANDOFF)/peu_lane.lef \
                                      $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/peu_lane_$(corner).lib) \
                                      $(LANE_FLOW_VIEWS)
	@status=0; for file in peu_lane.lef $(foreach corner,$(HANDOFF_CORNERS),peu_lane_$(corner).lib); do \
	    if cmp -s $(LANE_HANDOFF)/$$file $(LANE_VIEW_DIR)/$$file; then echo "same  $$file"; \
	    else echo "FAIL  $$file differs from $(LANE_VIEW_DIR)/$$file, which the top was built on"; status=1; fi; \
	done > $@.part; cat $@.part; \
	if [ $$status -eq 0 ]; then echo "lane views: PASS same as $(LANE_VIEW_DIR)" >> $@.part; mv $@.part $@; else exit 1; fi

# ---------------------------------------------------------------
# Abstract check
# ---------------------------------------------------------------
# $(call abstract_check,LEF,DESIGN,NETLIST,LAYERS,REPORT)
abstract_check = $(PYTHON) scripts/check_abstract.py --lef $(1) --macro $(2) --netlist $(3) \
    --supply VDD=POWER --supply VSS=GROUND --layers $(4) --all-layers $(ROUTING_LAYERS) > $(5)

$(HANDOFF_WORK)/peu_lane/abstract.check: $(LANE_HANDOFF)/peu_lane.lef $(LANE_HANDOFF)/peu_lane.v scripts/check_abstract.py
	@$(call abstract_check,$<,peu_lane,$(LANE_HANDOFF)/peu_lane.v,$(LANE_LAYERS),$@.part); \
	    status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

$(HANDOFF_WORK)/peu/abstract.check: $(TOP_HANDOFF)/peu.lef $(TOP_HANDOFF)/peu.v scripts/check_abstract.py
	@$(call abstract_check,$<,peu,$(TOP_HANDOFF)/peu.v,$(TOP_LAYERS),$@.part); \
	    status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# ---------------------------------------------------------------
# Supply netlists
# ---------------------------------------------------------------
$(LANE_HANDOFF)/peu_lane.pg.v: $(LANE_FINAL_DB) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu_lane
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu_lane,$(HANDOFF_STAGE).odb) HANDOFF_STEP=netlist DESIGN=peu_lane BLOCK_LEFS= \
	    $(call layout_run,flow/common/handoff.tcl,$(HANDOFF_WORK)/peu_lane/netlist.log)

$(TOP_HANDOFF)/peu.pg.v: $(TOP_FINAL_DB) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu,$(HANDOFF_STAGE).odb) HANDOFF_STEP=netlist DESIGN=peu BLOCK_LEFS= \
	    $(call layout_run,flow/common/handoff.tcl,$(HANDOFF_WORK)/peu/netlist.log)

# ---------------------------------------------------------------
# Constraints per mode, written by the timer
# ---------------------------------------------------------------
$(LANE_HANDOFF)/peu_lane_%.sdc: $(LANE_FINAL_DB) $(HANDOFF_SCRIPTS) constraints/peu_lane_%.sdc $(LANE_SDCS)
	@$(handoff_libs_ready)
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu_lane
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu_lane,$(HANDOFF_STAGE).odb) HANDOFF_STEP=constraints MODE=$* DESIGN=peu_lane \
	    SDC=constraints/peu_lane_$*.sdc BLOCK_LEFS= \
	    $(call layout_run,flow/common/handoff.tcl,$(HANDOFF_WORK)/peu_lane/$*.sdc.log)

$(TOP_HANDOFF)/peu_%.sdc: $(TOP_FINAL_DB) $(HANDOFF_SCRIPTS) constraints/peu_%.sdc $(TOP_SDCS) \
                          $(LANE_HANDOFF)/peu_lane_SS.lib
	@$(handoff_libs_ready)
	@mkdir -p $(@D) $(HANDOFF_WORK)/peu
	STAGE_DIR=$(@D) INPUT=$(call handoff_final,peu,$(HANDOFF_STAGE).odb) HANDOFF_STEP=constraints MODE=$* DESIGN=peu \
	    SDC=constraints/peu_$*.sdc BLOCK_LEFS= BLOCK_LIBS_SS=$(LANE_HANDOFF)/peu_lane_SS.lib \
	    $(call layout_run,flow/common/handoff.tcl,$(HANDOFF_WORK)/peu/$*.sdc.log)

# Each file is read back into a fresh session with the hand-off netlist and the slow views
# $(call sdc_check,SDC,DESIGN,NETLIST,BLOCK VIEWS,REPORT)
sdc_check = $(PYTHON) scripts/check_handoff_sdc.py --sdc $(1) --top $(2) --netlist $(3) \
    --liberty $(RESTRICTED_LIBS_SS) $(MACRO_LIBS) $(4) --timer "$(HANDOFF_TIMER)" --report $(5)

SDC_CHECK_TOOLS  := scripts/check_handoff_sdc.py scripts/read_handoff_sdc.tcl

$(HANDOFF_WORK)/peu_lane/%.check: $(LANE_HANDOFF)/peu_lane_%.sdc $(LANE_HANDOFF)/peu_lane.v $(SDC_CHECK_TOOLS)
	@$(handoff_libs_ready)
	@$(call sdc_check,$<,peu_lane,$(LANE_HANDOFF)/peu_lane.v,,$@.part) > /dev/null; \
	    status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

$(HANDOFF_WORK)/peu/%.check: $(TOP_HANDOFF)/peu_%.sdc $(TOP_HANDOFF)/peu.v $(LANE_HANDOFF)/peu_lane_SS.lib \
                             $(SDC_CHECK_TOOLS)
	@$(handoff_libs_ready)
	@$(call sdc_check,$<,peu,$(TOP_HANDOFF)/peu.v,$(LANE_HANDOFF)/peu_lane_SS.lib,$@.part) > /dev/null; \
	    status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# ---------------------------------------------------------------
# Cell-list report
# ---------------------------------------------------------------
# Rewritten only when a run name changes, so that the report follows the names given
$(HANDOFF_WORK)/runs.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'peu_lane $(LANE_LAYOUT_RUN)' 'peu $(TOP_LAYOUT_RUN)' | cmp -s - $@ \
	    || printf '%s\n' 'peu_lane $(LANE_LAYOUT_RUN)' 'peu $(TOP_LAYOUT_RUN)' > $@

CELL_REPORT_IN   := $(foreach level,peu_lane peu,$(call handoff_final,$(level),$(level).v) $(call handoff_final,$(level),$(level).def))

# The partition's area comes from the lane's abstract
$(CELL_REPORT): $(CELL_REPORT_IN) $(LANE_HANDOFF)/peu_lane.lef scripts/check_cells.py $(BUILD)/libs/cells.json \
                $(HANDOFF_WORK)/runs.txt
	@$(handoff_libs_ready)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@$(PYTHON) scripts/check_cells.py --block peu_lane --report $(HANDOFF_WORK)/cell_list.txt \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) $(LANE_HANDOFF)/peu_lane.lef) \
	    --run 'peu_lane=$(LANE_LAYOUT_RUN)' --run 'peu=$(TOP_LAYOUT_RUN)' \
	    --level peu_lane $(call handoff_final,peu_lane,peu_lane.v) $(call handoff_final,peu_lane,peu_lane.def) \
	    --level peu $(call handoff_final,peu,peu.v) $(call handoff_final,peu,peu.def) > /dev/null; \
	    status=$$?; grep -E '^(peu|  (standard|RVT|LVT|SLVT|withdrawn|  FAIL|FAIL))|^cell list' $(HANDOFF_WORK)/cell_list.txt; \
	    [ $$status -eq 0 ] && cp $(HANDOFF_WORK)/cell_list.txt $@

# ---------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------
# Rewritten on every call, since the commit and the run names may change without any file
$(HANDOFF_DIR)/MANIFEST.txt: FORCE $(LANE_FILES) $(TOP_FILES) $(CELL_REPORT) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	@$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --out $@ \
	    --level 'peu_lane=$(LANE_LAYOUT_RUN)' --level 'peu=$(TOP_LAYOUT_RUN)' \
	    $(patsubst $(HANDOFF_DIR)/%,%,$(LANE_FILES) $(TOP_FILES) $(CELL_REPORT))

# ---------------------------------------------------------------
# Failure tests
# ---------------------------------------------------------------
test-handoff: test-handoff-sdc test-handoff-abstract test-handoff-cells

# The constraint check must fail on a copy of the top's functional constraints with one port
# renamed, and on a copy of the lane's shift constraints that sources a file
test-handoff-sdc: $(TOP_HANDOFF)/peu_func.sdc $(TOP_HANDOFF)/peu.v $(LANE_HANDOFF)/peu_lane_shift.sdc \
                  $(LANE_HANDOFF)/peu_lane.v $(LANE_HANDOFF)/peu_lane_SS.lib $(SDC_CHECK_TOOLS)
	@mkdir -p $(HANDOFF_TEST)
	@grep -q 'get_ports {in_valid}' $(TOP_HANDOFF)/peu_func.sdc
	@sed 's/get_ports {in_valid}/get_ports {in_valid_renamed}/' $(TOP_HANDOFF)/peu_func.sdc > $(HANDOFF_TEST)/renamed_port.sdc
	@! $(call sdc_check,$(HANDOFF_TEST)/renamed_port.sdc,peu,$(TOP_HANDOFF)/peu.v,$(LANE_HANDOFF)/peu_lane_SS.lib,$(HANDOFF_TEST)/renamed_port.txt) > /dev/null
	@grep '^FAIL  read back, unmatched object: .*in_valid_renamed' $(HANDOFF_TEST)/renamed_port.txt | head -n 2
	@grep '^handoff sdc: FAIL' $(HANDOFF_TEST)/renamed_port.txt
	@{ cat $(LANE_HANDOFF)/peu_lane_shift.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_TEST)/source_line.sdc
	@! $(call sdc_check,$(HANDOFF_TEST)/source_line.sdc,peu_lane,$(LANE_HANDOFF)/peu_lane.v,,$(HANDOFF_TEST)/source_line.txt) > /dev/null
	@grep '^FAIL  outside reference, line [0-9]*: command source' $(HANDOFF_TEST)/source_line.txt
	@grep '^handoff sdc: FAIL' $(HANDOFF_TEST)/source_line.txt
	@echo "hand-off constraint check failed on both broken copies, as expected"

# The abstract check must fail on a copy of the top's abstract without its ground pin, and on a
# copy of the lane's abstract that blocks M7, which the top's buses cross the lanes on
test-handoff-abstract: $(TOP_HANDOFF)/peu.lef $(TOP_HANDOFF)/peu.v $(LANE_HANDOFF)/peu_lane.lef \
                       $(LANE_HANDOFF)/peu_lane.v scripts/check_abstract.py
	@mkdir -p $(HANDOFF_TEST)
	@awk '/^  PIN VSS$$/ { skip = 1 } !skip { print } /^  END VSS$$/ { skip = 0 }' $(TOP_HANDOFF)/peu.lef \
	    > $(HANDOFF_TEST)/no_ground.lef
	@! $(call abstract_check,$(HANDOFF_TEST)/no_ground.lef,peu,$(TOP_HANDOFF)/peu.v,$(TOP_LAYERS),$(HANDOFF_TEST)/no_ground.txt)
	@grep '^FAIL  supply pin VSS missing' $(HANDOFF_TEST)/no_ground.txt
	@awk '{ print } /^  OBS$$/ { print "    LAYER M7 ;"; print "     RECT  0 0 10 10 ;" }' $(LANE_HANDOFF)/peu_lane.lef \
	    > $(HANDOFF_TEST)/blocks_m7.lef
	@! $(call abstract_check,$(HANDOFF_TEST)/blocks_m7.lef,peu_lane,$(LANE_HANDOFF)/peu_lane.v,$(LANE_LAYERS),$(HANDOFF_TEST)/blocks_m7.txt)
	@grep '^FAIL  shapes on M7' $(HANDOFF_TEST)/blocks_m7.txt
	@echo "abstract check failed on both broken copies, as expected"

# The area columns must fail when a cell has no size, here with the RVT cell LEF alone
test-handoff-cells: $(call handoff_final,peu_lane,peu_lane.v) scripts/check_cells.py
	@mkdir -p $(HANDOFF_TEST)
	@! $(PYTHON) scripts/check_cells.py --lef $(firstword $(CELL_LEFS)) $(addprefix --lef ,$(MACRO_LEFS)) \
	    --level peu_lane $(call handoff_final,peu_lane,peu_lane.v) > $(HANDOFF_TEST)/unsized.txt
	@grep '^  FAIL [0-9]* instances of cells that no LEF sizes' $(HANDOFF_TEST)/unsized.txt | cut -c1-100
	@echo "cell-list areas failed on cells without a size, as expected"
