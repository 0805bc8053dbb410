# ---------------------------------------------------------------
# rev02_checks.mk  Own checks of the revision 0x02 databases
# ---------------------------------------------------------------

# The checks read the files that make rev02 builds and fail where one is missing
MASKS_WORK        ?= $(REV02_DIR)/masks
MASKS_THREADS     ?= 3
REV02_SPARES_WORK ?= $(REV02_DIR)/spares
REV02_SOURCE_RTL  ?= $(REV02_DIR)/source/rtl/peu_revision.sv

CHECK_MASKS = $(PYTHON) scripts/check_masks.py --technology $(KIT_LAYERS) --threads $(MASKS_THREADS)

.PHONY: check-masks-rev02 check-masks-rev02-lane check-masks-rev02-top test-masks-rev02
.PHONY: check-spares-rev02 check-spares-rev02-lane check-spares-rev02-top test-spares-rev02
.PHONY: check-revision-rev02 test-revision-rev02

# ---------------------------------------------------------------
# Mask report
# ---------------------------------------------------------------
check-masks-rev02: check-masks-rev02-lane check-masks-rev02-top

check-masks-rev02-lane:
	@mkdir -p $(MASKS_WORK)
	@$(CHECK_MASKS) --top peu_lane --before $(LANE_GDS) --after $(REV02_LANE_GDS) > $(MASKS_WORK)/lane.txt; \
	    status=$$?; cat $(MASKS_WORK)/lane.txt; exit $$status

# The lanes' layers are the lane report's, so the top compares only their instances
check-masks-rev02-top:
	@mkdir -p $(MASKS_WORK)
	@$(CHECK_MASKS) --top peu --exclude peu_lane --before $(TOP_DIR)/final/peu.gds --after $(REV02_TOP_GDS) \
	    > $(MASKS_WORK)/top.txt; status=$$?; cat $(MASKS_WORK)/top.txt; exit $$status

# Release 1.2's lane against itself must pass with no layer changed, and a GDS cut short must
# fail. A copy of revision 0x02's lane DEF with the patch's load cell moved by one site, streamed
# as the lane's GDS rule streams it, must fail on that instance or on a layer below M1.
MASKS_TEST := $(MASKS_WORK)/test

test-masks-rev02:
	@mkdir -p $(MASKS_TEST)
	@$(CHECK_MASKS) --top peu_lane --before $(LANE_GDS) --after $(LANE_GDS) > $(MASKS_TEST)/same.txt \
	    || { cat $(MASKS_TEST)/same.txt; echo "test-masks-rev02: release 1.2's lane fails against itself"; exit 1; }
	@grep -qx 'changed_layers none' $(MASKS_TEST)/same.txt \
	    || { cat $(MASKS_TEST)/same.txt; echo "test-masks-rev02: release 1.2's lane differs from itself"; exit 1; }
	@echo "test-masks-rev02: release 1.2's lane against itself passes, $$(grep '^changed_layers' $(MASKS_TEST)/same.txt)"
	@head -c 1000000 $(LANE_GDS) > $(MASKS_TEST)/cut.gds
	@if $(CHECK_MASKS) --top peu_lane --before $(LANE_GDS) --after $(MASKS_TEST)/cut.gds > $(MASKS_TEST)/cut.txt; then \
	    cat $(MASKS_TEST)/cut.txt; echo "test-masks-rev02: a cut GDS passed the check"; exit 1; fi
	@grep -q '^FAIL  error: ' $(MASKS_TEST)/cut.txt || { cat $(MASKS_TEST)/cut.txt; exit 1; }
	@echo "test-masks-rev02: a GDS cut at 1 MB fails, $$(grep '^FAIL  error: ' $(MASKS_TEST)/cut.txt | cut -c 1-100)"
	@cell=$$(sed -n 's|^load  *\([^/ ]*\)/.*|\1|p' $(REV02_LANE)/final/5_eco.patch | head -n 1); \
	    step=$$(awk '$$1 == "ROW" { for (i = 1; i < NF; i++) if ($$i == "STEP") { print $$(i + 1); exit } }' \
	        $(REV02_LANE)/final/peu_lane.def); \
	    [ -n "$$cell" ] && [ -n "$$step" ] || { echo "test-masks-rev02: no load cell in the patch or no row step"; exit 1; }; \
	    awk -v cell="$$cell" -v step="$$step" \
	        '$$1 == "-" && $$2 == cell { for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { $$(i + 2) += step; moved++ } } \
	         { print } END { exit moved != 1 }' $(REV02_LANE)/final/peu_lane.def > $(MASKS_TEST)/moved.def \
	        || { echo "test-masks-rev02: $$cell not moved"; exit 1; }; \
	    echo "$$cell" > $(MASKS_TEST)/moved_cell; \
	    echo "test-masks-rev02: $$cell moved east by one site ($$step DEF units)"
	@$(call gds_merge,$(MASKS_TEST)/moved.def,peu_lane,,,$(MASKS_TEST)/moved.gds)
	@if $(CHECK_MASKS) --top peu_lane --before $(LANE_GDS) --after $(MASKS_TEST)/moved.gds > $(MASKS_TEST)/moved.txt; then \
	    cat $(MASKS_TEST)/moved.txt; echo "test-masks-rev02: the moved cell passed the check"; exit 1; fi
	@cell=$$(cat $(MASKS_TEST)/moved_cell); \
	    grep -qF "      $$cell (" $(MASKS_TEST)/moved.txt \
	        || { cat $(MASKS_TEST)/moved.txt; echo "test-masks-rev02: $$cell is not named"; exit 1; }; \
	    grep -E '^FAIL  (instances|below M1) ' $(MASKS_TEST)/moved.txt \
	        || { cat $(MASKS_TEST)/moved.txt; echo "test-masks-rev02: no failure on the instance or below M1"; exit 1; }; \
	    grep -F "      $$cell (" $(MASKS_TEST)/moved.txt; grep '^changed_layers' $(MASKS_TEST)/moved.txt
	@echo 'test-masks-rev02: the check fails on the moved cell, as it must'

# ---------------------------------------------------------------
# Spare map of the ECO databases
# ---------------------------------------------------------------
CHECK_SPARES_REV02_TOP = $(PYTHON) scripts/check_spares.py --top peu --settings $(TOP_FLOW_DIR)/settings.tcl \
                         $(SPARES_LEFS) --lef $(REV02_LANE_LEF)

# $(call eco_records,FOLDER) names the patch record and flags of one ECO
eco_records = --patch $(1)/5_eco.patch --flags $(1)/5_eco.flags

check-spares-rev02: check-spares-rev02-lane check-spares-rev02-top

check-spares-rev02-lane: $(BUILD)/libs/libs.mk
	@mkdir -p $(REV02_SPARES_WORK)
	@$(CHECK_SPARES_LANE) --def $(REV02_LANE)/final/peu_lane.def --netlist $(REV02_LANE)/final/5_eco.v \
	    --map $(LANE_DIR)/place/spares.txt $(call eco_records,$(REV02_LANE)/final) > $(REV02_SPARES_WORK)/lane.txt; \
	    status=$$?; cat $(REV02_SPARES_WORK)/lane.txt; exit $$status

check-spares-rev02-top: $(BUILD)/libs/libs.mk
	@mkdir -p $(REV02_SPARES_WORK)
	@$(CHECK_SPARES_REV02_TOP) --def $(REV02_TOP)/final/peu.def --netlist $(REV02_TOP)/final/5_eco.v \
	    --map $(TOP_DIR)/place/spares.txt $(call eco_records,$(REV02_TOP)/final) > $(REV02_SPARES_WORK)/top.txt; \
	    status=$$?; cat $(REV02_SPARES_WORK)/top.txt; exit $$status

# Each bad copy of the lane's ECO outputs must fail on its own line and no other: a used spare's
# input back on its tie, the moved load pin left on its old net, an unused spare with a load,
# and a used spare gate without dont_touch.
REV02_SPARE_CASES := retied:used+spares unmoved:moved+loads loaded:free+outputs untouched:dont_touch+flags

test-spares-rev02: $(BUILD)/libs/libs.mk
	@$(PYTHON) scripts/spare_cases.py --def $(REV02_LANE)/final/peu_lane.def --netlist $(REV02_LANE)/final/5_eco.v \
	    --map $(LANE_DIR)/place/spares.txt $(call eco_records,$(REV02_LANE)/final) --out $(REV02_SPARES_WORK)/cases
	@for entry in $(REV02_SPARE_CASES); do \
	    case=$${entry%%:*}; line=$$(echo $${entry#*:} | tr + ' '); folder=$(REV02_SPARES_WORK)/cases/$$case; \
	    if $(CHECK_SPARES_LANE) --def $$folder/final.def --netlist $$folder/final.v --map $$folder/spares.txt \
	        --patch $$folder/eco.patch --flags $$folder/eco.flags > $$folder/check.txt; then \
	        echo "test-spares-rev02: $$case passed the check"; exit 1; fi; \
	    grep -q "^FAIL  $$line " $$folder/check.txt \
	        || { echo "test-spares-rev02: $$case did not fail on $$line"; cat $$folder/check.txt; exit 1; }; \
	    ! grep "^FAIL  " $$folder/check.txt | grep -v "^FAIL  $$line " \
	        || { echo "test-spares-rev02: $$case fails on other lines too"; exit 1; }; \
	    echo "test-spares-rev02: $$case fails on $$line: $$(grep -A1 "^FAIL  $$line " $$folder/check.txt | tail -1 | sed 's/^ *//')"; \
	done

# ---------------------------------------------------------------
# Revision ties at 0x02
# ---------------------------------------------------------------
REVISION_REV02 = REVISION_NETLIST=$(REV02_TOP)/final/peu.v REVISION_DEF=$(REV02_TOP)/final/peu.def \
                 REVISION_RTL=$(REV02_SOURCE_RTL) REVISION_WORK=$(REV02_DIR)/revision

check-revision-rev02:
	@$(MAKE) --no-print-directory check-revision $(REVISION_REV02)

# Beside the five copies, revision 0x02's top read against release 1.2's RTL must fail on bits 0 and 1
test-revision-rev02:
	@$(MAKE) --no-print-directory test-revision $(REVISION_REV02)
	@mkdir -p $(REV02_DIR)/revision/release12
	@if $(PYTHON) scripts/check_revision.py --rtl rtl/peu_revision.sv $(addprefix --lef ,$(CELL_LEFS)) \
	    --netlist $(REV02_TOP)/final/peu.v --def $(REV02_TOP)/final/peu.def > $(REV02_DIR)/revision/release12/check.txt; then \
	    cat $(REV02_DIR)/revision/release12/check.txt; echo "test-revision-rev02: release 1.2's RTL passed"; exit 1; fi
	@grep '^FAIL' $(REV02_DIR)/revision/release12/check.txt
	@[ "$$(grep -c '^FAIL' $(REV02_DIR)/revision/release12/check.txt)" -eq 2 ] \
	    && grep -q '^FAIL  bit 0 ' $(REV02_DIR)/revision/release12/check.txt \
	    && grep -q '^FAIL  bit 1 ' $(REV02_DIR)/revision/release12/check.txt \
	    || { cat $(REV02_DIR)/revision/release12/check.txt; echo "test-revision-rev02: not bits 0 and 1 alone"; exit 1; }
	@echo 'test-revision-rev02: release 1.2 RTL fails on bits 0 and 1 of the revision 0x02 top, as it must'
