# ============================================================================
# ssw_core.func.sdc : switch core constraints, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set clk_period 833.3

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 5000.0      [get_ports ring_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test pins
# ============================================================================

# Functional mode holds the test controls and scan inputs at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# ============================================================================
# Ports, drivers and loads
# ============================================================================

# Links from the slices and to the egress buffers (clk). A chain ends on a
# main-domain flop, so scan_out takes the same budget in functional mode.
set main_inputs [get_ports {
    rst_n
    ing_valid[*] ing_data[*] ing_last[*] ing_header[*] ing_dest[*] ing_packet_mode[*]
    egr_credit[*]
}]
set main_outputs [get_ports {
    ing_credit[*]
    egr_valid[*] egr_data[*] egr_last[*]
    scan_out[*]
}]

# Configuration ring (ring_clk)
set ring_inputs  [get_ports {ring_rst_n ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $main_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs

set_load 10 $main_outputs
set_load 10 $ring_outputs

# ============================================================================
# Port budgets
# ============================================================================

# Every partition port meets a register inside. Of each period, 35% is the
# core's from clock to output or from input to setup and 30% is the top's
# route, so both delays are 65% of the period from the mean clock arrival.
#
# Minimum delays split the boundary hold. An output must not change until
# 40 ps after the mean clock arrival (-32 ps plus the 8 ps hold uncertainty),
# and an input may assume no change before 10 ps. The 30 ps between them
# covers 10 ps of OCV on the uncommon clock paths and 20 ps of skew between
# two partitions, so the channels need no hold buffers.
source /opt/signoff/sdc.tcl

# Layout margin
# In place the partition's registers are clocked through the top's tree
# rather than from the driving cell here, and the flat run found ports up to
# 4 ps over their hold budget at FF. The layout flow therefore sets
# PORT_HOLD_MARGIN to build the ports with more hold than the budget asks.
# Sign-off, the views and the hand-off read the budget itself.
set hold_margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : 0}]

set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$main_edge -max [expr {0.65 * $clk_period}] $main_inputs
set_input_delay  {*}$main_edge -min [expr {10 - $hold_margin}]  $main_inputs
set_output_delay {*}$main_edge -max [expr {0.65 * $clk_period}] $main_outputs
set_output_delay {*}$main_edge -min [expr {-32 - $hold_margin}] $main_outputs

set_input_delay  {*}$ring_edge -max 3250 $ring_inputs
set_input_delay  {*}$ring_edge -min 10   $ring_inputs
set_output_delay {*}$ring_edge -max 3250 $ring_outputs
set_output_delay {*}$ring_edge -min -32  $ring_outputs

# ============================================================================
# Clock crossings
# ============================================================================

# The ring node passes its request and acknowledge through two-flop
# synchronizers and holds address, data and reply still around them. Each
# crossing is therefore bounded to one period of the capturing clock, and
# hold is left out because the two clocks are asynchronous.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5000.0      -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
