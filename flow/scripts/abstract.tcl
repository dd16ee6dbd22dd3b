# ============================================================================
# abstract.tcl : LEF or one corner's Liberty of a partition
# ============================================================================

set design $::env(DESIGN_NAME)
set view $::env(FLOW_VIEW)
set out $::env(FLOW_OUT)

read_db $::env(FLOW_ODB)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]
read_cell_libraries [dict get {slow SS typical TT fast FF} $view]

# The driving cells of the SDC would put the clock port's driver into every
# arc of the view (25 ps), which hides hold at the top. They are skipped.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# A routed partition is timed on its built tree and extracted wires
if {$::env(FLOW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_SPEF)
} else {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view $out/${design}_$view.lib

# ----------------------------------------------------------------------------
# Mean insertion of each clock
# ----------------------------------------------------------------------------

# The top balances the levels' mean clock arrivals, so each view comes with
# the mean late arrival at the partition's registers from its clock pin.
# Clock gates pass the clock on and SRAMs are no registers of the mean.
set insertion [open $out/${design}_$view.insertion w]
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 921 "clock [get_name $clock] of $design reaches no register"
    }
    puts $insertion [format "%s %.2f %d" [get_name $clock] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
close $insertion
