# ============================================================================
# cases.mk : placement checks on a bad constraint
# ============================================================================

# The placed core against its constraints with a line added
CASES += place-unknown-port
case_needs_place-unknown-port := $(call cases_results,ssw_core)/3_place.odb
case_input_place-unknown-port  = $(call cases_tree,ssw_core,$$dir/build,3_place.odb) && \
    cat constraints/ssw_core.func.sdc $(CASES_SRC)/place_checks/unknown_port.sdc \
        > $$dir/build/ssw_core/flow/results/asap7/ssw_core/base/1_2_yosys.sdc
case_check_place-unknown-port  = $(CASES_MAKE) place-checks-ssw_core BUILD=$$dir/build CHECK_STAGE=3_place
case_expect_place-unknown-port := ^check unmatched_constraints: FAIL
