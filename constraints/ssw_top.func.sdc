# ============================================================================
# ssw_top.func.sdc : top-level constraints, functional mode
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

# Functional mode holds the test controls and scan inputs at 0. With
# test_mode low the clock muxes pass clk and ring_clk to their trees.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# The timer carries no constant through a latch, so it would time each entry
# lockup latch's half-period path into the slices' scan inputs. Its input is
# scan_in, held at 0 above, so its output is held at 0 as well.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical {*u_lockup.u_latch}] -filter {direction == output}]

# ============================================================================
# Ports, drivers and loads
# ============================================================================

# South edge, ingress streams (clk)
set south_inputs  [get_ports {s_axis_tdata[*] s_axis_tlast[*] s_axis_tvalid[*]}]
set south_outputs [get_ports {s_axis_tready[*]}]

# North edge, egress streams (clk)
set north_inputs  [get_ports {m_axis_tready[*]}]
set north_outputs [get_ports {m_axis_tdata[*] m_axis_tlast[*] m_axis_tvalid[*]}]

# Configuration ring (ring_clk)
set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $south_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs

set_load 4  $south_outputs
set_load 10 $north_outputs
set_load 10 $ring_outputs
set_load 10 [get_ports {scan_out[*]}]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$main_edge -max 330 $south_inputs
set_input_delay  {*}$main_edge -min 0   $south_inputs
set_output_delay {*}$main_edge -max 330 $south_outputs
set_output_delay {*}$main_edge -min 0   $south_outputs

set_input_delay  {*}$main_edge -max 470 $north_inputs
set_input_delay  {*}$main_edge -min 0   $north_inputs
set_output_delay {*}$main_edge -max 470 $north_outputs
set_output_delay {*}$main_edge -min 0   $north_outputs

set_input_delay  {*}$ring_edge -max 2000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# Scan outputs carry nothing in functional mode. The output delay lets the
# timer see their paths, and the false path then takes them out.
set_output_delay -clock clk 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and ring_rst_n are asynchronous at the pins and meet only the first
# flop of a two-flop synchronizer. Bound the route to one period of the
# capturing clock and leave hold out, since the second flop absorbs it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000.0      -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Clock crossings
# ============================================================================

# The root and exit ring nodes pass their request and acknowledge through
# two-flop synchronizers and hold address, data and reply still around them.
# Each crossing is therefore bounded to one period of the capturing clock,
# and hold is left out because the two clocks are asynchronous.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5000.0      -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
