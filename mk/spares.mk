# ---------------------------------------------------------------
# spares.mk  Spare map check of the final databases
# ---------------------------------------------------------------

SPARES_LANE_DEF     ?= $(LANE_DIR)/final/peu_lane.def
SPARES_LANE_NETLIST ?= $(LANE_DIR)/final/5_finish.v
SPARES_TOP_DEF      ?= $(TOP_DIR)/final/peu.def
SPARES_TOP_NETLIST  ?= $(TOP_DIR)/final/5_finish.v
SPARES_WORK         ?= $(BUILD)/spares

SPARES_LEFS        = $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))
CHECK_SPARES_LANE  = $(PYTHON) scripts/check_spares.py --top peu_lane --settings flow/lane/settings.tcl $(SPARES_LEFS)
CHECK_SPARES_TOP   = $(PYTHON) scripts/check_spares.py --top peu --settings $(TOP_FLOW_DIR)/settings.tcl \
                     $(SPARES_LEFS) --lef $(LANE_ABSTRACT)

.PHONY: check-spares check-spares-lane check-spares-top test-spares

check-spares: check-spares-lane check-spares-top

check-spares-lane: $(BUILD)/libs/libs.mk
	@mkdir -p $(SPARES_WORK)
	@$(CHECK_SPARES_LANE) --def $(SPARES_LANE_DEF) --netlist $(SPARES_LANE_NETLIST) \
	    --map $(LANE_DIR)/place/spares.txt > $(SPARES_WORK)/lane.txt; \
	    status=$$?; cat $(SPARES_WORK)/lane.txt; exit $$status

check-spares-top: $(BUILD)/libs/libs.mk
	@mkdir -p $(SPARES_WORK)
	@$(CHECK_SPARES_TOP) --def $(SPARES_TOP_DEF) --netlist $(SPARES_TOP_NETLIST) \
	    --map $(TOP_DIR)/place/spares.txt > $(SPARES_WORK)/top.txt; \
	    status=$$?; cat $(SPARES_WORK)/top.txt; exit $$status

# Each bad copy of the lane's final database must fail on its own line: a group short of a
# cell, a spare moved, a spare input untied, a spare output with a load, a spare flop with a
# tied clock, and a function cell farther than the limit from every group. A spare of a
# withdrawn cell must fail the cell-list check.
SPARE_CASES := short:group_contents moved:places untied:tied_inputs loaded:free_outputs \
               untimed:flops_on_the_tree far:reach

test-spares: $(BUILD)/libs/libs.mk
	@$(PYTHON) scripts/spare_cases.py --def $(SPARES_LANE_DEF) --netlist $(SPARES_LANE_NETLIST) \
	    --map $(LANE_DIR)/place/spares.txt --out $(SPARES_WORK)/cases
	@for entry in $(SPARE_CASES); do \
	    case=$${entry%%:*}; line=$$(echo $${entry#*:} | tr _ ' '); \
	    if $(CHECK_SPARES_LANE) --def $(SPARES_WORK)/cases/$$case/final.def --netlist $(SPARES_WORK)/cases/$$case/final.v \
	        --map $(SPARES_WORK)/cases/$$case/spares.txt > $(SPARES_WORK)/cases/$$case/check.txt; then \
	        echo "test-spares: $$case passed the check"; exit 1; fi; \
	    grep -q "^FAIL  $$line " $(SPARES_WORK)/cases/$$case/check.txt \
	        || { echo "test-spares: $$case did not fail on $$line"; cat $(SPARES_WORK)/cases/$$case/check.txt; exit 1; }; \
	    echo "test-spares: $$case fails on $$line: $$(grep -A1 "^FAIL  $$line " $(SPARES_WORK)/cases/$$case/check.txt | tail -1 | sed 's/^ *//')"; \
	done
	@sed -E 's/^( *)INVx2_ASAP7_75t_R( +spare_cell_)/\1INVxp33_ASAP7_75t_R\2/' $(SPARES_LANE_NETLIST) \
	    > $(SPARES_WORK)/cases/withdrawn.v
	@! $(PYTHON) scripts/check_cells.py --level peu_lane $(SPARES_WORK)/cases/withdrawn.v \
	    > $(SPARES_WORK)/cases/withdrawn.txt
	@grep -q 'withdrawn cells: INVxp33_ASAP7_75t_R' $(SPARES_WORK)/cases/withdrawn.txt
	@echo "test-spares: a spare of a withdrawn cell fails the cell-list check"
