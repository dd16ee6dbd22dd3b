# ============================================================================
# congestion.tcl : trial global route of a placed level
# ============================================================================

read_db $::env(FLOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The database keeps the layer adjustments of the level's own placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $::env(FLOW_REPORT)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The report holds one entry per gcell edge over the reduced capacity.
set edges 0
set tracks 0
if {[file exists $::env(FLOW_REPORT)]} {
    set report [open $::env(FLOW_REPORT)]
    foreach line [split [read $report] "\n"] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr edges
            incr tracks [expr {$usage - $capacity}]
        }
    }
    close $report
}
puts "congestion: $edges gcell edges over the reduced capacity, by $tracks tracks"
