# ============================================================================
# estimates.tcl : router wire estimates from the extraction rules
# ============================================================================

# The router's estimates of unrouted and globally routed wires otherwise use
# the platform's per-layer averages, which put the top's registers 27 ps
# later than extraction does and made hold repair pad passing paths.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file -flow $rules
puts "estimates: wires estimated from [file tail $rules]"
