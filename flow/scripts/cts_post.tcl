# ============================================================================
# cts_post.tcl : both modes on the built tree, then repair
# ============================================================================

source [file join [file dirname [info script]] modes.tcl]
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} { source [file join [file dirname [info script]] scan_restitch.tcl] }

# A level with hardened partitions delays their clock pins to its mean
if {[info exists ::env(BALANCE_INSERTION_FILES)] && $::env(BALANCE_INSERTION_FILES) ne ""} {
    source [file join [file dirname [info script]] cts_balance.tcl]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_tns
report_wns
report_worst_slack -min
