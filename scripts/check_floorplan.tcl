# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set design $::env(DESIGN_NAME)
set odb_file $::env(FLOW_ODB)
set config_file [file join [file dirname [info script]] .. flow $design config.mk]

read_db $odb_file
set block [ord::get_db_block]
set partition [expr {$design ne "ssw_top"}]

set failures 0
set passes 0
proc report_check {name ok detail} {
    set detail [string trim [regsub -all {[ ,:]+$} $detail ""]]
    if {$ok} {
        incr ::passes
        puts "check $name: pass ($detail)"
    } else {
        incr ::failures
        puts "check $name: FAIL ($detail)"
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

# Flow settings as the level's config.mk sets them
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set core [$block getCoreArea]
set die [$block getDieArea]

# ============================================================================
# Utilization
# ============================================================================

# Partitions start at 53% of the core. Taps, port buffers, repair and scan
# stitching may add up to 11 points by the end of placement: the core's
# outline was set at 39,538 synthesized cells, and the claims of the
# arbitration took it to 43,603, or 62.2% once placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$partition} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    report_check utilization_setting [expr {[dict get $settings FLOORPLAN_UTILIZATION] == 53}] \
        "FLOORPLAN_UTILIZATION [dict get $settings FLOORPLAN_UTILIZATION]"
    report_check utilization [expr {$utilization >= 51.0 && $utilization <= 64.0}] \
        [format "%.1f%% of %.1f um2, band 51 to 64" $utilization $core_area]
} else {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    report_check outline [expr {abs($ratio - 2.0) < 0.01}] [format "die %.3f x %.3f um, ratio %.3f" \
        [um [$die dx]] [um [$die dy]] $ratio]
}

# ============================================================================
# Routing layers
# ============================================================================

set top_layer [expr {$partition ? "M6" : "M7"}]
report_check routing_layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" \
    && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
    "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], limit $top_layer"

set supply_layer [expr {$partition ? "M6" : "M9"}]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bad_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_pin_layers $layer 1
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend bad_pins [$bterm getName]
            }
        }
    }
}
report_check signal_pin_layers [expr {[llength $bad_pins] == 0}] \
    "[llength $bad_pins] signal pins above $top_layer"
report_check supply_pin_layers [expr {[dict keys $supply_pin_layers] eq $supply_layer}] \
    "supply pins on [dict keys $supply_pin_layers], expected $supply_layer"

set high_power {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > [[$tech findLayer $supply_layer] getRoutingLevel]} {
                    dict set high_power [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
report_check supply_layers [expr {[dict size $high_power] == 0}] \
    "[dict size $high_power] grid layers above $supply_layer [dict keys $high_power]"

# ============================================================================
# Pin sides and column order
# ============================================================================

proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# Port number of a per-port bus bit, or -1 for a pin of no port
proc port_of {name} {
    if {![regexp {^(s_axis|m_axis|ing|egr)_(\w+)\[(\d+)\]$} $name -> interface field bit]} {
        return -1
    }
    switch $field {
        tdata -
        data    { return [expr {$bit / 32}] }
        dest    { return [expr {$bit / 16}] }
        default { return $bit }
    }
}

set expected_edges {
    {^s_axis_}                                      south
    {^m_axis_}                                      north
    {^ing_}                                         {ssw_slice north ssw_core south}
    {^egr_}                                         north
    {^ring_out_}                                    {ssw_slice east ssw_core south ssw_top east}
    {^ring_in_}                                     {ssw_slice west ssw_core south ssw_top west}
    {^(clk|ring_clk)$}                              {ssw_slice west ssw_core north ssw_top west}
    {^(clk|rst_n|ring_clk|ring_rst_n|scan_|test_mode)} west
}

set wrong_side {}
set columns {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set expected ""
    foreach {pattern side} $expected_edges {
        if {[regexp $pattern $name]} {
            set expected [expr {[llength $side] > 1 ? [dict get $side $design] : $side}]
            break
        }
    }
    if {$edge ne $expected} {
        lappend wrong_side "$name ($edge)"
    }
    set port [port_of $name]
    if {$port >= 0 && $edge in {south north}} {
        set x [um [[$bterm getBBox] xCenter]]
        set key "$edge $port"
        if {![dict exists $columns $key]} {
            dict set columns $key [list $x $x]
        }
        lassign [dict get $columns $key] low high
        dict set columns $key [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
}
report_check pin_sides [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 3]"

set disordered {}
foreach edge {south north} {
    for {set port 0} {[dict exists $columns "$edge [expr {$port + 1}]"]} {incr port} {
        set this [lindex [dict get $columns "$edge $port"] 1]
        set next [lindex [dict get $columns "$edge [expr {$port + 1}]"] 0]
        if {$this >= $next} {
            lappend disordered "$edge $port/[expr {$port + 1}]"
        }
    }
}
report_check pin_columns [expr {[llength $disordered] == 0}] \
    "[dict size $columns] port columns, [llength $disordered] overlaps $disordered"

# ============================================================================
# Macros and keep-outs
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set unfixed {}
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend unfixed [$inst getName]
    }
}
report_check macros_fixed [expr {[llength $unfixed] == 0}] "[llength $macros] macros, [llength $unfixed] unfixed $unfixed"

# Rows shorter than 14 um beside a macro get no tap.
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < 14.0} {
        incr short_rows
    }
}
report_check row_lengths [expr {$short_rows == 0}] "$short_rows rows under 14 um"

set halo [expr {$partition ? [dict get [dict merge {MACRO_ROWS_HALO_X 0} $settings] MACRO_ROWS_HALO_X] : 0.0}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[um [$box xMax]] > [um [$keepout xMin]] - $halo && [um [$box xMin]] < [um [$keepout xMax]] + $halo
            && [um [$box yMax]] > [um [$keepout yMin]] && [um [$box yMin]] < [um [$keepout yMax]]} {
            incr intruders
        }
    }
}
report_check keep_outs [expr {$intruders == 0}] "$intruders cells within $halo um beside a macro"

if {$design eq "ssw_slice"} {
    set width [um [$core dx]]
    set problems {}
    set rows {}
    foreach inst $macros {
        set box [$inst getBBox]
        set port [expr {int(floor(([um [$box xCenter]] - [um [$core xMin]]) / ($width / 4.0)))}]
        set column_centre [expr {[um [$core xMin]] + ($port + 0.5) * $width / 4.0}]
        # fakeregfile pins sit on its west edge in R0, east edge in MY
        set pins_east [expr {[$inst getOrient] eq "MY"}]
        set centre [um [$box xCenter]]
        if {$pins_east != ($centre < $column_centre)} {
            lappend problems "[$inst getName] faces away from port $port"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "[$inst getName] turned [$inst getOrient]"
        }
        dict set rows [um [$box yMin]] 1
    }
    report_check sram_orientation [expr {[llength $problems] == 0}] \
        "[llength $macros] SRAMs, pins towards their columns [lrange $problems 0 1]"
    report_check sram_row [expr {[dict size $rows] == 1}] "SRAM rows at y [dict keys $rows]"
}

if {$design eq "ssw_top"} {
    set problems {}
    set slice_boxes {}
    foreach k {0 1 2 3} {
        set inst [$block findInst u_slice$k]
        if {[$inst getOrient] ne "R0"} {
            lappend problems "u_slice$k [$inst getOrient]"
        }
        lappend slice_boxes [$inst getBBox]
    }
    for {set k 0} {$k < 3} {incr k} {
        set gap [um [expr {[[lindex $slice_boxes [expr {$k + 1}]] xMin] - [[lindex $slice_boxes $k] xMax]}]]
        if {$gap > 12.0 || $gap < 0} {
            lappend problems "channel $k is $gap um"
        }
        if {[[lindex $slice_boxes $k] yMin] != [[lindex $slice_boxes 0] yMin]} {
            lappend problems "u_slice$k off the row"
        }
    }
    set core_box [[$block findInst u_core] getBBox]
    set lift [um [expr {[$core_box yMin] - [[lindex $slice_boxes 0] yMax]}]]
    if {$lift > 12.0 || $lift < 0} {
        lappend problems "core channel $lift um"
    }
    set offset [um [expr {[$core_box xCenter] - [$die xCenter]}]]
    if {abs($offset) > 1.0} {
        lappend problems "core off centre by $offset um"
    }
    report_check partitions [expr {[llength $problems] == 0}] "[llength $problems] faults in the row of slices and the core $problems"

    # Each ingress pin must stand under the same bit of its slice.
    set master [[ord::get_db] findMaster ssw_slice]
    set misaligned 0
    for {set bit 0} {$bit < 512} {incr bit} {
        set k [expr {$bit / 128}]
        set mterm [$master findMTerm "s_axis_tdata\[[expr {$bit % 128}]\]"]
        set slice_x [expr {[[lindex $slice_boxes $k] xMin] + [[$mterm getBBox] xCenter]}]
        set top_x [[[$block findBTerm "s_axis_tdata\[$bit\]"] getBBox] xCenter]
        if {abs([um [expr {$top_x - $slice_x}]]) > 0.5} {
            incr misaligned
        }
    }
    report_check ingress_alignment [expr {$misaligned == 0}] "$misaligned data pins off their slice pin"

    set crowded 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        for {set k 0} {$k < 3} {incr k} {
            set left [lindex $slice_boxes $k]
            set right [lindex $slice_boxes [expr {$k + 1}]]
            if {[$box xMin] < [$right xMin] && [$box xMax] > [$left xMax] && [$box yMin] < [$left yMax]} {
                incr crowded
            }
        }
    }
    report_check channels [expr {$crowded == 0}] "$crowded cells in the channels between slices"
}

# ============================================================================
# Scan chains
# ============================================================================

set scan_cells {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_cells [$inst getName] $inst
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
report_check scan_swap [expr {$plain_flops == 0 && [dict size $scan_cells] > 0}] \
    "[dict size $scan_cells] scan flops, $plain_flops plain flops"

# Clock domains and synchronizer first stages, as the stitcher sees them
source [file join [file dirname [info script]] .. flow scripts libraries.tcl]
read_cell_libraries SS
read_sdc [file join [file dirname $odb_file] 1_2_yosys.sdc]
set ring {}
foreach cell [all_registers -clock [get_clocks -quiet ring_clk] -cells] {
    dict set ring [[sta::sta_to_db_inst $cell] getName] 1
}

proc next_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend found [$iterm getInst]
        } elseif {$pin eq "A" && [string match BUF* $master]} {
            set found [concat $found [next_cells [[[$iterm getInst] findITerm Y] getNet]]]
        }
    }
    return $found
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $name]} {
                return 1
            }
        }
    }
    return 0
}

set expected_chains [dict get {ssw_slice 4 ssw_core 8 ssw_top 4} $design]
set visited {}
set chain_count 0
set lengths {}
set problems {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set cells [next_cells $net]
    if {[llength $cells] == 0} {
        continue
    }
    incr chain_count
    set length 0
    set last ""
    set latched 0
    set out_name "scan_out\[$index\]"
    while {[llength $cells] == 1} {
        set inst [lindex $cells 0]
        set master [[$inst getMaster] getName]
        if {[string match DLL* $master]} {
            set latched 1
            set net [[$inst findITerm Q] getNet]
        } else {
            set name [$inst getName]
            if {[dict exists $visited $name]} {
                lappend problems "$name twice"
                break
            }
            dict set visited $name 1
            incr length
            if {$last ne "" && !$latched && [dict exists $ring $name] != [dict exists $ring [$last getName]]} {
                lappend problems "$name joins a domain without a lockup latch"
            }
            if {$last ne "" && [regexp {sync[^/]*\.stage1} [$last getName]]
                && $name ne [string map {stage1 stage2} [$last getName]]} {
                lappend problems "[$last getName] is not followed by its second stage"
            }
            set latched 0
            set last $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            break
        }
        if {[reaches_port $net $out_name]} {
            break
        }
        set cells [next_cells $net]
    }
    if {$net eq "NULL" || ![reaches_port $net $out_name]} {
        lappend problems "chain $index does not reach $out_name"
    }
    # A chain may not end on a synchronizer's first stage.
    if {$last ne ""} {
        set driver ""
        set source_net [[$last findITerm D] getNet]
        foreach iterm [$source_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set crossing [expr {$driver ne "" && [dict exists $scan_cells [$driver getName]]
            && [dict exists $ring [$driver getName]] != [dict exists $ring [$last getName]]}]
        if {$crossing || [regexp {sync[^/]*\.stage1} [$last getName]]} {
            lappend problems "chain $index ends on first stage [$last getName]"
        }
    }
    lappend lengths $length
}

if {$chain_count == 0} {
    puts "check scan_chains: not stitched at this stage"
} else {
    set missing [expr {[dict size $scan_cells] - [dict size $visited]}]
    report_check scan_chains [expr {$chain_count == $expected_chains && $missing == 0 && [llength $problems] == 0}] \
        "$chain_count of $expected_chains chains, lengths $lengths, $missing flops outside, [lrange $problems 0 2]"
}

# ============================================================================
# Verdict
# ============================================================================

puts "check $design: $passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
