# ---------------------------------------------------------------
# hold_pins.mk  No buffer on the D pins kept clean of hold repair
# ---------------------------------------------------------------

HOLD_PINS_NETLIST ?= $(TOP_DIR)/final/peu.v
HOLD_PINS_WORK    ?= $(TOP_DIR)/hold_pins
CHECK_HOLD_PINS    = $(PYTHON) scripts/check_hold_pins.py --settings $(TOP_FLOW_DIR)/settings.tcl

# The failing case: one gearbox word register whose D pin is driven through a new buffer
HOLD_PINS_BAD_REGISTER := u_gearbox1.word_data[45]$$_DFF_P_

.PHONY: check-hold-pins test-hold-pins

check-hold-pins:
	@mkdir -p $(HOLD_PINS_WORK)
	@$(CHECK_HOLD_PINS) --netlist $(HOLD_PINS_NETLIST) > $(HOLD_PINS_WORK)/check.txt; \
	    status=$$?; cat $(HOLD_PINS_WORK)/check.txt; exit $$status

test-hold-pins:
	@mkdir -p $(HOLD_PINS_WORK)
	@$(PYTHON) -c 'import re, sys; \
	    text = open(sys.argv[1]).read(); name = re.escape("\\" + sys.argv[2]); \
	    pattern = re.compile(r"(" + name + r"\s*\((?:[^;]*?)\.D\(\s*)([^()]*?)(\s*\))", re.S); \
	    match = pattern.search(text); \
	    match or sys.exit("test-hold-pins: " + sys.argv[2] + " not found"); \
	    net = match.group(2); \
	    text = text[:match.start()] + match.group(1) + "hold_pins_test_net" + match.group(3) + text[match.end():]; \
	    cell = "  BUFx2_ASAP7_75t_R hold_pins_test_buffer (.A(" + net + " ), .Y(hold_pins_test_net));\n"; \
	    text = re.sub(r"\nendmodule", "\n" + cell.replace("\\", "\\\\") + "endmodule", text, count=1); \
	    text = text.replace("  wire ", "  wire hold_pins_test_net;\n  wire ", 1); \
	    open(sys.argv[3], "w").write(text)' \
	    $(HOLD_PINS_NETLIST) '$(HOLD_PINS_BAD_REGISTER)' $(HOLD_PINS_WORK)/buffered.v
	@! $(CHECK_HOLD_PINS) --netlist $(HOLD_PINS_WORK)/buffered.v > $(HOLD_PINS_WORK)/buffered.txt
	@cat $(HOLD_PINS_WORK)/buffered.txt
	@grep -qF 'by hold_pins_test_buffer (BUFx2_ASAP7_75t_R)' $(HOLD_PINS_WORK)/buffered.txt
	@echo 'test-hold-pins: the check fails on a buffer ahead of $(HOLD_PINS_BAD_REGISTER)'
