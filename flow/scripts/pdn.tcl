# ============================================================================
# pdn.tcl : power grid of the partitions and the top
# ============================================================================

set design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partitions: rails, M5 and M6 straps, pins on M6
# ----------------------------------------------------------------------------

if {$design ne "ssw_top"} {
    define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core_grid -layers {M1 M2}
    add_pdn_connect -grid core_grid -layers {M2 M5}
    add_pdn_connect -grid core_grid -layers {M5 M6}

    # The SRAM supply pins run along M4. With only the core's M5 straps, one
    # pair crossed each SRAM and the drop at its pins was 3.4%, so each SRAM
    # gets M5 straps of its own at a fifth of the pitch, joined to the M4
    # pins below and the M6 straps above.
    if {$design eq "ssw_slice"} {
        define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
            -cells fakeregfile_32x46 -halo {0 0 0 0}
        add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
        add_pdn_connect -grid sram_grid -layers {M4 M5}
        add_pdn_connect -grid sram_grid -layers {M5 M6}
    }
}

# ----------------------------------------------------------------------------
# Top: rails, M5 to M7 straps, M8 and M9 mesh, pins on M9
# ----------------------------------------------------------------------------

# Via pitches of 0.078 um (M6 to M7) and 0.114 um (M8 to M9) keep the cuts
# apart by the deck's spacing. Without them pdngen packs V6 at 34 nm. M8
# and M9 wires of 1 um and wider need 1 um to a parallel neighbour, so the
# straps of the two nets stand 1.2 um apart.
if {$design eq "ssw_top"} {
    define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 1.2   -pitch 21.6 -offset 4.0
    add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 1.2   -pitch 21.6 -offset 4.0
    add_pdn_connect -grid core_grid -layers {M1 M2}
    add_pdn_connect -grid core_grid -layers {M2 M5}
    add_pdn_connect -grid core_grid -layers {M5 M6}
    add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core_grid -layers {M7 M8}
    add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

    # Partitions bring their supply on M6 straps, which the top's M7 straps
    # cross and join.
    define_pdn_grid -name partition_grid -voltage_domains CORE -macro \
        -cells {ssw_slice ssw_core} -halo {0 0 0 0}
    add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078
}
