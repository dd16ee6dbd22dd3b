# ============================================================================
# cts_pre.tcl : clock wire values and fixed root cells ahead of the tree
# ============================================================================

# The platform rates clock wires at the M2/M3 values. Trunks run on M5,
# whose resistance is less than half of that.
set_wire_rc -clock -layer M5

# Test clock muxes
# The tree builder copied the top's clock muxes to drive parts of the tree.
# In shift each copy took scan_clk over a wire of its own, so the ring tree's
# levels lay 72 ps apart there against 35 ps in function. The muxes stay as
# the RTL places them.
set clock_muxes [get_cells -quiet -hierarchical {*u_clk_mux_*.u_mux *u_clk_mux_*.u_select_inv}]
if {[llength $clock_muxes] > 0} {
    set_dont_touch $clock_muxes
    puts "cts: [llength $clock_muxes] test clock mux cells kept as placed"
}

# Placed trunks from the clock muxes, where the level has them
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
}
