# ============================================================================
# ssw_top.shift.sdc : top-level constraints, scan shift
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# With test_mode high both clock muxes pass scan_clk, so it times every
# register of the main and ring trees. clk and ring_clk reach nothing.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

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
    s_axis_tdata[*] s_axis_tlast[*] s_axis_tvalid[*]
    m_axis_tready[*]
    ring_in_data[*] ring_in_frame
    scan_in[*]
}]
set shift_outputs [get_ports {
    s_axis_tready[*]
    m_axis_tdata[*] m_axis_tlast[*] m_axis_tvalid[*]
    ring_out_data[*] ring_out_frame
    scan_out[*]
}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $shift_inputs

set_load 10 $shift_outputs

# ============================================================================
# Port budgets
# ============================================================================

# Every port gets 2.0 ns each way against scan_clk, the resets included,
# since the tester holds them still while it shifts.
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max 2000 $shift_inputs
set_input_delay  {*}$scan_edge -min 0    $shift_inputs
set_output_delay {*}$scan_edge -max 2000 $shift_outputs
set_output_delay {*}$scan_edge -min 0    $shift_outputs
