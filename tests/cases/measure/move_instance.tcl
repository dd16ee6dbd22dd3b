# ============================================================================
# move_instance.tcl : database copy with one instance moved east
# ============================================================================

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set name $::env(CASE_INSTANCE)
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    puts "error: $::env(CASE_ODB) has no instance $name"
    exit 1
}

# A fixed instance keeps its place, so it is freed for the move
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu $::env(CASE_SHIFT_UM)]}] $y
$inst setPlacementStatus $status

puts "$name moved from x [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$inst getLocation] 0]] um"
write_db $::env(CASE_OUT)
