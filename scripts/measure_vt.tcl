# ============================================================================
# measure_vt.tcl : SLVT share of the standard cells
# ============================================================================

set limit $::env(MEASURE_SLVT_LIMIT)

proc judge {name share detail} {
    set ok [expr {$share <= $::limit}]
    puts [format "measure %s slvt: %s (%.1f%% %s, limit %.1f%%)" $name \
        [expr {$ok ? "pass" : "FAIL"}] $share $detail $::limit]
    return $ok
}

# Counts must be newer than the database they were taken from.
proc read_counts {file} {
    if {![file exists $file]} {
        puts "measure flat slvt: FAIL (no counts in $file)"
        exit 1
    }
    set channel [open $file]
    set counts [read $channel]
    close $channel
    set database [dict get $counts database]
    if {![file exists $database] || [file mtime $database] > [file mtime $file]} {
        puts "measure flat slvt: FAIL ($file is older than $database, or it is gone)"
        exit 1
    }
    return $counts
}

# ============================================================================
# Whole block from the counts of each level
# ============================================================================

# Every copy of a partition is counted, as many times as the top places it.
if {[info exists ::env(MEASURE_FLAT)]} {
    lassign $::env(MEASURE_FLAT) top_file
    set top [read_counts $top_file]
    set cells [dict get $top cells]
    set slvt [dict get $top slvt]
    puts [format "measure %-10s %7d cells, %6d SLVT" ssw_top $cells $slvt]
    foreach file [lrange $::env(MEASURE_FLAT) 1 end] {
        set part [read_counts $file]
        set name [dict get $part level]
        if {![dict exists $top instances $name]} {
            puts "measure flat slvt: FAIL (the top places no $name)"
            exit 1
        }
        set copies [dict get $top instances $name]
        set cells [expr {$cells + $copies * [dict get $part cells]}]
        set slvt [expr {$slvt + $copies * [dict get $part slvt]}]
        dict unset top instances $name
        puts [format "measure %-10s %7d cells, %6d SLVT, %d placed" $name \
            [dict get $part cells] [dict get $part slvt] $copies]
    }
    if {[dict size [dict get $top instances]] > 0} {
        puts "measure flat slvt: FAIL (no counts for [dict keys [dict get $top instances]])"
        exit 1
    }
    exit [expr {![judge flat [expr {100.0 * $slvt / $cells}] "of $cells cells"]}]
}

# ============================================================================
# One level
# ============================================================================

set level $::env(MEASURE_LEVEL)
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# Taps, fillers and decaps carry no logic and no choice of threshold, so
# only the cells of the netlist count. The flavour is the suffix of the
# master name (R, L or SL).
set flavours {R 0 L 0 SL 0}
set cells 0
set physical 0
set instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr instances [$master getName]
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        incr physical
        continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        set flavour other
    }
    dict incr flavours $flavour
}

set others [dict get [dict merge {other 0} $flavours] other]
puts [format "measure cells: %d, %d RVT, %d LVT, %d SLVT, %d other; %d taps, fillers and decaps left out" \
    $cells [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $others $physical]

set counts [open $::env(MEASURE_OUT) w]
puts $counts [list level $level database [file normalize $::env(MEASURE_ODB)] cells $cells \
    slvt [dict get $flavours SL] instances $instances]
close $counts

if {$cells == 0 || $others > 0} {
    puts "measure $level slvt: FAIL ($cells cells, $others of no known flavour)"
    exit 1
}
exit [expr {![judge $level [expr {100.0 * [dict get $flavours SL] / $cells}] "of $cells cells"]}]
