# ============================================================================
# ssw_core.shift.sdc : switch core constraints, scan shift
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The top's clock muxes put scan_clk on both trees, so it enters at both pins
create_clock -name scan_clk -period 10000.0 [get_ports {clk ring_clk}]

set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test pins
# ============================================================================

# Shift mode holds test mode and scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Ports, drivers and loads
# ============================================================================

set shift_inputs [get_ports {
    rst_n ring_rst_n
    ing_valid[*] ing_data[*] ing_last[*] ing_header[*] ing_dest[*] ing_packet_mode[*]
    egr_credit[*]
    ring_in_data[*] ring_in_frame
}]
set shift_outputs [get_ports {
    ing_credit[*]
    egr_valid[*] egr_data[*] egr_last[*]
    ring_out_data[*] ring_out_frame
    scan_out[*]
}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $shift_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in[*]}]

set_load 10 $shift_outputs

# ============================================================================
# Port budgets
# ============================================================================

# As in functional mode, 65% of the period each way from the mean clock
# arrival, with the same hold split at the boundary.
#
# The top passes each scan_in through a lockup latch at its west edge, which
# opens only in the low half of scan_clk. The latch is clocked at the root
# of the top's tree, ahead of this partition's own insertion delay, so the
# minimum delay is taken 1.0 ns short of half the period.
source /opt/signoff/sdc.tcl

# Layout margin
# In place the partition's registers are clocked through the top's tree
# rather than from the driving cell here, and the flat run found ports up to
# 4 ps over their hold budget at FF. The layout flow therefore sets
# PORT_HOLD_MARGIN to build the ports with more hold than the budget asks.
# Sign-off, the views and the hand-off read the budget itself.
set hold_margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : 0}]

set scan_edge [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max 6500 $shift_inputs
set_input_delay  {*}$scan_edge -min [expr {10 - $hold_margin}]  $shift_inputs
set_output_delay {*}$scan_edge -max 6500 $shift_outputs
set_output_delay {*}$scan_edge -min [expr {-32 - $hold_margin}] $shift_outputs

set_input_delay  {*}$scan_edge -max 6500 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_edge -min 4000 [get_ports {scan_in[*]}]
