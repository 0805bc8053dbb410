# ---------------------------------------------------------------
# rev02.mk  Revision 0x02 ECO stages, views and sign-off
# ---------------------------------------------------------------

REV02_DIR       := $(BUILD)/rev02
REV02_LANE      := $(REV02_DIR)/peu_lane
REV02_TOP       := $(REV02_DIR)/peu
REV02_LANE_VIEW := $(REV02_LANE)/views
REV02_LANE_LEF  := $(REV02_LANE_VIEW)/peu_lane.lef
REV02_LANE_LIBS := $(foreach corner,SS TT FF,$(REV02_LANE_VIEW)/peu_lane_$(corner).lib)
REV02_LANE_GDS  := $(REV02_LANE)/final/peu_lane.gds
REV02_TOP_GDS   := $(REV02_TOP)/final/peu.gds
REV02_BLOCKS     = BLOCK_LEFS=$(REV02_LANE_LEF) BLOCK_LIBS_SS="$(filter %_SS.lib,$(REV02_LANE_LIBS))" \
                   BLOCK_LIBS_TT="$(filter %_TT.lib,$(REV02_LANE_LIBS))" BLOCK_LIBS_FF="$(filter %_FF.lib,$(REV02_LANE_LIBS))"

# The lane's ECO runs at the thread count of the lane's own stages
$(REV02_LANE)/%: override LAYOUT_THREADS = $(LANE_LAYOUT_THREADS)

.PHONY: rev02 eco-lane-rev02 eco-top-rev02 gds-rev02 views-lane-rev02

# The patched copy, its design descriptions and netlists, then the ECO databases and their views
rev02: rev02-source rev02-designs rev02-synth gds-rev02 views-lane-rev02

eco-lane-rev02: $(REV02_LANE)/final/5_eco.odb
eco-top-rev02:  $(REV02_TOP)/final/5_eco.odb
gds-rev02:      $(REV02_LANE_GDS) $(REV02_TOP_GDS)
views-lane-rev02: $(REV02_LANE_LEF) $(REV02_LANE_LIBS)

# ---------------------------------------------------------------
# Lane
# ---------------------------------------------------------------
# The start is release 1.2's final lane database as make rebuilds it, with its SPEF for the
# timing before the patch
REV02_LANE_IN := $(CLOCKED) $(CORNER_VIEWS) $(LANE_SDCS) $(LANE_DIR)/final/5_finish.odb \
                 flow/lane/settings.tcl flow/eco/lane.tcl flow/eco/procs.tcl flow/eco/picture.tcl

$(REV02_LANE)/final/5_eco.odb: $(call sum,$(REV02_LANE_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(LANE_DIR)/final/5_finish.odb PARASITICS=$(LANE_DIR)/final/5_finish.spef \
	    SDC=$(LANE_SDC) BLOCK_LEFS= $(call layout_run,flow/eco/lane.tcl,$(@D)/eco.log)
	$(call shift_report,$@,extract,$(LANE_SHIFT),BLOCK_LEFS=)
	$(call capture_report,$@,extract,$(LANE_CAPTURE),BLOCK_LEFS=)
	STAGE_DIR=$(@D) DEF=$(@D)/5_eco.def PATCH=$(@D)/5_eco.patch BLOCK_LEFS= \
	    $(call picture_lit_run,flow/eco/picture.tcl,$(@D)/picture.log)

$(REV02_LANE_GDS): $(call sum,$(REV02_LANE)/final/5_eco.odb scripts/gds_merge.py $(KIT_GDS) $(KIT_LAYERS))
	$(call gds_merge,$(REV02_LANE)/final/peu_lane.def,peu_lane,,,$@)

$(REV02_LANE_LEF): $(call sum,$(REV02_LANE)/final/5_eco.odb flow/common/views.tcl)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(REV02_LANE)/final/5_eco.odb VIEW=abstract DESIGN=peu_lane BLOCK_LEFS= \
	    $(call layout_run,flow/common/views.tcl,$(@D)/abstract.log)

$(REV02_LANE_VIEW)/peu_lane_%.lib: $(call sum,$(REV02_LANE)/final/5_eco.odb $(CORNER_VIEWS) flow/common/views.tcl) \
                                   $(LANE_VIEW_SDC)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(REV02_LANE)/final/5_eco.odb VIEW=$* DESIGN=peu_lane SDC=$(LANE_VIEW_SDC) BLOCK_LEFS= \
	    $(call layout_run,flow/common/views.tcl,$(@D)/$*.log)

# ---------------------------------------------------------------
# Top
# ---------------------------------------------------------------
# The top's patch reads the lane's new views
REV02_TOP_IN := $(CLOCKED) $(CORNER_VIEWS) $(TOP_SDCS) $(TOP_DIR)/final/5_finish.odb $(REV02_LANE_LEF) \
                $(REV02_LANE_LIBS) $(TOP_FLOW_DIR)/settings.tcl flow/eco/top.tcl flow/eco/procs.tcl \
                flow/eco/picture.tcl

$(REV02_TOP)/final/5_eco.odb: $(call sum,$(REV02_TOP_IN))
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT=$(TOP_DIR)/final/5_finish.odb SDC=$(TOP_SDC) $(REV02_BLOCKS) \
	    $(call layout_run,flow/eco/top.tcl,$(@D)/eco.log)
	$(call shift_report,$@,extract,$(TOP_SHIFT),$(REV02_BLOCKS))
	$(call capture_report,$@,extract,$(TOP_CAPTURE),$(REV02_BLOCKS))
	STAGE_DIR=$(@D) DEF=$(@D)/5_eco.def PATCH=$(@D)/5_eco.patch $(REV02_BLOCKS) \
	    $(call picture_lit_run,flow/eco/picture.tcl,$(@D)/picture.log)

$(REV02_TOP_GDS): $(call sum,$(REV02_TOP)/final/5_eco.odb $(REV02_LANE_GDS) scripts/gds_merge.py $(KIT_GDS) $(KIT_LAYERS))
	$(call gds_merge,$(REV02_TOP)/final/peu.def,peu,$(REV02_LANE_LEF),$(REV02_LANE_GDS),$@)

# ---------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------
# The layout runs that made the ECO databases
REV02_LANE_RUN ?= lane-rev02-1
REV02_TOP_RUN  ?= top-rev02-1
REV02_HANDOFF   = HANDOFF_DIR=$(REV02_DIR)/handoff HANDOFF_STAGE=5_eco HANDOFF_LANE_DIR=$(REV02_LANE) \
                  HANDOFF_TOP_DIR=$(REV02_TOP) LANE_VIEW_DIR=$(REV02_LANE_VIEW) \
                  LANE_LAYOUT_RUN=$(REV02_LANE_RUN) TOP_LAYOUT_RUN=$(REV02_TOP_RUN)

.PHONY: handoff-rev02 test-handoff-rev02

handoff-rev02:
	$(MAKE) --no-print-directory handoff $(REV02_HANDOFF)

test-handoff-rev02:
	$(MAKE) --no-print-directory test-handoff $(REV02_HANDOFF)

# ---------------------------------------------------------------
# Own checks of the ECO databases
# ---------------------------------------------------------------
# The release's checks run on the ECO outputs. Scan chains and their order are those of
# release 1.2's placement, which the ECO keeps.
REV02_SOURCE   ?= $(REV02_DIR)/source
REV02_RTL       = $(wildcard $(REV02_SOURCE)/rtl/peu_pkg.sv) \
                  $(filter-out %/peu_pkg.sv,$(sort $(wildcard $(REV02_SOURCE)/rtl/*.sv)))
REV02_NETLISTS  = SCAN_LANE_NET=$(REV02_LANE)/final/peu_lane.v SCAN_TOP_NET=$(REV02_TOP)/final/peu.v

.PHONY: check-cells-rev02 scan-sim-rev02 reset-sim-rev02 flat-timing-rev02 signoff-checks-rev02

check-cells-rev02: $(BUILD)/libs/libs.mk
	@mkdir -p $(REV02_DIR)
	$(PYTHON) scripts/check_cells.py --block peu_lane --report $(REV02_DIR)/cell_check.txt \
	    --level peu_lane $(REV02_LANE)/final/peu_lane.v $(REV02_LANE)/final/peu_lane.def \
	    --level peu $(REV02_TOP)/final/peu.v $(REV02_TOP)/final/peu.def

scan-sim-rev02:
	$(MAKE) --no-print-directory scan-sim scan-sim-test SCAN_DIR=$(REV02_DIR)/scan_sim $(REV02_NETLISTS)

# The RTL run takes the patched copy, the gate run the ECO netlists
reset-sim-rev02:
	@test -n "$(REV02_RTL)" || { echo "reset-sim-rev02: no patched copy in $(REV02_SOURCE), run make rev02-source"; exit 1; }
	$(MAKE) --no-print-directory reset-sim reset-sim-test RESET_DIR=$(REV02_DIR)/reset_sim $(REV02_NETLISTS) \
	    RESET_RTL="$(REV02_RTL) $(SCAN_MACROS)"

flat-timing-rev02:
	$(MAKE) --no-print-directory flat-timing test-flat-timing FLAT_DIR=$(REV02_DIR)/flat_timing \
	    FLAT_TOP_NETLIST=$(REV02_TOP)/final/peu.v FLAT_LANE_NETLIST=$(REV02_LANE)/final/peu_lane.v \
	    flat_top_spef=$(REV02_TOP)/final/5_eco.spef flat_lane_spef=$(REV02_LANE)/final/5_eco.spef

# ---------------------------------------------------------------
# Failing case of the ECO's own checks
# ---------------------------------------------------------------
# The lane's patch must stop on a copy of release 1.2's database whose result term gate
# (an OA21 made by synthesis) has become an AO21 with the same pins
REV02_TEST := $(REV02_DIR)/test

.PHONY: test-eco-rev02

test-eco-rev02:
	@mkdir -p $(REV02_TEST)
	STAGE_DIR=$(REV02_TEST) INPUT=$(LANE_DIR)/final/5_finish.odb OUTPUT=$(REV02_TEST)/swapped.odb \
	    SWAP_INST=_18673_ SWAP_MASTER=AO21x2_ASAP7_75t_R BLOCK_LEFS= \
	    $(call layout_run,tests/eco/swap_master.tcl,$(REV02_TEST)/swap.log)
	@if STAGE_DIR=$(REV02_TEST) INPUT=$(REV02_TEST)/swapped.odb PARASITICS=$(LANE_DIR)/final/5_finish.spef \
	    SDC=$(LANE_SDC) BLOCK_LEFS= $(call layout_try,flow/eco/lane.tcl,$(REV02_TEST)/eco.log); then \
	    echo "test-eco-rev02: the lane's patch ran on a changed gate"; exit 1; fi
	@grep 'eco: result term: _18673_ is AO21x2_ASAP7_75t_R, not OA21x\*' $(REV02_TEST)/eco.log
	@echo "test-eco-rev02: the lane's patch stops on the changed gate, as it must"

# ---------------------------------------------------------------
# Sign-off of revision 0x02
# ---------------------------------------------------------------
# Lane first, then the own checks, then the top, whose levels check reads the lane's report.
# Release 1.2's databases are the start of both ECO stages, so 'make layout' runs first.
REV02_SIGNOFF_LOG := $(BUILD)/signoff_rev02

.PHONY: signoff-rev02 signoff-lane-rev02 signoff-checks-rev02 signoff-top-rev02

signoff-rev02: signoff-lane-rev02 signoff-checks-rev02 signoff-top-rev02

signoff-lane-rev02: designs
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory rev02
	@mkdir -p $(REV02_SIGNOFF_LOG)
	signoff run signoff/peu_lane_rev02.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(REV02_SIGNOFF_LOG)/peu_lane.log
	@grep -q '^SIGNOFF PASS' $(REV02_SIGNOFF_LOG)/peu_lane.log

# The project's own checks of the ECO databases and of the patched copy, each with its failing cases
signoff-checks-rev02: signoff-lane-rev02
	$(MAKE) --no-print-directory test-rev02-source check-cases-rev02 test-cases-rev02
	$(MAKE) --no-print-directory check-spares-rev02 test-spares-rev02
	$(MAKE) --no-print-directory check-revision-rev02 test-revision-rev02
	$(MAKE) --no-print-directory check-masks-rev02 test-masks-rev02
	$(MAKE) --no-print-directory check-cells-rev02 test-eco-rev02
	$(MAKE) --no-print-directory equiv-rev02 test-equiv-rev02
	$(MAKE) --no-print-directory scan-sim-rev02 reset-sim-rev02
	$(MAKE) --no-print-directory flat-timing-rev02
	$(MAKE) --no-print-directory sim-rev02 test-bench-rev02

# Feed points follow the routed top's straps, which the ECO keeps
signoff-top-rev02: signoff-lane-rev02
	$(PYTHON) scripts/bump_sources.py $(REV02_TOP)/final/peu.def signoff/peu_bumps.toml
	@mkdir -p $(REV02_SIGNOFF_LOG)
	signoff run signoff/peu_rev02.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(REV02_SIGNOFF_LOG)/peu.log
	@grep -q '^SIGNOFF PASS' $(REV02_SIGNOFF_LOG)/peu.log

# ---------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------
# The ECO stages' pictures of the patch with its nets lit, 40 um about the patch at each
# level, scaled down for the ECO's document
.PHONY: rev02-pictures
rev02-pictures: $(REV02_LANE)/final/5_eco.odb $(REV02_TOP)/final/5_eco.odb
	@mkdir -p doc/images
	convert $(REV02_LANE)/final/5_eco.patch_detail.png -resize 800x800 -colors 128 doc/images/eco_rev02_lane.png
	convert $(REV02_TOP)/final/5_eco.patch_detail.png -resize 800x800 -colors 128 doc/images/eco_rev02_top.png
