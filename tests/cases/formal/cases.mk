# ============================================================================
# cases.mk : the ring-node arming proof on a node reset alone
# ============================================================================

# The second node's reset is held 16 cycles longer than the first's, so it
# can be reset while the node ahead of it is not. The proof must fail.
CASES += prove-ring-reset-alone
case_needs_prove-ring-reset-alone :=
case_input_prove-ring-reset-alone  = true
case_check_prove-ring-reset-alone  = $(CASES_MAKE) prove-ring PROVE_RING_TASK=reset_alone BUILD=$$dir/build
case_expect_prove-ring-reset-alone := failed assertion ring_armed_check.a_armed
