# ============================================================================
# cases.mk : flat timing on a cut period and bad parasitics
# ============================================================================

# Handed-off netlists and SPEF of every level, functional mode at SS
case_flat_needs = $(foreach level,$(LEVELS),$(CASES_FROM)/$(level)/final/$(level).v $(CASES_FROM)/$(level)/final/$(level).spef)
case_flat_check = $(CASES_MAKE) flat-timing BUILD=$(CASES_FROM) FLAT_FROM=final FLAT_MODES=func FLAT_CORNERS=slow \
    FLAT_DIR=$$dir/run

# The top's clk period cut from 833.3 to 750.0 ps
CASES += flat-cut-period
case_needs_flat-cut-period := $(case_flat_needs)
case_input_flat-cut-period  = sed -f $(CASES_SRC)/flat_timing/cut_period.sed constraints/ssw_top.func.sdc \
    > $$dir/ssw_top.func.cut.sdc && grep -q '^set clk_period 750.0$$' $$dir/ssw_top.func.cut.sdc
case_check_flat-cut-period  = $(case_flat_check) FLAT_SDC_func=$$dir/ssw_top.func.cut.sdc
# The layouts may miss flat setup by a few ps on their own, so the case asks
# for a miss of 10 ps or more.
case_expect_flat-cut-period := ^flat func slow: FAIL \(setup -[0-9]{2,}

# The core's SPEF named by a file that doesn't exist
CASES += flat-missing-spef
case_needs_flat-missing-spef := $(case_flat_needs)
case_input_flat-missing-spef  = true
case_check_flat-missing-spef  = $(case_flat_check) FLAT_SPEF_ssw_core=$$dir/ssw_core.spef
case_expect_flat-missing-spef := ^error: input .*/ssw_core.spef is missing

# The slice's SPEF read into the core
CASES += flat-wrong-spef
case_needs_flat-wrong-spef := $(case_flat_needs)
case_input_flat-wrong-spef  = true
case_check_flat-wrong-spef  = $(case_flat_check) FLAT_SPEF_ssw_core=$(CASES_FROM)/ssw_slice/final/ssw_slice.spef
case_expect_flat-wrong-spef := ^error: .*ssw_slice.spef can.t be read into u_core

# The core's netlist left out, so u_core links as an empty box
CASES += flat-no-core-netlist
case_needs_flat-no-core-netlist := $(case_flat_needs)
case_input_flat-no-core-netlist  = true
case_check_flat-no-core-netlist  = $(case_flat_check) FLAT_LEVELS="ssw_slice ssw_top"
case_expect_flat-no-core-netlist := ^error: u_core is not linked to a netlist of its own

# Outputs held to 68 ps after the mean clock arrival at FF (minimum output
# delay -60 ps in place of -32 ps), which the partitions were not built to
CASES += flat-hold-budget
case_needs_flat-hold-budget := $(case_flat_needs)
case_input_flat-hold-budget  = true
case_check_flat-hold-budget  = $(CASES_MAKE) flat-timing BUILD=$(CASES_FROM) FLAT_FROM=final FLAT_MODES=func \
    FLAT_CORNERS=fast FLAT_BUDGET_OUTPUT_MIN=-60 FLAT_DIR=$$dir/run
case_expect_flat-hold-budget := ^flat func fast: FAIL \(hold budget of u_
