# ---------------------------------------------------------------
# cases.mk  Generated bench cases against tests/cases
# ---------------------------------------------------------------

CASES_DIR      := $(BUILD)/cases
CASES_WORK     := $(BUILD)/cases_check
CASES_INPUTS   := tests/gen_cases.py model/peu_model.py
CASE_CHECK      = $(PYTHON) scripts/check_cases.py --kept tests/cases

.PHONY: cases check-cases test-cases

# ---------------------------------------------------------------
# Generator output and its check
# ---------------------------------------------------------------
# The bench reads tests/cases, so the generator's output must equal it file for file.
cases: $(CASES_DIR)/done

$(CASES_DIR)/done: $(CASES_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tests/gen_cases.py --out $(@D) > $(@D)/gen.log
	touch $@

check-cases: cases
	@mkdir -p $(CASES_WORK)
	@$(CASE_CHECK) --generated $(CASES_DIR) > $(CASES_WORK)/check.txt; \
	    status=$$?; cat $(CASES_WORK)/check.txt; exit $$status

# ---------------------------------------------------------------
# Failing cases of the check
# ---------------------------------------------------------------
# Each copy of the generator's output must fail on its own item: an ID read of
# revision 0x01, a missing case file and a case file one line short.
CASES_BAD := $(CASES_WORK)/bad

# $(call cases_bad_case,NAME,FAILING ITEM)
define cases_bad_case
if $(CASE_CHECK) --generated $(CASES_BAD)/$(1) > $(CASES_BAD)/$(1).txt; then \
    echo "test-cases: $(1) passed"; exit 1; fi; \
grep '^FAIL  $(2)' $(CASES_BAD)/$(1).txt || { cat $(CASES_BAD)/$(1).txt; exit 1; }
endef

# $(call cases_bad_copy,NAME,FILE,AWK PROGRAM) copies the output with one file edited
define cases_bad_copy
rm -rf $(CASES_BAD)/$(1) && mkdir -p $(CASES_BAD)/$(1) && cp $(CASES_DIR)/*.vec $(CASES_BAD)/$(1)/ && \
awk '$(3)' $(CASES_DIR)/$(2) > $(CASES_BAD)/$(1)/$(2) && ! cmp -s $(CASES_DIR)/$(2) $(CASES_BAD)/$(1)/$(2)
endef

test-cases: check-cases
	@rm -rf $(CASES_BAD) && mkdir -p $(CASES_BAD)
	@$(call cases_bad_copy,id_read,stall.vec,/^R 0000 / && !done { $$3 = "50455501"; done = 1 } { print })
	@$(call cases_bad_case,id_read,stall: line [0-9]* is .R 0000)
	@rm -rf $(CASES_BAD)/missing && mkdir -p $(CASES_BAD)/missing && cp $(CASES_DIR)/*.vec $(CASES_BAD)/missing/ && \
	    rm $(CASES_BAD)/missing/loads.vec
	@$(call cases_bad_case,missing,folders: .* holds)
	@$(call cases_bad_copy,short,workload.vec,{ if (NR > 1) print previous; previous = $$0 })
	@$(call cases_bad_case,short,workload: [0-9]* lines in tests/cases)
	@echo "test-cases: the check fails on each of the three copies, as it must"
