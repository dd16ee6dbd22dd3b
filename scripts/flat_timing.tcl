# ============================================================================
# flat_timing.tcl : flat timing of the top and partition budgets
# ============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set label    "$mode $corner"
set failures {}
set started  [clock milliseconds]

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# A session that can't finish still ends with its verdict line
proc fail_now {message} {
    puts "error: $message"
    puts "flat $::label: FAIL (no result)"
    exit 1
}

# Inputs
foreach name {FLAT_TOP FLAT_NETLISTS FLAT_PARTITIONS FLAT_TOP_SPEF FLAT_SDC FLAT_CLOCK_TREE
        FLAT_PATHS FLAT_BUDGET PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "$name is not set"
    }
}

set inputs [concat $::env(FLAT_NETLISTS) [dict values $::env(FLAT_PARTITIONS)] \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file readable $file]} {
        fail_now "input $file is missing"
    }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts libraries.tcl]
read_cell_libraries [dict get {slow SS fast FF} $corner]

# The SRAM has one typical view, read last because its time unit is ns.
# Without a LEF the platform's proc can't see the macro, so it is read here.
if {[llength [get_lib_cells -quiet */fakeregfile_32x46]] == 0} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
}

# Hierarchical link
foreach netlist $::env(FLAT_NETLISTS) {
    if {[catch {read_verilog $netlist} message]} {
        fail_now "$netlist can't be read: $message"
    }
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
    fail_now "$::env(FLAT_TOP) can't be linked: $message"
}

# An instance whose module no netlist defines is linked as an empty box
dict for {instance spef} $::env(FLAT_PARTITIONS) {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        fail_now "$instance is not linked to a netlist of its own"
    }
}
puts "time: linked [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]] leaf instances, [elapsed]"

# ============================================================================
# Parasitics
# ============================================================================

# Partitions first, then the top's own nets
dict for {instance spef} $::env(FLAT_PARTITIONS) {
    if {[catch {read_spef -path $instance $spef} message]} {
        fail_now "$spef can't be read into $instance: $message"
    }
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail_now "$::env(FLAT_TOP_SPEF) can't be read: $message"
}

# Tie cells and unloaded outputs (a half adder's CON) have no net to
# annotate. Any other driver without parasitics means a SPEF that doesn't
# match its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] <= 1} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    puts "unannotated drivers: [lrange $unannotated 0 9]"
    fail_now "[llength $unannotated] loaded drivers have no parasitics"
}
puts "time: parasitics read, [elapsed]"

# ============================================================================
# Constraints
# ============================================================================

# The constraints' port budgets count from the mean clock arrival once the
# tree is built, and the clocks are then propagated.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    fail_now "$::env(FLAT_SDC) can't be read: $message"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The top's constraints carry no derate for the partitions' SRAMs, so the
# library-cell derates of the partition constraints are applied here too.
foreach sdc [expr {[info exists ::env(FLAT_CELL_DERATE_SDCS)] ? $::env(FLAT_CELL_DERATE_SDCS) : {}}] {
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
            puts "derate from [file tail $sdc]: [string trim $line]"
            eval $line
        }
    }
    close $handle
}

report_clock_properties

# ============================================================================
# Flat slack
# ============================================================================

set checks [dict get {slow {setup hold} fast {hold}} $corner]
set path_count $::env(FLAT_PATHS)
set summary {}

proc path_delay {check} {
    dict get {setup max hold min} $check
}

foreach check $checks {
    set delay [path_delay $check]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set failing [sta::endpoint_violation_count $delay]

    # Worst paths
    puts "\n== $check at $corner, $mode: worst paths"
    set path_ends [find_timing_paths -path_delay $delay -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    puts [format "%9s  %-18s  %s" slack clocks "start -> end"]
    foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
        set clocks {}
        foreach end {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $end]
            lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
        }
        set clocks [join $clocks >]
        puts [format "%+9.1f  %-18s  %s -> %s" [get_property $path_end slack] $clocks \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    if {[llength $path_ends]} {
        report_checks -path_delay $delay -format full_clock_expanded -fields {cap slew fanout} -digits 1
    }

    # Verdict
    if {[llength $path_ends] == 0} {
        lappend failures "$check has no constrained path"
    } elseif {$worst < 0} {
        lappend failures [format "%s %+.1f ps at %d endpoints" $check $worst $failing]
    }
    lappend summary [format "flat %-6s %-5s %-6s worst %+9.1f ps  tns %10.1f ps  failing %6d" \
        $mode $corner $check $worst $tns $failing]
}
puts "time: flat slack, [elapsed]"

# ============================================================================
# Partition budgets
# ============================================================================

# Each partition's constraints put the far side of every port at a share of
# the period from the mean clock arrival at the partition's registers. The
# part of a flat path inside the partition is measured against that.
#
# The timer gives no arrival where a net crosses the boundary, so the wire
# of a boundary net is left to the top's route. An output's part ends at its
# driver inside the partition, and an input's part starts at its first load
# inside the partition.
# Budget settings
set budget $::env(FLAT_BUDGET)
set share              [dict get $budget share]
set setup_uncertainty  [dict get $budget setup_uncertainty]
set hold_uncertainty   [dict get $budget hold_uncertainty]
set input_min          [dict get $budget input_min]
set output_min         [dict get $budget output_min]
set latched_inputs [dict get $budget latched_inputs]
set latched_input_min [dict get $budget latched_input_min]
set held_inputs [dict get $budget held_inputs]

# Mean arrival of a clock at the partition's own registers, midway between
# early and late, as the constraints' helper takes it. Macros and clock
# gates are no sinks of the tree, and an ideal clock arrives at 0.
array set mean_arrival {}
proc mean_arrival {instance clock_name} {
    global mean_arrival
    set key $instance,$clock_name
    if {[info exists mean_arrival($key)]} {
        return $mean_arrival($key)
    }
    set clock [get_clocks $clock_name]
    set total 0.0
    set count 0
    if {[get_property $clock is_propagated]} {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {![string match $instance/* [get_full_name $pin]]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
                continue
            }
            set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            incr count
        }
    }
    set mean_arrival($key) [expr {$count ? $total / $count : 0.0}]
    puts [format "mean arrival of %s in %s: %.1f ps over %d registers" $clock_name $instance $mean_arrival($key) $count]
    return $mean_arrival($key)
}

# Worst arrival or required time of a pin over both edges, or "" where no
# constrained path passes it.
proc pin_time {pin kind side} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin ${kind}_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e20} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    set pick [expr {($kind eq "arrival") == ($side eq "max") ? "max" : "min"}]
    tcl::mathfunc::$pick {*}$times
}

# The top's tree up to a partition's clock pin is common to the register
# behind a port and to the partition's mean, as the clock port is in the
# partition's own run, so its OCV is taken off as common path pessimism.
# Ring ports are clocked through the ring_clk pin and the others through clk,
# both on their rising edge.
proc common_ocv {instance port_name side} {
    set clock_pin [get_pins -quiet $instance/[expr {[string match ring_* $port_name] ? "ring_clk" : "clk"}]]
    if {$clock_pin eq ""} {
        return 0.0
    }
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        return 0.0
    }
    set middle [expr {($early + $late) / 2.0}]
    expr {$side eq "min" ? $early - $middle : $late - $middle}
}

# Budget of one port: its arrival and limit from the mean clock arrival,
# or the reason why it has none. An output's arrival is its driver's inside
# the partition, and an input's limit is the required time at its loads
# inside, so the wire of a boundary net is left to the top's route.
proc port_budget {pin instance check} {
    global share setup_uncertainty hold_uncertainty input_min output_min latched_inputs latched_input_min held_inputs
    set side [dict get {setup max hold min} $check]

    # Inputs that the partition's constraints of this mode hold at a constant
    # have no budget in it, although the top may drive them.
    foreach pattern $held_inputs {
        if {[string match $pattern [get_property $pin name]]} {
            return held
        }
    }
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return untimed
    }
    set clocks [get_property $pin clock_domains]
    if {[llength $clocks] != 1} {
        return mixed
    }
    set period [get_property $clocks period]
    set mean [mean_arrival $instance [get_name $clocks]]

    set port_name [get_property $pin name]
    if {[get_property $pin direction] eq "output"} {
        set arrival [expr {[pin_time $pin arrival $side] - $mean - [common_ocv $instance $port_name $side]}]
        if {$check eq "setup"} {
            return [list $arrival [expr {(1.0 - $share) * $period - $setup_uncertainty}]]
        }
        return [list $arrival [expr {$hold_uncertainty - $output_min}]]
    }

    set capture_ocv [common_ocv $instance $port_name [dict get {max min min max} $side]]
    set limits {}
    foreach load [get_fanout -from $pin -pin_levels 1] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
            continue
        }
        if {![string match $instance/* [get_full_name $load]]} {
            continue
        }
        set required [pin_time $load required $side]
        if {$required ne ""} {
            lappend limits [expr {$required - $mean - $capture_ocv}]
        }
    }
    if {![llength $limits]} {
        return untimed
    }
    if {$check eq "setup"} {
        return [list [expr {$share * $period}] [tcl::mathfunc::min {*}$limits]]
    }
    set arrival $input_min
    foreach pattern $latched_inputs {
        if {[string match $pattern [get_property $pin name]]} {
            set arrival $latched_input_min
        }
    }
    return [list $arrival [tcl::mathfunc::max {*}$limits]]
}

puts "\n== partition budgets at $corner, $mode"
puts [format "%-6s %-9s %9s %9s %9s  %s" check instance budget arrival limit port]
set worst_ports {}
dict for {instance spef} $::env(FLAT_PARTITIONS) {
    # Clock inputs have no budget
    set ports {}
    foreach pin [get_pins $instance/*] {
        if {![llength [get_property $pin clocks]]} {
            lappend ports $pin
        }
    }
    foreach check $checks {
        set worst ""
        set timed 0
        set over 0
        set mixed 0
        set untimed_ports {}
        set held_ports {}
        foreach pin $ports {
            set result [port_budget $pin $instance $check]
            if {$result eq "held"} {
                lappend held_ports [get_property $pin name]
                continue
            }
            if {$result eq "untimed"} {
                lappend untimed_ports [get_property $pin name]
                continue
            }
            if {$result eq "mixed"} {
                incr mixed
                continue
            }
            # Slack against the budget
            incr timed
            lassign $result arrival limit
            set budget [expr {$check eq "setup" ? $limit - $arrival : $arrival - $limit}]
            set line [format "%-6s %-9s %+9.1f %9.1f %9.1f  %s" $check $instance $budget $arrival $limit [get_full_name $pin]]
            if {$budget < 0} {
                incr over
                puts "$line (over)"
            }
            if {$worst eq "" || $budget < [lindex $worst 0]} {
                set worst [list $budget $pin $line]
            }
        }
        if {$worst eq ""} {
            lappend failures "$check budget of $instance has no timed port"
            lappend summary [format "budget %-6s %-5s %-6s %-9s no timed port" $mode $corner $check $instance]
            continue
        }
        puts [lindex $worst 2]
        puts "$check $instance untimed: $untimed_ports"
        puts "$check $instance held: $held_ports"
        lappend worst_ports [list $check [lindex $worst 1]]
        if {$over} {
            lappend failures [format "%s budget of %s over at %d ports" $check $instance $over]
        }
        lappend summary [format "budget %-6s %-5s %-6s %-9s worst %+9.1f ps  ports %4d  over %4d  untimed %4d  held %3d  mixed %3d" \
            $mode $corner $check $instance [lindex $worst 0] $timed $over [llength $untimed_ports] [llength $held_ports] $mixed]
    }
}

# The worst flat path through each partition's tightest port
foreach item $worst_ports {
    lassign $item check pin
    puts "\n== tightest $check budget: [get_full_name $pin]"
    report_checks -through $pin -path_delay [path_delay $check] -format full_clock_expanded -digits 1
}

# Worst flat path across each boundary of the block: ingress ports into the
# slices, slices into the core, and core into the top's egress strip
set boundaries [list \
    "ports to slices" [get_pins -quiet {u_slice*/s_axis_*}] \
    "slices to core"  [get_pins -quiet {u_core/ing_valid* u_core/ing_data* u_core/ing_last* u_core/ing_header* u_core/ing_dest* u_core/ing_packet_mode*}] \
    "core to egress"  [get_pins -quiet {u_core/egr_valid* u_core/egr_data* u_core/egr_last*}]]
foreach {name pins} $boundaries {
    if {![llength $pins]} {
        lappend failures "no pins of the boundary $name"
        continue
    }
    foreach check $checks {
        puts "\n== worst $check path, $name"
        report_checks -through $pins -path_delay [path_delay $check] -format full_clock_expanded -digits 1
    }
}
puts "time: budgets and boundaries, [elapsed]"

# ============================================================================
# Summary
# ============================================================================

puts ""
foreach line $summary {
    puts $line
}
if {[llength $failures]} {
    puts "flat $label: FAIL ([join $failures {, }])"
    exit 1
}
puts "flat $label: PASS"
