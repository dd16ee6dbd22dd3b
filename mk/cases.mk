# ============================================================================
# cases.mk : the project's checks replayed on bad inputs
# ============================================================================

# Each folder under tests/cases holds the cases of one check. A case makes
# its bad input, runs the check on it and passes only if the check fails
# with the message that the case expects. CASES_FROM names the build whose
# layouts and netlists the cases read, and every case writes below
# CASES_DIR alone.
CASES_FROM ?= $(BUILD)
CASES_DIR  ?= $(BUILD)/cases
CASES_SRC  := tests/cases
CASES_MAKE  = $(MAKE) --no-print-directory --no-keep-going

cases_results = $(CASES_FROM)/$(1)/flow/results/asap7/$(1)/base

# $(call cases_tree,LEVEL,DIR,FILES) links saved stages of a level into a
# build folder of the case's own, where a check can write its logs.
cases_tree = mkdir -p $(2)/$(1)/flow/results/asap7/$(1)/base $(2)/$(1)/flow/logs/asap7/$(1)/base && \
    for file in $(3); do ln -sf $(abspath $(call cases_results,$(1)))/$$file $(2)/$(1)/flow/results/asap7/$(1)/base/; done

CASES :=
include $(sort $(wildcard $(CASES_SRC)/*/cases.mk))

# ----------------------------------------------------------------------------
# Case runner
# ----------------------------------------------------------------------------

# A case fails when a file that it reads is missing, when its bad input
# can't be made, when the check passes, and when the check fails without
# the expected message.
case_run = dir=$(abspath $(CASES_DIR))/$(1); \
    rm -rf $$dir; mkdir -p $$dir; \
    missing=""; \
    for file in $(case_needs_$(1)); do test -e $$file || missing="$$missing $$file"; done; \
    if [ -n "$$missing" ]; then \
        verdict="FAIL (needs$$missing, which a build must make first)"; \
    elif ! ( $(case_input_$(1)) ) > $$dir/input.log 2>&1; then \
        verdict="FAIL (its bad input could not be made, see $$dir/input.log)"; \
    elif ( $(case_check_$(1)) ) > $$dir/check.log 2>&1; then \
        verdict="FAIL (the check passed on its bad input, see $$dir/check.log)"; \
    elif ! grep -Eq -- '$(case_expect_$(1))' $$dir/check.log; then \
        verdict="FAIL (the check failed without '$(case_expect_$(1))', see $$dir/check.log)"; \
    else \
        verdict=pass; \
    fi; \
    echo "$$verdict" > $$dir/verdict; \
    echo "case $(1): $$verdict"; \
    if [ "$$verdict" = pass ]; then grep -Em1 -- '$(case_expect_$(1))' $$dir/check.log | cut -c1-160 | sed 's/^/    /'; fi; \
    test "$$verdict" = pass

define case_rule
.PHONY: case-$(1)
case-$(1):
	@$$(call case_run,$(1))
endef
$(foreach case,$(CASES),$(eval $(call case_rule,$(case))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cases cases-list

# Every case runs, one at a time unless CASES_JOBS is raised, and the
# target fails if any one fails.
CASES_JOBS ?= 1
CASES_RUN  ?= $(CASES)

cases:
	@rm -f $(addsuffix /verdict,$(addprefix $(CASES_DIR)/,$(CASES_RUN)))
	@$(MAKE) --no-print-directory -k -j $(CASES_JOBS) $(addprefix case-,$(CASES_RUN)); \
	passed=0; failed=0; \
	for case in $(CASES_RUN); do \
	    if grep -qx pass $(CASES_DIR)/$$case/verdict 2>/dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

cases-list:
	@$(foreach case,$(CASES),echo "$(case): $(case_expect_$(case))";)
