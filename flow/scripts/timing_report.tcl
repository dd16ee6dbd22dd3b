# ============================================================================
# timing_report.tcl : setup at SS or hold at FF of a saved stage
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_ODB)
set delay [dict get {slow max fast min} $::env(FLOW_CORNER)]

read_cell_libraries [dict get {slow SS fast FF} $::env(FLOW_CORNER)]
foreach view $::env(FLOW_VIEWS) {
    read_liberty $view
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

report_tns -$delay
report_wns -$delay
report_worst_slack -$delay
if {$delay eq "max"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Logic depth counts the cells between the launching and capturing pins.
# Time splits into cell delays (pin to pin inside a cell) and wires.
set count $::env(FLOW_PATHS)
set path_ends [find_timing_paths -path_delay $delay -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack -slack_max 1e9]
puts [format "%-8s %-6s %-7s %-7s %s" slack depth cells wires "start -> end"]
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set points [get_property $path_end points]
    set cells {}
    set cell_time 0.0
    set wire_time 0.0
    set previous_pin ""
    set previous_arrival 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        set inst [expr {$cell eq "" ? [get_full_name $pin] : [get_full_name $cell]}]
        if {$previous_pin ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {$inst eq $previous_inst} {
                set cell_time [expr {$cell_time + $step}]
            } else {
                set wire_time [expr {$wire_time + $step}]
            }
        }
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
        set previous_pin $pin
        set previous_inst $inst
        set previous_arrival $arrival
    }
    set depth [expr {max(0, [llength $cells] - 2)}]
    puts [format "%-8.1f %-6d %-7.1f %-7.1f %s -> %s" [get_property $path_end slack] $depth \
        $cell_time $wire_time [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
