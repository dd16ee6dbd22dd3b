#!/usr/bin/env tclsh
# ============================================================================
# partition_pins.tcl : pin and budget tables from LEF and SDC
# ============================================================================

package require sha256

set levels {ssw_slice ssw_core ssw_top}
set titles {ssw_slice {Ingress Slice} ssw_core {Switch Core} ssw_top {Top Level}}
set modes {func shift}

# Ports of each level, for grouping bus bits by port column
set port_count {ssw_slice 4 ssw_core 16 ssw_top 16}

proc fail {text} {
    puts stderr "partition_pins: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set lef_files {}
foreach {option value} $argv {
    switch -- $option {
        --lef {
            lassign [split $value =] level file
            dict set lef_files $level $file
        }
        --def         { set def_file $value }
        --constraints { set constraint_dir $value }
        --out         { set out_file $value }
        default       { fail "unknown option $option" }
    }
}
foreach name {def_file constraint_dir out_file} {
    if {![info exists $name]} {
        fail "--[lindex [split $name _] 0] is missing"
    }
}
foreach level $levels {
    if {![dict exists $lef_files $level] || ![file isfile [dict get $lef_files $level]]} {
        fail "no LEF view of $level"
    }
    foreach mode $modes {
        if {![file isfile $constraint_dir/$level.$mode.sdc]} {
            fail "no constraints $constraint_dir/$level.$mode.sdc"
        }
    }
}

# ============================================================================
# LEF pins
# ============================================================================

# Returns {size {w h} pins {name {use U direction D shapes {{layer x0 y0 x1 y1} ...}}}}
proc read_lef {file level} {
    set channel [open $file]
    set macro ""
    set pin ""
    set in_port 0
    set result [dict create size {} pins {}]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        if {$key eq "MACRO"} {
            set macro [lindex $words 1]
            continue
        }
        if {$macro ne $level} {
            continue
        }
        switch -- $key {
            SIZE {
                dict set result size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set pin [lindex $words 1]
                dict set result pins $pin [dict create use SIGNAL direction {} shapes {}]
            }
            USE {
                if {$pin ne ""} { dict set result pins $pin use [lindex $words 1] }
            }
            DIRECTION {
                if {$pin ne ""} { dict set result pins $pin direction [lindex $words 1] }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$pin ne ""} {
                    set shapes [dict get $result pins $pin shapes]
                    lappend shapes [concat $layer [lrange $words 1 4]]
                    dict set result pins $pin shapes $shapes
                }
            }
            OBS {
                set pin ""
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                } elseif {[lindex $words 1] eq $macro} {
                    set macro ""
                }
            }
        }
    }
    close $channel
    if {[dict get $result size] eq ""} {
        fail "$file holds no macro $level"
    }
    return $result
}

proc bus_name {pin} {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $pin {}]
}

# Edge, layer and centre of a pin's first shape on the die boundary
proc pin_place {shapes width height} {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        if {$x0 == 0}                 { return [list west $layer $y] }
        if {abs($x1 - $width) < 1e-6}  { return [list east $layer $y] }
        if {$y0 == 0}                 { return [list south $layer $x] }
        if {abs($y1 - $height) < 1e-6} { return [list north $layer $x] }
    }
    return {}
}

# ============================================================================
# Constraints, read by stand-ins of the SDC commands
# ============================================================================

proc record {key args} {
    global sdc
    dict lappend sdc $key $args
}

proc sdc_get {kind patterns args} {
    return [list $kind [concat {*}$patterns]]
}

proc sdc_command {name args} {
    global sdc_level sdc_mode
    set options {}
    set objects {}
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock - -name - -period - -lib_cell - -pin - -from - -to - -reference_pin - -comment - -setup_from {
                dict set options $word [lindex $args [incr i]]
            }
            -max - -min - -add_delay - -hold - -setup - -early - -late - -cell_delay - -net_delay
            - -ignore_clock_latency - -datapath_only - -add {
                dict set options $word 1
            }
            default {
                if {[llength $word] == 2 && [lindex $word 0] in {ports clocks pins lib_cells}} {
                    lappend objects $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    record $name $sdc_level $sdc_mode $options $objects $values
}

proc read_sdc {level mode file} {
    global sdc_level sdc_mode
    set sdc_level $level
    set sdc_mode $mode
    set interp [interp create]
    $interp eval {rename unknown ""}
    foreach command {get_ports get_clocks get_pins} kind {ports clocks pins} {
        $interp alias $command sdc_get $kind
    }
    $interp alias get_lib_cells sdc_get lib_cells
    foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                     set_load set_input_delay set_output_delay set_max_delay set_false_path} {
        $interp alias $command sdc_command $command
    }

    # The sign-off install's budget procedure only names the clock here
    $interp eval {proc at_mean_arrival {clock} { return [list -clock $clock] }}
    $interp eval {
        proc source {file} {
            if {![string match */signoff/sdc.tcl $file]} {
                error "unexpected source of $file"
            }
        }
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {$interp eval $text} message]} {
        fail "$file: $message"
    }
    interp delete $interp
}

# Patterns of get_ports match bus bits literally
proc port_matches {pattern name} {
    string match [string map {\[ \\\[ \] \\\]} $pattern] $name
}

proc commands_of {name level mode} {
    global sdc
    set found {}
    if {[dict exists $sdc $name]} {
        foreach entry [dict get $sdc $name] {
            lassign $entry entry_level entry_mode options objects values
            if {$entry_level eq $level && $entry_mode eq $mode} {
                lappend found [list $options $objects $values]
            }
        }
    }
    return $found
}

proc object_ports {objects} {
    set patterns {}
    foreach object $objects {
        if {[lindex $object 0] eq "ports"} {
            lappend patterns {*}[lindex $object 1]
        }
    }
    return $patterns
}

proc matches_any {patterns pin} {
    foreach pattern $patterns {
        if {[port_matches $pattern $pin]} {
            return 1
        }
    }
    return 0
}

# How one port is timed in one mode
proc pin_clock {level mode pin} {
    foreach entry [commands_of create_clock $level $mode] {
        lassign $entry options objects
        if {[matches_any [object_ports $objects] $pin]} {
            return "clock [dict get $options -name]"
        }
    }
    foreach entry [commands_of set_case_analysis $level $mode] {
        lassign $entry options objects values
        if {[matches_any [object_ports $objects] $pin]} {
            return "constant [lindex $values 0]"
        }
    }
    foreach entry [commands_of set_false_path $level $mode] {
        lassign $entry options objects
        if {[dict exists $options -to] && ![dict exists $options -hold]
            && [matches_any [object_ports [list [dict get $options -to]]] $pin]} {
            return "false path"
        }
    }
    foreach command {set_input_delay set_output_delay} {
        foreach entry [commands_of $command $level $mode] {
            lassign $entry options objects
            if {[matches_any [object_ports $objects] $pin]} {
                return [dict get $options -clock]
            }
        }
    }
    foreach entry [commands_of set_max_delay $level $mode] {
        lassign $entry options
        if {[dict exists $options -from] && [matches_any [object_ports [list [dict get $options -from]]] $pin]} {
            return "asynchronous"
        }
    }
    return "none"
}

# ============================================================================
# Table rows
# ============================================================================

# Bus bits in position order join into ranges: a run of one bus whose bit
# numbers step by one.
proc ranges {pins} {
    set items {}
    set run {}
    foreach pin $pins {
        lassign [bus_name $pin] bus bit
        if {[llength $run] > 0} {
            lassign [lindex $run end] last_bus last_bit
            set step [expr {$bit ne "" && $last_bit ne "" ? $bit - $last_bit : 0}]
            set first_step [expr {[llength $run] > 1 ? [lindex $run 1 1] - [lindex $run 0 1] : $step}]
            if {$bus eq $last_bus && $bit ne "" && abs($step) == 1 && $step == $first_step} {
                lappend run [list $bus $bit]
                continue
            }
            lappend items [range_text $run]
        }
        set run [list [list $bus $bit]]
    }
    if {[llength $run] > 0} {
        lappend items [range_text $run]
    }
    return $items
}

proc range_text {run} {
    lassign [lindex $run 0] bus first
    set last [lindex $run end 1]
    if {$first eq ""} {
        return $bus
    }
    if {$first == $last} {
        return "$bus\[$first\]"
    }
    return "$bus\[[expr {max($first, $last)}]:[expr {min($first, $last)}]\]"
}

proc format_um {value} {
    format %.3f $value
}

# One row for each port column on the north and south edges, and for each
# run of a bus or a single pin on the west and east edges
proc pin_rows {level view} {
    global port_count
    set ports [dict get $port_count $level]
    lassign [dict get $view size] width height
    set placed {}
    set bus_width {}
    dict for {pin data} [dict get $view pins] {
        if {[dict get $data use] in {POWER GROUND}} {
            continue
        }
        set place [pin_place [dict get $data shapes] $width $height]
        if {$place eq ""} {
            fail "$level pin $pin lies on no edge of the outline"
        }
        lappend placed [concat $pin $place]
        lassign [bus_name $pin] bus bit
        if {$bit ne ""} {
            dict incr bus_width $bus
        }
    }

    set groups {}
    foreach entry [lsort -real -index 3 $placed] {
        lassign $entry pin edge layer position
        lassign [bus_name $pin] bus bit
        set group "$edge"
        if {$edge in {north south}} {
            if {$bit eq ""} {
                set group "$edge $pin"
            } elseif {[dict get $bus_width $bus] % $ports == 0} {
                set group "$edge port [expr {$bit / ([dict get $bus_width $bus] / $ports)}]"
            } else {
                set group "$edge $bus"
            }
        }
        dict lappend groups $group $entry
    }

    # Side edges split into runs of one bus, or of single pins in a row
    set rows {}
    dict for {group entries} $groups {
        lassign $group edge
        if {$edge in {north south} && [lindex $group 1] eq "port"} {
            lappend rows [list $edge $entries "port [lindex $group 2]"]
            continue
        }
        if {$edge in {north south}} {
            lappend rows [list $edge $entries ""]
            continue
        }
        set run {}
        set run_bus ""
        foreach entry $entries {
            lassign [bus_name [lindex $entry 0]] bus bit
            set key [expr {$bit eq "" ? "" : $bus}]
            if {[llength $run] > 0 && ($key ne $run_bus || $key eq "")} {
                lappend rows [list $edge $run ""]
                set run {}
            }
            lappend run $entry
            set run_bus $key
        }
        if {[llength $run] > 0} {
            lappend rows [list $edge $run ""]
        }
    }

    # Edge by edge, and along each edge from south or west; lsort is stable
    set order {south 0 north 1 west 2 east 3}
    set keyed [lmap row $rows {list [dict get $order [lindex $row 0]] [lindex $row 1 0 3] $row}]
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}

proc row_cells {level row} {
    global modes
    lassign $row edge entries port
    set pins [lmap entry $entries {lindex $entry 0}]
    set layers [lsort -unique [lmap entry $entries {lindex $entry 2}]]
    set positions [lmap entry $entries {lindex $entry 3}]
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set low [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    set where [expr {$low == $high ? "$axis [format_um $low]" : "$axis [format_um $low] to [format_um $high]"}]
    set clocks {}
    foreach mode $modes {
        lappend clocks [join [lsort -unique [lmap pin $pins {pin_clock $level $mode $pin}]] ", "]
    }
    set names [join [lmap item [ranges $pins] {literal $item}] " "]
    if {$port ne ""} {
        set names "[string totitle $port]: $names"
    }
    list $edge $names [join $layers ", "] [llength $pins] $where [join $clocks " / "]
}

# ============================================================================
# Supply pins
# ============================================================================

proc supply_rows {view} {
    set rows {}
    dict for {pin data} [dict get $view pins] {
        set use [dict get $data use]
        if {$use ni {POWER GROUND}} {
            continue
        }
        set centres {}
        set widths {}
        set layers {}
        set upright 0
        foreach shape [dict get $data shapes] {
            lassign $shape layer x0 y0 x1 y1
            lappend layers $layer
            if {$y1 - $y0 > $x1 - $x0} {
                incr upright
                lappend centres [expr {($x0 + $x1) / 2.0}]
                lappend widths [format %.3f [expr {$x1 - $x0}]]
            } else {
                lappend centres [expr {($y0 + $y1) / 2.0}]
                lappend widths [format %.3f [expr {$y1 - $y0}]]
            }
        }
        set count [llength $centres]
        set axis [expr {$upright == $count ? "x" : ($upright == 0 ? "y" : "mixed")}]
        set centres [lsort -real $centres]
        set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {format %.3f [expr {$b - $a}]}]]
        lappend rows [list $pin [join [lsort -unique $layers] ", "] $count [join [lsort -unique $widths] ", "] \
            "$axis [format_um [lindex $centres 0]] to [format_um [lindex $centres end]]" [join $pitches ", "]]
    }
    return $rows
}

# ============================================================================
# Port budgets
# ============================================================================

# An output delay that only lets the timer see a port, which a false path
# then removes
proc false_path_ports {level mode ports} {
    foreach entry [commands_of set_false_path $level $mode] {
        lassign $entry options
        if {[dict exists $options -to] && ![dict exists $options -hold]
            && [object_ports [list [dict get $options -to]]] eq $ports} {
            return 1
        }
    }
    return 0
}

proc budget_rows {level} {
    global modes
    set periods {}
    foreach mode $modes {
        foreach entry [commands_of create_clock $level $mode] {
            lassign $entry options
            dict set periods $mode [dict get $options -name] [dict get $options -period]
        }
    }
    set budgets {}
    foreach mode $modes {
        foreach command {set_input_delay set_output_delay} direction {input output} {
            foreach entry [commands_of $command $level $mode] {
                lassign $entry options objects values
                set clock [dict get $options -clock]
                set ports [object_ports $objects]
                set key [list $mode $clock $direction $ports]
                foreach bound {-max -min} {
                    if {[dict exists $options $bound] || (![dict exists $options -max] && ![dict exists $options -min])} {
                        dict set budgets $key $bound [lindex $values 0]
                    }
                }
            }
        }
    }
    set rows {}
    dict for {key bounds} $budgets {
        lassign $key mode clock direction ports
        set period [dict get $periods $mode $clock]
        set max [expr {[dict exists $bounds -max] ? [dict get $bounds -max] : ""}]
        set min [expr {[dict exists $bounds -min] ? [dict get $bounds -min] : ""}]
        set inside [expr {$max eq "" ? "" : [format %g [expr {$period - $max}]]}]
        if {$direction eq "output" && [false_path_ports $level $mode $ports]} {
            set inside "false path"
        }
        lappend rows [list $mode $clock $direction $ports $max $min $inside]
    }
    return $rows
}

# ============================================================================
# Slice placements at the top
# ============================================================================

proc placements {file} {
    set channel [open $file]
    set units 0
    set found {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            continue
        }
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
            continue
        }
        if {$inside && [string match "END COMPONENTS*" $line]} {
            break
        }
        if {$inside && [regexp {^\s*-\s+(\S+)\s+(ssw_slice|ssw_core)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $line -> name master x y orientation]} {
            lappend found [list $name $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orientation]
        }
    }
    close $channel
    if {$units == 0 || [llength $found] == 0} {
        fail "$file has no units or no partition placements"
    }
    return [lsort -index 0 $found]
}

# ============================================================================
# reStructuredText
# ============================================================================

# A simple table whose cells may hold several lines; a continuation line
# leaves the first column empty.
proc table {header rows} {
    set wrapped {}
    foreach row [concat [list $header] $rows] {
        lappend wrapped [lmap cell $row {wrap $cell 64}]
    }
    set widths {}
    foreach cell $header {
        lappend widths 0
    }
    foreach row $wrapped {
        set i 0
        foreach cell $row {
            foreach line $cell {
                lset widths $i [expr {max([lindex $widths $i], [string length $line])}]
            }
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set text [list $rule]
    set first 1
    foreach row $wrapped {
        set height [tcl::mathfunc::max {*}[lmap cell $row {llength $cell}]]
        for {set line 0} {$line < $height} {incr line} {
            set parts {}
            set i 0
            foreach cell $row {
                lappend parts [format "%-*s" [lindex $widths $i] [lindex $cell $line]]
                incr i
            }
            lappend text [string trimright [join $parts " "]]
        }
        if {$first} {
            lappend text $rule
            set first 0
        }
    }
    lappend text $rule
    return [join $text "\n"]
}

proc wrap {text width} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return $lines
}

proc literal {text} {
    return "``$text``"
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

# ============================================================================
# Document
# ============================================================================

set sdc {}
foreach level $levels {
    foreach mode $modes {
        read_sdc $level $mode $constraint_dir/$level.$mode.sdc
    }
}
set views {}
foreach level $levels {
    dict set views $level [read_lef [dict get $lef_files $level] $level]
}
set placed [placements $def_file]

set out [list \
    ".. ============================================================================" \
    ".. [file tail $out_file] : pins, supply pins and port budgets of every level" \
    ".. ============================================================================" \
    "" \
    "[string repeat = 34]" \
    "Paisley-SSW Pin and Budget Tables" \
    "[string repeat = 34]" \
    "" \
    "This document is generated by ``scripts/handoff/partition_pins.tcl``" \
    "(``make partition-pins``) from the LEF views of the hand-off, the top level's" \
    "routed DEF and the constraints of each level, and is not edited by hand." \
    "Positions are pin centres in micrometres from the south-west corner of the" \
    "level's outline. Bus bits that stand side by side are joined into ranges, and" \
    "the north and south pins are listed by port column. The clock column gives" \
    "the timing of each pin in the ``func`` and in the ``shift`` mode. The views" \
    "that the tables were read from are listed below." \
    ""]

set sources {}
foreach level $levels {
    set file [dict get $lef_files $level]
    lassign [dict get $views $level size] width height
    lappend sources [list [literal $level] "$width x $height" [string range [sha2::sha256 -hex -filename $file] 0 11]]
}
lappend out [table {Level Outline\ (um) {LEF SHA-256}} $sources] ""

set section 0
foreach level $levels {
    incr section
    set view [dict get $views $level]
    lappend out [heading "$section. [dict get $titles $level] ([literal $level])" =] ""

    lappend out [heading "$section.1 Pins" -] ""
    lappend out "The signal pins of [literal $level] are listed below." ""
    set rows [lmap row [pin_rows $level $view] {row_cells $level $row}]
    lappend out [table {Edge Pins Layer Count Position\ (um) {Clock (func / shift)}} $rows] ""

    lappend out [heading "$section.2 Supply pins" -] ""
    lappend out "The supply pins of [literal $level] are listed below. Each shape is a strap across the" \
        "level, and its position is the centre line." ""
    lappend out [table {Net Layer Straps Width\ (um) Centres\ (um) Pitch\ (um)} [supply_rows $view]] ""

    lappend out [heading "$section.3 Port budgets" -] ""
    lappend out "The input and output delays of [literal $level] are listed below in picoseconds. They" \
        "count from the mean clock arrival at the level's own registers, and the last" \
        "column is the part of the period that is left inside the level." ""
    set rows [lmap row [budget_rows $level] {
        lassign $row mode clock direction ports max min inside
        list $mode $clock $direction [join [lmap port $ports {literal $port}] " "] $max $min $inside
    }]
    lappend out [table {Mode Clock Direction Ports Max Min Inside} $rows] ""

    if {$level eq "ssw_slice"} {
        lappend out [heading "$section.4 Placements" -] ""
        lappend out "The four slice placements of the top level's routed DEF are listed below. All" \
            "stand in the same orientation and at one pitch, so one slice pin placement" \
            "and one budget set serve all four placements." ""
        set rows {}
        set orientations {}
        foreach entry $placed {
            lassign $entry name master x y orientation
            if {$master eq "ssw_slice"} {
                lappend rows [list [literal $name] [format_um $x] [format_um $y] \
                    [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90} $orientation]]
                lappend orientations $orientation
            }
        }
        if {[llength $rows] != 4 || [llength [lsort -unique $orientations]] != 1} {
            fail "the top's DEF holds [llength $rows] slices in orientations [lsort -unique $orientations]"
        }
        lappend out [table {Instance x\ (um) y\ (um) Orientation} $rows] ""
    }

    if {$level eq "ssw_top"} {
        lappend out [heading "$section.4 Ring pins of abutting switches" -] ""
        lappend out "Switches of a row abut, so each ring output on the east edge meets the ring" \
            "input of the same bit on the next switch's west edge. The heights of both are" \
            "listed below. A pair connects by abutment only where the offset is zero." ""
        set rows {}
        dict for {pin data} [dict get $view pins] {
            if {![regexp {^ring_out_(.*)$} $pin -> bit]} {
                continue
            }
            set partner "ring_in_$bit"
            lassign [dict get $view size] width height
            lassign [pin_place [dict get $data shapes] $width $height] out_edge out_layer out_y
            lassign [pin_place [dict get $view pins $partner shapes] $width $height] in_edge in_layer in_y
            if {$out_edge ne "east" || $in_edge ne "west"} {
                fail "$pin is on the $out_edge edge and $partner on the $in_edge edge"
            }
            lappend rows [list [literal $pin] [format_um $out_y] [literal $partner] [format_um $in_y] \
                [format %.3f [expr {$in_y - $out_y}]] "$out_layer, $in_layer"]
        }
        lappend out [table {{East pin} y\ (um) {West pin} y\ (um) Offset\ (um) Layers} [lsort -real -index 1 $rows]] ""
    }
}

set channel [open $out_file w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "partition_pins: wrote $out_file"
