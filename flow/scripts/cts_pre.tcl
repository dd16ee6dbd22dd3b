# ============================================================================
# cts_pre.tcl : clock wire values ahead of the tree
# ============================================================================

# The platform rates clock wires at the M2/M3 values. Trunks run on M5,
# whose resistance is less than half of that.
set_wire_rc -clock -layer M5
