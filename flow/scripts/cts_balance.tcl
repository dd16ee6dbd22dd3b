# ============================================================================
# cts_balance.tcl : partition clock pins delayed to the top's mean arrival
# ============================================================================

# The tree builder gives a partition's clock pin the arrival of a top
# register, but the partition's own tree then adds its insertion, so the
# levels' mean arrivals differ by the partitions' insertions. Each partition
# pin gets buffers until the pin's arrival plus the partition's mean
# insertion (from its view) meets the latest level's mean, at the slow
# corner and with the constraints' derates.
set balance_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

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
set insertion {}
foreach file $::env(BALANCE_INSERTION_FILES) {
    set master [regsub {_slow\.insertion$} [file tail $file] {}]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line clock_name mean
        dict set insertion $master $clock_name $mean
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

estimate_parasitics -placement
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [partition_pins $clock]
    if {[llength $pins] == 0} {
        continue
    }

    # Target: the latest of the levels' means
    set target [own_mean $clock]
    set top_mean $target
    foreach entry $pins {
        lassign $entry pin inst master pin_name
        if {![dict exists $insertion $master $pin_name]} {
            utl::error FLW 922 "the view of $master gives no insertion for its pin $pin_name"
        }
        set level [level_mean $inst $pin_name $master [dict get $insertion $master $pin_name]]
        set target [tcl::mathfunc::max $target $level]
    }
    puts [format "balance: %s top registers %.1f ps, target %.1f ps" $name $top_mean $target]

    foreach entry $pins {
        lassign $entry pin inst master pin_name
        set inner [dict get $insertion $master $pin_name]
        set before [level_mean $inst $pin_name $master $inner]
        set pin_box [[[[ord::get_db_block] findInst $inst] findITerm $pin_name] getBBox]
        set location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
        set added 0
        while {$added < 8} {
            set level [level_mean $inst $pin_name $master $inner]
            set error [expr {abs($target - $level)}]
            if {$target - $level < 5.0} {
                break
            }

            # One more buffer, of the size that lands nearest the target
            set buffer_name balance_${inst}_${pin_name}_$added
            set buffer [insert_buffer -buffer_cell [lindex $balance_cells 0] \
                -load_pins [get_pins $inst/$pin_name] -location $location \
                -buffer_name $buffer_name -net_name $buffer_name]
            set best_cell ""
            set best_error $error
            foreach cell $balance_cells {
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
            incr added
        }
        set after [level_mean $inst $pin_name $master $inner]
        puts [format "balance: %s %s/%s level mean %.1f -> %.1f ps with %d buffers" \
            $name $inst $pin_name $before $after $added]
    }
}
