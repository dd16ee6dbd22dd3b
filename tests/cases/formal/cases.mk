# ============================================================================
# cases.mk : the proofs on their bad inputs
# ============================================================================

# The second node's reset is held 16 cycles longer than the first's, so it
# can be reset while the node ahead of it is not. The proof must fail.
CASES += prove-ring-reset-alone
case_needs_prove-ring-reset-alone :=
case_input_prove-ring-reset-alone  = true
case_check_prove-ring-reset-alone  = $(CASES_MAKE) prove-ring PROVE_RING_TASK=reset_alone BUILD=$$dir/build
case_expect_prove-ring-reset-alone := failed assertion ring_armed_check.a_armed

# The slice's framing loads ing_dest from the route lookup in every cycle,
# header or not. The proof must fail.
CASES += prove-dest-route-always
case_needs_prove-dest-route-always :=
case_input_prove-dest-route-always  = true
case_check_prove-dest-route-always  = $(CASES_MAKE) prove-dest PROVE_DEST_TASK=route_always BUILD=$$dir/build
case_expect_prove-dest-route-always := failed assertion slice_dest_check.*a_dest_zero

# The slice's counter goes on past 0xFFFF and wraps to 0, where SEC_COUNT
# and DED_COUNT must stop. The proof must fail.
CASES += prove-counters-wraps
case_needs_prove-counters-wraps :=
case_input_prove-counters-wraps  = true
case_check_prove-counters-wraps  = $(CASES_MAKE) prove-counters PROVE_COUNTERS_TASK=wraps BUILD=$$dir/build
case_expect_prove-counters-wraps := failed assertion slice_counters_check.*a_(sec|ded)_(stays|never_falls)

# The egress buffer's data select reads out_valid in place of head_valid, so
# a beat that arrives at an empty queue as the one before it leaves takes
# the stale queue head. The proof starts in reset and must fail on a beat.
CASES += prove-egress-select-out-valid
case_needs_prove-egress-select-out-valid :=
case_input_prove-egress-select-out-valid  = true
case_check_prove-egress-select-out-valid  = $(CASES_MAKE) prove-egress PROVE_EGRESS_TASK=select_out_valid BUILD=$$dir/build
case_expect_prove-egress-select-out-valid := failed assertion egress_equiv_check.a_t(data|last)
