# ============================================================================
# cut_hop.tcl : database copy with one scan hop cut
# ============================================================================

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set index $::env(CASE_CHAIN)
set cell $::env(CASE_CELL)

# Scan inputs on a net, through buffers, as the re-stitch finds them
proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend found $iterm
        } elseif {$pin eq "A" && [string match BUF* $master]} {
            lappend found {*}[scan_sinks [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set port [$block findBTerm "scan_in\[$index\]"]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "error: $::env(CASE_ODB) has no stitched scan_in\[$index\]"
    exit 1
}

# Scan inputs in chain order, up to the cell to cut (counted from 1)
set inputs {}
set net [$port getNet]
while {[llength $inputs] < $cell} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
        puts "error: scan chain $index traces through [llength $inputs] cells, fewer than $cell"
        exit 1
    }
    set iterm [lindex $sinks 0]
    lappend inputs $iterm
    set inst [$iterm getInst]
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
    if {$net eq "NULL"} {
        break
    }
}

# A flip-flop's SI, so that the cut is a plain one
set iterm [lindex $inputs [expr {$cell - 1}]]
if {$iterm eq "" || [[$iterm getMTerm] getName] ne "SI"} {
    puts "error: cell $cell of scan chain $index is no scan flip-flop"
    exit 1
}
set from [[$iterm getNet] getName]
$iterm disconnect
puts "scan chain $index: SI of [[$iterm getInst] getName], cell $cell, taken off net $from"
write_db $::env(CASE_OUT)
