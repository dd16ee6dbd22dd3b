# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Free chain ports
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A scan input is free while it reaches nothing but port buffers. Returns
# the net that the first scan cell will load.
proc chain_entry {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set sinks [sinks_of $net]
        if {[llength $sinks] == 0} {
            return $net
        }
        if {[llength $sinks] > 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
            return NULL
        }
        set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
    }
    return NULL
}

# Inputs under case analysis get no port buffer from the flow, so a scan
# input that meets logic directly gets one here. Returns the net behind it.
proc port_buffered {bterm} {
    set net [$bterm getNet]
    set sinks [sinks_of $net]
    if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
        return [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
    }
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [$bterm getName]]

    # The router reads a net between a port and a partition pin as fixed.
    # The buffer splits it, and repair may then work on the inner half.
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_port_buffer"]
    set inner [odb::dbNet_create $block "${name}_buffered"]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    # Timing repair takes out a buffer that no constraint needs, as it did
    # on the scan inputs, so the port buffer is kept.
    $buffer setDoNotTouch 1
    return $inner
}

# The same for an output that a partition pin drives directly
proc port_driver_buffered {bterm} {
    set net [$bterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]]} {
        return
    }
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [$bterm getName]]
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_port_buffer"]
    set inner [odb::dbNet_create $block "${name}_unbuffered"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

# A scan output is free while a tie cell drives it, maybe through port
# buffers. Returns the sink (a buffer input or the port itself), the tie pin
# that drives it, and whether the sink is the port.
proc chain_exit {bterm} {
    set net [$bterm getNet]
    set sink $bterm
    set at_port 1
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list $sink NULL $at_port]
        }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return [list $sink $driver $at_port]
        }
        if {![is_buffer $inst] || [llength [sinks_of $net]] + [llength [$net getBTerms]] > 1} {
            return {}
        }
        set sink [$inst findITerm A]
        set at_port 0
        set net [$sink getNet]
    }
    return {}
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set entry [chain_entry $bterm]
    set exit_port [$block findBTerm "scan_out\[$index\]"]
    if {$entry eq "NULL" || $exit_port eq "NULL"} {
        continue
    }
    set exit [chain_exit $exit_port]
    if {$exit eq ""} {
        continue
    }
    set pin_y [ord::dbu_to_microns [[$bterm getBBox] yCenter]]
    set exit_box [$exit_port getBBox]
    set exit_at [list [ord::dbu_to_microns [$exit_box xCenter]] [ord::dbu_to_microns [$exit_box yCenter]]]
    lappend chains [dict create index $index entry $entry exit $exit pin_y $pin_y exit_at $exit_at]
}
set chains [lsort -command {apply {{a b} {
    expr {[dict get $a pin_y] < [dict get $b pin_y] ? -1 : 1}
}}} $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
    utl::error FLW 931 "no free scan_in and scan_out pair to stitch"
}

# ----------------------------------------------------------------------------
# Scan cells by clock domain
# ----------------------------------------------------------------------------

set ring_names {}
foreach cell [all_registers -clock [get_clocks -quiet ring_clk] -cells] {
    dict set ring_names [[sta::sta_to_db_inst $cell] getName] 1
}

proc location {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

set main_cells {}
set ring_cells {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $ring_names [$inst getName]]} {
        lappend ring_cells $inst
    } else {
        lappend main_cells $inst
    }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes its D from a register of the other domain, or sits in
# a synchronizer's first stage by name. Its second stage follows it in the
# chain, and no chain ends on it.
proc register_behind {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The second stage is the one scan cell that the first stage's output
# reaches, through at most two buffers or inverters.
proc register_ahead {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
        set sinks [sinks_of $net]
        if {[llength $sinks] != 1} {
            return NULL
        }
        set inst [[lindex $sinks 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [expr {[[[lindex $sinks 0] getMTerm] getName] eq "D" ? $inst : "NULL"}]
        }
        if {![is_buffer $inst] && ![string match INV* $master]} {
            return NULL
        }
        set net [[$inst findITerm Y] getNet]
    }
    return NULL
}

set first_stage {}
set second_stage {}
foreach inst [concat $main_cells $ring_cells] {
    set source [register_behind [$inst findITerm D]]
    set crossing 0
    if {$source ne "NULL"} {
        set crossing [expr {[dict exists $ring_names [$source getName]] != [dict exists $ring_names [$inst getName]]}]
    }
    if {$crossing || [regexp {sync[^/]*\.stage1} [$inst getName]]} {
        dict set first_stage [$inst getName] 1
        set second [register_ahead [$inst findITerm QN]]
        if {$second ne "NULL"} {
            dict set second_stage [$inst getName] [$second getName]
        }
    }
}

proc keep_pairs {cells first_stage second_stage} {
    set by_name {}
    foreach inst $cells {
        dict set by_name [$inst getName] $inst
    }
    set partners {}
    dict for {first second} $second_stage {
        if {[dict exists $by_name $first] && [dict exists $by_name $second]} {
            dict set partners $second $first
        }
    }
    set ordered {}
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $partners $name]} {
            continue
        }
        lappend ordered $inst
        if {[dict exists $second_stage $name] && [dict exists $partners [dict get $second_stage $name]]} {
            lappend ordered [dict get $by_name [dict get $second_stage $name]]
        }
    }
    set last [expr {[llength $ordered] - 1}]
    if {$last > 0 && [dict exists $first_stage [[lindex $ordered $last] getName]]} {
        set ordered [lreplace $ordered [expr {$last - 1}] $last \
            [lindex $ordered $last] [lindex $ordered [expr {$last - 1}]]]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each chain takes a band of rows. It runs east along the lower half of the
# band and back west along the upper half, so it starts and ends near the
# scan pins on the west edge.
proc by_y {a b} {
    expr {[lindex [location $a] 1] < [lindex [location $b] 1] ? -1 : 1}
}
proc by_x {a b} {
    expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}
proc band_order {cells} {
    set cells [lsort -command by_y $cells]
    set half [expr {[llength $cells] / 2}]
    set lower [lsort -command by_x [lrange $cells 0 [expr {$half - 1}]]]
    set upper [lsort -decreasing -command by_x [lrange $cells $half end]]
    concat $lower $upper
}

set total [expr {[llength $main_cells] + [llength $ring_cells]}]
set quota [expr {int(ceil(double($total) / $chain_count))}]
set main_sorted [lsort -command by_y $main_cells]

# The ring segment joins the chain whose band holds its centre.
set ring_chain -1
if {[llength $ring_cells] > 0} {
    set sum 0.0
    foreach inst $ring_cells {
        set sum [expr {$sum + [lindex [location $inst] 1]}]
    }
    set ring_y [expr {$sum / [llength $ring_cells]}]
    set below 0
    foreach inst $main_sorted {
        if {[lindex [location $inst] 1] < $ring_y} {
            incr below
        }
    }
    set ring_chain [expr {min($chain_count - 1, $below / $quota)}]
}

set bands {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set take [expr {$k == $ring_chain ? $quota - [llength $ring_cells] : $quota}]
    set take [expr {max(2, $take)}]
    if {$k == $chain_count - 1} {
        lappend bands [lrange $main_sorted $start end]
    } else {
        lappend bands [lrange $main_sorted $start [expr {$start + $take - 1}]]
    }
    set start [expr {$start + $take}]
}

# A second stage that fell into another band joins its first stage's band.
set band_of {}
for {set k 0} {$k < $chain_count} {incr k} {
    foreach inst [lindex $bands $k] {
        dict set band_of [$inst getName] $k
    }
}
dict for {first second} $second_stage {
    if {![dict exists $band_of $first] || ![dict exists $band_of $second]} {
        continue
    }
    set from [dict get $band_of $second]
    set to [dict get $band_of $first]
    if {$from == $to} {
        continue
    }
    set source [lindex $bands $from]
    set index [lsearch -exact -index 0 [lmap inst $source {list [$inst getName]}] $second]
    set moved [lindex $source $index]
    lset bands $from [lreplace $source $index $index]
    lset bands $to [concat [lindex $bands $to] [list $moved]]
    dict set band_of $second $to
}

# The last cell of a chain drives its scan_out port in functional mode too,
# where the port has an ordinary output budget. The cell nearest the port,
# outside any synchronizer, therefore closes the chain.
proc nearest_last {order point first_stage second_stage} {
    lassign $point pin_x pin_y
    set partners [dict values $second_stage]
    set best -1
    set best_distance 1e12
    for {set i 0} {$i < [llength $order]} {incr i} {
        set name [[lindex $order $i] getName]
        if {[dict exists $first_stage $name] || $name in $partners} {
            continue
        }
        lassign [location [lindex $order $i]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $i
        }
    }
    if {$best < 0} {
        return $order
    }
    set last [lindex $order $best]
    concat [lreplace $order $best $best] [list $last]
}

set orders {}
for {set k 0} {$k < $chain_count} {incr k} {
    set order [keep_pairs [band_order [lindex $bands $k]] $first_stage $second_stage]
    lappend orders [nearest_last $order [dict get [lindex $chains $k] exit_at] $first_stage $second_stage]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# The lockup latch is open while its clock is low, so a shift edge that
# reaches the next domain late still finds the old bit.
set ::scan_lockups 0
proc add_lockup {from_net clock_net near} {
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set inst [odb::dbInst_create [ord::get_db_block] $master "scan_lockup_$::scan_lockups"]
    incr ::scan_lockups
    [$inst findITerm D] connect $from_net
    [$inst findITerm CLK] connect $clock_net
    set box [$near getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return [output_net $inst Q]
}

set report {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set order [lindex $orders $k]
    set ring_segment {}
    if {$k == $ring_chain} {
        set ring_segment [keep_pairs [band_order $ring_cells] $first_stage $second_stage]
    }

    # Enter the ring segment after the main cell nearest its first cell,
    # keeping at least one main cell after it.
    set cut -1
    if {[llength $ring_segment] > 0} {
        lassign [location [lindex $ring_segment 0]] ring_x ring_y
        set best 1e12
        for {set i 0} {$i < [llength $order] - 1} {incr i} {
            lassign [location [lindex $order $i]] x y
            set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
            if {$distance < $best} {
                set best $distance
                set cut $i
            }
        }
    }

    set net [dict get $chain entry]
    set entry_port [$block findBTerm "scan_in\[[dict get $chain index]\]"]
    if {[$net getBTerms] ne ""} {
        set net [port_buffered $entry_port]
    }
    set length 0
    for {set i 0} {$i < [llength $order]} {incr i} {
        set inst [lindex $order $i]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        incr length
        if {$i == $cut} {
            set net [add_lockup $net [[$inst findITerm CLK] getNet] [lindex $ring_segment 0]]
            foreach ring_inst $ring_segment {
                [$ring_inst findITerm SI] connect $net
                set net [output_net $ring_inst QN]
                incr length
            }
            set last_ring [lindex $ring_segment end]
            set net [add_lockup $net [[$last_ring findITerm CLK] getNet] [lindex $order [expr {$i + 1}]]]
        }
    }

    # The last cell takes over the scan output from its tie cell. A port
    # that the port buffering passed over, being tied, gets a buffer here,
    # next to the last cell, which an x1 scan flop can't drive to the pin.
    lassign [dict get $chain exit] sink tie at_port
    set old_net [$sink getNet]
    $sink disconnect
    if {$at_port} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_[dict get $chain index]"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_net_[dict get $chain index]"]
        [$buffer findITerm Y] connect $net
        set box [[lindex $order end] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    $sink connect $net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
        if {$tie ne "NULL"} {
            $tie disconnect
        }
        odb::dbNet_destroy $old_net
    } elseif {$old_net ne "NULL"} {
        # Synthesis may share the tie net with other constant inputs. It
        # keeps the port's name, which would read as a second driver of
        # the port in a flat netlist, so it is renamed.
        $old_net rename "scan_tie_net_[dict get $chain index]"
    }
    if {$tie ne "NULL"} {
        set tie_inst [$tie getInst]
        set used 0
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie_inst
        }
    }
    lappend report [format "scan: chain %2d  scan_in\[%d\] -> %5d cells (%d ring) -> scan_out\[%d\]" \
        $k [dict get $chain index] $length [llength $ring_segment] [dict get $chain index]]
}

# ----------------------------------------------------------------------------
# Entry lockups of the top
# ----------------------------------------------------------------------------

# Each scan_in of the top passes a lockup latch beside the partition pin or
# scan cell that it feeds, on that cell's clock. The partitions' latches
# stand in the RTL, so only the top's own chains get theirs here. The latch opens half a shift
# period after the edge, so the partition sees no change before then. In
# func the latch passes the held 0 of scan_in, but the timer can't carry a
# constant through it, and a latch at the west edge left a half-cycle path
# of 400 ps across the die.
set entry_lockups 0
if {[$block findInst u_slice0] ne "NULL"} {
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [port_buffered $bterm]
        set sinks [sinks_of $net]
        if {[llength $sinks] == 0} {
            utl::error FLW 932 "scan_in\[$index\] reaches no scan cell or partition"
        }
        set first [[lindex $sinks 0] getInst]
        if {[string match DLL* [[$first getMaster] getName]]} {
            continue
        }
        set clock_pin [$first findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$first findITerm clk]
        }
        set master [$db findMaster DLLx1_ASAP7_75t_R]
        set latch [odb::dbInst_create $block $master "scan_entry_lockup_$index"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [$clock_pin getNet]
        set latched [odb::dbNet_create $block "scan_entry_$index"]
        [$latch findITerm Q] connect $latched
        foreach sink $sinks {
            $sink disconnect
            $sink connect $latched
        }
        set box [[lindex $sinks 0] getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        incr entry_lockups
    }
}
if {$entry_lockups > 0} {
    lappend report "scan: $entry_lockups entry lockup latches on the top's scan_in pins"
}

# ----------------------------------------------------------------------------
# Port buffers of the top
# ----------------------------------------------------------------------------

# The flow's port buffering passes over ports that meet only partition
# pins, and sign-off wants a buffer at every port that switches.
if {[$block findInst u_slice0] ne "NULL"} {
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            port_driver_buffered $bterm
            continue
        }
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$bterm getNet] eq "NULL"} {
            continue
        }
        set sinks [sinks_of [$bterm getNet]]
        if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
            continue
        }
        port_buffered $bterm
        incr port_buffers
    }
    lappend report "scan: $port_buffers input ports given a buffer"
}

global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en by case analysis, so repair sees no slew
# on its net and leaves it unbuffered. The case is lifted for one repair,
# which buffers it and the new chain nets, and then set again.
set sdc [open $::env(RESULTS_DIR)/2_floorplan.sdc]
set held [regexp {set_case_analysis 0 \[get_ports \{?scan_en\}?\]} [read $sdc]]
close $sdc
estimate_parasitics -placement
if {$held} {
    unset_case_analysis [get_ports scan_en]
}
repair_design
if {$held} {
    set_case_analysis 0 [get_ports scan_en]
}

puts [join $report "\n"]
puts "scan: $chain_count chains, [llength $main_cells] main and [llength $ring_cells] ring cells, $::scan_lockups lockup latches"
