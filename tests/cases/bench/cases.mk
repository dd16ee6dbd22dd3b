# ============================================================================
# cases.mk : the long counters run on a counter that wraps
# ============================================================================

# The core's DRAIN_BEATS counters go on past 0xFFFF and wrap to 0, where the
# Interface Specification (section 8) has every counter stop. The counters
# run must see the count fall.
CASES += bench-counter-wraps
case_needs_bench-counter-wraps := rtl/ssw_core_status.sv
case_input_bench-counter-wraps  = sed 's/else if (drain\[i\] && !(&drain_count\[i\])) begin/else if (drain[i]) begin/' \
    rtl/ssw_core_status.sv > $$dir/ssw_core_status.sv && ! cmp -s rtl/ssw_core_status.sv $$dir/ssw_core_status.sv
case_check_bench-counter-wraps  = $(CASES_MAKE) bench-long BUILD=$$dir/build \
    RTL_FILES="$(filter-out rtl/ssw_core_status.sv,$(RTL_FILES)) $$dir/ssw_core_status.sv"
case_expect_bench-counter-wraps := DRAIN_BEATS\[13\] (fell|left)
