# ============================================================================
# core_congestion_map.tcl : PNG map of a global route's overflow
# ============================================================================

# Usage: tclsh core_congestion_map.tcl REPORT WIDTH_UM HEIGHT_UM PNG
# Each gcell edge of the congestion report is painted by its overflow:
# yellow for one track, orange for two, red for three or more.

lassign $argv report width height png
set scale 5.0
set columns [expr {int(ceil($width * $scale))}]
set rows [expr {int(ceil($height * $scale))}]

# ----------------------------------------------------------------------------
# Overflow per pixel
# ----------------------------------------------------------------------------

if {![file exists $report]} {
    puts stderr "error: no congestion report $report"
    exit 1
}
set overflow [dict create]
set edges 0
set over 0
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> over]} {
        continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        continue
    }
    incr edges
    for {set x [expr {int($x0 * $scale)}]} {$x < min($columns, int(ceil($x1 * $scale)))} {incr x} {
        for {set y [expr {int($y0 * $scale)}]} {$y < min($rows, int(ceil($y1 * $scale)))} {incr y} {
            dict incr overflow "$x $y" $over
        }
    }
}
close $file

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

proc chunk {type data} {
    set crc [expr {[zlib crc32 $type$data] & 0xffffffff}]
    return [binary format I [string length $data]]$type$data[binary format I $crc]
}

set colours {
    0 {48 48 48}
    1 {255 210 0}
    2 {255 120 0}
    3 {230 0 0}
}
set pixels ""
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    append pixels [binary format c 0]
    for {set x 0} {$x < $columns} {incr x} {
        set level [expr {[dict exists $overflow "$x $y"] ? min(3, [dict get $overflow "$x $y"]) : 0}]
        append pixels [binary format ccc {*}[dict get $colours $level]]
    }
}

set out [open $png wb]
puts -nonewline $out [binary format H* 89504e470d0a1a0a]
puts -nonewline $out [chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
puts -nonewline $out [chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $out [chunk IEND ""]
close $out
puts "map: $edges gcell edges over capacity drawn into $png"
