# ============================================================================
# picture.tcl : PNG of a placed level
# ============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supply rails and straps would hide the cells, and cells under a pixel
# are drawn only in the detailed view.
set options {
    {Nets/Power}             false
    {Nets/Ground}            false
    {Shape Types/Pin Names}  false
    {Misc/Instances/Names}   true
    {Misc/Detailed view}     true
    {Misc/Instances/Pins}    false
    {Misc/Instances/Blockages} false
}
set arguments {}
foreach {control value} $options {
    lappend arguments -display_option [list $control $value]
}

# The pixel count is set per level, because dense cell outlines compress
# poorly and the file must stay small.
set die [[ord::get_db_block] getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
save_image -resolution [expr {sqrt($area / $::env(FLOW_PIXELS))}] {*}$arguments $::env(FLOW_PNG)
