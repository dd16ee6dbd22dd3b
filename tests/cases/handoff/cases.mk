# ============================================================================
# cases.mk : hand-off read-back on damaged views
# ============================================================================

# Each case links the built hand-off into its own folder, damages one file
# there and reads the copy back.
handoff_case_from  = $(abspath $(CASES_FROM))/handoff
handoff_case_input = $(HANDOFF_PYTHON) $(CASES_SRC)/handoff/make_cases.py --handoff $(handoff_case_from) \
    --out $$dir --case $(1)
handoff_case_check = $(HANDOFF_PYTHON) scripts/handoff/readback.py --handoff $$dir/$(1) \
    --work $$dir/readback --platform $(PLATFORM_DIR) --threads $(HANDOFF_THREADS)

# A slice Liberty cut off after two fifths of its text
CASES += handoff-truncated-liberty
case_needs_handoff-truncated-liberty := $(handoff_case_from)/ssw_slice/ssw_slice_typical.lib
case_input_handoff-truncated-liberty  = $(call handoff_case_input,truncated_liberty)
case_check_handoff-truncated-liberty  = $(call handoff_case_check,truncated_liberty)
case_expect_handoff-truncated-liberty := ssw_top_func/log: FAIL .*ssw_slice_typical\.lib line

# The core's LEF without its macro
CASES += handoff-lef-without-macro
case_needs_handoff-lef-without-macro := $(handoff_case_from)/ssw_core/ssw_core.lef
case_input_handoff-lef-without-macro  = $(call handoff_case_input,lef_without_macro)
case_check_handoff-lef-without-macro  = $(call handoff_case_check,lef_without_macro)
case_expect_handoff-lef-without-macro := ssw_core  lef/macro: FAIL

# The top's shift SDC missing
CASES += handoff-missing-shift-sdc
case_needs_handoff-missing-shift-sdc := $(handoff_case_from)/ssw_top/ssw_top.shift.sdc
case_input_handoff-missing-shift-sdc  = $(call handoff_case_input,missing_shift_sdc)
case_check_handoff-missing-shift-sdc  = $(call handoff_case_check,missing_shift_sdc)
case_expect_handoff-missing-shift-sdc := ssw_top   files: FAIL .*ssw_top.shift.sdc

# A slice GDS whose top cell has another name
CASES += handoff-renamed-gds-top
case_needs_handoff-renamed-gds-top := $(handoff_case_from)/ssw_slice/ssw_slice.gds
case_input_handoff-renamed-gds-top  = $(call handoff_case_input,renamed_gds_top)
case_check_handoff-renamed-gds-top  = $(call handoff_case_check,renamed_gds_top)
case_expect_handoff-renamed-gds-top := ssw_slice gds/top: FAIL
