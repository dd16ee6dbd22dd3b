# ============================================================================
# all_slvt.tcl : database copy with every cell on SLVT
# ============================================================================

read_db $::env(CASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
        puts "error: $name has no SLVT twin"
        exit 1
    }
    # Port buffers are kept from repair, which would stop the swap
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    incr swapped
}

if {$swapped == 0} {
    puts "error: no RVT or LVT cell in $::env(CASE_ODB)"
    exit 1
}
puts "$swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
