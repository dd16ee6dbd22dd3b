# ============================================================================
# cases.mk : reset check on an unknown control output
# ============================================================================

# The synthesized slice with 1'bx into the cell that drives ing_valid[1]
CASES += xcheck-forced-x
case_needs_xcheck-forced-x := $(CASES_FROM)/ssw_slice/synth/ssw_slice.v
case_input_xcheck-forced-x  = python3 $(CASES_SRC)/xcheck/force_x.py 'ing_valid[1]' \
    $(case_needs_xcheck-forced-x) $$dir/ssw_slice_x.v
case_check_xcheck-forced-x  = $(CASES_MAKE) xcheck-ssw_slice BUILD=$(CASES_FROM) \
    XCHECK_NETLIST_ssw_slice=$$dir/ssw_slice_x.v GATESIM_DIR=$$dir/run
case_expect_xcheck-forced-x := ing_valid\[1\] is x
