# ============================================================================
# clock_trunk.tcl : placed clock trunks of the top ahead of the tree
# ============================================================================

set block [ord::get_db_block]

# Cells
# Below its root each trunk takes RVT cells, as the partitions' trees and
# the trees below the taps do, so that every level's delay shrinks by about
# one ratio from SS to FF and levels balanced at SS stay so at FF. With LVT
# trunks the top's own registers came 19 ps later at FF than the core's,
# against the same level at SS. The root, the clock muxes and the port
# buffers of the clock pins lie on every path of their clock, so they take
# SLVT cells, which shorten all levels alike.
set ::root_cell BUFx24_ASAP7_75t_SL
set ::trunk_cell BUFx16f_ASAP7_75t_R
set ::group_tap_cell BUFx12f_ASAP7_75t_R
set ::pin_tap_cell BUFx6f_ASAP7_75t_R

proc um {value} {
    ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

set ::core_box [[$block findInst u_core] getBBox]
set ::core_x0 [um [$::core_box xMin]]
set ::core_x1 [um [$::core_box xMax]]
set ::core_y0 [um [$::core_box yMin]]
set ::core_y1 [um [$::core_box yMax]]
set ::slice_top [um [[[$block findInst u_slice0] getBBox] yMax]]
set ::area [$block getCoreArea]
set ::west_x [um [$::area xMin]]
set ::east_x [um [$::area xMax]]

# Trunks run along the middle of the channel and of the egress strip
set ::channel_y [expr {($::slice_top + $::core_y0) / 2.0}]
set ::strip_y [expr {($::core_y1 + [um [$::area yMax]]) / 2.0}]

proc pin_centre {inst_name pin_name} {
    set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

# Egress column centres, from the ports' own pins
set ::columns {}
for {set port 0} {$port < 16} {incr port} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^m_axis_tdata\[(\d+)\]$} [$bterm getName] -> bit] && $bit / 32 == $port} {
            lappend xs [um [[$bterm getBBox] xCenter]]
        }
    }
    lappend ::columns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}
proc mid {values} {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

# A node is a buffer placed at its point, driven by its parent's output net.
# Its output net gets the trunk's wide, spaced wires.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set ::trunk_cells {}
set ::trunk_nets {}
set ::nodes {}
set ::tap_nets {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc add_node {name cell x y parent_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set site_x [expr {round($x / 0.054) * 0.054}]
    set row_y [expr {round($y / 0.270) * 0.270}]
    $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            $iterm connect $parent_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    lappend ::trunk_cells $inst
    dict set ::nodes $name $net
    return $net
}

proc node {name} {
    dict get $::nodes $name
}

# A trunk node: a buffer whose output net gets the trunk's wires
proc trunk_node {name x y parent} {
    set net [add_node $name $::trunk_cell $x $y [node $parent]]
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend ::trunk_nets $net
    return $net
}

# Moves the given sink pins onto a tap's net
proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------------
# Sinks of a mux
# ----------------------------------------------------------------------------

# Sinks by kind: partition clock pins by instance, the rest by region. The
# egress strip is split into the ports' columns, at the midpoints between
# their centres. A trunk without taps in the strip takes the strip's sinks
# into the west or east region, whichever side of the core's middle they
# lie on.
proc sink_groups {net strip_taps} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups [$inst getName] $iterm
            continue
        }
        set box [$inst getBBox]
        set x [um [$box xCenter]]
        set y [um [$box yCenter]]
        if {$y >= $::core_y1 && !$strip_taps} {
            dict lappend groups [expr {$x < ($::core_x0 + $::core_x1) / 2.0 ? "west" : "east"}] $iterm
        } elseif {$y >= $::core_y1} {
            set column 0
            while {$column < 15 && $x > ([lindex $::columns $column] + [lindex $::columns [expr {$column + 1}]]) / 2.0} {
                incr column
            }
            dict lappend groups column$column $iterm
        } elseif {$x < $::core_x0 && $y >= $::slice_top} {
            dict lappend groups west $iterm
        } elseif {$x > $::core_x1 && $y >= $::slice_top} {
            dict lappend groups east $iterm
        } else {
            dict lappend groups channel $iterm
        }
    }
    return $groups
}

proc centroid {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + [um [$box xCenter]]}]
        set sy [expr {$sy + [um [$box yCenter]]}]
    }
    list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# A tap for a group of the top's own registers, placed at their centroid
proc group_tap {prefix group iterms parent} {
    lassign [centroid $iterms] x y
    set net [add_node ${prefix}_tap_$group $::group_tap_cell $x $y [node $parent]]
    move_sinks $iterms $net
    lappend ::tap_nets $net
    puts [format "trunk: %s tap %-9s %4d sinks at (%.1f, %.1f)" $prefix $group [llength $iterms] $x $y]
}

# A tap for a partition clock pin, in the rows nearest the pin
proc pin_tap {prefix inst_name iterm x y parent} {
    set net [add_node ${prefix}_tap_$inst_name $::pin_tap_cell $x $y [node $parent]]
    move_sinks [list $iterm] $net
    puts [format "trunk: %s tap %-9s at (%.1f, %.1f) for %s/%s" $prefix $inst_name $x $y \
        $inst_name [[$iterm getMTerm] getName]]
}

proc mux_net {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 930 "the top has no clock mux $name"
    }
    output_net $inst
}

# Rows stop short of a partition's north and south edges, so pin taps go
# into the second row above the edge
proc row_above {y} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_y [um [lindex [$row getOrigin] 1]]
        if {$row_y >= $y} {
            lappend rows $row_y
        }
    }
    set rows [lsort -real -unique $rows]
    expr {[lindex $rows 1] + 0.1}
}
set ::rows_above_slices [row_above $::slice_top]
set ::rows_above_core [row_above $::core_y1]

# ----------------------------------------------------------------------------
# One trunk for each clock mux
# ----------------------------------------------------------------------------

# A stage of a trunk costs about 30 ps at SS in cell delay and some 10 ps
# for 100 um of its wire, and the slew of a longer wire slows the next
# stage, so stages are about 100 um long. The root beside each mux drives
# two wires. The north one climbs the west region to the egress strip and
# runs east through one more node to the core's clock pin, where the core's
# tap and a strip node stand. The south one runs along the channel, through
# a node over each slice pin from slice 1 on, and each node feeds the tap
# beside the pin of the slice below it. The slices' taps thus stand at
# depths that differ, and the trim delays the nearer ones. The main strip
# node feeds an H-tree along the strip, with a node at the midpoint of each
# eight and each two columns and one tap for each column, and the end
# regions hang off its outermost pairs. The ring strip node feeds the east
# region, and the ring root its west region.
proc build_trunk {prefix mux_name pin_name} {
    set block [ord::get_db_block]
    set mux [mux_net $mux_name]
    set mux_box [[$block findInst $mux_name] getBBox]
    set groups [sink_groups $mux [expr {$prefix eq "clk"}]]
    dict set ::nodes ${prefix}_mux $mux

    set root ${prefix}_trunk_root
    set net [add_node $root $::root_cell [expr {[um [$mux_box xMax]] + 1.0}] [um [$mux_box yCenter]] [node ${prefix}_mux]]
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend ::trunk_nets $net

    # North wire to the core's pin
    lassign [pin_centre u_core $pin_name] core_pin_x -
    set north1 ${prefix}_trunk_north1
    trunk_node $north1 [expr {$::west_x + ($core_pin_x - $::west_x) / 3.0}] $::strip_y $root
    pin_tap $prefix u_core [dict get $groups u_core] $core_pin_x $::rows_above_core $north1
    trunk_node ${prefix}_trunk_strip $core_pin_x $::strip_y $north1

    # South wire along the channel to the slices
    set parent $root
    foreach k {0 1 2 3} {
        set pin_x [lindex [pin_centre u_slice$k $pin_name] 0]
        if {$k == 1 || $k == 2} {
            set parent ${prefix}_trunk_south$k
            trunk_node $parent [expr {$pin_x - 1.5}] $::channel_y [expr {$k == 1 ? $root : "${prefix}_trunk_south1"}]
        }
        pin_tap $prefix u_slice$k [dict get $groups u_slice$k] [expr {$pin_x + 1.5}] $::rows_above_slices $parent
    }
    if {[dict exists $groups channel]} {
        group_tap $prefix channel [dict get $groups channel] ${prefix}_trunk_south1
    }

    if {$prefix eq "clk"} {
        # Strip H-tree
        foreach first {0 8} {
            set octet ${prefix}_trunk_octet$first
            trunk_node $octet [mid [lrange $::columns $first [expr {$first + 7}]]] $::strip_y ${prefix}_trunk_strip
            for {set pair $first} {$pair < $first + 8} {incr pair 2} {
                set name ${prefix}_trunk_pair$pair
                trunk_node $name [mid [lrange $::columns $pair [expr {$pair + 1}]]] $::strip_y $octet
                foreach column [list $pair [expr {$pair + 1}]] {
                    if {[dict exists $groups column$column]} {
                        group_tap $prefix column$column [dict get $groups column$column] $name
                    }
                }
            }
        }
        set west_parent ${prefix}_trunk_pair0
        set east_parent ${prefix}_trunk_pair14
    } else {
        set west_parent $root
        set east_parent ${prefix}_trunk_east1
        if {[dict exists $groups east]} {
            trunk_node $east_parent [expr {($core_pin_x + $::east_x) / 2.0}] $::strip_y ${prefix}_trunk_strip
        }
    }

    # A region that holds none of the clock's registers gets no tap
    foreach {region parent} [list west $west_parent east $east_parent] {
        if {[dict exists $groups $region]} {
            group_tap $prefix $region [dict get $groups $region] $parent
        }
    }

    # Every sink has moved to a tap
    set left [expr {[llength [$mux getITerms]] - 2}]
    if {$left != 0} {
        utl::error FLW 931 "$left sinks of $mux_name were left off the trunk"
    }
}

build_trunk clk u_clk_mux_main.u_mux clk
build_trunk ring u_clk_mux_ring.u_mux ring_clk

# Shared cells ahead of the roots
foreach port {clk ring_clk scan_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend shared [$iterm getInst]
    }
}
foreach name {u_clk_mux_main.u_mux u_clk_mux_ring.u_mux} {
    lappend shared [$block findInst $name]
}
foreach inst $shared {
    set master [[$inst getMaster] getName]
    set fast [regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL}]
    unset_dont_touch [get_cells [$inst getName]]
    $inst swapMaster [[ord::get_db] findMaster $fast]
    if {[string match u_clk_mux* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
    puts "trunk: [$inst getName] takes $fast"
}

# ----------------------------------------------------------------------------
# Legal places, supplies and the tree builder's nets
# ----------------------------------------------------------------------------

global_connect
detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $::trunk_nets {$net getName}]]

# The nets behind the clock gates get their trees first, so that the trees
# of the taps' nets then balance the gates against the other registers.
# Built in one pass, the gates' branches came some 110 ps after the
# registers beside them.
set gated_nets {}
foreach net $::tap_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gated_nets [[output_net $inst] getName]
        }
    }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $::tap_nets {$net getName}]]]
puts "trunk: [llength $::trunk_cells] trunk and tap cells, [llength $::tap_nets] group taps,\
    [llength $gated_nets] gated nets built ahead of them"
