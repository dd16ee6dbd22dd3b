# ============================================================================
# measure_flat_clocks.tcl : mean clock arrival of each level, timed flat
# ============================================================================

set mode   $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set limit  $::env(MEASURE_FLAT_LIMIT)
set label  "flat clocks $mode at $corner"

proc fail_now {message} {
    puts "measure $::label: FAIL ($message)"
    exit 1
}

foreach name {MEASURE_FLAT_TOP MEASURE_FLAT_NETLISTS MEASURE_FLAT_PARTITIONS MEASURE_FLAT_TOP_SPEF MEASURE_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "$name is not set"
    }
}
foreach file [concat $::env(MEASURE_FLAT_NETLISTS) [dict values $::env(MEASURE_FLAT_PARTITIONS)] \
        $::env(MEASURE_FLAT_TOP_SPEF) $::env(MEASURE_SDC)] {
    if {![file readable $file]} {
        fail_now "input $file is missing"
    }
}

# ============================================================================
# Design
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts libraries.tcl]
read_cell_libraries [dict get {slow SS fast FF} $corner]
if {[llength [get_lib_cells -quiet */fakeregfile_32x46]] == 0} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
}

foreach netlist $::env(MEASURE_FLAT_NETLISTS) {
    if {[catch {read_verilog $netlist} message]} {
        fail_now "$netlist can't be read: $message"
    }
}
if {[catch {link_design $::env(MEASURE_FLAT_TOP)} message]} {
    fail_now "$::env(MEASURE_FLAT_TOP) can't be linked: $message"
}

dict for {instance spef} $::env(MEASURE_FLAT_PARTITIONS) {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        fail_now "$instance is not linked to a netlist of its own"
    }
    if {[catch {read_spef -path $instance $spef} message]} {
        fail_now "$spef can't be read into $instance: $message"
    }
}
if {[catch {read_spef $::env(MEASURE_FLAT_TOP_SPEF)} message]} {
    fail_now "$::env(MEASURE_FLAT_TOP_SPEF) can't be read: $message"
}

# Insertion delays are nominal, so the OCV derates are taken off
set ::clock_tree_built 1
if {[catch {read_sdc $::env(MEASURE_SDC)} message]} {
    fail_now "$::env(MEASURE_SDC) can't be read: $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# ============================================================================
# Mean arrival of each level
# ============================================================================

# The sinks are those whose mean the port budgets count from: the rising
# edge registers of each clock, midway between early and late, without
# macros and clock gates. A register belongs to the partition instance that
# holds it, and any other to the top.
set partitions [dict keys $::env(MEASURE_FLAT_PARTITIONS)]
set failures 0
set clocks 0
puts "measure wires extracted, every level flat, clocks propagated, no derates"
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        set level $::env(MEASURE_FLAT_TOP)
        foreach instance $partitions {
            if {[string match $instance/* [get_full_name $pin]]} {
                set level $instance
            }
        }
        dict lappend arrivals $level \
            [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {[dict size $arrivals] == 0} {
        continue
    }
    incr clocks

    puts [format "measure %-20s %7s %7s %7s %7s %6s" "[get_name $clock] at $corner, ps" min mean max skew sinks]
    set means {}
    foreach level [concat $::env(MEASURE_FLAT_TOP) $partitions] {
        if {![dict exists $arrivals $level]} {
            puts [format "measure   %-18s no register of [get_name $clock]" $level]
            incr failures
            continue
        }
        set values [dict get $arrivals $level]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend means $mean
        puts [format "measure   %-18s %7.1f %7.1f %7.1f %7.1f %6d" $level $low $mean $high [expr {$high - $low}] [llength $values]]
    }
    set between [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set ok [expr {[llength $means] == [llength $partitions] + 1 && $between <= $limit}]
    if {!$ok} {
        incr failures
    }
    puts [format "measure flat %s in %s at %s: %s (%d levels, means %.1f ps apart, limit %.1f ps)" \
        [get_name $clock] $mode $corner [expr {$ok ? "pass" : "FAIL"}] [llength $means] $between $limit]
}

if {$clocks == 0} {
    fail_now "no clock reaches a register"
}
puts "measure $label: [expr {$failures ? "FAIL" : "pass"}] ($failures clocks missed)"
exit [expr {$failures > 0}]
