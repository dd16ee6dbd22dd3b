# ============================================================================
# measure_trunk.tcl : clock arrival at each cell of the top's trunks
# ============================================================================

set corner $::env(MEASURE_CORNER)
set level $::env(MEASURE_LEVEL)

# ============================================================================
# Timing set-up
# ============================================================================

# As for the insertion delays, nominal: no derates, and each pin midway
# between its early and late arrival
source [file join [file dirname [info script]] .. flow scripts libraries.tcl]
read_db $::env(MEASURE_ODB)
read_cell_libraries [dict get {slow SS fast FF} $corner]
foreach view $::env(MEASURE_VIEWS) {
    read_liberty $view
}
read_sdc $::env(MEASURE_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(MEASURE_SPEF) eq ""} {
    puts "measure $level trunk at $corner: FAIL (no SPEF, so no extracted wires)"
    exit 1
}
read_spef $::env(MEASURE_SPEF)

proc midway {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# ============================================================================
# Trunk cells
# ============================================================================

# Each trunk, delay and tap cell with its arrival at input and output, the
# wire from its parent and its own delay
set block [ord::get_db_block]
set results [open $::env(MEASURE_OUT) w]
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(clk|ring)_(trunk|trim|tap)_} [$inst getName] -> clock kind]} {
        continue
    }
    set input [pin_of $inst in]
    set output [pin_of $inst out]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts "measure $level trunk at $corner: FAIL ([$inst getName] has no driver)"
        exit 1
    }
    set arrive [midway $input]
    set leave [midway $output]
    set wire [expr {$arrive - [midway $driver]}]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [ord::dbu_to_microns [$box yCenter]]
    puts $results [list $clock $kind [$inst getName] [[$inst getMaster] getName] \
        [format %.1f $x] [format %.1f $y] [[$driver getInst] getName] \
        [format %.1f $wire] [format %.1f [expr {$leave - $arrive}]] [format %.1f $leave]]
    incr cells
}
close $results
puts "measure $level trunk at $corner: $cells cells, arrivals in $::env(MEASURE_OUT)"
if {$cells == 0} {
    puts "measure $level trunk at $corner: FAIL (no trunk cells)"
    exit 1
}
