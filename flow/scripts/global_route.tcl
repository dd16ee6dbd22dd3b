# ============================================================================
# global_route.tcl : final global route and overflow gate
# ============================================================================

# The repairs after global routing reroute only the nets that they touched,
# in a few passes, and leave overflow around their new cells. All nets are
# routed again on the repaired netlist, and the guides are written anew.
# The router writes the markers of an earlier route into the report of a
# route that stores none of its own, so those markers are dropped first.
foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} {
        odb::dbMarkerCategory_destroy $category
    }
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -congestion_iterations 100 -congestion_report_file $report
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Overflow gate
# ----------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow. The
# router writes the report only when some gcell edge is over its adjusted
# capacity, with one entry per edge. An entry counts the tracks of its most
# crowded layer, so its totals can stand at or under the capacity.
if {![grt::have_routes]} {
    utl::error FLW 911 "the final global route left no routes"
}
set edges 0
set tracks 0
if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> over]} {
            incr edges
            incr tracks $over
        }
    }
    close $file
}
# A level whose last overflow is listed as an open item sets
# GLOBAL_ROUTE_OVERFLOW_OPEN, and the flow goes on with the figure printed.
if {$edges > 0} {
    set message "global route overflows on $edges gcell edges by $tracks tracks ($report)"
    if {[info exists ::env(GLOBAL_ROUTE_OVERFLOW_OPEN)] && $::env(GLOBAL_ROUTE_OVERFLOW_OPEN) == 1} {
        puts "overflow: FAIL, $message; listed as open, detailed routing goes on"
        return
    }
    utl::error FLW 912 $message
}
puts "overflow: 0 gcell edges over the adjusted capacity"
