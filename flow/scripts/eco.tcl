# ============================================================================
# eco.tcl : timing and limit repair of a routed level
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block_name $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Design, modes and extracted wires
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FLOW_ODB)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

# The port budgets count from the mean clock arrival, which the constraints
# find on the wires at hand, so the wires are extracted before they are read.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/eco_before.spef
}
source [file join [file dirname [info script]] modes.tcl]

foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach scene $scenes {
    read_spef -corner $scene $results/eco_before.spef
}

# ASAP7 has one set of extraction rules, so one SPEF serves every scene. It
# is read for each scene by name, so that every scene times the new wires.
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene $::scenes {
        read_spef -corner $scene $spef
    }
}

# ----------------------------------------------------------------------------
# Violation counts
# ----------------------------------------------------------------------------

# A level can ask for hold and for setup to count as failing below a guard,
# for checks that sign-off or the flat run read lower than this session
# does (ps)
set ::hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD)] ? $::env(ECO_HOLD_GUARD) : 0}]
set ::setup_guard [expr {[info exists ::env(ECO_SETUP_GUARD)] ? $::env(ECO_SETUP_GUARD) : 0}]
set ::register_hold_guard [expr {[info exists ::env(ECO_REGISTER_HOLD_GUARD)] ? \
    $::env(ECO_REGISTER_HOLD_GUARD) : 0}]
set ::hold_cell [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]

# The guards serve the checks whose reference is the mean clock arrival:
# paths from the input ports and paths to the output ports. Paths between
# registers count as failing below ECO_REGISTER_HOLD_GUARD (0 unless set).
proc port_paths {delay scene slack_max} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $slack_max -from [all_inputs -no_clocks]]
    if {[llength [all_outputs]]} {
        lappend paths {*}[find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $slack_max -to [all_outputs]]
    }
    return $paths
}

# Endpoints short of their hold target in one scene
proc hold_failing {scene} {
    set failing [dict create]
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $::register_hold_guard -sort_by_slack] {
        if {[get_property $end slack] < $::register_hold_guard} {
            dict set failing [get_full_name [get_property $end endpoint]] 1
        }
    }
    if {$::hold_guard > 0} {
        foreach end [port_paths min $scene $::hold_guard] {
            if {[get_property $end slack] < $::hold_guard} {
                dict set failing [get_full_name [get_property $end endpoint]] 1
            }
        }
    }
    return $failing
}

# Failing endpoints and worst slack of one scene
proc path_figures {scene delay} {
    if {$delay eq "min"} {
        set failing [hold_failing $scene]
    } else {
        set failing [dict create]
        foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
            if {[get_property $end slack] < 0} {
                dict set failing [get_full_name [get_property $end endpoint]] 1
            }
        }
        if {$::setup_guard > 0} {
            foreach end [port_paths max $scene $::setup_guard] {
                if {[get_property $end slack] < $::setup_guard} {
                    dict set failing [get_full_name [get_property $end endpoint]] 1
                }
            }
        }
    }
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    list [dict size $failing] $slack
}

proc format_slack {slack} {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    format %.2f $slack
}

# Writes the table to the report and the log, and returns the failing
# counts by kind. Electrical limits are counted over all scenes.
proc report_violations {label file} {
    set lines {}
    set counts [dict create setup 0 hold 0 slew 0 capacitance 0 fanout 0]
    foreach scene $::scenes {
        foreach {check delay} {setup max hold min} {
            lassign [path_figures $scene $delay] count worst
            dict incr counts $check $count
            lappend lines [format "eco: %-6s %-10s %-11s %6d failing  worst %s" \
                $label $scene $check $count [format_slack $worst]]
        }
    }
    foreach {check count worst} [list \
        slew [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
        capacitance [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack] \
        fanout [sta::max_fanout_violation_count] [sta::max_fanout_check_slack]] {
        dict incr counts $check $count
        lappend lines [format "eco: %-6s %-10s %-11s %6d failing  worst %s" \
            $label all $check $count [format_slack $worst]]
    }
    set report [open $file w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
    return $counts
}

proc total {counts} {
    tcl::mathop::+ {*}[dict values $counts]
}

# Violations in a report of the router or of the rule check
proc count_violations {file} {
    if {![file exists $file]} {
        utl::error FLW 942 "no violation report $file"
    }
    set report [open $file]
    set count 0
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $report
    return $count
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc routed_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# ----------------------------------------------------------------------------
# Hold pads
# ----------------------------------------------------------------------------

# Worst hold slack at a pin over every scene
proc hold_slack {pin} {
    set worst 1e30
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1] {
            set worst [tcl::mathfunc::min $worst [get_property $path slack]]
        }
    }
    return $worst
}

# How far a pin stands from its hold target (negative when short): the
# register guard for every path, the guard for paths from input ports or to output ports
proc hold_short {pin guard} {
    set short [expr {[hold_slack $pin] - $::register_hold_guard}]
    if {$guard > 0} {
        foreach scene $::scenes {
            foreach path [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1 \
                    -from [all_inputs -no_clocks]] {
                set short [tcl::mathfunc::min $short [expr {[get_property $path slack] - $guard}]]
            }
        }
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            set short [tcl::mathfunc::min $short [expr {[hold_slack $pin] - $guard}]]
        }
    }
    return $short
}

# Worst setup slack at a pin over every scene
proc setup_slack {pin} {
    set worst 1e30
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay max -scenes $scene -to $pin -group_path_count 1] {
            set worst [tcl::mathfunc::min $worst [get_property $path slack]]
        }
    }
    return $worst
}

# How far a pin stands from its setup target, as hold_short
proc setup_short {pin} {
    set short [setup_slack $pin]
    if {$::setup_guard > 0} {
        foreach scene $::scenes {
            foreach path [find_timing_paths -path_delay max -scenes $scene -to $pin -group_path_count 1 \
                    -from [all_inputs -no_clocks]] {
                set short [tcl::mathfunc::min $short [expr {[get_property $path slack] - $::setup_guard}]]
            }
        }
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            set short [tcl::mathfunc::min $short [expr {[setup_slack $pin] - $::setup_guard}]]
        }
    }
    return $short
}

# Below the guard, the repair's own hold fix buffered about a thousand nets
# for a dozen endpoints at the top, so each endpoint short of its target
# gets buffers of its own at its input pin instead, up to three, until its
# slack meets it. The setup checks of the round's report catch what
# they cost.
proc pad_hold {guard} {
    set endpoints [dict create]
    foreach scene $::scenes {
        set endpoints [dict merge $endpoints [hold_failing $scene]]
    }
    set added 0
    foreach name [dict keys $endpoints] {
        # An output port is padded ahead of its pin, on its net
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set pin $port
            set bterm [[ord::get_db_block] findBTerm [get_name $port]]
            set box [$bterm getBBox]
        } else {
            set pin [get_pins $name]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
        }
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        for {set count 0} {$count < 3 && [hold_short $pin $guard] < 0} {incr count} {
            set buffer_name hold_pad_$added
            if {[llength $port]} {
                set buffer [insert_buffer -buffer_cell $::hold_cell -net [get_name [$bterm getNet]] \
                    -location $location -buffer_name $buffer_name -net_name $buffer_name]
            } else {
                set buffer [insert_buffer -buffer_cell $::hold_cell -load_pins $pin -location $location \
                    -buffer_name $buffer_name -net_name $buffer_name]
            }

            # Where the pad would break setup at the endpoint, faster cells
            # of its size are tried, and none at all if each of them would
            set kept ""
            foreach cell [list $::hold_cell {*}[lmap flavour {L SL} {regsub {_[A-Z]+$} $::hold_cell _$flavour}]] {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                if {[setup_short $pin] >= 0.0} {
                    set kept $cell
                    break
                }
            }
            if {$kept eq ""} {
                remove_buffers [$buffer getName]
                puts "eco: hold pad at $name taken out, it would break setup"
                break
            }
            incr added
        }
        puts [format "eco: hold pad %s, %d buffers, slack %.2f, short %.2f" $name $count [hold_slack $pin] [hold_short $pin $guard]]
    }
    puts "eco: $added hold pads at [dict size $endpoints] endpoints short of their hold target"
}

# ----------------------------------------------------------------------------
# Rounds of change
# ----------------------------------------------------------------------------

# Cells and nets as they stand, so that the changes can be found
proc take_snapshot {} {
    global placed pins_before cells_before
    set block [ord::get_db_block]
    remove_fillers
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    set pins_before [dict create]
    foreach net [routed_nets $block] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    set cells_before [llength [$block getInsts]]
}

# Legalizes the changed cells, routes their nets again, checks the result
# and extracts the new wires
proc route_changes {label} {
    global placed pins_before cells_before results reports block_name
    set block [ord::get_db_block]
    set ::wires_changed 1

    # Legalization
    # Cells that repair left as they were are locked, so that only new,
    # resized and moved cells are legalized and every other wire stays valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            continue
        }
        lassign [dict get $placed $name] master location orient status
        if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master
            && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set shifted 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
        lassign [dict get $placed [$inst getName]] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr shifted
        }
    }
    check_placement -verbose
    if {$shifted > 0} {
        utl::error FLW 941 "$shifted locked cells were moved by legalization"
    }

    # Changed cells
    set added 0
    set resized 0
    set moved 0
    set changed_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            dict set changed_cells $name 1
            incr added
            continue
        }
        lassign [dict get $placed $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            dict set changed_cells $name 1
            incr resized
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            dict set changed_cells $name 1
            incr moved
        }
    }
    set removed [expr {$cells_before + $added - [llength [$block getInsts]]}]

    # Touched nets
    # A net is touched when its pins changed or one of its cells changed.
    # Its old wires are dropped, so the router draws it afresh.
    set touched 0
    set dropped 0
    foreach net [routed_nets $block] {
        set name [$net getName]
        set hit [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$hit} {
                break
            }
            set hit [dict exists $changed_cells [[$iterm getInst] getName]]
        }
        if {!$hit} {
            continue
        }
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "eco: $label: $added cells added, $removed removed, $resized resized, $moved moved,\
        [llength $locked] locked in place"
    puts "eco: $label: $touched touched nets, $dropped of them still with wires to drop"

    # Routing
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args
    set route_violations [count_violations $reports/eco_route_drc.rpt]
    set unrouted 0
    foreach net [routed_nets $block] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

    # Fill, supplies and rule check
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    drt::check_drc -output_file $reports/eco_drc.rpt
    set drc_violations [count_violations $reports/eco_drc.rpt]
    puts "eco: $label: router left $route_violations violations and $unrouted unrouted nets,\
        $antennas antenna violations, rule check of the filled layout $drc_violations violations"
    if {$route_violations > 0 || $unrouted > 0 || $antennas > 0 || $drc_violations > 0} {
        utl::error FLW 943 "the repaired layout of $block_name is not routed clean"
    }

    # Timing on the new wires
    extract_wires $results/6_final.spef
}

# ----------------------------------------------------------------------------
# Clock trunk trim on extracted wires
# ----------------------------------------------------------------------------

# The taps were trimmed on placement estimates, which put some branches
# 10 to 25 ps off the extracted wires. On the routed layout the trunk's
# cells take another threshold voltage where that brings the levels
# together, which keeps every outline, pin and wire.
set ::wires_changed 0
set clock_changed 0
proc changed_masters {masters} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    return $count
}
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
    set ::env(TRIM_ROUTED) 1
    source [file join [file dirname [info script]] clock_trim.tcl]

    # Sizes first, with the changed cells legalized and their nets routed.
    # The trunk's cells are fixed in place, so they are freed for the
    # legalization, which keeps the unchanged ones where they stand.
    set trunk_insts {}
    foreach inst [$block getInsts] {
        if {[regexp {^(clk|ring)_(trunk|trim|tap)_} [$inst getName]]} {
            $inst setPlacementStatus PLACED
            lappend trunk_insts $inst
        }
    }
    take_snapshot
    global_route -start_incremental
    retrim_routed 1
    set resized [changed_masters [dict map {name entry} $placed {lindex $entry 0}]]
    set resized [expr {$resized + [llength [$block getInsts]] - $cells_before}]
    puts "eco: $resized trunk cells added or resized on extracted wires"
    if {$resized > 0} {
        route_changes "clock trim"
    } else {
        global_route -end_incremental
        filler_placement $::env(FILL_CELLS)
    }
    foreach inst [$block getInsts] {
        if {[regexp {^(clk|ring)_(trunk|trim|tap)_} [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }

    # Threshold voltages last, on the new wires
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    retrim_routed 0
    set clock_changed [expr {$resized + [changed_masters $masters]}]
    puts "eco: [changed_masters $masters] trunk cells take another threshold voltage"
}

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# and sign-off picks that register on its own extraction, so an input path
# can read several ps worse there than here. Where a path from an input port
# keeps less setup slack than ECO_INPUT_GUARD, the last buffer of the port's
# input chain takes the first of a few sizes that brings it to the guard
# while every endpoint it drives keeps the level's hold margin, and keeps its
# size otherwise.
set input_guard [expr {[info exists ::env(ECO_INPUT_GUARD)] ? $::env(ECO_INPUT_GUARD) : 0}]
if {$input_guard > 0} {
    set input_sizes {BUFx3 BUFx4f BUFx6f BUFx8}
    set short_ports [dict create]
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000                 -endpoint_path_count 1 -slack_max $input_guard -from [all_inputs -no_clocks]] {
            dict set short_ports [get_full_name [get_property $path startpoint]] 1
        }
    }
    take_snapshot
    global_route -start_incremental
    set resized 0
    foreach port_name [dict keys $short_ports] {
        set net [get_nets -quiet -of_objects [get_ports $port_name]]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            continue
        }
        set buffer [get_cells -of_objects $loads]

        # Hold buffers may stand between the port and the buffer that drives
        # the wire to the register, which is the one sized
        while {1} {
            set output [get_pins -quiet -of_objects $buffer -filter "direction == output"]
            set next [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
            if {[llength $next] != 1 || ![string match BUFx* [get_property [get_cells -of_objects $next] ref_name]]} {
                break
            }
            set buffer [get_cells -of_objects $next]
        }
        set master [get_property $buffer ref_name]
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            continue
        }
        set endpoints {}
        foreach path [find_timing_paths -path_delay max -from [get_ports $port_name] -group_path_count 1000 \
                -endpoint_path_count 1] {
            lappend endpoints [get_property $path endpoint]
        }
        set inst [sta::sta_to_db_inst $buffer]
        set kept ""
        foreach size $input_sizes {
            set cell ${size}_ASAP7_75t_$flavour
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set setup 1e30
            set hold 1e30
            foreach endpoint $endpoints {
                set setup [tcl::mathfunc::min $setup [setup_slack $endpoint]]
                set hold [tcl::mathfunc::min $hold [hold_slack $endpoint]]
            }
            if {$setup >= $input_guard && $hold >= $::env(HOLD_SLACK_MARGIN)} {
                set kept $cell
                break
            }
        }
        if {$kept eq ""} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts "eco: input buffer of $port_name left as $master"
        } else {
            incr resized
            puts [format "eco: input buffer of %s sized from %s to %s, setup %.2f, hold %.2f" \
                $port_name $master $kept $setup $hold]
        }
    }
    if {$resized > 0} {
        route_changes "input buffers"
    } else {
        global_route -end_incremental
        filler_placement $::env(FILL_CELLS)
    }
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

set counts [report_violations before $reports/eco_before.rpt]
set failing [total $counts]
set failing_before $failing

if {$failing == 0 && $clock_changed == 0} {
    set marker [open $results/eco_clean w]
    puts $marker "no violations on [file tail $::env(FLOW_ODB)]"
    close $marker
    puts "eco: $block_name has no violations, the routed layout stays as it is"
    exit
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# A round repairs the kinds of check that fail, on extracted wires, and
# routes its changes. Legalizing new cells can cost a path a few ps, so a
# level that still fails gets another round on its new wires, as long as
# each round leaves fewer failing checks.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]

set previous [expr {$failing + 1}]
for {set round 1} {$round <= $rounds && $failing > 0 && $failing < $previous} {incr round} {
    set previous $failing

    take_snapshot
    # Repair
    global_route -start_incremental
    if {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout] > 0} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {[dict get $counts setup] > 0} {
        repair_timing -setup -setup_margin [tcl::mathfunc::max $setup_margin $::setup_guard]
    }
    if {[dict get $counts hold] > 0 && $::hold_guard > 0} {
        pad_hold $::hold_guard
    } elseif {[dict get $counts hold] > 0} {
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

        # The repair can leave a few endpoints short (RSZ-0064), which then
        # get buffers of their own at their input pins
        pad_hold 0.0
    }

    route_changes "round $round"
    set counts [report_violations after$round $reports/eco_after$round.rpt]
    set failing [total $counts]
}

if {$failing > 0} {
    puts "eco: $failing_before failing checks before, $failing after round [expr {$round - 1}], left to\
        sign-off"
} else {
    puts "eco: $failing_before failing checks before, none after round [expr {$round - 1}]"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Hold of every endpoint at the end, by scene, to compare with sign-off's
# reading of the same layout when a level's hold guard is set
set file [open $reports/eco_hold.tsv w]
foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 100] {
        puts $file [format "%s\t%s\t%.2f" $scene [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}
close $file

# Without a round of change the wires are those extracted at the start
if {!$::wires_changed} {
    file copy -force $results/eco_before.spef $results/6_final.spef
}
write_db $results/6_final.odb

foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def

# Fill and tap cells have no signal pins and stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v
puts "eco: $block_name repaired"
