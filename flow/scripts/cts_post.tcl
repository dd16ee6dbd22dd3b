# ============================================================================
# cts_post.tcl : both modes on the built tree, then repair
# ============================================================================

source [file join [file dirname [info script]] modes.tcl]

# Scan chains stitched again on the built tree, where the level asks
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
    source [file join [file dirname [info script]] scan_restitch.tcl]
}

# A level with placed trunks trims their taps to one level per clock
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
    source [file join [file dirname [info script]] clock_trim.tcl]
}

# A level whose clk tree is much deeper than its ring tree delays the ring
# tree at its pin
if {[info exists ::env(RING_CLOCK_GAP)] && $::env(RING_CLOCK_GAP) ne ""} {
    source [file join [file dirname [info script]] ring_delay.tcl]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_tns
report_wns
report_worst_slack -min
