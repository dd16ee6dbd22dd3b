# ============================================================================
# cases.mk : scan shift on broken chains and a missing stage
# ============================================================================

# The slice's placed netlist, written from its database
case_slice_netlist = $(CASES_MAKE) scan-netlist-ssw_slice BUILD=$(CASES_FROM) SCAN_STAGE=3_place \
    GATESIM_DIR=$$dir/good

# Two neighbouring scan cells with their SI nets exchanged
CASES += scan-swapped
case_needs_scan-swapped := $(call cases_results,ssw_slice)/3_place.odb
case_input_scan-swapped  = $(case_slice_netlist) && python3 $(CASES_SRC)/scan_shift/break_chain.py swap \
    $$dir/good/ssw_slice/netlist/3_place.v $$dir/ssw_slice_swapped.v
case_check_scan-swapped  = $(CASES_MAKE) scan-shift-ssw_slice BUILD=$(CASES_FROM) \
    SCAN_NETLIST_ssw_slice=$$dir/ssw_slice_swapped.v GATESIM_DIR=$$dir/run
case_expect_scan-swapped := scan cells are on no chain

# One scan cell with its scan enable tied low
CASES += scan-se-low
case_needs_scan-se-low := $(call cases_results,ssw_slice)/3_place.odb
case_input_scan-se-low  = $(case_slice_netlist) && python3 $(CASES_SRC)/scan_shift/break_chain.py se_low \
    $$dir/good/ssw_slice/netlist/3_place.v $$dir/ssw_slice_se_low.v
case_check_scan-se-low  = $(CASES_MAKE) scan-shift-ssw_slice BUILD=$(CASES_FROM) \
    SCAN_NETLIST_ssw_slice=$$dir/ssw_slice_se_low.v GATESIM_DIR=$$dir/run
case_expect_scan-se-low := ^SCAN FAIL: 1 of [0-9]+ chains do not shift

# A layout stage that no level has
CASES += scan-missing-stage
case_needs_scan-missing-stage :=
case_input_scan-missing-stage  = true
case_check_scan-missing-stage  = $(CASES_MAKE) scan-shift-ssw_core BUILD=$(CASES_FROM) SCAN_STAGE=9_none \
    GATESIM_DIR=$$dir/run
case_expect_scan-missing-stage := ^error: ssw_core has no 9_none.odb
