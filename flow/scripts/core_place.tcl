# ============================================================================
# core_place.tcl : crossbar columns under the egress pins
# ============================================================================

# Each crossbar output keeps its selection logic and registers in a region
# under its own egress pins. Left free, the placer gathered all sixteen
# outputs between x = 55 and 115 um, and links of outputs 4 to 15 then ran
# up to 96 um sideways along the north edge, through the middle of the core.
# In columns, each input's head beat crosses the core once instead.

set block [ord::get_db_block]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Output cones
# ----------------------------------------------------------------------------

proc output_registers {block output} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_crossbar\.egr_(data|valid|last)\\\[(\d+)\\\]} [$inst getName] -> bus bit]
            && ($bus eq "data" ? $bit / 32 : $bit) == $output} {
            lappend registers $inst
        }
    }
    return $registers
}

# Cells whose every load lies in the cone, traced back from the registers'
# data pins and stopped at registers, ports and shared logic.
proc exclusive_cone {registers} {
    set cone {}
    foreach inst $registers {
        dict set cone [$inst getName] 1
    }
    set pending $registers
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    if {[dict exists $cone [$source getName]] || [[$source getMaster] isSequential]} {
                        continue
                    }
                    if {[loads_within $source $cone]} {
                        dict set cone [$source getName] 1
                        lappend next $source
                    }
                }
            }
        }
        set pending $next
    }
    return [dict keys $cone]
}

proc loads_within {inst cone} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $cone [[$load getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

# x extent of the egress pins of one port, in database units
proc egress_span {block port} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^egr_(\w+)\[(\d+)\]$} [$bterm getName] -> field bit]
            || ($field eq "data" ? $bit / 32 : $bit) != $port} {
            continue
        }
        set box [$bterm getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    return [list $low $high]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The two rows under the pins stay outside the regions, for the port
# buffers and the pin access that the last overflow sat in.
set top [expr {[$core yMax] - [ord::microns_to_dbu 0.54]}]
set bottom [expr {$top - [ord::microns_to_dbu 10.8]}]

set spans {}
for {set port 0} {$port < 16} {incr port} {
    set names [exclusive_cone [output_registers $block $port]]
    lassign [egress_span $block $port] low high
    set low [expr {max($low, [$core xMin])}]
    set high [expr {min($high, [$core xMax])}]
    lappend spans [list $low $high]

    set region [odb::dbRegion_create $block crossbar_$port]
    odb::dbBox_create $region $low $bottom $high $top
    set area 0.0
    foreach name $names {
        set inst [$block findInst $name]
        $region addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set box_area [expr {[ord::dbu_to_microns [expr {$high - $low}]] * [ord::dbu_to_microns [expr {$top - $bottom}]]}]
    puts [format "crossbar: output %2d, %3d cells, %4.1f um2 (%.0f%% of x %.3f to %.3f um)" $port \
        [llength $names] $area [expr {100.0 * $area / $box_area}] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# ----------------------------------------------------------------------------
# Gaps between slice columns
# ----------------------------------------------------------------------------

# The regions keep every other cell out, so global placement packed the
# three gaps between slice columns with input buffer entries up to the north
# edge. Their scan flops cover most M2 tracks of a row, while M4 and M6 along
# the band are full of the head-data wires to all sixteen columns, and the
# final global route overflowed on M2 there. Soft blockages keep the gaps
# free in global placement. Later repairs may still put buffers in them.
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap_low [lindex $left 1]
    set gap_high [lindex $right 0]
    if {$gap_high - $gap_low < [ord::microns_to_dbu 2.0]} {
        continue
    }
    create_blockage -region [list [ord::dbu_to_microns $gap_low] [ord::dbu_to_microns $bottom] \
        [ord::dbu_to_microns $gap_high] [ord::dbu_to_microns [$core yMax]]] -soft
    puts [format "crossbar: gap x %.3f to %.3f um kept free in global placement" \
        [ord::dbu_to_microns $gap_low] [ord::dbu_to_microns $gap_high]]
}
