# ============================================================================
# clock_trim.tcl : tap delays trimmed to one level per clock
# ============================================================================

# Delay cells are mostly RVT like the trunk, so that every path of the top
# has about the ratio of FF to SS delay of the partitions' trees. The
# faster flavours give the finer steps that a small need takes.
set ::trim_cells {}
foreach flavour {R L SL} {
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
        lappend ::trim_cells ${size}_ASAP7_75t_$flavour
    }
}
set ::fine_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

# A level within this of the target is left as it is (ps)
set ::trim_tolerance 1.5
# Largest transition at a partition's clock pin that the sizing accepts (ps)
set ::trim_max_slew 45.0
# Most delay buffers ahead of one node
set ::trim_most 12

# ----------------------------------------------------------------------------
# Partition insertions
# ----------------------------------------------------------------------------

# Mean insertion of each partition clock pin, from its slow and fast views
set ::insertion {}
foreach file $::env(BALANCE_INSERTION_FILES) {
    foreach corner {slow fast} {
        set name [regsub {_slow\.insertion$} $file _$corner.insertion]
        set master [regsub {_slow\.insertion$} [file tail $file] {}]
        set channel [open $name]
        foreach line [split [string trim [read $channel]] "\n"] {
            lassign $line clock_name mean
            dict set ::insertion $master $corner $clock_name $mean
        }
        close $channel
    }
}

# The mean insertion holds for a sharp edge at the pin. A slower edge slows
# the partition's first buffers, by as much as the view's clock tree path
# grows with the input transition (about 7 ps at 20 ps and 25 ps at 80 ps
# in the slice), so that growth is read from the same view's Liberty.
set ::tree_paths {}
foreach {file corner} [concat {*}[lmap file $::env(BALANCE_INSERTION_FILES) {list $file slow [regsub {_slow\.insertion$} $file _fast.insertion] fast}]] {
    set master [regsub {_(slow|fast)\.insertion$} [file tail $file] {}]
    set channel [open [regsub {\.insertion$} $file {.lib}]]
    set templates {}
    set template ""
    set pin_name ""
    set wanted 0
    while {[gets $channel line] >= 0} {
        if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
            set template $name
        } elseif {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
            dict set templates $template [split $index ","]
            set template ""
        } elseif {[regexp {^\s*pin\("(\w+)"\)} $line -> name]} {
            set pin_name $name
        } elseif {[string match "*timing_type : max_clock_tree_path;*" $line]} {
            set wanted 1
        } elseif {$wanted && [regexp {cell_rise\((\w+)\)} $line -> name]} {
            set table $name
        } elseif {$wanted && [regexp {values\("([^"]*)"\)} $line -> values]} {
            dict set ::tree_paths $master $corner $pin_name [list [dict get $templates $table] [split $values ","]]
            set wanted 0
        }
    }
    close $channel
}

proc slew_growth {master corner pin_name slew} {
    if {![dict exists $::tree_paths $master $corner $pin_name]} {
        utl::error FLW 923 "the $corner view of $master has no clock tree path for its pin $pin_name"
    }
    lassign [dict get $::tree_paths $master $corner $pin_name] index values
    set last [expr {[llength $index] - 1}]
    set at $last
    for {set i 1} {$i <= $last} {incr i} {
        if {$slew <= [lindex $index $i]} {
            set at $i
            break
        }
    }
    set x0 [lindex $index [expr {$at - 1}]]
    set x1 [lindex $index $at]
    set y0 [lindex $values [expr {$at - 1}]]
    set y1 [lindex $values $at]
    set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    expr {$value - [lindex $values 0]}
}

# ----------------------------------------------------------------------------
# Trunk structure
# ----------------------------------------------------------------------------

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_trunk {inst} {
    regexp {^(clk|ring)_(trunk|tap|trim)_} [$inst getName]
}

# The trunk cells and taps that a trunk cell drives
proc children {inst} {
    set found {}
    set net [[pin_of $inst out] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_trunk [$iterm getInst]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc is_tap {inst} {
    string match *_tap_* [$inst getName]
}

proc taps_below {inst} {
    if {[is_tap $inst]} {
        return [list $inst]
    }
    set found {}
    foreach child [children $inst] {
        lappend found {*}[taps_below $child]
    }
    return $found
}

# Register clock pins below a group tap, through the tree's buffers and
# the clock gates
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            lappend found {*}[registers_below [[pin_of $inst out] getNet]]
        } else {
            lappend found [sta_pin $iterm]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Levels at both corners
# ----------------------------------------------------------------------------

# The timer reports a pin's arrival in one scene at a time, so the two
# corners are read from its arrival report
proc scene_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        utl::error FLW 933 "no rising arrival at [get_full_name $pin] in scene $scene"
    }
    return $late
}

proc arrival {iterm corner} {
    scene_arrival [sta_pin $iterm] $corner
}

# A group tap's level is its output's arrival plus the mean time from there
# to its registers, which no delay ahead of the tap changes. The slew at a
# partition pin is the worst over the corners, and the fast one is taken as
# 0.6 of it, the ratio of the cells' delays.
set ::offsets {}
proc tap_level {tap corner} {
    set output [pin_of $tap out]
    set name [$tap getName]
    foreach iterm [[$output getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            set slew [get_property [sta_pin $iterm] slew_max_rise]
            if {$corner eq "fast"} {
                set slew [expr {0.6 * $slew}]
            }
            return [expr {[arrival $iterm $corner] + [dict get $::insertion $master $corner $pin_name] \
                + [slew_growth $master $corner $pin_name $slew]}]
        }
    }
    if {![dict exists $::offsets $name $corner]} {
        set registers [registers_below [$output getNet]]
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [scene_arrival $pin $corner]}]
        }
        dict set ::offsets $name $corner [expr {$sum / [llength $registers] - [arrival $output $corner]}]
        dict set ::registers $name [llength $registers]
    }
    expr {[arrival $output $corner] + [dict get $::offsets $name $corner]}
}

# Transition at a partition pin below a tap, or 0 for a group tap
proc tap_slew {tap} {
    foreach iterm [[[pin_of $tap out] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return [get_property [sta_pin $iterm] slew_max_rise]
        }
    }
    return 0.0
}

# Error of a tap against the targets: the larger of the two corners', the
# fast one counted only where the level has a fast target
proc tap_error {tap} {
    set error [expr {abs([dict get $::targets slow] - [tap_level $tap slow])}]
    if {[dict exists $::targets fast]} {
        set error [tcl::mathfunc::max $error [expr {abs([dict get $::targets fast] - [tap_level $tap fast])}]]
    }
    return $error
}

proc core_insertion_gap {corner} {
    expr {[dict get $::insertion ssw_core $corner clk] - [dict get $::insertion ssw_core $corner ring_clk]}
}

# ----------------------------------------------------------------------------
# Delay ahead of a node
# ----------------------------------------------------------------------------

# Buffers go in ahead of the node's input, each of the size that brings the
# tap that needs least nearest the slow target (the fast one follows, since
# the trunk, its delays and the trees below are all RVT), until that tap is within
# the tolerance or a further buffer only adds to the error. The first buffer
# takes the node's place as a load of its parent's net, so it is of the
# size whose input matches the node's where that serves nearly as well: a
# smaller load there would hasten every other branch of that net.
# On a routed layout the wires are extracted. A first pass there adds and
# resizes delay cells as the trim after the tree does, and their wires are
# then routed, and a last pass only changes threshold voltages, which keeps
# every outline, pin and wire. A new cell's short wire is left out until
# it is routed.
set ::trim_resize 0
proc update_wires {} {
    if {!$::trim_routed} {
        estimate_parasitics -placement
    }
}

proc input_cap {cell} {
    get_property [lindex [get_lib_pins */$cell/A] 0] capacitance
}

proc delay_node {node taps} {
    set target [dict get $::targets slow]
    set input [pin_of $node in]
    set box [$node getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set node_cap [input_cap [[$node getMaster] getName]]
    set added {}
    set worst [lindex $taps 0]
    foreach tap $taps {
        if {[tap_level $tap slow] > [tap_level $worst slow]} {
            set worst $tap
        }
    }
    while {[llength $added] < $::trim_most} {
        set error [expr {$target - [tap_level $worst slow]}]
        if {$error < $::trim_tolerance} {
            break
        }
        set name [regsub {_(trunk|tap)_} [$node getName] {_trim_}]_[llength $added]
        unset_dont_touch [get_nets [[$input getNet] getName]]
        unset_dont_touch [get_cells [$node getName]]
        set buffer [insert_buffer -buffer_cell [lindex $::trim_cells 0] -load_pins [sta_pin $input] \
            -location $location -buffer_name $name -net_name $name]
        set best ""
        set best_error [expr {abs($error)}]
        set trials {}
        foreach cell $::trim_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            update_wires
            if {[tap_slew $worst] > $::trim_max_slew} {
                continue
            }
            set trial [expr {abs($target - [tap_level $worst slow])}]
            lappend trials $cell $trial
            if {$trial < $best_error} {
                set best $cell
                set best_error $trial
            }
        }
        set matched ""
        set matched_gap 1e9
        foreach {cell trial} $trials {
            set gap [expr {abs([input_cap $cell] - $node_cap)}]
            if {[llength $added] == 0 && $best ne "" && $trial <= $best_error + $::trim_tolerance && $gap < $matched_gap} {
                set matched $cell
                set matched_gap $gap
            }
        }
        if {$matched ne ""} {
            set best $matched
        }
        if {$best eq ""} {
            remove_buffers [$buffer getName]
            update_wires
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        update_wires
        lappend added $buffer
    }
    return $added
}

# The last steps are made by sizing, since a buffer moves a level by 20 ps
# or more. The tap itself and then each of its delay buffers take, in turn,
# the drive and threshold voltage that bring the tap nearest both targets.
# Delay buffers stay at BUFx10 or below, whose inputs load the trunk's nets
# little, and one that matches a trunk node's input keeps its size.
# Cells of the three threshold voltages differ in their ratio of fast to
# slow delay, so sizing can meet both corners where a tap has several.
proc size_tap {tap} {
    set insts [list $tap]
    set input_net [[pin_of $tap in] getNet]
    while {1} {
        set driver ""
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *_trim_* [$driver getName]]} {
            break
        }
        lappend insts $driver
        set input_net [[pin_of $driver in] getNet]
    }
    foreach inst $insts {
        unset_dont_touch [get_cells [$inst getName]]
        set best [[$inst getMaster] getName]
        set best_error [tap_error $tap]
        if {$best_error < $::trim_tolerance} {
            break
        }
        regexp {^(BUFx\d+f?)_ASAP7_75t_} $best -> size
        set at [lsearch $::fine_sizes $size]
        if {$inst ne $tap && $at <= [lsearch $::fine_sizes BUFx10]} {
            set sizes [lrange $::fine_sizes 0 [lsearch $::fine_sizes BUFx10]]
        } elseif {$inst ne $tap} {
            set sizes [list $size]
        } else {
            set sizes [lrange $::fine_sizes [expr {max(0, $at - 2)}] [expr {$at + 2}]]
        }
        if {$::trim_routed && !$::trim_resize} {
            set sizes [list $size]
        }
        foreach size $sizes {
            foreach flavour {R L SL} {
                set cell ${size}_ASAP7_75t_$flavour
                $inst swapMaster [[ord::get_db] findMaster $cell]
                update_wires
                if {[tap_slew $tap] > $::trim_max_slew} {
                    continue
                }
                set trial [tap_error $tap]
                if {$trial < $best_error - 0.2} {
                    set best $cell
                    set best_error $trial
                }
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        update_wires
    }
}

# Shared delay first, from the root down, then each tap's own
proc trim_below {node} {
    set taps [taps_below $node]
    set target [dict get $::targets slow]
    set need [tcl::mathfunc::min {*}[lmap tap $taps {expr {$target - [tap_level $tap slow]}}]]
    if {$need >= $::trim_tolerance} {
        set added [delay_node $node $taps]
        lappend ::trim_buffers {*}$added
        if {[llength $added] > 0} {
            puts [format "trim: %-24s %2d buffers for %2d taps, %.1f ps needed" \
                [$node getName] [llength $added] [llength $taps] $need]
        }
    }
    if {[is_tap $node]} {
        if {!$::trim_routed || [$node getName] ne $::reference} {
            size_tap $node
        }
        if {[$node getName] eq $::reference && ![dict exists $::targets fast]} {
            dict set ::targets fast [tap_level $node fast]
        }
    } else {
        foreach child [lsort -command reference_first [children $node]] {
            trim_below $child
        }
    }
}

# The core's tap is trimmed first, since its fast level, once trimmed,
# is the fast target of every other tap
proc reference_first {a b} {
    set hold_a [expr {[lsearch [lmap tap [taps_below $a] {$tap getName}] $::reference] >= 0}]
    set hold_b [expr {[lsearch [lmap tap [taps_below $b] {$tap getName}] $::reference] >= 0}]
    expr {$hold_b - $hold_a}
}

# A trunk node that all its taps find late or early is sized first, at the
# threshold voltage that brings its taps nearest their targets on the whole
proc size_shared {node} {
    set taps [taps_below $node]
    set best [[$node getMaster] getName]
    set best_error [tcl::mathfunc::max {*}[lmap tap $taps {tap_error $tap}]]
    regexp {^(BUFx\d+f?)_ASAP7_75t_} $best -> size
    unset_dont_touch [get_cells [$node getName]]
    foreach flavour {R L SL} {
        $node swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
        set trial [tcl::mathfunc::max {*}[lmap tap $taps {tap_error $tap}]]
        if {$trial < $best_error - 0.2} {
            set best ${size}_ASAP7_75t_$flavour
            set best_error $trial
        }
    }
    $node swapMaster [[ord::get_db] findMaster $best]
}

proc retrim_below {node keep} {
    if {[is_tap $node]} {
        if {$node ne $keep} {
            size_tap $node
        }
        return
    }
    set errors [lmap tap [taps_below $node] {expr {[tap_level $tap slow] - [dict get $::targets slow]}}]
    set low [tcl::mathfunc::min {*}$errors]
    set high [tcl::mathfunc::max {*}$errors]
    if {($low > $::trim_tolerance || $high < -$::trim_tolerance) && !$::trim_resize} {
        size_shared $node
    }
    foreach child [children $node] {
        retrim_below $child $keep
    }
}

# The routed trim takes the core's main tap as its reference at both
# corners, with the ring's targets the core's insertions apart from it
proc retrim_routed {resize} {
    set ::trim_routed 1
    set ::trim_resize $resize
    set block [ord::get_db_block]
    set core_tap [$block findInst clk_tap_u_core]
    set main [dict create slow [tap_level $core_tap slow] fast [tap_level $core_tap fast]]
    foreach prefix {clk ring} {
        set ::targets $main
        if {$prefix eq "ring"} {
            set ::targets [dict create slow [expr {[dict get $main slow] - [core_insertion_gap slow]}] \
                fast [expr {[dict get $main fast] - [core_insertion_gap fast]}]]
        }
        set root [$block findInst ${prefix}_trunk_root]
        set before [tcl::mathfunc::max {*}[lmap tap [taps_below $root] {tap_error $tap}]]
        set ::reference [$core_tap getName]
        for {set pass 1} {$pass <= 2} {incr pass} {
            if {$resize} {
                trim_below $root
            } else {
                retrim_below $root $core_tap
            }
        }
        set after [tcl::mathfunc::max {*}[lmap tap [taps_below $root] {tap_error $tap}]]
        puts [format "trim: routed %s targets %.1f ps at SS, %.1f ps at FF, largest error %.1f ps before, %.1f ps after" \
            $prefix [dict get $::targets slow] [dict get $::targets fast] $before $after]
        foreach tap [taps_below $root] {
            puts [format "trim: routed %-22s SS %+.1f ps, FF %+.1f ps, %s" [$tap getName] \
                [expr {[tap_level $tap slow] - [dict get $::targets slow]}] \
                [expr {[tap_level $tap fast] - [dict get $::targets fast]}] [[$tap getMaster] getName]]
        }
    }
    foreach inst [$block getInsts] {
        if {[is_trunk $inst]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# The routed trim is run by the repair stage, which sources this file with
# TRIM_ROUTED set and calls retrim_routed
set ::trim_routed 0
if {[info exists ::env(TRIM_ROUTED)] && $::env(TRIM_ROUTED)} {
    return
}

# ----------------------------------------------------------------------------
# Targets and trim
# ----------------------------------------------------------------------------

# A tap's level is the mean clock arrival at the registers that it serves.
# Every tap is delayed up to its clock's slow target, the latest level, with
# one exception. The core is laid out with both clock pins at one time in
# shift, so the ring target is the main target less the difference of the
# core's own insertions, and the later of the two sets the other. The fast
# target of each clock is the fast level of the core's tap once that tap is
# trimmed, so the core's pins stay together at FF as well.
estimate_parasitics -placement
set block [ord::get_db_block]
set ::registers {}
set ::trim_buffers {}
set roots {}
set natural {}
foreach prefix {clk ring} {
    set root [$block findInst ${prefix}_trunk_root]
    if {$root eq "NULL"} {
        utl::error FLW 932 "the top has no trunk root ${prefix}_trunk_root"
    }
    dict set roots $prefix $root
    set levels [lmap tap [taps_below $root] {tap_level $tap slow}]
    dict set natural $prefix [tcl::mathfunc::max {*}$levels]
}
set gap [core_insertion_gap slow]
set main_target [tcl::mathfunc::max [dict get $natural clk] [expr {[dict get $natural ring] + $gap}]]
set slow_targets [dict create clk $main_target ring [expr {$main_target - $gap}]]
puts [format "trim: latest natural levels clk %.1f ps, ring_clk %.1f ps; core insertions differ by %.1f ps" \
    [dict get $natural clk] [dict get $natural ring] $gap]

# A delay ahead of one node also moves the branches beside it a little,
# through the load on their shared net, so the trim runs in passes
foreach prefix {clk ring} {
    set ::reference ${prefix}_tap_u_core
    set ::targets [dict create slow [dict get $slow_targets $prefix]]
    for {set pass 1} {$pass <= 3} {incr pass} {
        trim_below [dict get $roots $prefix]
    }
    puts [format "trim: %s targets %.1f ps at SS, %.1f ps at FF" $prefix \
        [dict get $::targets slow] [dict get $::targets fast]]
    foreach tap [taps_below [dict get $roots $prefix]] {
        set name [$tap getName]
        set count [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : 1}]
        puts [format "trim: %-22s SS %.1f ps (%+.1f), FF %.1f ps (%+.1f), %4d registers, %s" $name \
            [tap_level $tap slow] [expr {[tap_level $tap slow] - [dict get $::targets slow]}] \
            [tap_level $tap fast] [expr {[tap_level $tap fast] - [dict get $::targets fast]}] \
            $count [[$tap getMaster] getName]]
    }
}

# The delays join the trunk. Sized taps may no longer fit their sites, so
# the whole trunk is placed legally again, then fixed and kept from repair.
set trunk_insts [lmap inst [$block getInsts] {expr {[is_trunk $inst] ? $inst : [continue]}}]
foreach inst $trunk_insts {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[pin_of $inst out] getNet] getName]]
}
puts "trim: [llength $::trim_buffers] delay buffers in the trunks"
