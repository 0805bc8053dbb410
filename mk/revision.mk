# ---------------------------------------------------------------
# revision.mk  Revision ties and their wires in the top layout
# ---------------------------------------------------------------

REVISION_NETLIST ?= $(TOP_DIR)/place/2_place.v
REVISION_DEF     ?= $(TOP_DIR)/place/2_place.def
REVISION_WORK    ?= $(TOP_DIR)/revision
REVISION_RTL     ?= rtl/peu_revision.sv
REVISION_TIES    := u_reg_file.u_revision.u_tie_
CHECK_REVISION    = $(PYTHON) scripts/check_revision.py --rtl $(REVISION_RTL) \
                    $(addprefix --lef ,$(CELL_LEFS))

.PHONY: check-revision test-revision

check-revision:
	@mkdir -p $(REVISION_WORK)
	@$(CHECK_REVISION) --netlist $(REVISION_NETLIST) --def $(REVISION_DEF) > $(REVISION_WORK)/check.txt; \
	    status=$$?; cat $(REVISION_WORK)/check.txt; exit $$status

# ---------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------
# Each copy must fail on its own item: the high tie removed, bit 0's gate input tied to a
# constant, bit 3's gate input moved onto the high tie, bit 5's onto the scan_en port, and the
# low tie placed 100 um east of its place.

# $(call revision_pin,BIT) is the gate input of a bit, as INSTANCE/PIN, from the good check
revision_pin = $$(sed -n 's|^PASS  bit $(1) .* takes \([^ ]*\) on the .*|\1|p' $(REVISION_WORK)/check.txt)

# $(call revision_rewire,INSTANCE/PIN,NET,COPY) connects one pin of the netlist to another net
define revision_rewire
$(PYTHON) -c 'import re, sys; \
    text = open(sys.argv[1]).read(); instance, pin = sys.argv[2].split("/"); \
    pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s*\((?:[^;]*?)\." + pin + r"\()[^()]*(\))", re.S); \
    text, count = pattern.subn(lambda match: match.group(1) + sys.argv[3] + match.group(2), text, count=1); \
    count or sys.exit("test-revision: no pin " + sys.argv[2]); \
    open(sys.argv[4], "w").write(text)' $(REVISION_NETLIST) "$(1)" "$(2)" $(3)
endef

# $(call revision_case,NAME,NETLIST,DEF,FAILING ITEM)
define revision_case
if $(CHECK_REVISION) --netlist $(2) --def $(3) > $(REVISION_WORK)/$(1).txt; then \
    cat $(REVISION_WORK)/$(1).txt; echo "test-revision: $(1) passed"; exit 1; fi; \
grep '^FAIL  $(4)' $(REVISION_WORK)/$(1).txt || { cat $(REVISION_WORK)/$(1).txt; exit 1; }
endef

test-revision: check-revision
	@grep -v '$(REVISION_TIES)high ' $(REVISION_NETLIST) > $(REVISION_WORK)/no_tie.v; \
	    ! cmp -s $(REVISION_NETLIST) $(REVISION_WORK)/no_tie.v
	@$(call revision_case,no_tie,$(REVISION_WORK)/no_tie.v,$(REVISION_DEF),tie high)
	@$(call revision_rewire,$(call revision_pin,0),1'b1,$(REVISION_WORK)/constant.v)
	@$(call revision_case,constant,$(REVISION_WORK)/constant.v,$(REVISION_DEF),bit 0)
	@high=$$(sed -n 's|.*$(REVISION_TIES)high *(\.H(\(.*\)));.*|\1|p' $(REVISION_NETLIST)); \
	    $(call revision_rewire,$(call revision_pin,3),$$high,$(REVISION_WORK)/other_tie.v)
	@$(call revision_case,other_tie,$(REVISION_WORK)/other_tie.v,$(REVISION_DEF),bit 3)
	@$(call revision_rewire,$(call revision_pin,5),scan_en,$(REVISION_WORK)/port_net.v)
	@$(call revision_case,port_net,$(REVISION_WORK)/port_net.v,$(REVISION_DEF),bit 5)
	@awk '$$2 == "$(REVISION_TIES)low" && $$5 ~ /PLACED|FIXED/ { $$7 = $$7 + 100000 } { print }' \
	    $(REVISION_DEF) > $(REVISION_WORK)/moved.def
	@$(call revision_case,moved,$(REVISION_NETLIST),$(REVISION_WORK)/moved.def,place low)
	@echo 'test-revision: the check fails on each of the five copies, as it must'
