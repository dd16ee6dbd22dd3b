# ============================================================================
# synth.tcl : gatesyn synthesis of one Paisley-SSW level
# ============================================================================

lassign $argv level out_dir
if {$level eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUTDIR"
}
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units, so the SRAM view (in ns) must come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# Only DFFHQNx1 is left for registers, because the flow swaps every flop for
# its scan twin SDFHx1 after the floorplan. The rest follows the platform.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Design and register rules
# ----------------------------------------------------------------------------

set rtl_options [list -top $level]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Every register of the RTL keeps its own cell and stored value, so the
# sign-off rtl check and eqcheck can pair them by name. This also keeps both
# stages of each synchronizer.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $level

# The constraints may source helpers from the sign-off install
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, which
# only a built tree has. Clocks are taken as ideal here, so port paths are
# timed from the register edge as the budget means, not from the clock pin.
set_clock_latency 0 [all_clocks]

# Library cells named in the RTL (clock gates, clock-mux cells, SRAMs) stay
# as instantiated. Before synthesis only these have a library cell.
set instantiated {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne ""} {
        lappend instantiated $cell
    }
}
if {[llength $instantiated] > 0} {
    set_dont_touch $instantiated
}
puts "synth: [llength $instantiated] instantiated library cells kept"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A level may be built at another effort than the default (SYNTH_EFFORT,
# set per level in tools.mk). High effort also builds at the default and
# keeps the better of the two.
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
    synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
} else {
    synthesize -stages $out_dir/stages
}

write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_check_types > $out_dir/drv.rpt
report_self_check > $out_dir/self_check.rpt

# Counts for the run record
set cells 0
set buffers 0
set ties 0
set flops 0
set slvt 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[string match TIE* $ref]} {
        incr ties
    }
    if {[string match DFF* $ref]} {
        incr flops
    }
    if {[string match *_SL $ref]} {
        incr slvt
    }
}
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %s" level $level]
puts $summary [format "%-24s %d" std_cells $cells]
puts $summary [format "%-24s %d" buffers $buffers]
puts $summary [format "%-24s %d" ties $ties]
puts $summary [format "%-24s %d" logic_cells [expr {$cells - $buffers - $ties}]]
puts $summary [format "%-24s %d" flops $flops]
puts $summary [format "%-24s %d" macros $macros]
puts $summary [format "%-24s %.2f" std_area_um2 $area]
puts $summary [format "%-24s %d" slvt_cells $slvt]
puts $summary [format "%-24s %.1f" slvt_percent $slvt_share]
puts $summary [format "%-24s %.1f" ideal_wns_ps [worst_slack -max]]
puts $summary [format "%-24s %.1f" ideal_tns_ps [total_negative_slack -max]]
close $summary
