# ---------------------------------------------------------------
# wires.mk  Wire estimates against extraction
# ---------------------------------------------------------------

WIRE_DIR      := $(BUILD)/wire_compare
WIRE_RC       := flow/common/wire_rc.tcl
WIRE_KIT_RC   := $(KIT_DIR)/setRC.tcl

.PHONY: wire-compare wire-timing

# $(call wire_session,SCRIPT,DATABASE,SPEF,SDC,SETTINGS,FOLDER,BLOCK VIEWS)
wire_session = mkdir -p $(6) && WIRE_DB=$(2) WIRE_SPEF=$(3) WIRE_SDC=$(4) WIRE_SETTINGS=$(5) WIRE_OUT=$(6) $(7) \
    $(call layout_run,$(1),$(6).log)

# $(call lane_wires,SCRIPT,FOLDER) and $(call top_wires,SCRIPT,FOLDER)
LANE_FINAL = $(LANE_DIR)/final/5_finish
TOP_FINAL  = $(TOP_DIR)/final/5_finish
lane_wires = $(call wire_session,$(1),$(LANE_FINAL).odb,$(LANE_FINAL).spef,$(LANE_SDC),flow/lane/settings.tcl,$(2),BLOCK_LEFS=)
top_wires  = $(call wire_session,$(1),$(TOP_FINAL).odb,$(TOP_FINAL).spef,$(TOP_SDC),$(TOP_FLOW_DIR)/settings.tcl,$(2),$(TOP_BLOCKS))

# Both read the final layouts as they stand, and never build them, since a change of these
# values makes every stage after placement out of date
WIRE_LAYOUTS  := $(LANE_DIR)/final/5_finish.odb $(LANE_DIR)/final/5_finish.spef \
                 $(TOP_DIR)/final/5_finish.odb $(TOP_DIR)/final/5_finish.spef
wire_layouts   = for file in $(WIRE_LAYOUTS); do [ -f $$file ] || { echo "wires: no $$file"; exit 1; }; done

# The estimate of the final layouts' netlists and placements on fresh global routes against
# their extraction, net by net, and the per-layer values fitted to it, written to $(WIRE_RC)
wire-compare:
	@$(wire_layouts)
	@rm -rf $(WIRE_DIR)/lane $(WIRE_DIR)/top
	$(call lane_wires,scripts/wire_compare.tcl,$(WIRE_DIR)/lane)
	$(call top_wires,scripts/wire_compare.tcl,$(WIRE_DIR)/top)
	$(PYTHON) scripts/wire_fit.py --kit-rc $(WIRE_KIT_RC) \
	    --level lane $(WIRE_DIR)/lane $(LANE_DIR)/final/5_finish.spef \
	    --level top $(WIRE_DIR)/top $(TOP_DIR)/final/5_finish.spef \
	    --report $(WIRE_DIR)/fit.txt --layer-file $(WIRE_RC)

# Slack of every endpoint on the final layouts with the kit's values, the fitted values and
# extraction, and the worst paths of each level under the three
wire-timing:
	@$(wire_layouts)
	@rm -rf $(WIRE_DIR)/lane_timing $(WIRE_DIR)/top_timing
	$(call lane_wires,scripts/wire_timing.tcl,$(WIRE_DIR)/lane_timing)
	$(call top_wires,scripts/wire_timing.tcl,$(WIRE_DIR)/top_timing)
	$(PYTHON) scripts/wire_paths.py --level lane $(WIRE_DIR)/lane_timing --level top $(WIRE_DIR)/top_timing \
	    > $(WIRE_DIR)/paths.txt
	@cat $(WIRE_DIR)/paths.txt
