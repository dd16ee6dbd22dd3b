# ============================================================================
# place_checks.tcl : constraints, macros and supplies after placement
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

read_cell_libraries SS
if {[info exists ::env(FLOW_VIEWS)]} {
    foreach view $::env(FLOW_VIEWS) {
        read_liberty $view
    }
}

set failures 0
proc report_check {name count detail} {
    if {$count == 0} {
        puts "check $name: pass"
    } else {
        incr ::failures
        puts "check $name: FAIL ($count: $detail)"
    }
}

# ============================================================================
# Constraints
# ============================================================================

with_output_to_variable sdc_log {
    read_sdc $::env(FLOW_SDC)
}
set unmatched {}
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend unmatched [string trim $line]
    }
}
report_check unmatched_constraints [llength $unmatched] [lrange $unmatched 0 2]

with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> unconstrained
report_check unconstrained_endpoints $unconstrained \
    [lrange [split [string trim $setup_log] "\n"] 1 3]

# ============================================================================
# Macros
# ============================================================================

set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend illegal "$name off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
            && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
report_check macros [llength $illegal] [lrange $illegal 0 2]

# ============================================================================
# Supplies
# ============================================================================

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report_check supply_pins [llength $loose] [lrange $loose 0 2]

# Before legalization the cells' rails are off the rows, so the grid is
# checked alone there. Their supply pins are checked above.
set grid_args {}
if {[string match *place_gp* $::env(FLOW_ODB)]} {
    set grid_args -floorplanning
}
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net {*}$grid_args} message]
    report_check supply_grid_$net $status $message
}

puts "checks: [expr {$failures == 0 ? "all passed" : "$failures failed"}]"
if {$failures > 0} {
    exit 1
}
