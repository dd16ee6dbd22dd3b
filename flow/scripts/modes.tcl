# ============================================================================
# modes.tcl : functional and shift constraints as two modes
# ============================================================================

# Wire estimates
# Where the router can calibrate its wire estimates, its own hook does so,
# so that the repairs below see the delays that extraction will give.
if {[info exists ::env(FLOW_ESTIMATE_TCL)] && $::env(FLOW_ESTIMATE_TCL) ne ""} {
    source $::env(FLOW_ESTIMATE_TCL)
}

# Port budgets count from the mean clock arrival, which the SDC can only
# find once the tree is built, so the SDC is read again on the tree.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# Scan enable free
# Shift paths run flop to flop with no logic between, so they are the
# first to miss hold. With scan_en free, hold repair sees them too.
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
}

# Shift mode
# Under scan_clk the ring and main trees of a level form one clock, and
# paths between them and to the ring ports miss hold by up to 60 ps. The
# shift constraints are read as a second mode, so that each repair covers
# them. Its scenes must exist before its SDC finds the mean arrival.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
read_sdc $::env(RESULTS_DIR)/shift.sdc
set_mode func
