# ---------------------------------------------------------------
# floorplan.mk  Failing case of the band middle in the top's floorplan check
# ---------------------------------------------------------------
# The top's flow places the registers that drive or sample every dispatch slice at the
# band's middle (middle_registers in its settings). The floorplan check must be seen to fail
# on a copy of the placed DEF with one register of the push bus moved into the west column.

# The register's name as the DEF writes it, with its brackets escaped
MIDDLE_BAD_REGISTER := u_reg_file.push_rows\[0\]

.PHONY: check-floorplan-middle

check-floorplan-top: check-floorplan-middle

check-floorplan-middle: $(TOP_DIR)/place/2_place.odb
	@BAD='$(MIDDLE_BAD_REGISTER)' awk '$$1 == "-" && index($$2, ENVIRON["BAD"]) == 1 && $$5 == "PLACED" { $$7 = 10000; moved++ } \
	     { print } END { if (moved != 1) { print "check-floorplan-middle: " moved + 0 " registers moved" > "/dev/stderr"; exit 1 } }' \
	    $(TOP_DIR)/place/2_place.def > $(TOP_DIR)/place/bad_middle.def
	@! $(CHECK_TOP) --pending tb/pending --def $(TOP_DIR)/place/bad_middle.def > $(TOP_DIR)/place/bad_middle.txt
	@grep '^FAIL  band middle' $(TOP_DIR)/place/bad_middle.txt
