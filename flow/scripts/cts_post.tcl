# ============================================================================
# cts_post.tcl : constraints on the built tree, then repair
# ============================================================================

# Port budgets count from the mean clock arrival, which the SDC can only
# find once the tree is built. The SDC is therefore read again here.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# Scan enable free
# Shift paths run flop to flop with no logic between, so they are the
# first to miss hold. With scan_en free, hold repair sees them too.
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_tns
report_wns
report_worst_slack -min
