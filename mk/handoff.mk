# ============================================================================
# handoff.mk : hand-off views of every level and their read-back
# ============================================================================

# Included after flow/flow.mk, whose final and views targets it builds on.

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := slow typical fast
HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff

handoff_dir  = $(abspath $(HANDOFF_DIR))/$(1)
handoff_logs = $(abspath $(HANDOFF_DIR))/logs

.PHONY: handoff handoff-readback handoff-cases partition-pins $(addprefix handoff-,$(FLOW_LEVELS))

# ----------------------------------------------------------------------------
# Whole hand-off
# ----------------------------------------------------------------------------

# The partitions come first, because the top's timing views load theirs
handoff:
	$(MAKE) --no-print-directory handoff-ssw_slice
	$(MAKE) --no-print-directory handoff-ssw_core
	$(MAKE) --no-print-directory handoff-ssw_top
	cd $(HANDOFF_DIR) && sha256sum $(foreach level,$(FLOW_LEVELS),$(level)/*) > MANIFEST
	printf '%s\n' \
	    'Each level holds its GDS, LEF, netlist, SPEF, Liberty of the slow, typical and fast corners and SDC of the func and shift modes.' \
	    'One SPEF serves every corner, because ASAP7 has one set of extraction rules.' \
	    'The top GDS holds the partitions merged. The SRAM cell fakeregfile_32x46 is empty, since the kit has no layout for it.' \
	    > $(HANDOFF_DIR)/NOTES
	$(MAKE) --no-print-directory handoff-readback

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

# Layout, netlist, parasitics and functional SDC from the level's final folder
define handoff_layout
	rm -rf $(call handoff_dir,$(1))
	mkdir -p $(call handoff_dir,$(1)) $(handoff_logs)
	cp $(foreach suffix,gds v spef,$(call final_dir,$(1))/$(1).$(suffix)) $(call handoff_dir,$(1))/
	cp $(call final_dir,$(1))/$(1).sdc $(call handoff_dir,$(1))/$(1).func.sdc
endef

# $(call handoff_run,LEVEL,SCRIPT,VIEW,VARIABLES) runs one view's script in
# the router on the level's routed database.
handoff_run = $(4) FLOW_ODB=$(call flow_results,$(1))/6_final.odb FLOW_VIEW=$(3) DESIGN_NAME=$(1) \
    FLOW_OUT=$(call handoff_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
    $(call pnr_script,$(HANDOFF_THREADS),$(FLOW_ROOT)/flow/scripts/$(2),$(handoff_logs)/$(1)_$(3).log) \
    || { tail -5 $(handoff_logs)/$(1)_$(3).log >&2; exit 1; }

# The shift SDC is written from the routed level, so that its port budgets
# name their reference pins and need no procedures of the sign-off install.
handoff_shift_sdc = $(call handoff_run,$(1),handoff_views.tcl,sdc, \
    FLOW_CORNER=slow FLOW_MODE=shift FLOW_SDC=$(call shift_sdc,$(1)) \
    FLOW_SPEF=$(call handoff_dir,$(1))/$(1).spef FLOW_VIEW_LIBS="$(2)")

$(addprefix handoff-,$(PARTITIONS)): handoff-%: views-%
	$(call handoff_layout,$*)
	cp $(call views_dir,$*)/$*.lef $(foreach corner,$(HANDOFF_CORNERS),$(call views_dir,$*)/$*_$(corner).lib) \
	    $(call handoff_dir,$*)/
	$(call handoff_shift_sdc,$*,)
	@ls -l $(call handoff_dir,$*)

handoff_partition_libs = $(foreach partition,$(PARTITIONS),$(call handoff_dir,$(partition))/$(partition)_$(1).lib)

# The top's Liberty is written like a partition's, each corner in a session
# of its own and without the driving cells, with the partitions' views of
# that corner loaded.
handoff-ssw_top: final-ssw_top
	@for lib in $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(corner))); do \
	    test -f $$lib || { echo "error: $$lib is missing, so the partitions' hand-off comes first" >&2; exit 1; }; \
	done
	$(call handoff_layout,ssw_top)
	$(call handoff_run,ssw_top,abstract.tcl,lef,)
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_run,ssw_top,handoff_views.tcl,$$corner, \
	        FLOW_CORNER=$$corner FLOW_SDC=$(call flow_sdc,ssw_top) \
	        FLOW_SPEF=$(call handoff_dir,ssw_top)/ssw_top.spef \
	        FLOW_VIEW_LIBS="$(call handoff_partition_libs,$$corner)"); \
	done
	$(call handoff_shift_sdc,ssw_top,$(call handoff_partition_libs,slow))
	@ls -l $(call handoff_dir,ssw_top)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Every view read once by the open tools: the GDS in KLayout, the LEF and
# Liberty by the timer on the level's netlist
handoff-readback:
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readback.py --handoff $(HANDOFF_DIR) \
	    --work $(HANDOFF_DIR)/readback --platform $(PLATFORM_DIR) --threads $(HANDOFF_THREADS)

# Damaged copies of the hand-off, each of which the read-back must fail
handoff-cases:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/tests/cases/handoff/make_cases.py --handoff $(HANDOFF_DIR) \
	    --out $(HANDOFF_DIR)/cases --platform $(PLATFORM_DIR) --threads $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Pin and budget tables
# ----------------------------------------------------------------------------

partition-pins:
	tclsh $(HANDOFF_SCRIPTS)/partition_pins.tcl \
	    --lef ssw_slice=$(call handoff_dir,ssw_slice)/ssw_slice.lef \
	    --lef ssw_core=$(call handoff_dir,ssw_core)/ssw_core.lef \
	    --lef ssw_top=$(call handoff_dir,ssw_top)/ssw_top.lef \
	    --def $(call final_dir,ssw_top)/ssw_top.def \
	    --constraints $(HANDOFF_ROOT)/constraints \
	    --out $(HANDOFF_ROOT)/doc/partition_pins.rst
