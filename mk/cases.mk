# ---------------------------------------------------------------
# cases.mk  Bench cases of this revision and their check
# ---------------------------------------------------------------

CASES_DIR      := $(BUILD)/cases
CASES_REV01    := $(BUILD)/cases_rev01
CASES_WORK     := $(BUILD)/cases_check
CASES_ID       := 0x50455503
CASES_INPUTS   := tests/gen_cases.py model/peu_model.py
CASE_CHECK      = $(PYTHON) scripts/check_cases.py --locked tests/cases --id $(CASES_ID)

.PHONY: cases check-cases test-cases

# ---------------------------------------------------------------
# Case folders
# ---------------------------------------------------------------
# The bench reads this revision's cases from build/cases. The locked cases in tests/cases
# are revision 0x01's, so the generator also writes revision 0x01, whose output outside
# the directed blocks must equal them.
cases: $(CASES_DIR)/done $(CASES_REV01)/done

$(CASES_DIR)/done: $(CASES_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tests/gen_cases.py --out $(@D) > $(@D)/gen.log
	touch $@

$(CASES_REV01)/done: $(CASES_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) tests/gen_cases.py --revision 0x01 --out $(@D) > $(@D)/gen.log
	touch $@

check-cases: cases
	@mkdir -p $(CASES_WORK)
	@$(CASE_CHECK) --previous $(CASES_REV01) --revision $(CASES_DIR) > $(CASES_WORK)/check.txt; \
	    status=$$?; cat $(CASES_WORK)/check.txt; exit $$status

# ---------------------------------------------------------------
# Failing cases of the check
# ---------------------------------------------------------------
# Each copy must fail on its own item: a word of an operation 0 to 2 group, an ID read,
# a line outside the directed blocks, and a directed block without its end
CASES_BAD := $(CASES_WORK)/bad

# $(call cases_bad_case,NAME,PREVIOUS,REVISION,FAILING ITEM)
define cases_bad_case
if $(CASE_CHECK) --previous $(2) --revision $(3) > $(CASES_BAD)/$(1).txt; then \
    echo "test-cases: $(1) passed"; exit 1; fi; \
grep '^FAIL  $(4)' $(CASES_BAD)/$(1).txt || { cat $(CASES_BAD)/$(1).txt; exit 1; }
endef

# $(call cases_bad_copy,NAME,FROM,FILE,AWK PROGRAM) copies a case folder with one file edited
define cases_bad_copy
rm -rf $(CASES_BAD)/$(1) && mkdir -p $(CASES_BAD)/$(1) && cp $(2)/*.vec $(CASES_BAD)/$(1)/ && \
awk '$(4)' $(2)/$(3) > $(CASES_BAD)/$(1)/$(3) && ! cmp -s $(2)/$(3) $(CASES_BAD)/$(1)/$(3)
endef

test-cases: check-cases
	@mkdir -p $(CASES_BAD)
	@$(call cases_bad_copy,other_op,$(CASES_DIR),loads.vec,/^E / && !done { $$5 = substr($$5$(comma) 1$(comma) 15) (substr($$5$(comma) 16) == "0" ? "1" : "0"); done = 1 } { print })
	@$(call cases_bad_case,other_op,$(CASES_REV01),$(CASES_BAD)/other_op,loads revision: line [0-9]*: word of lane)
	@$(call cases_bad_copy,id_read,$(CASES_DIR),stall.vec,/^R 0000 / && !done { $$3 = "50455502"; done = 1 } { print })
	@$(call cases_bad_case,id_read,$(CASES_REV01),$(CASES_BAD)/id_read,stall revision: line [0-9]*: ID read)
	@$(call cases_bad_copy,outside,$(CASES_REV01),likes.vec,/^B / && !done { $$5 = substr($$5$(comma) 1$(comma) 63) (substr($$5$(comma) 64) == "0" ? "1" : "0"); done = 1 } { print })
	@$(call cases_bad_case,outside,$(CASES_BAD)/outside,$(CASES_DIR),likes locked: outside the directed blocks)
	@$(call cases_bad_copy,open_block,$(CASES_REV01),workload.vec,/^# end directed / && !done { done = 1; next } { print })
	@$(call cases_bad_case,open_block,$(CASES_BAD)/open_block,$(CASES_DIR),workload locked: .*workload_op3)
	@echo "test-cases: the check fails on each of the four copies, as it must"
