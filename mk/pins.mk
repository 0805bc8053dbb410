# ---------------------------------------------------------------
# pins.mk  Top pin order file and its check
# ---------------------------------------------------------------

PIN_ORDER        := $(TOP_FLOW_DIR)/pin_order.csv
PIN_ORDER_SOURCE := --rtl rtl/peu.sv --settings $(TOP_FLOW_DIR)/settings.tcl
PIN_ORDER_DEF    ?= $(TOP_DIR)/final/peu.def
PIN_ORDER_WORK   ?= $(TOP_DIR)/pin_order
CHECK_PIN_ORDER   = $(PYTHON) scripts/check_pin_order.py --order $(PIN_ORDER)

# The swapped pair of the failing case, adjacent in the file
PIN_SWAP_FIRST   := out_data[0]
PIN_SWAP_SECOND  := out_data[1]
SWAP_FIRST        = $(subst [,\[,$(PIN_SWAP_FIRST))
SWAP_SECOND       = $(subst [,\[,$(PIN_SWAP_SECOND))

.PHONY: pin-order check-pin-order test-pin-order

# Coordinates come from the floorplan, which places the pins; later stages keep them fixed
pin-order: $(TOP_DIR)/floorplan/1_floorplan.odb
	$(PYTHON) scripts/pin_order.py write $(PIN_ORDER_SOURCE) --def $(TOP_DIR)/floorplan/1_floorplan.def \
	    --out $(PIN_ORDER)

check-pin-order:
	@mkdir -p $(PIN_ORDER_WORK)
	@$(CHECK_PIN_ORDER) --def $(PIN_ORDER_DEF) > $(PIN_ORDER_WORK)/check.txt; \
	    status=$$?; cat $(PIN_ORDER_WORK)/check.txt; exit $$status

# A copy of the DEF with the places of two neighbouring pins exchanged must fail on exactly
# those two pins
test-pin-order:
	@mkdir -p $(PIN_ORDER_WORK)
	@awk -F, -v first='$(PIN_SWAP_FIRST)' -v second='$(PIN_SWAP_SECOND)' \
	    '$$3 == first { at = $$2; group = $$1 } $$3 == second && $$1 == group && $$2 == at + 1 { found = 1 } \
	     END { if (!found) { print "test-pin-order: " first " and " second " are not neighbours in the file"; exit 1 } }' \
	    $(PIN_ORDER)
	@awk -v first='$(PIN_SWAP_FIRST)' -v second='$(PIN_SWAP_SECOND)' \
	    '/^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
	     inside && $$1 == "-" { pin = $$2 } \
	     inside && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") && (pin == first || pin == second) { \
	         if (NR == FNR) { place[pin] = $$4 " " $$5 } \
	         else { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " place[pin == first ? second : first] " )"); swapped++ } } \
	     NR != FNR { print } \
	     END { if (swapped != 2) { print "test-pin-order: " swapped + 0 " places exchanged" > "/dev/stderr"; exit 1 } }' \
	    $(PIN_ORDER_DEF) $(PIN_ORDER_DEF) > $(PIN_ORDER_WORK)/swapped.def
	@! $(CHECK_PIN_ORDER) --def $(PIN_ORDER_WORK)/swapped.def > $(PIN_ORDER_WORK)/swapped.txt
	@cat $(PIN_ORDER_WORK)/swapped.txt
	@test "$$(grep -c '^FAIL' $(PIN_ORDER_WORK)/swapped.txt)" -eq 2
	@grep -qE '^FAIL  egress order .* out of place: $(SWAP_FIRST) at [0-9]+ has $(SWAP_SECOND), $(SWAP_SECOND) at [0-9]+ has $(SWAP_FIRST)$$' \
	    $(PIN_ORDER_WORK)/swapped.txt
	@grep -qE '^FAIL  coordinates .* different: $(SWAP_FIRST) at \([^)]*\), not \([^)]*\), $(SWAP_SECOND) at \([^)]*\), not \([^)]*\)$$' \
	    $(PIN_ORDER_WORK)/swapped.txt
	@echo "test-pin-order: the check fails on $(PIN_SWAP_FIRST) and $(PIN_SWAP_SECOND) exchanged"
