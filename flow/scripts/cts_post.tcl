# ============================================================================
# cts_post.tcl : both modes on the built tree, then repair
# ============================================================================

# Trunk wires at their routed width
# The trunk's rule asks for twice the width on M4-M7, which the router can't
# keep there, so the trunk is routed at the least width. This session made
# the rule, and its estimates price the wide wire all the same, which put
# the farther slices' taps up to 15 ps early against extraction. The rule
# is therefore taken off the trunk's nets until the trim and the repair are
# done.
set block [ord::get_db_block]
set trunk_rule NULL
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        set trunk_rule $rule
        dict set ruled_nets [$net getName] 1
        $net setNonDefaultRule NULL
    }
}

source [file join [file dirname [info script]] modes.tcl]

# Scan chains stitched again on the built tree, where the level asks
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
    source [file join [file dirname [info script]] scan_restitch.tcl]
}

# A level with placed trunks trims their taps to one level per clock
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
    source [file join [file dirname [info script]] clock_trim.tcl]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Trunk rule back for routing
# A delay cell takes on the rule of the net that it splits, so the rule goes
# back on the trunk's nets and down each chain of delay cells below them.
if {[dict size $ruled_nets] > 0} {
    set delay_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^(clk|ring)_trim_} [$inst getName]]} {
            lappend delay_cells $inst
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst $delay_cells {
            set input ""
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    set input [[$iterm getNet] getName]
                } elseif {[$iterm isOutputSignal]} {
                    set output [[$iterm getNet] getName]
                }
            }
            if {[dict exists $ruled_nets $input] && $output ne "" && ![dict exists $ruled_nets $output]} {
                dict set ruled_nets $output 1
                set grown 1
            }
        }
    }
    foreach name [dict keys $ruled_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 938 "the trunk net $name was lost in the trim, so its rule can't go back"
        }
        $net setNonDefaultRule $trunk_rule
    }
    puts "cts: clock_trunk rule back on [dict size $ruled_nets] nets"
}
