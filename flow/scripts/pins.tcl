# ============================================================================
# pins.tcl : pin placement of every level by port column
# ============================================================================

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set edge_layer $::env(PIN_LAYER_EDGE)
set side_layer $::env(PIN_LAYER_SIDE)

# ----------------------------------------------------------------------------
# Pin names by group
# ----------------------------------------------------------------------------

proc bus_bits {name first count} {
    set bits {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc ingress_column {port} {
    concat [bus_bits s_axis_tvalid $port 1] [bus_bits s_axis_tready $port 1] \
        [bus_bits s_axis_tlast $port 1] [bus_bits s_axis_tdata [expr {32 * $port}] 32]
}

proc link_column {port} {
    concat [bus_bits ing_valid $port 1] [bus_bits ing_header $port 1] \
        [bus_bits ing_last $port 1] [bus_bits ing_packet_mode $port 1] \
        [bus_bits ing_credit $port 1] [bus_bits ing_data [expr {32 * $port}] 32] \
        [bus_bits ing_dest [expr {16 * $port}] 16]
}

proc egress_link_column {port} {
    concat [bus_bits egr_valid $port 1] [bus_bits egr_credit $port 1] \
        [bus_bits egr_last $port 1] [bus_bits egr_data [expr {32 * $port}] 32]
}

proc egress_column {port} {
    concat [bus_bits m_axis_tvalid $port 1] [bus_bits m_axis_tready $port 1] \
        [bus_bits m_axis_tlast $port 1] [bus_bits m_axis_tdata [expr {32 * $port}] 32]
}

proc control_pins {with_scan_clock} {
    set pins {clk rst_n ring_clk ring_rst_n}
    if {$with_scan_clock} {
        lappend pins scan_clk
    }
    concat $pins test_mode scan_en
}

proc scan_pins {chains} {
    concat [bus_bits scan_in 0 $chains] [bus_bits scan_out 0 $chains]
}

set ring_in_pins [concat ring_in_frame [bus_bits ring_in_data 0 8]]
set ring_out_pins [concat ring_out_frame [bus_bits ring_out_data 0 8]]

# ----------------------------------------------------------------------------
# Placement procedures
# ----------------------------------------------------------------------------

# Pins of a north or south run are spread evenly over it, first pin west.
proc place_row {names edge from to layer} {
    set y [expr {$edge eq "south" ? 0.0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]}]
    set step [expr {($to - $from) / [llength $names]}]
    for {set i 0} {$i < [llength $names]} {incr i} {
        place_pin -pin_name [lindex $names $i] -layer $layer \
            -location [list [expr {$from + ($i + 0.5) * $step}] $y] -force_to_die_boundary
    }
}

# Pins of a west or east run are spread evenly from south to north.
proc place_side {names edge from to layer} {
    set x [expr {$edge eq "west" ? 0.0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]}]
    set step [expr {($to - $from) / [llength $names]}]
    for {set i 0} {$i < [llength $names]} {incr i} {
        place_pin -pin_name [lindex $names $i] -layer $layer \
            -location [list $x [expr {$from + ($i + 0.5) * $step}]] -force_to_die_boundary
    }
}

# The slice splits its core width into four port columns, and the top
# repeats that split under every slice. Returns the span of each port,
# starting with the slice whose die begins at slice_x.
proc port_spans {slice_x slices} {
    lassign $::env(SLICE_CORE_AREA) llx lly urx ury
    set width [expr {($urx - $llx) / 4.0}]
    set spans {}
    for {set k 0} {$k < $slices} {incr k} {
        for {set p 0} {$p < 4} {incr p} {
            set start [expr {$slice_x + $k * $::env(SLICE_PITCH) + $llx + $p * $width}]
            lappend spans [list [expr {$start + 0.25}] [expr {$start + $width - 0.25}]]
        }
    }
    return $spans
}

# The narrower core repeats the row of slices scaled onto its own core width,
# so every port keeps its order and each column sits as close above its
# slice column as the width allows.
proc scaled_spans {spans from_low from_high to_low to_high} {
    set scale [expr {($to_high - $to_low) / ($from_high - $from_low)}]
    set scaled {}
    foreach span $spans {
        lassign $span low high
        lappend scaled [list [expr {$to_low + ($low - $from_low) * $scale}] \
            [expr {$to_low + ($high - $from_low) * $scale}]]
    }
    return $scaled
}

proc place_ports {column_proc spans edge layer} {
    set port 0
    foreach span $spans {
        place_row [$column_proc $port] $edge {*}$span $layer
        incr port
    }
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# Side pins sit near the north corners, next to the channel that brings the
# top's clock, reset, scan and ring wires.
if {$design eq "ssw_slice"} {
    set spans [port_spans 0.0 1]
    place_ports ingress_column $spans south $edge_layer
    place_ports link_column $spans north $edge_layer
    place_side [concat [control_pins 0] $ring_in_pins [scan_pins 4]] west \
        [expr {$core_ury - 22.0}] [expr {$core_ury - 1.0}] $side_layer
    place_side $ring_out_pins east [expr {$core_ury - 10.0}] [expr {$core_ury - 1.0}] $side_layer
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

# The core's ring pins take the gap over the channel between slices 1 and
# 2, next to slice 1's ring output and slice 2's ring input.
if {$design eq "ssw_core"} {
    lassign $::env(SLICE_CORE_AREA) slice_llx slice_lly slice_urx slice_ury
    set row_width [expr {3 * $::env(SLICE_PITCH) + $::env(SLICE_WIDTH)}]
    set row_low $slice_llx
    set row_high [expr {$row_width - $::env(SLICE_WIDTH) + $slice_urx}]
    set spans [scaled_spans [port_spans 0.0 4] $row_low $row_high $core_llx $core_urx]
    place_ports link_column $spans south $edge_layer
    place_ports egress_link_column $spans north $edge_layer

    set gap [list [expr {$::env(SLICE_PITCH) + $slice_urx}] [expr {2 * $::env(SLICE_PITCH) + $slice_llx}]]
    lassign [lindex [scaled_spans [list $gap] $row_low $row_high $core_llx $core_urx] 0] gap_start gap_end
    set gap_middle [expr {($gap_start + $gap_end) / 2.0}]
    place_row $ring_in_pins south [expr {$gap_start + 0.2}] [expr {$gap_middle - 0.1}] $edge_layer
    place_row $ring_out_pins south [expr {$gap_middle + 0.1}] [expr {$gap_end - 0.2}] $edge_layer

    set middle [expr {($core_lly + $core_ury) / 2.0}]
    place_side [concat [control_pins 0] [scan_pins 8]] west $middle [expr {$core_ury - 1.0}] $side_layer

    # clk and ring_clk stand at the middle of the north edge, in the gap
    # between egress ports 7 and 8, so that the trees start at the centre of
    # their registers. Their west slots stay empty, and the other pins keep
    # their places.
    set clock_gap [list [lindex $spans 7 1] [lindex $spans 8 0]]
    set clock_middle [expr {([lindex $clock_gap 0] + [lindex $clock_gap 1]) / 2.0}]
    place_row {clk ring_clk} north [expr {$clock_middle - 1.2}] [expr {$clock_middle + 1.2}] $edge_layer
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# Each ingress pin stands straight below the pin of the same bit on its
# slice, read from the slice's own view, so one slice pin placement serves
# all four copies.
if {$design eq "ssw_top"} {
    set slice_master [[ord::get_db] findMaster ssw_slice]
    set placements [partition_placements $block]
    for {set port 0} {$port < 16} {incr port} {
        set slice [expr {$port / 4}]
        set origin_x [lindex [dict get $placements u_slice$slice] 0]
        foreach name [ingress_column $port] {
            regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
            set width [expr {$bus eq "s_axis_tdata" ? 32 : 1}]
            set local_bit [expr {($port % 4) * $width + $bit % $width}]
            set mterm [$slice_master findMTerm "$bus\[$local_bit\]"]
            set x [expr {$origin_x + [ord::dbu_to_microns [[$mterm getBBox] xCenter]]}]
            place_pin -pin_name $name -layer $edge_layer -location [list $x 0.0] \
                -force_to_die_boundary
        }
    }

    # Egress port o stands straight above ingress port o.
    set slice0_x [lindex [dict get $placements u_slice0] 0]
    place_ports egress_column [port_spans $slice0_x 4] north $edge_layer

    # Control and ring pins face the regions beside the core, where the root
    # and the exit stand. Scan pins face the channel above the slices.
    set slice_top [expr {[lindex [dict get $placements u_slice0] 1] \
        + [ord::dbu_to_microns [$slice_master getHeight]]}]
    set core_y [lindex [dict get $placements u_core] 1]
    set core_top [expr {$core_y + [ord::dbu_to_microns [[[ord::get_db] findMaster ssw_core] getHeight]]}]
    set west_pins [concat [control_pins 1] $ring_in_pins]
    set west_from [expr {$core_y + 1.0}]
    set west_to [expr {$core_top - 1.0}]
    place_side $west_pins west $west_from $west_to $side_layer
    place_side [scan_pins 28] west [expr {$slice_top + 0.5}] [expr {$core_y - 0.5}] $side_layer

    # Each ring output stands at the height of the ring input bit that it
    # drives on the next switch, so the two meet when switches abut.
    set step [expr {($west_to - $west_from) / [llength $west_pins]}]
    set east_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
    foreach in_pin $ring_in_pins out_pin $ring_out_pins {
        set y [expr {$west_from + ([lsearch -exact $west_pins $in_pin] + 0.5) * $step}]
        place_pin -pin_name $out_pin -layer $side_layer -location [list $east_x $y] -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 901 "[llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
puts "pins: [llength [$block getBTerms]] ports on $edge_layer (north, south) and $side_layer (west, east)"
