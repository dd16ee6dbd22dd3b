# ============================================================================
# ring_delay.tcl : delay at the ring clock pin, to a set gap between the
# level's mean clk and ring_clk insertions
# ============================================================================

# In shift both clock pins of every partition are driven by one scan clock,
# and the top brings all ring levels to one target and all main levels to
# another (Design Specification, section 9.6). A partition's own sign-off
# times its shift paths with both pins at one time, so the top meets every
# partition's assumption only if all of them have the same difference of
# mean clk and ring_clk insertions. The slice's small trees set that
# difference, and a partition with a deeper clk tree delays its ring tree at
# the pin by the rest: buffers go in one after another between the
# ring_clk port and the tree's root, as long as each brings the slow
# difference nearer RING_CLOCK_GAP (ps). The buffers are kept from repair.

set ring_gap_target $::env(RING_CLOCK_GAP)
set ring_delay_cell BUFx4_ASAP7_75t_R
set ring_delay_most 12

proc ring_mean_insertion {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 941 "ring delay: clock $clock reaches no register"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc ring_gap {} {
    expr {[ring_mean_insertion clk] - [ring_mean_insertion ring_clk]}
}

set_mode func
estimate_parasitics -placement
set block [ord::get_db_block]
set port_net [[$block findBTerm ring_clk] getNet]
if {$port_net eq "NULL"} {
    utl::error FLW 942 "ring delay: port ring_clk has no net"
}

set gap_before [ring_gap]
set gap $gap_before
set added {}
while {[llength $added] < $ring_delay_most && $gap > $ring_gap_target} {
    set loads {}
    set first ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$first eq ""} {
                set first [$iterm getInst]
            }
        }
    }
    if {[llength $loads] == 0} {
        utl::error FLW 943 "ring delay: port ring_clk drives no cell"
    }
    set box [$first getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    foreach load $loads {
        unset_dont_touch [get_cells -of_objects $load]
    }
    unset_dont_touch [get_nets [$port_net getName]]
    set name ring_clk_delay_[llength $added]
    set buffer [insert_buffer -buffer_cell $ring_delay_cell -load_pins $loads -location $location \
        -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    set trial [ring_gap]

    # A buffer that leaves the gap further from the target comes out again
    if {abs($trial - $ring_gap_target) >= abs($gap - $ring_gap_target)} {
        remove_buffers [$buffer getName]
        estimate_parasitics -placement
        break
    }
    set gap $trial
    set port_net [[$block findBTerm ring_clk] getNet]
    lappend added $buffer
}
set gap_after [ring_gap]
foreach buffer $added {
    set_dont_touch [get_cells [$buffer getName]]
}
puts [format "ring delay: %d %s at the ring_clk pin, mean clk less ring_clk insertion %.1f ps before, %.1f ps after, target %.1f ps" \
    [llength $added] $ring_delay_cell $gap_before $gap_after $ring_gap_target]
