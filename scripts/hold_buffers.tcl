# ============================================================================
# hold_buffers.tcl : hold buffers of a routed level by path served
# ============================================================================

set level   [expr {[info exists ::env(HOLD_LEVEL)] ? $::env(HOLD_LEVEL) : "level"}]
set started [clock milliseconds]

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# A session that can't finish still ends with its verdict line
proc fail_now {message} {
    puts "error: $message"
    puts "hold $::level: FAIL (no result)"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {HOLD_LEVEL HOLD_ODB HOLD_SPEF HOLD_SDCS HOLD_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "$name is not set"
    }
}

set names_pattern [setting HOLD_NAMES {^hold[0-9]+$}]
set corners       [setting HOLD_CORNERS {fast slow}]
set views         [setting HOLD_VIEWS {}]
set samples       [setting HOLD_SAMPLES 2]
set margins       [setting HOLD_MARGINS {0 5 10 15}]
set path_count    [setting HOLD_PATHS 20]
set shift_mode    [setting HOLD_SHIFT_MODE shift]
set out           $::env(HOLD_OUT)

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set sram_library $library_dir/fakeregfile_32x46.lib

# Cell groups and releases as the flow reads them
proc library_files {corner} {
    set files {}
    set tag [dict get {slow SS fast FF} $corner]
    foreach flavour {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::library_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release.lib.gz
        }
        lappend files $::library_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    foreach view $::views {
        lappend files ${view}_$corner.lib
    }
    return $files
}

set inputs [list $::env(HOLD_ODB) $::env(HOLD_SPEF) $sram_library]
foreach {mode sdc} $::env(HOLD_SDCS) {
    lappend inputs $sdc
}
foreach corner $corners {
    if {$corner ni {fast slow}} {
        fail_now "corner $corner is neither fast nor slow"
    }
    lappend inputs {*}[library_files $corner]
}
foreach file $inputs {
    if {![file readable $file]} {
        fail_now "input $file is missing"
    }
}
file mkdir $out

# ============================================================================
# Database, libraries, parasitics
# ============================================================================

read_db $::env(HOLD_ODB)
foreach corner $corners {
    foreach file [library_files $corner] {
        read_liberty $file
    }
}

# The SRAM has one typical view, read last because its time unit is ns
set block [ord::get_db_block]
set has_sram [expr {[[ord::get_db] findMaster fakeregfile_32x46] ne "NULL"}]
if {$has_sram} {
    read_liberty $sram_library
}

if {[catch {read_spef -name extracted $::env(HOLD_SPEF)} message]} {
    fail_now "$::env(HOLD_SPEF) can't be read: $message"
}

# ============================================================================
# Modes and scenes
# ============================================================================

# The port budgets count from the mean arrival of the built tree at each
# corner, so a mode's scenes must exist before its constraints are read.
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $::env(HOLD_SDCS) {
    set_mode $mode
    foreach corner $corners {
        set liberty [library_files $corner]
        if {$has_sram} {
            lappend liberty $sram_library
        }
        define_scene ${mode}_$corner -mode $mode -liberty $liberty -spef extracted
        lappend scenes ${mode}_$corner
    }
    if {[catch {read_sdc $sdc} message]} {
        fail_now "$sdc can't be read: $message"
    }
    set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(HOLD_SDCS) 0]
puts "hold: scenes $scenes, [elapsed]"

# ============================================================================
# Cells and pins
# ============================================================================

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeregfile* $name] ? "sram" : "partition"}]
    }
    foreach {pattern kind} {
        ^(BUF|HB)         buffer
        ^(SDF|DFF|ASYNC)  flop
        ^(DLL|DHL)        latch
        ^ICG              gate
        ^TIE              tie
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return logic
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

proc is_port {object} {
    string equal [$object getTypeName] dbBTerm
}

proc pin_name {object} {
    if {[is_port $object]} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# ============================================================================
# Clock domains
# ============================================================================

# At the top the walk back ends at a clock mux, whose cone holds the
# functional clock port beside scan_clk.
set ::root_of_net {}

proc cone_ports {net depth} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports] || $depth == 0} {
        return $ports
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_port $driver]} {
        return $ports
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend ports {*}[cone_ports [$input getNet] [expr {$depth - 1}]]
        }
    }
    return $ports
}

proc clock_root {net} {
    set key [$net getName]
    if {[dict exists $::root_of_net $key]} {
        return [dict get $::root_of_net $key]
    }
    set root {}
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set root {}
    } elseif {[is_port $driver]} {
        set root [list [$driver getName]]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } elseif {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } else {
            set root [lsort -unique [cone_ports $net 3]]
        }
    }
    dict set ::root_of_net $key $root
    return $root
}

proc domain_of_net {net} {
    if {$net eq "NULL"} {
        return none
    }
    set ports [clock_root $net]
    if {"ring_clk" in $ports} {
        return ring
    }
    if {"clk" in $ports} {
        return main
    }
    return [expr {[llength $ports] ? [join $ports +] : "none"}]
}

proc register_domain {inst} {
    domain_of_net [[$inst findITerm CLK] getNet]
}

# Partition pin domain from its arcs
set ::macro_clock_pins {}
proc macro_pin_domain {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $::macro_clock_pins $name]} {
        set pins {}
        foreach edge [get_timing_edges -of_objects [get_cells $name]] {
            set from [get_property [get_property $edge from_pin] lib_pin_name]
            set to [get_property [get_property $edge to_pin] lib_pin_name]
            dict set pins $to $from
            dict set pins $from $from
        }
        dict set ::macro_clock_pins $name $pins
    }
    set pins [dict get $::macro_clock_pins $name]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $pins $pin]} {
        return none
    }
    domain_of_net [[$inst findITerm [dict get $pins $pin]] getNet]
}

# ============================================================================
# Starts and ends
# ============================================================================

# Ends and starts as {kind pin domain}
proc end_of {iterm} {
    if {[is_port $iterm]} {
        return [list port_out [$iterm getName] none]
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
        partition {return [list partition_in [pin_name $iterm] [macro_pin_domain $iterm]]}
        sram      {return [list sram_in [pin_name $iterm] none]}
        latch     {return [list latch_in [pin_name $iterm] [register_domain $inst]]}
        gate      {return [list gate_in [pin_name $iterm] [register_domain $inst]]}
        flop {
            set kind [expr {$pin eq "SI" ? "scan_in" : $pin eq "D" ? "data_in" : "control_in"}]
            return [list $kind [pin_name $iterm] [register_domain $inst]]
        }
    }
    return {}
}

proc start_of {object} {
    if {[is_port $object]} {
        return [list port_in [$object getName] none]
    }
    set inst [$object getInst]
    switch [cell_kind $inst] {
        partition {return [list partition_out [pin_name $object] [macro_pin_domain $object]]}
        sram      {return [list sram_out [pin_name $object] none]}
        latch     {return [list latch_out [pin_name $object] [register_domain $inst]]}
        flop      {return [list register_out [pin_name $object] [register_domain $inst]]}
        tie       {return [list constant [pin_name $object] none]}
    }
    return {}
}

# Cones through logic, cut at a bound
set cone_bound 4000
set truncated_cones 0

proc ends_from {sinks} {
    set ends {}
    set queue $sinks
    set seen {}
    set visits 0
    while {[llength $queue]} {
        set queue [lassign $queue sink]
        set end [end_of $sink]
        if {[llength $end]} {
            dict set ends [lindex $end 1] $end
            continue
        }
        set inst [$sink getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[incr visits] > $::cone_bound} {
            incr ::truncated_cones
            break
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue {*}[sinks_of [$output getNet]]
            }
        }
    }
    dict values $ends
}

proc starts_from {net} {
    set starts {}
    set queue [list $net]
    set seen {}
    set visits 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set start [start_of $driver]
        if {[llength $start]} {
            dict set starts [lindex $start 1] $start
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[incr visits] > $::cone_bound} {
            incr ::truncated_cones
            break
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    dict values $starts
}

# ============================================================================
# Classes
# ============================================================================

# The first class that fits is taken
set class_order {scan sram port boundary ring other}
set class_titles {
    scan     "scan shift (SI pin or lockup latch)"
    sram     "SRAM inputs"
    port     "top ports"
    boundary "partition boundary"
    ring     "ring domain or crossing"
    other    "register to register"
}

proc path_class {start end} {
    lassign $start start_kind - start_domain
    lassign $end end_kind - end_domain
    if {$end_kind in {scan_in latch_in} || $start_kind eq "latch_out"} {
        return scan
    }
    if {$end_kind eq "sram_in"} {
        return sram
    }
    set at_ports [expr {$start_kind eq "port_in" || $end_kind eq "port_out"}]
    set at_partitions [expr {$start_kind eq "partition_out" || $end_kind eq "partition_in"}]
    if {$::has_partitions} {
        if {$at_ports} {
            return port
        }
        if {$at_partitions} {
            return boundary
        }
    } elseif {$at_ports} {
        return boundary
    }
    if {"ring" in [list $start_domain $end_domain]} {
        return ring
    }
    return other
}

proc first_class {classes} {
    foreach class $::class_order {
        if {$class in $classes} {
            return $class
        }
    }
    return ""
}

# ============================================================================
# Hold buffers and chains
# ============================================================================

set holds {}
set unknown {}
set cells 0
set has_partitions 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && ![[$inst getMaster] isBlock]} {
        incr cells
    }
    if {[cell_kind $inst] eq "partition"} {
        set has_partitions 1
    }
    if {![regexp $names_pattern [$inst getName]]} {
        continue
    }
    if {[cell_kind $inst] ne "buffer" || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
        lappend unknown "[$inst getName] ($master)"
        continue
    }
    dict set holds [$inst getName] $inst
}
if {[llength $unknown]} {
    puts "hold $level: [llength $unknown] instances named as hold buffers have a master that is no buffer:"
    foreach item [lrange $unknown 0 9] {
        puts "  $item"
    }
    puts "hold $level: FAIL (unknown master)"
    exit 1
}
if {![dict size $holds]} {
    fail_now "no instance matches $names_pattern"
}

proc hold_of {iterm} {
    if {$iterm eq "NULL" || [is_port $iterm]} {
        return ""
    }
    set name [[$iterm getInst] getName]
    expr {[dict exists $::holds $name] ? $name : ""}
}

# Chains from their heads
set chains {}
set member_count 0
dict for {name inst} $holds {
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
        fail_now "hold buffer $name has no input net"
    }
    if {[hold_of [driver_of $input_net]] ne ""} {
        continue
    }
    set members {}
    set first_sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue member]
        lappend members [$member getName]
        set net [[$member findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [sinks_of $net] {
            if {[hold_of $sink] ne ""} {
                lappend queue [$sink getInst]
            } else {
                lappend first_sinks $sink
            }
        }
    }
    incr member_count [llength $members]
    set ends [ends_from $first_sinks]
    set starts [starts_from $input_net]
    dict set chains $name [dict create members $members ends $ends starts $starts]
}
if {$member_count != [dict size $holds]} {
    fail_now "chains hold $member_count of [dict size $holds] hold buffers, so some form a loop"
}
puts "hold: [dict size $holds] hold buffers in [dict size $chains] chains, [elapsed]"

# Scan hops by clock leaf, buffered or not
set hops {same 0 same_buffered 0 other 0 other_buffered 0}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "flop" || [set scan_pin [$inst findITerm SI]] eq "NULL"} {
        continue
    }
    set net [$scan_pin getNet]
    set buffered 0
    set driver NULL
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [is_port $driver] || [cell_kind [$driver getInst]] ne "buffer"} {
            break
        }
        if {[hold_of $driver] ne ""} {
            set buffered 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || [is_port $driver] || [cell_kind [$driver getInst]] ne "flop"} {
        continue
    }
    set leaf [expr {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "same" : "other"}]
    dict incr hops $leaf
    dict incr hops ${leaf}_buffered $buffered
}
puts [format "hold %s scan hops flop to flop: %d on one clock leaf net, %d of them buffered, %d between leaves, %d buffered" \
    $level [dict get $hops same] [dict get $hops same_buffered] [dict get $hops other] [dict get $hops other_buffered]]

# ============================================================================
# Timing through each chain
# ============================================================================

# Clock latency of one scene in ps
proc latency {pin scene side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> tag_scene] || $tag_scene ne $scene} {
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

proc db_object {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [$::block findBTerm $name]
    }
    return [$::block findITerm $name]
}

proc clock_pin_of {object} {
    if {[is_port $object]} {
        return ""
    }
    set inst [$object getInst]
    if {[cell_kind $inst] in {flop latch}} {
        return [get_pins -quiet "[$inst getName]/CLK"]
    }
    return ""
}

# A chain can branch, so the path that needed its buffers need not be the
# worst path through its head. Each scene keeps the path with the least
# slack once the hold buffers on it are taken out.
proc time_chain {head members} {
    set through [get_pins -quiet $head/A]
    set result {}
    foreach scene $::scenes {
        set worst ""
        foreach path_end [find_timing_paths -path_delay min -through $through -scenes $scene \
                -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack] {
            set buffered 0.0
            set count 0
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
                        && [lsearch -exact $members [get_name [get_cells -of_objects $pin]]] >= 0} {
                    set buffered [expr {$buffered + $arrival - $previous}]
                    incr count
                }
                set previous $arrival
            }
            set unbuffered [expr {[get_property $path_end slack] - $buffered}]
            if {$worst eq "" || $unbuffered < [dict get $worst unbuffered]} {
                set worst [dict create path_end $path_end buffered $buffered count $count unbuffered $unbuffered]
            }
        }
        if {$worst eq ""} {
            continue
        }
        set buffered [dict get $worst buffered]
        set count [dict get $worst count]
        set worst [dict get $worst path_end]
        set start [db_object [get_property $worst startpoint]]
        set end [db_object [get_property $worst endpoint]]
        set launch ""
        set capture ""
        set leaf ""
        set distance ""
        set launch_pin [clock_pin_of $start]
        set capture_pin [clock_pin_of $end]
        if {$launch_pin ne "" && $capture_pin ne ""} {
            set launch [latency $launch_pin $scene min]
            set capture [latency $capture_pin $scene max]
            set from [$start getInst]
            set to [$end getInst]
            set leaf [expr {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet] ? "same" : "other"}]
            lassign [$from getLocation] from_x from_y
            lassign [$to getLocation] to_x to_y
            set distance [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
        }
        set slack [get_property $worst slack]
        dict set result $scene [dict create slack $slack buffered $buffered count $count \
            unbuffered [expr {$slack - $buffered}] start $start end $end launch $launch capture $capture \
            leaf $leaf distance $distance end_pin [get_property $worst endpoint]]
    }
    return $result
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return ""
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

# Chains at an SI pin, a lockup latch or a scan port
proc serves_shift {chain} {
    foreach end [dict get $chain ends] {
        lassign $end kind pin
        if {$kind in {scan_in latch_in} || ($kind eq "port_out" && [string match scan_out* $pin])} {
            return 1
        }
    }
    foreach start [dict get $chain starts] {
        lassign $start kind pin
        if {$kind eq "latch_out" || ($kind eq "port_in" && [string match scan_in* $pin])} {
            return 1
        }
    }
    return 0
}

proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

set unclassified {}
set untimed {}
set table [open $out/chains.tsv w]
puts $table [join [concat {head buffers class shift_path scene slack buffer_delay unbuffered launch capture skew \
    leaf distance start end} [lmap scene $scenes {string cat unbuffered_ $scene}]] "\t"]

dict for {head chain} $chains {
    set members [dict get $chain members]
    set timing [time_chain $head $members]
    set class ""
    set scene ""
    if {[dict size $timing]} {
        foreach name [dict keys $timing] {
            if {$scene eq "" || [dict get $timing $name unbuffered] < [dict get $timing $scene unbuffered]} {
                set scene $name
            }
        }
        set worst [dict get $timing $scene]
        set class [path_class [start_of [dict get $worst start]] [end_of [dict get $worst end]]]
    } else {
        lappend untimed $head
    }

    # Structure alone, for a chain on no timed path
    if {$class eq ""} {
        set classes {}
        foreach start [dict get $chain starts] {
            foreach end [dict get $chain ends] {
                lappend classes [path_class $start $end]
            }
        }
        set class [first_class $classes]
    }
    if {$class eq ""} {
        lappend unclassified $head
        continue
    }
    set shift_path [serves_shift $chain]
    dict set chains $head class $class
    dict set chains $head timing $timing
    dict set chains $head scene $scene
    dict set chains $head shift_path $shift_path

    set row [list $head [llength $members] $class $shift_path]
    if {$scene ne ""} {
        set launch [dict get $worst launch]
        set capture [dict get $worst capture]
        set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]
        lappend row $scene
        foreach value [list [dict get $worst slack] [dict get $worst buffered] [dict get $worst unbuffered] \
                $launch $capture $skew] {
            lappend row [figure $value]
        }
        lappend row [expr {[dict get $worst leaf] eq "" ? "-" : [dict get $worst leaf]}]
        lappend row [figure [dict get $worst distance]]
        lappend row [pin_name [dict get $worst start]] [pin_name [dict get $worst end]]
    } else {
        lappend row untimed - - - - - - - - \
            [join [lmap start [dict get $chain starts] {lindex $start 1}] ,] \
            [join [lmap end [dict get $chain ends] {lindex $end 1}] ,]
    }
    foreach name $scenes {
        lappend row [expr {[dict exists $timing $name] ? [figure [dict get $timing $name unbuffered]] : "-"}]
    }
    puts $table [join $row "\t"]
}
close $table
puts "hold: chains timed in $scenes, [elapsed]"

# ============================================================================
# Summary by class
# ============================================================================

# Buffers for another margin, at the delay per cell that each chain has
# now, in the scene that asks most. With shift_scan the shift mode counts
# only for chains that serve the scan shift.
proc buffers_for {chain margin shift_scan} {
    set most 0
    dict for {scene figures} [dict get $chain timing] {
        if {$shift_scan && [string match ${::shift_mode}_* $scene] && ![dict get $chain shift_path]} {
            continue
        }
        set count [dict get $figures count]
        if {!$count} {
            continue
        }
        set step [expr {[dict get $figures buffered] / $count}]
        set needed [expr {$margin - [dict get $figures unbuffered]}]
        if {$needed > 0 && $step > 0} {
            set most [expr {max($most, int(ceil($needed / $step)))}]
        }
    }
    return $most
}

puts [format "hold %-9s %-38s %8s %7s %10s %10s %10s  %s" $level class buffers chains \
    "unbuf min" "unbuf med" "skew med" "binding scenes"]
set totals {}
foreach class $class_order {
    set buffers 0
    set count 0
    set unbuffered {}
    set skews {}
    set by_scene {}
    set estimates {}
    dict for {head chain} $chains {
        if {![dict exists $chain class] || [dict get $chain class] ne $class} {
            continue
        }
        incr count
        incr buffers [llength [dict get $chain members]]
        set scene [dict get $chain scene]
        if {$scene eq ""} {
            dict incr by_scene untimed
            continue
        }
        set worst [dict get $chain timing $scene]
        lappend unbuffered [dict get $worst unbuffered]
        if {[dict get $worst launch] ne "" && [dict get $worst capture] ne ""} {
            lappend skews [expr {[dict get $worst capture] - [dict get $worst launch]}]
        }
        dict incr by_scene $scene
        foreach margin $margins {
            dict incr estimates all,$margin [buffers_for $chain $margin 0]
            dict incr estimates scan,$margin [buffers_for $chain $margin 1]
        }
    }
    dict set totals $class [dict create buffers $buffers chains $count estimates $estimates]
    if {!$count} {
        continue
    }
    set low [expr {[llength $unbuffered] ? [figure [tcl::mathfunc::min {*}$unbuffered]] : "-"}]
    set middle [expr {[llength $unbuffered] ? [figure [median $unbuffered]] : "-"}]
    set skew [expr {[llength $skews] ? [figure [median $skews]] : "-"}]
    set scene_text [join [lmap {scene number} [lsort -stride 2 -index 1 -integer -decreasing $by_scene] {
        string cat $scene " " $number
    }] ", "]
    puts [format "hold %-9s %-38s %8d %7d %10s %10s %10s  %s" $level [dict get $class_titles $class] \
        $buffers $count $low $middle $skew $scene_text]
}

# Estimates
foreach {key title} {all "every scene" scan "shift scenes on scan paths only"} {
    puts [format "hold %-9s %-38s %s" $level "estimated buffers, $title, at a margin of" \
        [join [lmap margin $margins {format "%6s ps" $margin}] ""]]
    set sums {}
    foreach class $class_order {
        if {![dict get $totals $class chains]} {
            continue
        }
        set figures [lmap margin $margins {dict get $totals $class estimates $key,$margin}]
        foreach margin $margins value $figures {
            dict incr sums $margin $value
        }
        puts [format "hold %-9s %-38s %s" $level [dict get $class_titles $class] \
            [join [lmap value $figures {format "%9d" $value}] ""]]
    }
    puts [format "hold %-9s %-38s %s" $level total [join [lmap margin $margins {format "%9d" [dict get $sums $margin]}] ""]]
}

# ============================================================================
# Sample paths
# ============================================================================

# Longest and median chain of each class
set report $out/paths.rpt
close [open $report w]
foreach class $class_order {
    set ranked {}
    dict for {head chain} $chains {
        if {[dict exists $chain class] && [dict get $chain class] eq $class && [dict get $chain scene] ne ""} {
            lappend ranked [list [llength [dict get $chain members]] $head]
        }
    }
    if {![llength $ranked]} {
        continue
    }
    set ranked [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]]
    set picks [lrange $ranked 0 [expr {$samples - 1}]]
    lappend picks [lindex $ranked [expr {[llength $ranked] / 2}]]
    foreach pick [lsort -unique $picks] {
        lassign $pick count head
        set scene [dict get $chains $head scene]
        set handle [open $report a]
        puts $handle "\n#### $class: chain of $count behind $head, scene $scene\n"
        close $handle
        report_checks -path_delay min -through [get_pins $head/A] -to [dict get $chains $head timing $scene end_pin] \
            -scenes $scene -format full_clock_expanded -fields {input_pins} -digits 1 >> $report
    }
}

# ============================================================================
# Verdict
# ============================================================================

set counted 0
dict for {class figures} $totals {
    incr counted [dict get $figures buffers]
}
set other [dict get $totals other buffers]
puts [format "hold %s: %d hold buffers (%.1f%% of %d cells) in %d chains, %d cones cut at %d cells" \
    $level [dict size $holds] [expr {100.0 * [dict size $holds] / $cells}] $cells [dict size $chains] \
    $truncated_cones $cone_bound]
puts "hold $level: $other buffers in the register to register class"

# A chain on no timed path points at a broken netlist or constraints
set failures {}
if {[llength $untimed]} {
    puts "hold $level: [llength $untimed] chains on no timed path, first [lrange $untimed 0 4]"
    lappend failures "untimed chains"
}
if {[llength $unclassified] || $counted != [dict size $holds]} {
    puts "hold $level: [llength $unclassified] chains unclassified, first [lrange $unclassified 0 4]"
    lappend failures "unclassified buffers"
}
if {[llength $failures]} {
    puts "hold $level: FAIL ([join $failures {, }]), [elapsed]"
    exit 1
}
puts "hold $level: pass (every hold buffer timed and classed), [elapsed]"
