# ============================================================================
# cts_balance.tcl : partition clock pins brought to the top's mean arrival
# ============================================================================

# The tree builder gives a partition's clock pin the arrival of a top
# register, but the partition's own tree then adds its insertion, so the
# levels' mean arrivals differ by the partitions' insertions. The target is
# the mean arrival of the top's own registers, which nothing here can move.
# A pin whose level (its arrival plus the partition's mean insertion, from
# its view) lies over the target is first taken one stage up the tree: the
# buffer that drives only that pin is removed. Each pin then gets buffers
# until its level meets the target, and the buffers of its branch are sized
# to land nearest it, at the slow corner and with the constraints' derates.
# Where a level stays over the target, the target becomes the latest level.
set ::balance_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
    BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# A level within this of the target is left as it is (ps)
set ::balance_tolerance 2.0
# Largest transition at a partition's clock pin that the sizing accepts (ps)
set ::balance_max_slew 45.0

proc own_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# A partition's clock pins carry the names of the top's clocks
proc partition_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set pin_name [get_property $pin lib_pin_name]
        if {[[$inst getMaster] isBlock] && $pin_name eq [get_name $clock]} {
            lappend pins [list $pin [$inst getName] [[$inst getMaster] getName] $pin_name]
        }
    }
    return $pins
}

# Mean insertions of the partitions' views
set ::insertion {}
foreach file $::env(BALANCE_INSERTION_FILES) {
    set master [regsub {_slow\.insertion$} [file tail $file] {}]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line clock_name mean
        dict set ::insertion $master $clock_name $mean
    }
    close $channel
}

# The mean insertion holds for a sharp edge at the clock pin. A slower edge
# slows the partition's first buffers, by as much as the view's clock tree
# path grows with the input transition (about 7 ps at 20 ps and 25 ps at 80
# ps in the slice), so that growth is read from the same view's Liberty.
set ::tree_paths {}
foreach file $::env(BALANCE_INSERTION_FILES) {
    set master [regsub {_slow\.insertion$} [file tail $file] {}]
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
            dict set ::tree_paths $master $pin_name [list [dict get $templates $table] [split $values ","]]
            set wanted 0
        }
    }
    close $channel
}

proc slew_growth {master pin_name slew} {
    if {![dict exists $::tree_paths $master $pin_name]} {
        utl::error FLW 923 "the view of $master has no clock tree path for its pin $pin_name"
    }
    lassign [dict get $::tree_paths $master $pin_name] index values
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

# Level of a partition: arrival at its clock pin and its insertion at the
# pin's transition
proc level_mean {inst pin_name master inner} {
    set pin [get_pins $inst/$pin_name]
    set slew [get_property $pin slew_max_rise]
    expr {[get_property $pin arrival_max_rise] + $inner + [slew_growth $master $pin_name $slew]}
}

# The buffer that drives a partition's clock pin and nothing else, or ""
proc sole_driver {inst pin_name} {
    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin_name]
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        } elseif {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0} {
        return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        return ""
    }
    return $driver
}

# Takes the pin one stage up the tree: its sole driver goes, and the pin
# joins the driver's input net
proc retap {inst pin_name} {
    set driver [sole_driver $inst $pin_name]
    if {$driver eq ""} {
        return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    if {$input eq "" || $input eq "NULL"} {
        return 0
    }
    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin_name]
    set old_net [$iterm getNet]
    set driver_name [$driver getName]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    estimate_parasitics -placement
    puts "balance: $inst/$pin_name taken off $driver_name onto [$input getName]"
    return 1
}

# Sizes each buffer of the pin's branch in turn to the cell that lands
# nearest the target, within the transition limit at the pin
proc trim_branch {inst pin_name master inner target buffers} {
    set pin [get_pins $inst/$pin_name]
    foreach buffer $buffers {
        set best_cell [[$buffer getMaster] getName]
        set best_error 1e9
        if {[get_property $pin slew_max_rise] <= $::balance_max_slew} {
            set best_error [expr {abs($target - [level_mean $inst $pin_name $master $inner])}]
        }
        foreach cell $::trim_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            if {[get_property $pin slew_max_rise] > $::balance_max_slew} {
                continue
            }
            set trial [expr {abs($target - [level_mean $inst $pin_name $master $inner])}]
            if {$trial < $best_error - 0.1} {
                set best_cell $cell
                set best_error $trial
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
    }
    estimate_parasitics -placement
}

# The buffer that drives the net of an instance's input, if that net has
# no other load, or ""
proc upstream_buffer {buffer} {
    foreach iterm [$buffer getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
            return ""
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$other isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
                    && ![$inst isDoNotTouch]} {
                return $inst
            }
        }
    }
    return ""
}

# One pass over the pins of a clock: buffers up to the target, then the
# branch sized to land nearest it
proc balance_pins {clock pins target} {
    set name [get_name $clock]
    foreach entry $pins {
        lassign $entry pin inst master pin_name
        set inner [dict get $::insertion $master $pin_name]
        set before [level_mean $inst $pin_name $master $inner]
        set pin_box [[[[ord::get_db_block] findInst $inst] findITerm $pin_name] getBBox]
        set location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
        set key $inst/$pin_name
        if {![dict exists $::balance_buffers $key]} {
            dict set ::balance_buffers $key {}
        }
        while {[llength [dict get $::balance_buffers $key]] < 8} {
            set level [level_mean $inst $pin_name $master $inner]
            set error [expr {abs($target - $level)}]
            if {$target - $level < $::balance_tolerance} {
                break
            }

            # One more buffer, of the size that lands nearest the target
            set buffer_name balance_${inst}_${pin_name}_[llength [dict get $::balance_buffers $key]]
            set buffer [insert_buffer -buffer_cell [lindex $::balance_cells 0] \
                -load_pins [get_pins $inst/$pin_name] -location $location \
                -buffer_name $buffer_name -net_name $buffer_name]
            estimate_parasitics -placement
            set best_cell ""
            set best_error $error
            foreach cell $::balance_cells {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                set trial [expr {abs($target - [level_mean $inst $pin_name $master $inner])}]
                if {$trial < $best_error} {
                    set best_cell $cell
                    set best_error $trial
                }
            }
            if {$best_cell eq ""} {
                remove_buffers [$buffer getName]
                estimate_parasitics -placement
                break
            }
            $buffer swapMaster [[ord::get_db] findMaster $best_cell]
            estimate_parasitics -placement
            dict lappend ::balance_buffers $key $buffer
        }

        # Sizing: the balance buffers, nearest the pin first, then the
        # tree's own buffer ahead of them if it drives only this branch
        set level [level_mean $inst $pin_name $master $inner]
        set slew [get_property [get_pins $inst/$pin_name] slew_max_rise]
        if {abs($target - $level) >= $::balance_tolerance || $slew > $::balance_max_slew} {
            set added [dict get $::balance_buffers $key]
            set branch [lreverse $added]
            if {[llength $added] > 0} {
                set upstream [upstream_buffer [lindex $added 0]]
            } else {
                set upstream [sole_driver $inst $pin_name]
            }
            if {$upstream ne ""} {
                lappend branch $upstream
            }
            trim_branch $inst $pin_name $master $inner $target $branch
        }
        set after [level_mean $inst $pin_name $master $inner]
        puts [format "balance: %s %s level mean %.1f -> %.1f ps with %d buffers" \
            $name $key $before $after [llength [dict get $::balance_buffers $key]]]
    }
}

# A change at one pin moves the others that share its tree, so the pins are
# balanced in passes, each to the target as the last pass left it
set ::balance_buffers {}
estimate_parasitics -placement
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [partition_pins $clock]
    if {[llength $pins] == 0} {
        continue
    }
    foreach entry $pins {
        lassign $entry pin inst master pin_name
        if {![dict exists $::insertion $master $pin_name]} {
            utl::error FLW 922 "the view of $master gives no insertion for its pin $pin_name"
        }
    }

    # Pins over the target move up the tree, up to two stages. Those that
    # stay over it hold the target at their level.
    set top_mean [own_mean $clock]
    set held {}
    foreach entry $pins {
        lassign $entry pin inst master pin_name
        set inner [dict get $::insertion $master $pin_name]
        for {set stage 0} {$stage < 2} {incr stage} {
            set level [level_mean $inst $pin_name $master $inner]
            if {$level <= $top_mean + $::balance_tolerance || ![retap $inst $pin_name]} {
                break
            }
        }
        if {[level_mean $inst $pin_name $master $inner] > $top_mean + $::balance_tolerance} {
            lappend held $entry
        }
    }

    for {set pass 1} {$pass <= 3} {incr pass} {
        set top_mean [own_mean $clock]
        set target $top_mean
        foreach entry $held {
            lassign $entry pin inst master pin_name
            set level [level_mean $inst $pin_name $master [dict get $::insertion $master $pin_name]]
            set target [tcl::mathfunc::max $target $level]
        }
        puts [format "balance: %s pass %d, top registers %.1f ps, target %.1f ps" $name $pass $top_mean $target]
        balance_pins $clock $pins $target

        # Done once every level lies within the tolerance of the target as
        # it now stands
        set top_mean [own_mean $clock]
        set target $top_mean
        foreach entry $held {
            lassign $entry pin inst master pin_name
            set level [level_mean $inst $pin_name $master [dict get $::insertion $master $pin_name]]
            set target [tcl::mathfunc::max $target $level]
        }
        set worst 0.0
        foreach entry $pins {
            lassign $entry pin inst master pin_name
            set level [level_mean $inst $pin_name $master [dict get $::insertion $master $pin_name]]
            set worst [tcl::mathfunc::max $worst [expr {abs($level - $target)}]]
        }
        puts [format "balance: %s pass %d, top registers %.1f ps, levels within %.1f ps of the target %.1f ps" \
            $name $pass $top_mean $worst $target]
        if {$worst < $::balance_tolerance} {
            break
        }
    }
}
