# ---------------------------------------------------------------
# rev02_source.mk  Revision 0x02 sources, cases and function checks
# ---------------------------------------------------------------

REV02_SOURCE     ?= $(BUILD)/rev02/source
REV02_WORK       := $(BUILD)/rev02/function
REV02_PATCHES    := $(sort $(wildcard eco/rev02/*.patch))
REV02_COPIED     := rtl tb model tests
REV02_INPUTS     := $(shell find $(REV02_COPIED) -type f ! -name '*.pyc' ! -path '*/cases/*.vec' 2>/dev/null)
REV02_CASES      := $(REV02_SOURCE)/tests/cases
REV02_MADE       := $(REV02_SOURCE)/patches.txt
REV02_PREVIOUS   := $(REV02_WORK)/cases_rev01
REV02_CASE_CHECK  = $(PYTHON) scripts/check_rev02_cases.py --locked tests/cases
REV02_LANE_JSON  := $(BUILD)/designs/peu_lane_rev02.json
REV02_SIGNOFF    := $(BUILD)/signoff_rev02_function

.PHONY: rev02-source test-rev02-source rev02-designs check-cases-rev02 test-cases-rev02 test-model-rev02 \
        function-rev02

# ---------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------
# $(call rev02_apply,FOLDER,LOG) applies every patch to FOLDER and fails on the first
# that does not apply exactly
define rev02_apply
(for patch in $(REV02_PATCHES); do \
    echo "== $$patch"; \
    patch -d $(1) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
done) > $(2) 2>&1
endef

rev02-source: $(REV02_MADE)

# Every case file of the copy comes from the patched generator and model
$(REV02_MADE): $(REV02_PATCHES) $(REV02_INPUTS)
	@test -n "$(REV02_PATCHES)" || { echo "rev02-source: no patch in eco/rev02"; exit 1; }
	rm -rf $(REV02_SOURCE).new
	mkdir -p $(REV02_SOURCE).new
	tar -cf - --exclude=__pycache__ --exclude='*.vec' $(REV02_COPIED) | tar -xf - -C $(REV02_SOURCE).new
	@$(call rev02_apply,$(REV02_SOURCE).new,$(REV02_SOURCE).new/patches.log) \
	    || { cat $(REV02_SOURCE).new/patches.log; echo "rev02-source: a patch does not apply"; exit 1; }
	$(PYTHON) $(REV02_SOURCE).new/tests/gen_cases.py --out $(REV02_SOURCE).new/tests/cases
	@made=$$(cd $(REV02_SOURCE).new/tests/cases && ls *.vec); locked=$$(cd tests/cases && ls *.vec); \
	    [ "$$made" = "$$locked" ] || { echo "rev02-source: the copy's cases are not the locked set"; exit 1; }
	mv $(REV02_SOURCE).new/patches.log $(REV02_SOURCE).new/patches.txt
	rm -rf $(REV02_SOURCE)
	mv $(REV02_SOURCE).new $(REV02_SOURCE)
	@grep -c '^patching file' $(REV02_MADE) | sed 's/^/rev02-source: files patched: /'

# A copy whose combine case reads its OR operands the other way round must stop the patches
test-rev02-source:
	@rm -rf $(REV02_WORK)/changed && mkdir -p $(REV02_WORK)/changed
	@tar -cf - --exclude=__pycache__ --exclude='*.vec' $(REV02_COPIED) | tar -xf - -C $(REV02_WORK)/changed
	@sed -i 's/combined = prior_bit || result;/combined = result || prior_bit;/' $(REV02_WORK)/changed/rtl/peu_combine.sv
	@! cmp -s rtl/peu_combine.sv $(REV02_WORK)/changed/rtl/peu_combine.sv
	@if $(call rev02_apply,$(REV02_WORK)/changed,$(REV02_WORK)/changed.log); then \
	    echo "test-rev02-source: the patches applied to a changed copy"; exit 1; fi
	@grep -m 1 'FAILED' $(REV02_WORK)/changed.log
	@echo "test-rev02-source: the patches stop on the changed copy, as they must"

# ---------------------------------------------------------------
# Design descriptions
# ---------------------------------------------------------------
rev02-designs: $(REV02_MADE)
	$(PYTHON) scripts/design_files.py designs/peu_lane_rev02.json $(REV02_LANE_JSON)

# ---------------------------------------------------------------
# Case folders
# ---------------------------------------------------------------
# The patched generator also writes revision 0x01's cases. Outside its directed blocks that
# output must equal the locked cases, and the revision 0x02 cases may differ from it only
# in ID reads and the words of operation 3 groups.
$(REV02_PREVIOUS)/done: $(REV02_MADE)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) $(REV02_SOURCE)/tests/gen_cases.py --revision 0x01 --out $(@D) > $(@D)/gen.log
	touch $@

check-cases-rev02: $(REV02_PREVIOUS)/done
	@$(REV02_CASE_CHECK) --previous $(REV02_PREVIOUS) --revision $(REV02_CASES) > $(REV02_WORK)/cases_check.txt; \
	    status=$$?; cat $(REV02_WORK)/cases_check.txt; exit $$status

# Each copy must fail on its own item: a word of an operation 0 to 2 group, an ID read,
# a line outside the directed blocks, and a directed block without its end
REV02_BAD := $(REV02_WORK)/cases_bad

# $(call rev02_bad_case,NAME,PREVIOUS,REVISION,FAILING ITEM)
define rev02_bad_case
if $(REV02_CASE_CHECK) --previous $(2) --revision $(3) > $(REV02_BAD)/$(1).txt; then \
    echo "test-cases-rev02: $(1) passed"; exit 1; fi; \
grep '^FAIL  $(4)' $(REV02_BAD)/$(1).txt || { cat $(REV02_BAD)/$(1).txt; exit 1; }
endef

# $(call rev02_bad_copy,NAME,FROM,FILE,AWK PROGRAM) copies a case folder with one file edited
define rev02_bad_copy
rm -rf $(REV02_BAD)/$(1) && mkdir -p $(REV02_BAD)/$(1) && cp $(2)/*.vec $(REV02_BAD)/$(1)/ && \
awk '$(4)' $(2)/$(3) > $(REV02_BAD)/$(1)/$(3) && ! cmp -s $(2)/$(3) $(REV02_BAD)/$(1)/$(3)
endef

test-cases-rev02: check-cases-rev02
	@mkdir -p $(REV02_BAD)
	@$(call rev02_bad_copy,other_op,$(REV02_CASES),loads.vec,/^E / && !done { $$5 = substr($$5$(comma) 1$(comma) 15) (substr($$5$(comma) 16) == "0" ? "1" : "0"); done = 1 } { print })
	@$(call rev02_bad_case,other_op,$(REV02_PREVIOUS),$(REV02_BAD)/other_op,loads revision: line [0-9]*: word of lane)
	@$(call rev02_bad_copy,id_read,$(REV02_CASES),stall.vec,/^R 0000 / && !done { $$3 = "50455503"; done = 1 } { print })
	@$(call rev02_bad_case,id_read,$(REV02_PREVIOUS),$(REV02_BAD)/id_read,stall revision: line [0-9]*: ID read)
	@$(call rev02_bad_copy,outside,$(REV02_PREVIOUS),likes.vec,/^B / && !done { $$5 = substr($$5$(comma) 1$(comma) 63) (substr($$5$(comma) 64) == "0" ? "1" : "0"); done = 1 } { print })
	@$(call rev02_bad_case,outside,$(REV02_BAD)/outside,$(REV02_CASES),likes locked: outside the directed blocks)
	@$(call rev02_bad_copy,open_block,$(REV02_PREVIOUS),workload.vec,/^# end directed / && !done { done = 1; next } { print })
	@$(call rev02_bad_case,open_block,$(REV02_BAD)/open_block,$(REV02_CASES),workload locked: .*workload_op3)
	@echo "test-cases-rev02: the check fails on each of the four copies, as it must"

# The copy's model tests read the copy's cases and generator
test-model-rev02: $(REV02_MADE)
	cd $(REV02_SOURCE) && $(PYTHON) tests/test_model.py

# ---------------------------------------------------------------
# Sign-off's function checks of revision 0x02
# ---------------------------------------------------------------
REV02_FUNCTION := lock,design,bench,coverage,mutants

function-rev02: rev02-designs
	@mkdir -p $(REV02_SIGNOFF)
	signoff run signoff/peu_lane_rev02.toml -j $(SIGNOFF_CORES) --only $(REV02_FUNCTION) \
	    --out $(REV02_SIGNOFF)/peu_lane | tee $(REV02_SIGNOFF)/peu_lane.log
	signoff run signoff/peu_rev02.toml -j $(SIGNOFF_CORES) --only $(REV02_FUNCTION) \
	    --out $(REV02_SIGNOFF)/peu | tee $(REV02_SIGNOFF)/peu.log
	@grep -q '^SIGNOFF PARTIAL' $(REV02_SIGNOFF)/peu_lane.log && grep -q '^SIGNOFF PARTIAL' $(REV02_SIGNOFF)/peu.log

include tools/rev02.mk
