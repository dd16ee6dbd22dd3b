# ============================================================================
# layout.tcl : partition arrangement of the top level
# ============================================================================

# Slices stand in a row along the south edge at SLICE_PITCH, all R0, above
# a strip of rows for the input port buffers, and the core is centred above
# them. Origins sit on 0.432 um in x and 0.048 um in y,
# the common multiples of the site and M4/M5 track pitches, so partition pins
# land on the top's tracks.
proc partition_placements {block} {
    set slice [[ord::get_db] findMaster ssw_slice]
    set slice_height [ord::dbu_to_microns [$slice getHeight]]
    set core_width [ord::dbu_to_microns [[[ord::get_db] findMaster ssw_core] getWidth]]

    set area [$block getCoreArea]
    set x [expr {round([ord::dbu_to_microns [$area xMin]] / 0.432) * 0.432}]
    set centre [expr {([ord::dbu_to_microns [$area xMin]] + [ord::dbu_to_microns [$area xMax]]) / 2.0}]
    set y [expr {ceil(([ord::dbu_to_microns [$area yMin]] + $::env(PARTITION_SOUTH_Y)) / 0.048 - 1e-6) * 0.048}]

    set placements {}
    for {set k 0} {$k < 4} {incr k} {
        dict set placements u_slice$k [list [expr {$x + $k * $::env(SLICE_PITCH)}] $y R0]
    }

    # Snapping may only narrow the channel, never widen it past its limit.
    set core_y [expr {floor(($y + $slice_height + $::env(PARTITION_CHANNEL_Y)) / 0.048 + 1e-6) * 0.048}]
    set core_x [expr {round(($centre - $core_width / 2.0) / 0.432) * 0.432}]
    dict set placements u_core [list $core_x $core_y R0]
    return $placements
}
