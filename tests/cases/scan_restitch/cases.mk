# ============================================================================
# cases.mk : scan re-stitch on a chain with a hop cut
# ============================================================================

# The slice's clock-tree step, as its flow runs it, in a build folder of the
# case's own, on a fixed thread count so that it repeats exactly
case_restitch_threads := 4
case_restitch_files    = 3_place.sdc 1_2_yosys.sdc shift.sdc
case_restitch_base     = $$dir/build/ssw_slice/flow/results/asap7/ssw_slice/base
case_restitch_check    = $(call flow_make,ssw_slice) WORK_HOME=$$dir/build/ssw_slice/flow FLOW_BUILD=$$dir/build \
    NUM_CORES=$(case_restitch_threads) do-cts

# The placed slice with the SI of the tenth cell of chain 0 taken off the net
# of the hop into it. The re-stitch after the tree must stop at that hop. On
# an uncut copy the same step passes, with all four chains re-stitched.
CASES += scan-restitch-cut
case_needs_scan-restitch-cut := $(addprefix $(call cases_results,ssw_slice)/,3_place.odb $(case_restitch_files))
case_input_scan-restitch-cut  = $(call cases_tree,ssw_slice,$$dir/build,$(case_restitch_files)) && \
    CASE_ODB=$(abspath $(call cases_results,ssw_slice))/3_place.odb CASE_OUT=$(case_restitch_base)/3_place.odb \
    CASE_CHAIN=0 CASE_CELL=10 $(call pnr_script,1,$(CASES_SRC)/scan_restitch/cut_hop.tcl,$$dir/cut.log); \
    status=$$?; cat $$dir/cut.log; exit $$status
case_check_scan-restitch-cut  = $(case_restitch_check)
case_expect_scan-restitch-cut := FLW-0933\] scan chain 0 splits or breaks after 9 cells
