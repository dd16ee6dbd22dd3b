# ============================================================================
# core_pdn.tcl : power grid of the switch core
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails, M5 and M6 straps, pins on M6
# ----------------------------------------------------------------------------

# The grid is that of the other partitions but for the M5 straps, whose VDD
# and VSS halves stand 2.7 um apart instead of side by side. Each strap
# drops a via stack to every rail of its own net. Side by side, the stacks
# of both nets took an M4 track at every rail along one column, and all the
# overflow left in the core's global route sat in those columns.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
