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
#
# Signal nets cross the core on M7 in the gaps between the core's own M7
# pairs (below). North and south of the core the top's M7 pairs stand in
# line with every sixth of those pairs, so a net that crosses the core in a
# gap goes on in a gap, and need not change layer in the gcell row along
# the core's edge, where M5 and M6 belong to the core. At a pitch of
# 10.8 um, out of line with the gaps, that row ended one track over.
set core_pair_pitch  1.62
set core_pair_offset 0.642
if {$design eq "ssw_top"} {
    set block [ord::get_db_block]
    set core_inst ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ssw_core"} {
            set core_inst $inst
        }
    }
    if {$core_inst eq ""} {
        utl::error FLW 930 "the top holds no ssw_core instance for its power grid"
    }
    set area_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set core_x0 [ord::dbu_to_microns [[$core_inst getBBox] xMin]]
    # Six of the core's pair pitches, and each pair centred on one of the
    # core's pairs: the top's pair is 0.056 um wider (spacing 0.128 against
    # 0.072), so it starts 0.028 um west of the core's.
    set m7_pitch [expr {round(6000.0 * $core_pair_pitch) / 1000.0}]
    set m7_offset [expr {$core_x0 + $core_pair_offset - 0.028 - $area_x0}]
    set m7_offset [expr {$m7_offset - floor($m7_offset / $m7_pitch) * $m7_pitch}]
    set m7_offset [expr {round($m7_offset * 1000.0) / 1000.0}]
    utl::info FLW 931 "top M7 straps: pitch $m7_pitch um, offset $m7_offset um"

    define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset $m7_offset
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
    foreach {partition pitch offset} [list ssw_slice 1.232 1.158 ssw_core $core_pair_pitch $core_pair_offset] {
        define_pdn_grid -name ${partition}_grid -voltage_domains CORE -macro \
            -cells $partition -halo {0 0 0 0}
        add_pdn_stripe -grid ${partition}_grid -layer M7 -width 0.544 -spacing 0.072 -pitch $pitch -offset $offset
        add_pdn_connect -grid ${partition}_grid -layers {M6 M7} -cut_pitch 0.078
        add_pdn_connect -grid ${partition}_grid -layers {M7 M8}
    }
}
