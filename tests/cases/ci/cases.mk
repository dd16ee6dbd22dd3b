# ============================================================================
# cases.mk : a failing CI step and the steps that need it
# ============================================================================

# The slice synthesized against constraints that don't exist. Its reset
# check needs the netlist, so it must be reported as not run.
CASES += ci-failed-step
case_needs_ci-failed-step :=
case_input_ci-failed-step  = true
case_check_ci-failed-step  = $(CASES_MAKE) ci BUILD=$$dir/build CI_STEPS="synth-ssw_slice xcheck-ssw_slice" \
    SDC_ssw_slice=$$dir/ssw_slice.func.sdc
case_expect_ci-failed-step := ^ci xcheck-ssw_slice: FAIL \(not run, because synth-ssw_slice failed\)
