# ============================================================================
# final_export.tcl : netlist and parasitics of a finished level
# ============================================================================

set design $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)

read_db $::env(FLOW_ODB)
write_verilog $out/$design.v

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
source [file join [file dirname [info script]] libraries.tcl]
read_cell_libraries SS
if {[info exists ::env(FLOW_VIEW_LIBS)]} {
    foreach lib $::env(FLOW_VIEW_LIBS) {
        read_liberty $lib
    }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design.spef
