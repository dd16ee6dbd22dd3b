# ============================================================================
# flow.mk : layout targets from netlist to placement
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef FLOW_TOOL_VARS
include $(FLOW_ROOT)/tools/tools.mk
endif
include $(FLOW_ROOT)/tools/flow_tools.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set, so the stock flow can't be found)
endif

BUILD      ?= build
SYNTH_ROOT ?= $(BUILD)
SDC_MODE   ?= func
PARTITIONS := ssw_slice ssw_core
FLOW_LEVELS := $(PARTITIONS) ssw_top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Per-level paths
# ----------------------------------------------------------------------------

flow_work    = $(abspath $(BUILD))/$(1)/flow
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_logs    = $(call flow_work,$(1))/logs/asap7/$(1)/base
flow_netlist = $(abspath $(SYNTH_ROOT))/$(1)/synth/$(1).v
flow_sdc     = $(abspath $(or $(SDC_$(1)),constraints/$(1).$(SDC_MODE).sdc))
shift_sdc    = $(abspath constraints/$(1).shift.sdc)
abstract_dir = $(call flow_work,$(1))/abstract

# The stock flow's stages depend on each other in ways its makefile doesn't
# state, so it always runs one stage at a time.
flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(call flow_work,$(1)) \
    FLOW_BUILD=$(abspath $(BUILD)) \
    FLOW_HOME=$(FLOW_HOME) \
    $(FLOW_TOOL_VARS) \
    -o $(call flow_results,$(1))/1_2_yosys.v \
    -o $(call flow_results,$(1))/1_2_yosys.sdc

# LEF views of the cells, for scripts outside the stock flow
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

.PHONY: $(addprefix netlist-,$(FLOW_LEVELS)) $(addprefix floorplan-,$(FLOW_LEVELS)) \
    $(addprefix place-,$(FLOW_LEVELS)) $(addprefix layout-,$(FLOW_LEVELS)) $(addprefix final-,$(FLOW_LEVELS)) $(addprefix views-,$(PARTITIONS)) $(addprefix abstract-,$(PARTITIONS)) \
    $(addprefix check-,$(FLOW_LEVELS)) $(addprefix picture-,$(FLOW_LEVELS)) \
    $(addprefix defs-,$(FLOW_LEVELS)) $(addprefix timing-,$(FLOW_LEVELS)) \
    $(addprefix congestion-,$(FLOW_LEVELS)) $(addprefix place-checks-,$(FLOW_LEVELS)) ci-place

# ----------------------------------------------------------------------------
# Netlist and constraints into the flow
# ----------------------------------------------------------------------------

# A new netlist, SDC or setting clears the level's results, so every stage
# reruns, because the stock flow tracks none of them.
flow_settings = $(FLOW_ROOT)/flow/$(1)/config.mk $(FLOW_ROOT)/flow/outline.mk

$(addprefix netlist-,$(FLOW_LEVELS)): netlist-%:
	@test -f $(call flow_netlist,$*) || { echo "error: no netlist $(call flow_netlist,$*)" >&2; exit 1; }
	@test -f $(call flow_sdc,$*) || { echo "error: no constraints $(call flow_sdc,$*)" >&2; exit 1; }
	@if ! cmp -s $(call flow_netlist,$*) $(call flow_results,$*)/1_2_yosys.v \
	    || ! cmp -s $(call flow_sdc,$*) $(call flow_results,$*)/1_2_yosys.sdc \
	    || ! cmp -s $(call shift_sdc,$*) $(call flow_results,$*)/shift.sdc \
	    || ! cat $(call flow_settings,$*) | cmp -s - $(call flow_results,$*)/settings.mk; then \
	    echo "flow: new netlist, constraints or settings for $*, results cleared"; \
	    rm -rf $(call flow_work,$*)/results $(call flow_work,$*)/logs \
	        $(call flow_work,$*)/reports $(call flow_work,$*)/objects; \
	    mkdir -p $(call flow_results,$*); \
	    cp -p $(call flow_netlist,$*) $(call flow_results,$*)/1_2_yosys.v; \
	    cp -p $(call flow_sdc,$*) $(call flow_results,$*)/1_2_yosys.sdc; \
	    cp -p $(call shift_sdc,$*) $(call flow_results,$*)/shift.sdc; \
	    cat $(call flow_settings,$*) > $(call flow_results,$*)/settings.mk; \
	fi

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: netlist-%
	$(if $(FROM),$(call flow_make,$*) clean_$(FROM))
	$(call flow_make,$*) floorplan

# DEF copies of the saved stages, for pictures and the early sign-off run
define export_defs
	@for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
	    3_3_place_gp 3_4_place_resized 3_place 4_cts 5_route 6_final; do \
	    test -f $(call flow_results,$(1))/$$stage.odb || continue; \
	    FLOW_ODB=$(call flow_results,$(1))/$$stage.odb FLOW_DEF=$(call flow_results,$(1))/$$stage.def \
	    $(call pnr_script,1,$(FLOW_ROOT)/flow/scripts/export_def.tcl,$(call flow_logs,$(1))/export_$$stage.log) \
	        || { echo "error: DEF export of $(1) $$stage failed" >&2; exit 1; }; \
	done
endef

# Floorplan and scan targets of a saved stage
define check_floorplan
	FLOW_ODB=$(call flow_results,$(1))/$(2).odb DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,1,$(FLOW_ROOT)/scripts/check_floorplan.tcl,$(call flow_logs,$(1))/check_$(2).log); \
	    status=$$?; grep -E '^(check|FAIL)' $(call flow_logs,$(1))/check_$(2).log; exit $$status
endef

# FROM=floorplan or FROM=place reruns that stage and every stage after it,
# for a changed hook script, which the stock flow doesn't track either.
$(addprefix place-,$(PARTITIONS)): place-%: netlist-%
	$(if $(FROM),$(call flow_make,$*) clean_$(FROM))
	$(call flow_make,$*) place
	$(call export_defs,$*)
	$(call check_floorplan,$*,3_place)

place-ssw_top: netlist-ssw_top
	$(if $(FROM),$(call flow_make,ssw_top) clean_$(FROM))
	$(call flow_make,ssw_top) place
	$(call export_defs,ssw_top)
	$(call check_floorplan,ssw_top,3_place)

# Clock tree, routing and GDS
$(addprefix layout-,$(PARTITIONS)): layout-%: netlist-%
	$(if $(FROM),$(call flow_make,$*) clean_$(FROM))
	$(call flow_make,$*) finish
	$(call export_defs,$*)

layout-ssw_top: netlist-ssw_top
	$(if $(FROM),$(call flow_make,ssw_top) clean_$(FROM))
	$(call flow_make,ssw_top) finish
	$(call export_defs,ssw_top)

$(addprefix defs-,$(FLOW_LEVELS)): defs-%:
	$(call export_defs,$*)

# ----------------------------------------------------------------------------
# Partition abstracts for the top
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, so that
# one corner's clock-to-output doesn't leak into the other view.
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	@mkdir -p $(call abstract_dir,$*)
	@for view in lef slow fast; do \
	    FLOW_ODB=$(call flow_results,$*)/3_place.odb FLOW_VIEW=$$view DESIGN_NAME=$* \
	    FLOW_SDC=$(call flow_results,$*)/1_2_yosys.sdc FLOW_SPEF= FLOW_OUT=$(call abstract_dir,$*) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,4,$(FLOW_ROOT)/flow/scripts/abstract.tcl,$(call abstract_dir,$*)/$$view.log) \
	        || { echo "error: $* $$view view failed ($(call abstract_dir,$*)/$$view.log)" >&2; exit 1; }; \
	done
	@ls -l $(call abstract_dir,$*)

# ----------------------------------------------------------------------------
# Repair of the routed layout
# ----------------------------------------------------------------------------

# eco-LEVEL times the routed level on extracted wires in both modes at both
# corners and, where a check fails, repairs it in place and routes the
# changes. It reads 5_route.odb, which it never writes, and puts its results
# over the level's 6_final files, so the final, views and sign-off targets
# read the repaired layout. A clean level keeps the flow's own results.
ECO_THREADS ?= 4
ECO_ROUNDS  ?= 3

# The core's repair rounds read its port paths from another register than
# sign-off does, and at 833.3 ps their hold repair padded about 700 endpoints
# that sign-off found met, which cost a register path 4 ps of setup. The core
# pads hold per endpoint instead (ECO_HOLD_GUARD in its settings). Its first
# round left output paths of egress 2 up to 9.7 ps short of setup, which a
# second round on the new wires mended, so it takes up to three rounds again.
ECO_ROUNDS_ssw_core ?= 3
eco_rounds = $(or $(ECO_ROUNDS_$(1)),$(ECO_ROUNDS))

eco_results = $(call flow_work,$(1))/results/asap7/$(1)/eco
eco_log     = $(call flow_work,$(1))/logs/asap7/$(1)/eco/eco.log
eco_files   = odb def v spef gds
eco_make    = $(call flow_make,$(1)) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) ECO_ROUNDS=$(call eco_rounds,$(1))

# The stage reruns when the content of any of these changes. The top also
# depends on its partitions' views and GDS.
eco_inputs = $(addprefix $(call flow_results,$(1))/,5_route.odb 5_route.sdc 1_2_yosys.sdc shift.sdc) \
    $(addprefix $(FLOW_ROOT)/flow/scripts/,eco.tcl modes.tcl) $(call flow_settings,$(1)) \
    $(if $(filter ssw_top,$(1)),$(foreach p,$(PARTITIONS), \
        $(addprefix $(call views_dir,$(p))/$(p),.lef _slow.lib _fast.lib) $(call final_dir,$(p))/$(p).gds))

.PHONY: $(addprefix eco-,$(FLOW_LEVELS))

$(addprefix eco-,$(FLOW_LEVELS)): eco-%:
	@test -f $(call flow_results,$*)/5_route.odb || { echo "error: no routed database of $*" >&2; exit 1; }
	@mkdir -p $(call eco_results,$*)
	@{ for file in $(call eco_inputs,$*); do \
	    md5sum < $$file || { echo "error: no $$file for the repair of $*" >&2; exit 1; }; \
	done; echo "rounds $(call eco_rounds,$*)"; } > $(call eco_results,$*)/stamp.new
	@if cmp -s $(call eco_results,$*)/stamp.new $(call eco_results,$*)/stamp; then \
	    echo "eco: inputs of $* unchanged since the last repair, not rerun"; \
	else \
	    rm -f $(call eco_results,$*)/stamp $(call eco_results,$*)/eco_clean \
	        $(addprefix $(call eco_results,$*)/6_final.,$(eco_files)); \
	    cp $(call flow_results,$*)/1_2_yosys.sdc $(call flow_results,$*)/shift.sdc $(call eco_results,$*)/; \
	    echo "eco: repair of $* ($(call eco_log,$*))"; \
	    $(call eco_make,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	        FLOW_ODB=$(call flow_results,$*)/5_route.odb > /dev/null 2>&1; \
	    status=$$?; \
	    grep '^eco:' $(call eco_log,$*); \
	    test $$status -eq 0 || { echo "error: repair of $* failed" >&2; exit 1; }; \
	    if [ ! -f $(call eco_results,$*)/eco_clean ]; then \
	        $(call eco_make,$*) do-gds > $(call eco_results,$*)/gds.log 2>&1 \
	            || { tail -5 $(call eco_results,$*)/gds.log >&2; exit 1; }; \
	    fi; \
	    mv $(call eco_results,$*)/stamp.new $(call eco_results,$*)/stamp; \
	fi

# A repaired layout that an earlier run put in place goes back to the
# flow's own results once the level is clean.
	@if [ -f $(call eco_results,$*)/eco_clean ]; then \
	    if [ -f $(call eco_results,$*)/installed ] \
	        && md5sum < $(call flow_results,$*)/6_final.odb | cmp -s - $(call eco_results,$*)/installed; then \
	        $(call flow_make,$*) NUM_CORES=$(ECO_THREADS) do-6_1_fill do-6_report do-gds > $(call eco_results,$*)/restore.log 2>&1 \
	            || { tail -5 $(call eco_results,$*)/restore.log >&2; exit 1; }; \
	        echo "eco: earlier repair of $* replaced by the flow's own final results"; \
	    fi; \
	    rm -f $(call eco_results,$*)/installed; \
	    echo "eco: $* has no violations, its final results are the routed layout"; \
	else \
	    for ext in $(eco_files); do \
	        cmp -s $(call eco_results,$*)/6_final.$$ext $(call flow_results,$*)/6_final.$$ext \
	            || cp $(call eco_results,$*)/6_final.$$ext $(call flow_results,$*)/6_final.$$ext || exit 1; \
	    done; \
	    md5sum < $(call flow_results,$*)/6_final.odb > $(call eco_results,$*)/installed; \
	    echo "eco: final results of $* are the repaired layout"; \
	fi

# ----------------------------------------------------------------------------
# Hand-off: final layout, netlist, parasitics and views
# ----------------------------------------------------------------------------

final_dir = $(abspath $(BUILD))/$(1)/final
views_dir = $(abspath $(BUILD))/$(1)/views
view_libs = $(if $(filter ssw_top,$(1)),$(foreach p,$(PARTITIONS),$(call views_dir,$(p))/$(p)_slow.lib))

$(addprefix final-,$(FLOW_LEVELS)): final-%:
	@test -f $(call flow_results,$*)/6_final.odb || { echo "error: no finished layout of $*" >&2; exit 1; }
	@mkdir -p $(call final_dir,$*)
	cp $(call flow_results,$*)/6_final.def $(call final_dir,$*)/$*.def
	cp $(call flow_results,$*)/6_final.gds $(call final_dir,$*)/$*.gds
	cp $(call flow_results,$*)/6_final.sdc $(call final_dir,$*)/$*.sdc
	FLOW_ODB=$(call flow_results,$*)/6_final.odb FLOW_OUT=$(call final_dir,$*) DESIGN_NAME=$* \
	    FLOW_VIEW_LIBS="$(call view_libs,$*)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,4,$(FLOW_ROOT)/flow/scripts/final_export.tcl,$(call final_dir,$*)/export.log) \
	    || { tail -5 $(call final_dir,$*)/export.log >&2; exit 1; }
	@ls -l $(call final_dir,$*)

# Each corner's timing view is written in a session of its own, so that
# one corner's clock-to-output doesn't leak into another view. The views
# come from the partition's own SDC, without its driving cells.
$(addprefix views-,$(PARTITIONS)): views-%: final-%
	@mkdir -p $(call views_dir,$*)
	@for view in lef slow typical fast; do \
	    FLOW_ODB=$(call flow_results,$*)/6_final.odb FLOW_VIEW=$$view DESIGN_NAME=$* \
	    FLOW_SDC=$(call flow_sdc,$*) FLOW_SPEF=$(call final_dir,$*)/$*.spef \
	    FLOW_OUT=$(call views_dir,$*) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,4,$(FLOW_ROOT)/flow/scripts/abstract.tcl,$(call views_dir,$*)/$$view.log) \
	        || { echo "error: $* $$view view failed ($(call views_dir,$*)/$$view.log)" >&2; exit 1; }; \
	done
	@ls -l $(call views_dir,$*)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_STAGE ?= 3_place

$(addprefix check-,$(FLOW_LEVELS)): check-%:
	@test -f $(call flow_results,$*)/$(CHECK_STAGE).odb || { echo "error: no $(CHECK_STAGE).odb for $*" >&2; exit 1; }
	$(call check_floorplan,$*,$(CHECK_STAGE))

# Setup at SS and hold at FF, with the worst paths, from estimated wires.
# Before the clock tree, hold is read with ideal clocks.
TIMING_STAGE ?= 3_place
TIMING_PATHS ?= 20
timing_views = $(if $(filter ssw_top,$(1)),$(foreach p,$(PARTITIONS),$(call views_dir,$(p))/$(p)_$(2).lib))

$(addprefix timing-,$(FLOW_LEVELS)): timing-%:
	@test -f $(call flow_results,$*)/$(TIMING_STAGE).odb || { echo "error: no $(TIMING_STAGE).odb for $*" >&2; exit 1; }
	@for corner in slow fast; do \
	    log=$(call flow_logs,$*)/timing_$(TIMING_STAGE)_$$corner.log; \
	    FLOW_ODB=$(call flow_results,$*)/$(TIMING_STAGE).odb FLOW_SDC=$(call flow_results,$*)/1_2_yosys.sdc \
	    FLOW_CORNER=$$corner FLOW_VIEWS="$(call timing_views,$*,$$corner)" FLOW_PATHS=$(TIMING_PATHS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,4,$(FLOW_ROOT)/flow/scripts/timing_report.tcl,$$log) \
	        || { tail -5 $$log >&2; exit 1; }; \
	    echo "== $* $$corner"; sed -n '/^tns/,$$p' $$log; \
	done

# Trial global route on the placed level, for congestion only
$(addprefix congestion-,$(FLOW_LEVELS)): congestion-%:
	@test -f $(call flow_results,$*)/3_place.odb || { echo "error: no placed database for $*" >&2; exit 1; }
	FLOW_ODB=$(call flow_results,$*)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLOW_REPORT=$(call flow_logs,$*)/congestion.rpt \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(if $(filter ssw_top,$*),M7,M6) \
	    $(call pnr_script,4,$(FLOW_ROOT)/flow/scripts/congestion.tcl,$(call flow_logs,$*)/congestion.log) \
	    || { tail -5 $(call flow_logs,$*)/congestion.log >&2; exit 1; }
	@grep '^congestion:' $(call flow_logs,$*)/congestion.log

PICTURE_PIXELS_ssw_slice := 130000
PICTURE_PIXELS_ssw_core  := 110000
PICTURE_PIXELS_ssw_top   := 400000

picture_lefs = $(CELL_LEFS) $(if $(filter ssw_top,$(1)),$(foreach p,$(PARTITIONS),$(call views_dir,$(p))/$(p).lef))

# PICTURE_STAGE=6_final draws the routed layout
PICTURE_STAGE ?= 3_place
picture_name = $(if $(filter 3_place,$(PICTURE_STAGE)),placed,$(if $(filter 6_final,$(PICTURE_STAGE)),routed,$(PICTURE_STAGE)))

$(addprefix picture-,$(FLOW_LEVELS)): picture-%:
	@test -f $(call flow_results,$*)/$(PICTURE_STAGE).def || { echo "error: no $(PICTURE_STAGE) DEF for $*" >&2; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(call picture_lefs,$*)" FLOW_DEF=$(call flow_results,$*)/$(PICTURE_STAGE).def \
	    FLOW_PNG=$(FLOW_ROOT)/runs/$*_$(picture_name).png FLOW_PIXELS=$(PICTURE_PIXELS_$*) \
	    openroad -no_init -exit $(FLOW_ROOT)/flow/scripts/picture.tcl > $(call flow_logs,$*)/picture.log 2>&1 \
	    || { tail -5 $(call flow_logs,$*)/picture.log >&2; exit 1; }
	@ls -l $(FLOW_ROOT)/runs/$*_$(picture_name).png

# ----------------------------------------------------------------------------
# CI: the core through global placement
# ----------------------------------------------------------------------------

# Constraints, macros and supplies of a saved stage
define place_checks
	FLOW_ODB=$(call flow_results,$(1))/$(2).odb FLOW_SDC=$(call flow_results,$(1))/1_2_yosys.sdc \
	    FLOW_VIEWS="$(call timing_views,$(1),slow)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,4,$(FLOW_ROOT)/flow/scripts/place_checks.tcl,$(call flow_logs,$(1))/place_checks_$(2).log); \
	    status=$$?; grep -E '^(check|FAIL)' $(call flow_logs,$(1))/place_checks_$(2).log; exit $$status
endef

$(addprefix place-checks-,$(FLOW_LEVELS)): place-checks-%:
	@test -f $(call flow_results,$*)/$(CHECK_STAGE).odb || { echo "error: no $(CHECK_STAGE).odb for $*" >&2; exit 1; }
	$(call place_checks,$*,$(CHECK_STAGE))

ci-place: netlist-ssw_core
	$(if $(FROM),$(call flow_make,ssw_core) clean_$(FROM))
	$(call flow_make,ssw_core) $(call flow_results,ssw_core)/3_3_place_gp.odb
	$(call place_checks,ssw_core,3_3_place_gp)
	$(call check_floorplan,ssw_core,3_3_place_gp)
	$(call export_defs,ssw_core)
