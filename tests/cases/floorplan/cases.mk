# ============================================================================
# cases.mk : floorplan and scan checks on bad databases
# ============================================================================

# The core's database after the first floorplan step has no power grid yet
CASES += floorplan-before-grid
case_needs_floorplan-before-grid := $(call cases_results,ssw_core)/2_1_floorplan.odb
case_input_floorplan-before-grid  = $(call cases_tree,ssw_core,$$dir/build,2_1_floorplan.odb)
case_check_floorplan-before-grid  = $(CASES_MAKE) check-ssw_core BUILD=$$dir/build CHECK_STAGE=2_1_floorplan
case_expect_floorplan-before-grid := ^check supply_pin_layers: FAIL
