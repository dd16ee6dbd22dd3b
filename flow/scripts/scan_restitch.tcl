# ============================================================================
# scan_restitch.tcl : scan chains re-ordered by clock leaf after the tree
# ============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc distance {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    expr {abs($to_x - $from_x) + abs($to_y - $from_y)}
}

proc is_latch {inst} {
    string match DLL* [[$inst getMaster] getName]
}

proc scan_input {inst} {
    $inst findITerm [expr {[is_latch $inst] ? "D" : "SI"}]
}

proc scan_output {inst} {
    $inst findITerm [expr {[is_latch $inst] ? "Q" : "QN"}]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Scan inputs that a net reaches directly or through buffers
proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend found $iterm
        } elseif {$pin eq "A" && [string match BUF* $master]} {
            lappend found {*}[scan_sinks [[$inst findITerm Y] getNet]]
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

# Repair buffered some long hops at placement. Such a buffer serves its hop
# alone, so it is removed once the hop is re-stitched. Port buffers are kept.
proc hop_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            break
        }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    list $net $buffers
}

proc trace_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    set out_name "scan_out\[$index\]"
    while {![reaches_port $net $out_name]} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            utl::error FLW 933 "scan chain $index splits or breaks after [llength $elements] cells"
        }
        set inst [[lindex $sinks 0] getInst]
        lappend elements $inst
        set net [[scan_output $inst] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 933 "scan chain $index breaks at [$inst getName]"
        }
    }
    return $elements
}

set ring_names {}
foreach cell [all_registers -clock [get_clocks -quiet ring_clk] -cells] {
    dict set ring_names [[sta::sta_to_db_inst $cell] getName] 1
}

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getNet] ne "NULL"} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    utl::error FLW 934 "no stitched scan chain to re-order"
}

# ----------------------------------------------------------------------------
# Clock leaves and their arrival
# ----------------------------------------------------------------------------

# Hold binds at the fast corner, so leaves are ranked by their early
# arrival there.
set arrival_scene fast

proc early_arrival {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $scene} {
            continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time < $found} {
            set found $time
        }
    }
    $paths finish
    return $found
}

set leaf_sum {}
set leaf_count {}
set ::leaf_of {}
set ::arrival_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DLL* $master]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set arrival [early_arrival [get_pins "[$inst getName]/CLK"] $arrival_scene]
    if {$net eq "NULL" || $arrival eq ""} {
        utl::error FLW 935 "[$inst getName] has no clock arrival at the $arrival_scene corner"
    }
    dict set ::leaf_of [$inst getName] [$net getName]
    dict set ::arrival_of [$inst getName] $arrival
    if {![dict exists $leaf_sum [$net getName]]} {
        dict set leaf_sum [$net getName] 0.0
    }
    dict set leaf_sum [$net getName] [expr {[dict get $leaf_sum [$net getName]] + $arrival}]
    dict incr leaf_count [$net getName]
}
set ::leaf_arrival {}
dict for {leaf sum} $leaf_sum {
    dict set ::leaf_arrival $leaf [expr {$sum / [dict get $leaf_count $leaf]}]
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage takes its D from a register of the other domain, or sits in
# a synchronizer's first stage by name. Its second stage must follow it.
proc register_behind {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return $inst
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The one scan cell whose D the first stage reaches, scan pins aside
proc register_ahead {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
        set sinks {}
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] ne "SI"
                    && !([is_latch [$sink getInst]] && [string match scan_lockup* [[$sink getInst] getName]])} {
                lappend sinks $sink
            }
        }
        if {[llength $sinks] != 1} {
            return NULL
        }
        set inst [[lindex $sinks 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [expr {[[[lindex $sinks 0] getMTerm] getName] eq "D" ? $inst : "NULL"}]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return NULL
        }
        set net [[$inst findITerm Y] getNet]
    }
    return NULL
}

set first_stage {}
set ::second_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set source [register_behind [$inst findITerm D]]
    set crossing 0
    if {$source ne "NULL"} {
        set crossing [expr {[dict exists $ring_names [$source getName]] != [dict exists $ring_names $name]}]
    }
    if {!$crossing && ![regexp {sync[^/]*\.stage1} $name]} {
        continue
    }
    dict set first_stage $name 1
    set second [$block findInst [string map {stage1 stage2} $name]]
    if {$second eq "NULL" || $second eq $inst} {
        set second [register_ahead [$inst findITerm QN]]
    }
    if {$second ne "NULL"} {
        dict set ::second_of $name $second
    }
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Leaves are taken from late to early arrival. Each next leaf is the nearest
# of those that arrive within this window of the latest left, so a hop
# between leaves captures at most this much after it launches.
set ::arrival_window 5.0

# Units are single cells or synchronizer pairs, as {cells leaf}
proc units_of {cells} {
    set names {}
    foreach inst $cells {
        dict set names [$inst getName] $inst
    }
    set partners {}
    dict for {first second} $::second_of {
        if {[dict exists $names $first] && [dict exists $names [$second getName]]} {
            dict set partners [$second getName] $first
        }
    }
    set units {}
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $partners $name]} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $::second_of $name] && [dict exists $partners [[dict get $::second_of $name] getName]]} {
            lappend unit [dict get $::second_of $name]
        }
        lappend units [list $unit [dict get $::leaf_of $name]]
    }
    return $units
}

# Nearest neighbour within a leaf, from a point, with an optional last unit
proc leaf_tour {units point last} {
    set tour {}
    while {[llength $units]} {
        set best -1
        set best_distance 1e12
        for {set i 0} {$i < [llength $units]} {incr i} {
            set d [distance $point [location [lindex $units $i 0 0]]]
            if {$d < $best_distance} {
                set best_distance $d
                set best $i
            }
        }
        set unit [lindex $units $best]
        lappend tour $unit
        set units [lreplace $units $best $best]
        set point [location [lindex $unit 0 end]]
    }
    if {$last ne ""} {
        lappend tour $last
    }
    return $tour
}

# Orders a pool of units from a start point, with the final leaf's units
# last and a given last unit after them
proc order_pool {units point final_leaf last} {
    set groups {}
    foreach unit $units {
        if {$unit ne $last} {
            dict lappend groups [lindex $unit 1] $unit
        }
    }
    set final_units {}
    if {[dict exists $groups $final_leaf]} {
        set final_units [dict get $groups $final_leaf]
        set groups [dict remove $groups $final_leaf]
    }
    set order {}
    while {[dict size $groups]} {
        set latest -1e12
        foreach leaf [dict keys $groups] {
            set latest [expr {max($latest, [dict get $::leaf_arrival $leaf])}]
        }
        set best ""
        set best_distance 1e12
        foreach leaf [lsort [dict keys $groups]] {
            if {[dict get $::leaf_arrival $leaf] < $latest - $::arrival_window} {
                continue
            }
            foreach unit [dict get $groups $leaf] {
                set d [distance $point [location [lindex $unit 0 0]]]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best $leaf
                }
            }
        }
        set tour [leaf_tour [dict get $groups $best] $point ""]
        set order [concat $order $tour]
        set point [location [lindex $tour end 0 end]]
        set groups [dict remove $groups $best]
    }
    if {[llength $final_units] || $last ne ""} {
        set order [concat $order [leaf_tour $final_units $point $last]]
    }
    return $order
}

proc cells_of {units} {
    set cells {}
    foreach unit $units {
        lappend cells {*}[lindex $unit 0]
    }
    return $cells
}

proc hop_length {elements} {
    set total 0.0
    for {set i 1} {$i < [llength $elements]} {incr i} {
        set total [expr {$total + [distance [location [lindex $elements [expr {$i - 1}]]] [location [lindex $elements $i]]]}]
    }
    return $total
}

# Hops between two leaves, and those that capture later than they launch
proc leaf_hops {elements} {
    set between 0
    set later 0
    for {set i 1} {$i < [llength $elements]} {incr i} {
        set from [[lindex $elements [expr {$i - 1}]] getName]
        set to [[lindex $elements $i] getName]
        if {[dict get $::leaf_of $from] eq [dict get $::leaf_of $to]} {
            continue
        }
        incr between
        if {[dict get $::arrival_of $to] > [dict get $::arrival_of $from]} {
            incr later
        }
    }
    list $between $later
}

# ----------------------------------------------------------------------------
# Re-stitching
# ----------------------------------------------------------------------------

set report {}
set removed 0
set totals {before 0.0 after 0.0 between_before 0 between_after 0 later_before 0 later_after 0}
foreach index $chains {
    set elements [trace_chain $block $index]
    set latches {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
        if {[is_latch [lindex $elements $i]]} {
            lappend latches $i
        }
    }

    # A chain holds main cells alone, or a ring segment between two lockup
    # latches with main cells on both sides.
    set main_cells {}
    set ring_cells {}
    set entry_latch ""
    set exit_latch ""
    if {[llength $latches] == 0} {
        set main_cells $elements
    } elseif {[llength $latches] == 2 && [lindex $latches 0] > 0 && [lindex $latches 1] < [llength $elements] - 1} {
        lassign $latches entry exit
        set entry_latch [lindex $elements $entry]
        set exit_latch [lindex $elements $exit]
        set ring_cells [lrange $elements [expr {$entry + 1}] [expr {$exit - 1}]]
        set main_cells [concat [lrange $elements 0 [expr {$entry - 1}]] [lrange $elements [expr {$exit + 1}] end]]
    } else {
        utl::error FLW 936 "scan chain $index has [llength $latches] lockup latches where 0 or 2 are stitched"
    }
    foreach inst $main_cells {
        if {[dict exists $ring_names [$inst getName]]} {
            utl::error FLW 936 "scan chain $index holds ring cell [$inst getName] outside its segment"
        }
    }
    foreach inst $ring_cells {
        if {![dict exists $ring_names [$inst getName]]} {
            utl::error FLW 936 "scan chain $index holds main cell [$inst getName] in its ring segment"
        }
    }

    # The scan input's net, behind any buffers of repair
    set first [lindex $elements 0]
    lassign [hop_buffers [scan_input $first]] entry_net buffers
    set stale $buffers
    foreach inst [lrange $elements 1 end] {
        lappend stale {*}[lindex [hop_buffers [scan_input $inst]] 1]
    }

    # The last cell stays, since it drives the scan output in function too.
    set last_cell [lindex $elements end]
    set main_units [units_of $main_cells]
    set last_unit [lsearch -exact -inline -index 0 $main_units [list $last_cell]]
    if {$last_unit eq ""} {
        utl::error FLW 936 "scan chain $index ends on [$last_cell getName], which is paired"
    }
    set entry_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set start [list [ord::dbu_to_microns [$entry_box xCenter]] [ord::dbu_to_microns [$entry_box yCenter]]]
    set entry_driver [driver_of $entry_net]
    if {$entry_driver ne "NULL"} {
        set start [location [$entry_driver getInst]]
    }

    # The ring segment, with its latches, joins the main cells as one unit
    # on the entry latch's leaf, so the hop into that latch launches from
    # its own leaf where the leaf holds main cells too. The segment closes
    # with the exit latch's leaf.
    set final_leaf [lindex $last_unit 1]
    if {$entry_latch ne ""} {
        set exit_leaf [dict get $::leaf_of [$exit_latch getName]]
        set ring_order [order_pool [units_of $ring_cells] [location $entry_latch] $exit_leaf ""]
        set segment [concat [list $entry_latch] [cells_of $ring_order] [list $exit_latch]]
        lappend main_units [list $segment [dict get $::leaf_of [$entry_latch getName]]]
    }
    set main_order [order_pool $main_units $start $final_leaf $last_unit]

    # As in the stitch, a main cell comes ahead of the segment
    if {[lindex $main_order 0 0 0] eq $entry_latch} {
        set main_order [concat [lrange $main_order 1 1] [lrange $main_order 0 0] [lrange $main_order 2 end]]
    }
    set order [cells_of $main_order]
    if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $elements {$inst getName}]]} {
        utl::error FLW 937 "scan chain $index would change its cells in re-ordering"
    }
    set flops {}
    foreach inst $order {
        if {![is_latch $inst]} {
            lappend flops $inst
        }
    }
    if {[dict exists $first_stage [[lindex $flops end] getName]]} {
        utl::error FLW 937 "scan chain $index would end on first stage [[lindex $flops end] getName]"
    }

    lassign [leaf_hops $elements] between_before later_before
    lassign [leaf_hops $order] between_after later_after
    dict set totals before [expr {[dict get $totals before] + [hop_length $elements]}]
    dict set totals after [expr {[dict get $totals after] + [hop_length $order]}]
    dict incr totals between_before $between_before
    dict incr totals between_after $between_after
    dict incr totals later_before $later_before
    dict incr totals later_after $later_after

    # Stitch in the new order
    set net $entry_net
    foreach inst $order {
        set pin [scan_input $inst]
        if {[$pin getNet] ne $net} {
            $pin disconnect
            $pin connect $net
        }
        set net [[scan_output $inst] getNet]
    }

    foreach buffer $stale {
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
    }

    set traced [trace_chain $block $index]
    if {[lmap inst $traced {$inst getName}] ne [lmap inst $order {$inst getName}]} {
        utl::error FLW 937 "scan chain $index does not trace as re-stitched"
    }
    lappend report [format "scan: chain %2d  scan_in\[%d\] -> %5d cells (%d ring) -> scan_out\[%d\], %d leaf changes, %d capture later, were %d and %d" \
        $index $index [llength $flops] [llength $ring_cells] $index $between_after $later_after $between_before $later_before]
}

puts [join $report "\n"]
puts [format "scan: %d chains re-stitched by clock leaf, %d hop buffers removed, hop length %.0f um, was %.0f um" \
    [llength $chains] $removed [dict get $totals after] [dict get $totals before]]
puts [format "scan: %d hops between leaves, %d of them capture later than they launch, were %d and %d" \
    [dict get $totals between_after] [dict get $totals later_after] [dict get $totals between_before] [dict get $totals later_before]]
