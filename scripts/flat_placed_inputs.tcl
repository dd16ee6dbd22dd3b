# ============================================================================
# flat_placed_inputs.tcl : netlist and estimated SPEF of a placed level
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts libraries.tcl]

read_db $::env(FLAT_ODB)
read_cell_libraries SS
foreach view $::env(FLAT_VIEWS) {
    read_liberty $view
}
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog $::env(FLAT_OUT).v
estimate_parasitics -placement -spef_file $::env(FLAT_OUT).spef
