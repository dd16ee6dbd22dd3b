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

# Hold binds at the fast corner, so hops are judged by the arrivals there
set ::arrival_scene fast

proc clock_arrival {pin scene side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $scene} {
            continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

set leaf_sum {}
set late_sum {}
set leaf_count {}
set ::leaf_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DLL* $master]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set arrival [clock_arrival [get_pins "[$inst getName]/CLK"] $::arrival_scene min]
    set late [clock_arrival [get_pins "[$inst getName]/CLK"] $::arrival_scene max]
    if {$net eq "NULL" || $arrival eq "" || $late eq ""} {
        utl::error FLW 935 "[$inst getName] has no clock arrival at the $::arrival_scene corner"
    }
    dict set ::leaf_of [$inst getName] [$net getName]
    if {![dict exists $leaf_sum [$net getName]]} {
        dict set leaf_sum [$net getName] 0.0
        dict set late_sum [$net getName] 0.0
    }
    dict set leaf_sum [$net getName] [expr {[dict get $leaf_sum [$net getName]] + $arrival}]
    dict set late_sum [$net getName] [expr {[dict get $late_sum [$net getName]] + $late}]
    dict incr leaf_count [$net getName]
}
set ::leaf_arrival {}
set ::leaf_late {}
dict for {leaf sum} $leaf_sum {
    dict set ::leaf_arrival $leaf [expr {$sum / [dict get $leaf_count $leaf]}]
    dict set ::leaf_late $leaf [expr {[dict get $late_sum $leaf] / [dict get $leaf_count $leaf]}]
}

# Clock net that drives a leaf's tree buffer or gate, or "" at the root
proc clock_parent {net_name} {
    if {[dict exists $::clock_parent $net_name]} {
        return [dict get $::clock_parent $net_name]
    }
    set parent ""
    set driver [driver_of [[ord::get_db_block] findNet $net_name]]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin ""
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set pin A
        } elseif {[string match ICG* $master]} {
            set pin CLK
        }
        if {$pin ne "" && [[$inst findITerm $pin] getNet] ne "NULL"} {
            set parent [[[$inst findITerm $pin] getNet] getName]
        }
    }
    dict set ::clock_parent $net_name $parent
    return $parent
}
set ::clock_parent {}

# Late less early arrival where a clock net leaves its driver, which the
# timer credits back on paths whose clocks part below that net
proc pessimism {net_name} {
    if {[dict exists $::pessimism $net_name]} {
        return [dict get $::pessimism $net_name]
    }
    set value 0.0
    set driver [driver_of [[ord::get_db_block] findNet $net_name]]
    if {$driver ne "NULL"} {
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set early [clock_arrival $pin $::arrival_scene min]
        set late [clock_arrival $pin $::arrival_scene max]
        if {$early ne "" && $late ne ""} {
            set value [expr {$late - $early}]
        }
    }
    dict set ::pessimism $net_name $value
    return $value
}
set ::pessimism {}

proc ancestors {leaf} {
    set path {}
    for {set node $leaf} {$node ne ""} {set node [clock_parent $node]} {
        lappend path $node
    }
    return $path
}

# Skew that a hop from one leaf to another adds to its hold check
proc hop_skew {from to} {
    set credit 0.0
    set above [ancestors $from]
    foreach node [ancestors $to] {
        if {$node in $above} {
            set credit [pessimism $node]
            break
        }
    }
    expr {[dict get $::leaf_late $to] - [dict get $::leaf_arrival $from] - $credit}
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

# Leaves are swept along the band as the stitch ran it. A leaf may be taken
# up to this distance ahead of its turn, to find one that the hop reaches
# with at most this much added hold skew. Hops within a leaf keep about
# 25 ps of hold slack at the fast corner, so the limit leaves the margin.
set ::sweep_reach 10.0
set ::skew_limit 10.0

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

# Orders a pool of units, with the final leaf's units last and a given
# last unit after them. The sweep runs east through the lower half of the
# band and back west through its upper half. The next leaf is the first in
# reach within the skew limit, else the one in reach that adds least.
proc order_pool {units point final_leaf last} {
    set groups {}
    set ys {}
    foreach unit $units {
        if {$unit ne $last} {
            dict lappend groups [lindex $unit 1] $unit
        }
        lappend ys [lindex [location [lindex $unit 0 0]] 1]
    }
    set ys [lsort -real $ys]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set final_units {}
    if {[dict exists $groups $final_leaf]} {
        set final_units [dict get $groups $final_leaf]
        set groups [dict remove $groups $final_leaf]
    }
    set keyed {}
    set segment_leaf {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        foreach unit $members {
            lassign [location [lindex $unit 0 0]] ux uy
            set x [expr {$x + $ux}]
            set y [expr {$y + $uy}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        lappend keyed [list $leaf [expr {$y < $middle ? $x : 1e6 - $x}]]
        dict set segment_leaf $leaf 0
        foreach unit $members {
            if {[is_latch [lindex $unit 0 0]]} {
                dict set segment_leaf $leaf 1
            }
        }
    }
    set sweep [lsort -real -index 1 $keyed]
    set sequence {}
    set current ""
    while {[llength $sweep]} {
        set best 0
        if {$current ne ""} {
            set best_skew 1e12
            set reach [expr {[lindex $sweep 0 1] + $::sweep_reach}]
            for {set i 0} {$i < [llength $sweep] && [lindex $sweep $i 1] <= $reach} {incr i} {
                set skew [hop_skew $current [lindex $sweep $i 0]]
                if {$skew <= $::skew_limit} {
                    set best $i
                    break
                }
                if {$skew < $best_skew} {
                    set best_skew $skew
                    set best $i
                }
            }
        }
        set leaf [lindex $sweep $best 0]
        set sweep [lreplace $sweep $best $best]
        lappend sequence $leaf
        # The exit latch opens half a period after the edge, so the hop
        # behind the ring segment needs no care.
        set current [expr {[dict get $segment_leaf $leaf] ? "" : $leaf}]
    }

    # Each leaf's tour starts nearest the previous cell. The ring segment
    # closes its leaf's tour.
    set order {}
    for {set k 0} {$k < [llength $sequence]} {incr k} {
        set members [dict get $groups [lindex $sequence $k]]
        set closing ""
        foreach unit $members {
            if {[is_latch [lindex $unit 0 0]]} {
                set closing $unit
            }
        }
        if {$closing ne ""} {
            set members [lsearch -all -inline -exact -not $members $closing]
        }
        set tour [leaf_tour $members $point $closing]
        set order [concat $order $tour]
        set point [location [lindex $tour end 0 end]]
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

# Hops between two leaves, and those that add hold skew
proc leaf_hops {elements} {
    set between 0
    set skewed 0
    for {set i 1} {$i < [llength $elements]} {incr i} {
        set from [dict get $::leaf_of [[lindex $elements [expr {$i - 1}]] getName]]
        set to [dict get $::leaf_of [[lindex $elements $i] getName]]
        if {$from eq $to} {
            continue
        }
        incr between
        if {[hop_skew $from $to] > $::skew_limit} {
            incr skewed
        }
    }
    list $between $skewed
}

# ----------------------------------------------------------------------------
# Re-stitching
# ----------------------------------------------------------------------------

set report {}
set removed 0
set totals {before 0.0 after 0.0 between_before 0 between_after 0 skewed_before 0 skewed_after 0}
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
    # on the entry latch's leaf, whose tour it closes. Inside, it ends on
    # the exit latch's leaf.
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

    lassign [leaf_hops $elements] between_before skewed_before
    lassign [leaf_hops $order] between_after skewed_after
    dict set totals before [expr {[dict get $totals before] + [hop_length $elements]}]
    dict set totals after [expr {[dict get $totals after] + [hop_length $order]}]
    dict incr totals between_before $between_before
    dict incr totals between_after $between_after
    dict incr totals skewed_before $skewed_before
    dict incr totals skewed_after $skewed_after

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
    lappend report [format "scan: chain %2d  scan_in\[%d\] -> %5d cells (%d ring) -> scan_out\[%d\], %d hops between leaves, were %d" \
        $index $index [llength $flops] [llength $ring_cells] $index $between_after $between_before]
}

puts [join $report "\n"]
puts [format "scan: %d chains re-stitched by clock leaf, %d hop buffers removed, hop length %.0f um, was %.0f um" \
    [llength $chains] $removed [dict get $totals after] [dict get $totals before]]
puts [format "scan: %d hops between leaves, %d of them adding hold skew, were %d and %d" \
    [dict get $totals between_after] [dict get $totals skewed_after] [dict get $totals between_before] [dict get $totals skewed_before]]
