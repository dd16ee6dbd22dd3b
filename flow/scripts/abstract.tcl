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
