# ============================================================================
# unknown_port.sdc : a constraint on a port that the core lacks
# ============================================================================

set_input_delay 100 -clock clk [get_ports no_such_port]
