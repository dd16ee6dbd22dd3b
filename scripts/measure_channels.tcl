# ============================================================================
# measure_channels.tcl : gaps between the top's partitions and die edge
# ============================================================================

set expected $::env(MEASURE_GAPS)
set limit $::env(MEASURE_CHANNEL_LIMIT)
set tolerance 0.001

read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

proc um {value} {
    ord::dbu_to_microns $value
}

set slices {}
set cores {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        ssw_slice { lappend slices [list [um [[$inst getBBox] xMin]] $inst] }
        ssw_core  { lappend cores $inst }
    }
}
if {[llength $slices] != 4 || [llength $cores] != 1} {
    puts "measure ssw_top channels: FAIL ([llength $slices] slices and [llength $cores] cores placed, expected 4 and 1)"
    exit 1
}
set slices [lmap entry [lsort -real -index 0 $slices] {lindex $entry 1}]
set core_name [[lindex $cores 0] getName]
set core [[lindex $cores 0] getBBox]
set die [$block getDieArea]

# ============================================================================
# Gaps
# ============================================================================

# Each gap is listed as kind, place and width in um. A slice's row offset
# is its height above the first slice, which must be 0.
set gaps {}
for {set k 0} {$k < 3} {incr k} {
    set left [[lindex $slices $k] getBBox]
    set right [[lindex $slices [expr {$k + 1}]] getBBox]
    set place "[[lindex $slices $k] getName] to [[lindex $slices [expr {$k + 1}]] getName]"
    lappend gaps slice_channel $place [um [expr {[$right xMin] - [$left xMax]}]]
    lappend gaps slice_pitch $place [um [expr {[$right xMin] - [$left xMin]}]]
    lappend gaps slice_row $place [um [expr {[$right yMin] - [[[lindex $slices 0] getBBox] yMin]}]]
}
foreach inst $slices {
    set box [$inst getBBox]
    lappend gaps core_channel "[$inst getName] to $core_name" [um [expr {[$core yMin] - [$box yMax]}]]
    lappend gaps slice_south "[$inst getName] to die" [um [expr {[$box yMin] - [$die yMin]}]]
}
lappend gaps slice_west "[[lindex $slices 0] getName] to die" \
    [um [expr {[[[lindex $slices 0] getBBox] xMin] - [$die xMin]}]]
lappend gaps slice_east "[[lindex $slices end] getName] to die" \
    [um [expr {[$die xMax] - [[[lindex $slices end] getBBox] xMax]}]]
lappend gaps core_west "$core_name to die" [um [expr {[$core xMin] - [$die xMin]}]]
lappend gaps core_east "$core_name to die" [um [expr {[$die xMax] - [$core xMax]}]]
lappend gaps core_north "$core_name to die" [um [expr {[$die yMax] - [$core yMax]}]]

# ============================================================================
# Against the floorplan
# ============================================================================

dict set expected slice_row 0.0

set failures 0
foreach {kind place width} $gaps {
    set target [dict get $expected $kind]
    set problems {}
    if {abs($width - $target) > $tolerance} {
        lappend problems "expected $target"
    }
    if {$kind in {slice_channel core_channel} && $width > $limit} {
        lappend problems "over the $limit um limit"
    }
    if {[llength $problems] > 0} {
        incr failures
    }
    puts [format "measure %-13s %-22s %8.3f um  %s" $kind $place $width \
        [expr {[llength $problems] ? "FAIL ([join $problems {, }])" : "pass"}]]
}

set count [expr {[llength $gaps] / 3}]
puts "measure ssw_top channels: [expr {$failures ? "FAIL" : "pass"}] ($count gaps, $failures off the floorplan)"
if {$failures} {
    exit 1
}
