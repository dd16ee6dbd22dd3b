# ============================================================================
# macros.tcl : SRAM and partition placement from the data flow
# ============================================================================

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Slice FIFO SRAMs
# ----------------------------------------------------------------------------

# Ingress ports that reach a pin within a few cells upstream of it. The walk
# goes back through every input of each cell, registers included, because
# the input register and the encoder stand between a port and the SRAM.
proc upstream_ports {iterm depth} {
    set found {}
    set visited [dict create]
    set front [list $iterm]
    for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach sink $front {
            set net [$sink getNet]
            if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[regexp {^s_axis_tdata\[(\d+)\]$} [$bterm getName] -> bit]} {
                    dict incr found [expr {$bit / 32}]
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

if {$design eq "ssw_slice"} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
            lappend srams $inst
        }
    }
    if {[llength $srams] != 4} {
        utl::error FLW 911 "the slice holds [llength $srams] FIFO SRAMs, not 4"
    }

    set column_width [expr {($core_urx - $core_llx) / 4.0}]
    set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
    set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]

    # One row across the middle. 2.16 um is a multiple of both the row and
    # the M4 track pitch, so every SRAM pin sits on an M4 track.
    set y [expr {($core_lly + $core_ury - $sram_height) / 2.0}]
    set y [expr {round($y / 2.16) * 2.16}]

    set taken {}
    foreach sram $srams {
        set hits {}
        foreach iterm [$sram getITerms] {
            if {[string match {wdata_in*} [[$iterm getMTerm] getName]]} {
                set hits [dict merge $hits [upstream_ports $iterm 12]]
            }
        }
        if {[dict size $hits] != 1} {
            utl::error FLW 912 "[$sram getName] is fed by ingress ports {[dict keys $hits]}, not one"
        }
        set port [lindex [dict keys $hits] 0]
        if {[lsearch $taken $port] >= 0} {
            utl::error FLW 913 "two SRAMs are fed by ingress port $port"
        }
        lappend taken $port

        # SRAMs 0 and 3 sit flush with the core edge and 1 and 2 abut in the
        # middle, each with its pins towards its own column, so no row beside
        # an SRAM is too short to hold a tap.
        set middle [expr {$core_llx + round(2 * $column_width / 0.054) * 0.054}]
        set x [dict get [list \
            0 $core_llx \
            1 [expr {$middle - $sram_width}] \
            2 $middle \
            3 [expr {$core_urx - $sram_width}]] $port]
        set orient [expr {$port % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
        $sram setPlacementStatus FIRM
        puts [format "macros: %-36s port %d  %-2s at (%.3f, %.3f)" [$sram getName] $port $orient $x $y]
    }
}

# ----------------------------------------------------------------------------
# Top partitions and channels
# ----------------------------------------------------------------------------

if {$design eq "ssw_top"} {
    set placements [partition_placements $block]
    dict for {name place} $placements {
        lassign $place x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 914 "the top has no partition $name"
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: %-8s %s at (%.3f, %.3f)" $name $orient $x $y]
    }

    # Channels between the slices carry wires only. Their rows would be too
    # short for a tap, so cells there would sit too far from one.
    for {set k 0} {$k < 3} {incr k} {
        set left [$block findInst u_slice$k]
        set right [$block findInst u_slice[expr {$k + 1}]]
        set box_left [$left getBBox]
        set box_right [$right getBBox]
        create_blockage -region [list \
            [ord::dbu_to_microns [$box_left xMax]] [ord::dbu_to_microns [$box_left yMin]] \
            [ord::dbu_to_microns [$box_right xMin]] [ord::dbu_to_microns [$box_left yMax]]]
    }

    # The channel under the core holds the link wires. Global placement keeps
    # out of it, and only repair and clock buffers may go there later. A
    # partial blockage would also cover the channel's tap cells, which the
    # legalizer refuses.
    set core_box [[$block findInst u_core] getBBox]
    set slice_top [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]]
    create_blockage -soft -region [list \
        [ord::dbu_to_microns [$core_box xMin]] $slice_top \
        [ord::dbu_to_microns [$core_box xMax]] [ord::dbu_to_microns [$core_box yMin]]]
}
