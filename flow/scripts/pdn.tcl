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

# The grid follows the drop budget of the specification's power section.
# M8 and M9 carry nothing else, so they are filled with 0.48 um straps of
# alternating nets 0.04 um apart: below 0.5 um the rules ask no wide-metal
# spacing, which leaves each net 46% of both layers. Via pitches of 0.078 um
# (M6 to M7) and 0.114 um (M8 to M9) keep the cuts apart by the deck's
# spacing; without them pdngen packs V6 at 34 nm.
if {$design eq "ssw_top"} {
    define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core_grid -layer M8 -width 0.48  -spacing 0.04  -pitch 1.04 -offset 0.3
    add_pdn_stripe -grid core_grid -layer M9 -width 0.48  -spacing 0.04  -pitch 1.04 -offset 0.3
    add_pdn_connect -grid core_grid -layers {M1 M2}
    add_pdn_connect -grid core_grid -layers {M2 M5}
    add_pdn_connect -grid core_grid -layers {M5 M6}
    add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core_grid -layers {M7 M8}
    add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

    # The top routes no signal above a slice, so there M7 is filled with
    # straps of alternating nets that join the slices' M6 pins to the mesh.
    # Above the core the pairs stand 1.62 um apart, since the top's clock
    # tree crosses the core on M7 between the egress strip and the channel;
    # filled there too, it ran round the core's ends and reached the
    # channel's registers 130 ps late. The sign-off analysis draws each
    # partition's current from its M6 pins at the partition's centre line,
    # so one pair stands on that line. Offsets count from the partition's
    # west edge.
    foreach {partition pitch offset} {ssw_slice 1.232 1.158 ssw_core 1.62 0.642} {
        define_pdn_grid -name ${partition}_grid -voltage_domains CORE -macro \
            -cells $partition -halo {0 0 0 0}
        add_pdn_stripe -grid ${partition}_grid -layer M7 -width 0.544 -spacing 0.072 -pitch $pitch -offset $offset
        add_pdn_connect -grid ${partition}_grid -layers {M6 M7} -cut_pitch 0.078
        add_pdn_connect -grid ${partition}_grid -layers {M7 M8}
    }
}
