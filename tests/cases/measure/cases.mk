# ============================================================================
# cases.mk : layout measurements on bad databases and limits
# ============================================================================

CASE_SLICE_SHIFT_UM    ?= 1.0
CASE_UTILIZATION_LIMIT ?= 60

# The routed top with u_slice2 moved east, off the floorplan's gaps
CASES += measure-channels
case_needs_measure-channels := $(call cases_results,ssw_top)/6_final.odb
case_input_measure-channels  = CASE_ODB=$(abspath $(case_needs_measure-channels)) \
    CASE_OUT=$$dir/ssw_top_slice2_moved.odb CASE_INSTANCE=u_slice2 CASE_SHIFT_UM=$(CASE_SLICE_SHIFT_UM) \
    $(call pnr_script,1,$(CASES_SRC)/measure/move_instance.tcl,$$dir/move.log); \
    status=$$?; cat $$dir/move.log; exit $$status
case_check_measure-channels  = $(CASES_MAKE) measure-ssw_top MEASURE_ITEMS_ssw_top=channels \
    MEASURE_DB=$$dir/ssw_top_slice2_moved.odb MEASURE_DIR=$$dir/measure
case_expect_measure-channels := ^measure ssw_top channels: FAIL

# The routed slice with every RVT and LVT cell on SLVT
CASES += measure-slvt
case_needs_measure-slvt := $(call cases_results,ssw_slice)/6_final.odb
case_input_measure-slvt  = CASE_ODB=$(abspath $(case_needs_measure-slvt)) CASE_OUT=$$dir/ssw_slice_all_slvt.odb \
    $(call pnr_script,1,$(CASES_SRC)/measure/all_slvt.tcl,$$dir/swap.log); \
    status=$$?; cat $$dir/swap.log; exit $$status
case_check_measure-slvt  = $(CASES_MAKE) measure-ssw_slice MEASURE_ITEMS_ssw_slice=vt \
    MEASURE_DB=$$dir/ssw_slice_all_slvt.odb MEASURE_DIR=$$dir/measure
case_expect_measure-slvt := ^measure ssw_slice slvt: FAIL

# The routed core against a utilization limit below its own
CASES += measure-utilization
case_needs_measure-utilization := $(call cases_results,ssw_core)/6_final.odb
case_input_measure-utilization  = true
case_check_measure-utilization  = $(CASES_MAKE) measure-ssw_core MEASURE_ITEMS_ssw_core=utilization \
    MEASURE_UTILIZATION_LIMIT=$(CASE_UTILIZATION_LIMIT) MEASURE_DB=$(case_needs_measure-utilization) \
    MEASURE_DIR=$$dir/measure
case_expect_measure-utilization := ^measure ssw_core utilization: FAIL

# The placed slice, which has no clock tree
CASES += measure-clocks
case_needs_measure-clocks := $(call cases_results,ssw_slice)/3_place.odb
case_input_measure-clocks  = true
case_check_measure-clocks  = $(CASES_MAKE) measure-ssw_slice MEASURE_ITEMS_ssw_slice=clocks \
    MEASURE_MODES=func MEASURE_CORNERS=slow MEASURE_DB=$(case_needs_measure-clocks) MEASURE_DIR=$$dir/measure
case_expect_measure-clocks := ^measure ssw_slice clocks at slow: FAIL

# The top after the tree, with no extracted wires to time its trunks on
CASES += measure-trunk
case_needs_measure-trunk := $(call cases_results,ssw_top)/4_cts.odb
case_input_measure-trunk  = true
case_check_measure-trunk  = $(CASES_MAKE) measure-ssw_top MEASURE_ITEMS_ssw_top=trunk \
    MEASURE_CORNERS=slow MEASURE_DB=$(case_needs_measure-trunk) MEASURE_DIR=$$dir/measure
case_expect_measure-trunk := ^measure ssw_top trunk at slow: FAIL \(no SPEF

# The top's SLVT results older than the database that they name. A
# stand-in file serves as the database, since only the dates are compared.
CASES += measure-flat-stale
case_needs_measure-flat-stale :=
case_input_measure-flat-stale  = mkdir -p $$dir/measure/ssw_top && \
    sed "s|@DATABASE@|$$dir/ssw_top.odb|" $(CASES_SRC)/measure/flat_vt.txt > $$dir/measure/ssw_top/vt.txt && \
    touch -d 2000-01-01 $$dir/measure/ssw_top/vt.txt && \
    touch $$dir/ssw_top.odb
case_check_measure-flat-stale  = $(CASES_MAKE) measure-flat MEASURE_MODES= \
    MEASURE_DIR=$$dir/measure
case_expect_measure-flat-stale := ^measure flat slvt: FAIL \(.* is older than

# The levels' mean clock arrivals, timed flat, against a limit of 5 ps
CASES += measure-flat-clocks
case_needs_measure-flat-clocks := $(foreach level,$(LEVELS),$(CASES_FROM)/$(level)/final/$(level).v $(CASES_FROM)/$(level)/final/$(level).spef)
case_input_measure-flat-clocks  = true
case_check_measure-flat-clocks  = $(CASES_MAKE) measure-flat BUILD=$(CASES_FROM) MEASURE_MODES=func MEASURE_CORNERS=slow \
    MEASURE_FLAT_SKEW_LIMIT=5 MEASURE_DIR=$$dir/measure
case_expect_measure-flat-clocks := ^measure flat clk in func at slow: FAIL
