# ============================================================================
# floorplan.tcl : scan swap and outline figures after the floorplan
# ============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------------
# Port nets of the top
# ----------------------------------------------------------------------------

# Each ingress port stands 2 um below its slice pin, with the slice's own
# port buffer behind it. Those nets stay bare, because a port buffer or
# repair buffer could only be placed beyond the slice.
if {$::env(DESIGN_NAME) eq "ssw_top"} {
    set bare 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match s_axis_* [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set partition_pins 0
        set other_pins 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                incr partition_pins
            } else {
                incr other_pins
            }
        }
        if {$partition_pins > 0 && $other_pins == 0} {
            $net setDoNotTouch 1
            incr bare
        }
    }
    puts "floorplan: $bare ingress port nets join a slice pin directly and stay unbuffered"
}

# ----------------------------------------------------------------------------
# Outline figures
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDF* [$master getName]]} {
        incr flops
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "outline: cells %.1f um2 (%d scan flops), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "outline: utilization %.1f%% of the core, cells %.1f%% of the area beside macros" \
    $utilization $free_utilization]
