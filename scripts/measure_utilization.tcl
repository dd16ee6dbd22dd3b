# ============================================================================
# measure_utilization.tcl : standard-cell density of a saved layout
# ============================================================================

set level $::env(MEASURE_LEVEL)
set limit $::env(MEASURE_UTILIZATION_LIMIT)

read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

proc area_of {box} {
    expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
}

# ============================================================================
# Areas
# ============================================================================

# Fillers and decaps (class CORE SPACER) only take up what the rows leave
# free, so they are not counted. Taps, ties and every buffer are.
set cell_area 0.0
set cell_count 0
set spacer_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master isFiller]} {
        set spacer_area [expr {$spacer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

set core_area [area_of [$block getCoreArea]]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [area_of [$row getBBox]]}]
}
set free_area [expr {$core_area - $macro_area}]

# ============================================================================
# Report
# ============================================================================

# The top's core also holds the channels between partitions, which carry no
# rows, so the top is judged over its rows instead of its free core area.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / $free_area}]
set row_fill [expr {100.0 * $cell_area / $row_area}]
if {$level eq "ssw_top"} {
    set judged $row_fill
    set basis "of the rows"
} else {
    set judged $density
    set basis "of the core beside macros"
}

puts [format "measure cells:       %d cells, %.1f um2, %.1f um2 of fillers and decaps" \
    $cell_count $cell_area $spacer_area]
puts [format "measure macros:      %d macros, %.1f um2" $macro_count $macro_area]
puts [format "measure core:        %.1f um2, %.1f um2 beside macros, %.1f um2 of rows" \
    $core_area $free_area $row_area]
puts [format "measure utilization: %.1f%% of the core with macros" $utilization]
puts [format "measure density:     %.1f%% of the core beside macros, %.1f%% of the rows" $density $row_fill]

set ok [expr {$judged <= $limit}]
puts [format "measure $level utilization: %s (%.1f%% %s, limit %.1f%%)" \
    [expr {$ok ? "pass" : "FAIL"}] $judged $basis $limit]
if {!$ok} {
    exit 1
}
