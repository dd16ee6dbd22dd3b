# ============================================================================
# handoff_views.tcl : one corner's Liberty or one mode's SDC of a level
# ============================================================================

set design $::env(DESIGN_NAME)
set view $::env(FLOW_VIEW)
set out $::env(FLOW_OUT)

read_db $::env(FLOW_ODB)

source [file join [file dirname [info script]] libraries.tcl]
read_cell_libraries [dict get {slow SS typical TT fast FF} $::env(FLOW_CORNER)]
foreach lib $::env(FLOW_VIEW_LIBS) {
    read_liberty $lib
}

# The reference pins of the port budgets are chosen on extracted wires
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {$view eq "sdc"} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out/$design.$::env(FLOW_MODE).sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# The driving cells of the SDC would put the clock port's driver into every
# arc of the view, which hides hold at the next level up. They are skipped.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
