# ============================================================================
# measure_clocks.tcl : clock insertion delay and skew of each tree
# ============================================================================

set corner $::env(MEASURE_CORNER)

# ============================================================================
# Timing set-up
# ============================================================================

# Insertion delays are nominal, so the SDC's OCV derates are taken off.
# Early and late arrivals at one pin still differ by a few percent, which
# is no skew between pins, so each sink counts midway between the two,
# as the port budgets do. The widest gap is reported beside the skew.
set level $::env(MEASURE_LEVEL)
set limit $::env(MEASURE_SKEW_LIMIT)

source [file join [file dirname [info script]] .. flow scripts libraries.tcl]
read_db $::env(MEASURE_ODB)
read_cell_libraries [dict get {slow SS fast FF} $corner]
foreach view $::env(MEASURE_VIEWS) {
    read_liberty $view
}
read_sdc $::env(MEASURE_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(MEASURE_SPEF) ne ""} {
    read_spef $::env(MEASURE_SPEF)
    set wires "extracted ([file tail $::env(MEASURE_SPEF)])"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ============================================================================
# Tree roots
# ============================================================================

set block [ord::get_db_block]

# Buffers, inverters and clock gates belong to the tree. The walk back from
# a sink stops at a port, or at any other cell, such as the top's clock
# muxes. Timing repair may clone such a cell, so a tree is named by the
# ports that feed that cell and one more level of logic, not by the cell.
# Depth counts buffers and inverters only.
proc cone_ports {net levels} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports] > 0 || $levels == 0} {
        return $ports
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cost [expr {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] ? 0 : 1}]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend ports {*}[cone_ports [$input getNet] [expr {$levels - $cost}]]
            }
        }
    }
    return $ports
}

set roots {}
proc tree_root {net} {
    if {[dict exists $::roots [$net getName]]} {
        return [dict get $::roots [$net getName]]
    }
    set found [list [$net getName] 0]
    foreach bterm [$net getBTerms] {
        set found [list [$bterm getName] 0]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master -> kind]} {
            set input [$inst findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]]
            lassign [tree_root [$input getNet]] name depth
            set found [list $name [expr {$kind eq "ICG" ? $depth : $depth + 1}]]
        } else {
            set found [list [join [lsort -unique [cone_ports $net 2]] ","] 0]
        }
    }
    dict set ::roots [$net getName] $found
    return $found
}

# ============================================================================
# Sinks
# ============================================================================

# Sinks are the clock pins of flops and latches. Clock gates pass the
# clock on, and macros (SRAMs, partitions) carry their own insertion, so
# neither is a sink. A partition's clock pins are listed for the flat view.
set results [open $::env(MEASURE_OUT) w]
puts $results [list level $level corner $corner database [file normalize $::env(MEASURE_ODB)]]

if {[llength [all_clocks]] == 0} {
    puts "measure $level clocks at $corner: FAIL (no clocks in the constraints)"
    exit 1
}

set failures 0
set block_pins {}
puts "measure wires $wires, clocks propagated, no derates"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set trees {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [tree_root [$iterm getNet]] root depth
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set arrival [expr {($early + $late) / 2.0}]
        if {[$master isBlock]} {
            dict set block_pins [list [$inst getName] [[$iterm getMTerm] getName]] [list [$master getName] $root $arrival]
            continue
        }
        if {[string match ICG* [$master getName]]} {
            continue
        }
        dict lappend trees $root [list $arrival [expr {$late - $early}] $depth]
    }

    dict for {root sinks} $trees {
        set arrivals [lmap sink $sinks {lindex $sink 0}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set gap [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
        set unbuffered [llength [lsearch -all -index 2 $sinks 0]]
        puts $results [list tree $name $root [llength $sinks] $low $mean $high]

        set skew [expr {$high - $low}]
        set problems {}
        if {$unbuffered > 0} {
            lappend problems "$unbuffered sinks with no buffer from the root"
        }
        if {$skew > $limit} {
            lappend problems "skew over $limit ps"
        }
        if {[llength $problems] > 0} {
            incr failures
        }
        puts [format "measure %s %s from %s at %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps, early to late up to %.1f ps: %s" \
            $level $name $root $corner [llength $sinks] $low $high $mean $skew $gap \
            [expr {[llength $problems] ? "FAIL ([join $problems {, }])" : "pass"}]]
    }
    if {[dict size $trees] == 0} {
        puts "measure $level $name at $corner: FAIL (no sinks)"
        incr failures
    }
}

# A macro counts as a sink of every clock that reaches any of its clock
# pins, so each pin is listed once, under the tree that drives it.
dict for {key figures} $block_pins {
    lassign $key inst pin
    lassign $figures master root arrival
    if {$master in $::env(MEASURE_PARTITIONS)} {
        puts $results [list pin $inst $pin $master $root $arrival]
    }
    puts [format "measure %s %s %s/%s from %s at %s: %.1f ps" $level $master $inst $pin $root $corner $arrival]
}
close $results

puts "measure $level clocks at $corner: [expr {$failures ? "FAIL" : "pass"}] ($failures trees failed)"
if {$failures} {
    exit 1
}
