# ============================================================================
# measure.mk : layout measurements of each level and of the whole block
# ============================================================================

# Included after flow/flow.mk, whose paths and router call it uses.

MEASURE_DIR     ?= $(BUILD)/measure
MEASURE_STAGE   ?= 6_final
MEASURE_THREADS ?= 2
MEASURE_MODES   ?= func shift
MEASURE_CORNERS ?= slow fast
MEASURE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)

# Database of each level. MEASURE_DB overrides it for one measure-LEVEL.
# A SPEF beside the database (6_final.spef) gives the clock wires, and
# without one they are estimated from placement.
MEASURE_DB_ssw_slice ?= $(call flow_results,ssw_slice)/$(MEASURE_STAGE).odb
MEASURE_DB_ssw_core  ?= $(call flow_results,ssw_core)/$(MEASURE_STAGE).odb
MEASURE_DB_ssw_top   ?= $(call flow_results,ssw_top)/$(MEASURE_STAGE).odb

measure_db   = $(abspath $(or $(MEASURE_DB),$(MEASURE_DB_$(1))))
measure_spef = $(wildcard $(basename $(call measure_db,$(1))).spef)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Limits of the Paisley-SSW Design Specification: SLVT share (section
# 11.4), skew between the registers of two partitions (section 10.3) and
# the width of a plain channel (section 9.4). Utilization starts at 53%
# (section 9.5) and is flagged above 70%, which keeps room for the tree,
# hold buffers and repair after routing.
MEASURE_UTILIZATION_LIMIT ?= 70
MEASURE_SLVT_LIMIT        ?= 35
MEASURE_FLAT_SKEW_LIMIT   ?= 20
MEASURE_CHANNEL_LIMIT     ?= 12.0

# Skew within one level is no target of the specification, since sign-off
# times every path of the level with its own tree. Only a tree whose skew
# passes a tenth of the clk period, as a broken tree's would, is failed.
MEASURE_SKEW_LIMIT ?= 94

# Gaps of the top in um, from the placement table of the specification
# (section 9.2)
MEASURE_GAPS ?= \
    slice_pitch   82.512 \
    slice_channel 4.428 \
    core_channel  11.994 \
    slice_south   4.176 \
    slice_west    2.160 \
    slice_east    2.160 \
    core_west     32.400 \
    core_east     31.968 \
    core_north    11.100

# Measurements of each level
MEASURE_ITEMS_ssw_slice := utilization vt clocks
MEASURE_ITEMS_ssw_core  := utilization vt clocks
MEASURE_ITEMS_ssw_top   := utilization channels vt clocks trunk

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

.PHONY: measure measure-flat $(addprefix measure-,$(LEVELS))

# $(call measure_run,LEVEL,SCRIPT,LOG,VARIABLES) runs one script in the
# router and prints its figures.
measure_run = $(4) MEASURE_LEVEL=$(1) MEASURE_ODB=$(call measure_db,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
    $(call pnr_script,$(MEASURE_THREADS),$(MEASURE_SCRIPTS)/measure_$(2).tcl,$(3)) \
    || { failed=$$((failed + 1)); tail -3 $(3) | grep -v '^measure'; }; \
    grep '^measure' $(3) || echo "FAIL: $(2) printed no figures ($(3))"

measure_utilization = $(call measure_run,$(1),utilization,$(2)/utilization.log, \
    MEASURE_UTILIZATION_LIMIT=$(MEASURE_UTILIZATION_LIMIT))

measure_channels = $(call measure_run,$(1),channels,$(2)/channels.log, \
    MEASURE_CHANNEL_LIMIT=$(MEASURE_CHANNEL_LIMIT) MEASURE_GAPS="$(strip $(MEASURE_GAPS))")

measure_vt = $(call measure_run,$(1),vt,$(2)/vt.log, \
    MEASURE_SLVT_LIMIT=$(MEASURE_SLVT_LIMIT) MEASURE_OUT=$(2)/vt.txt)

measure_clocks = for mode in $(MEASURE_MODES); do \
    for corner in $(MEASURE_CORNERS); do \
        $(call measure_run,$(1),clocks,$(2)/clocks_$${mode}_$${corner}.log, \
            MEASURE_CORNER=$$corner MEASURE_SDC=$(abspath constraints)/$(1).$$mode.sdc \
            MEASURE_VIEWS="$(call timing_views,$(1),$$corner)" MEASURE_SPEF="$(call measure_spef,$(1))" \
            MEASURE_PARTITIONS="$(PARTITIONS)" MEASURE_SKEW_LIMIT=$(MEASURE_SKEW_LIMIT) \
            MEASURE_OUT=$(2)/clocks_$${mode}_$${corner}.txt); \
    done; \
    done

# The top's clock trunks, cell by cell, on extracted wires at each corner
measure_trunk = for corner in $(MEASURE_CORNERS); do \
    $(call measure_run,$(1),trunk,$(2)/trunk_$${corner}.log, \
        MEASURE_CORNER=$$corner MEASURE_SDC=$(abspath constraints)/$(1).func.sdc \
        MEASURE_VIEWS="$(call timing_views,$(1),$$corner)" MEASURE_SPEF="$(call measure_spef,$(1))" \
        MEASURE_OUT=$(2)/trunk_$${corner}.txt); \
    done

# $(call measure_level,LEVEL) runs every measurement of one level, and
# fails after the last one if any missed.
measure_level = rm -rf $(MEASURE_DIR)/$(1); \
    test -f $(call measure_db,$(1)) || { echo "error: $(1) has no database $(call measure_db,$(1))" >&2; exit 1; }; \
    mkdir -p $(MEASURE_DIR)/$(1); \
    echo "measure $(1) on $(call measure_db,$(1))"; \
    failed=0; \
    $(foreach item,$(MEASURE_ITEMS_$(1)),$(call measure_$(item),$(1),$(abspath $(MEASURE_DIR))/$(1)); ) \
    echo "measure $(1): $$failed runs missed (logs in $(MEASURE_DIR)/$(1))"; \
    test $$failed -eq 0

# The whole block: SLVT share from the results of the three levels, which
# must be newer than their databases, with every slice copy counted. The
# levels' mean clock arrivals come from one flat session of the routed
# netlists and SPEF (mk/flat.mk) for each mode and corner.
MEASURE_FLAT_THREADS ?= 4

measure_flat_partitions = $(foreach item,$(FLAT_PARTITION_LEVELS), \
    $(word 1,$(subst :, ,$(item))) $(abspath $(call flat_spef,$(word 2,$(subst :, ,$(item))),$(1))))

measure_flat = failed=0; \
    MEASURE_SLVT_LIMIT=$(MEASURE_SLVT_LIMIT) \
    MEASURE_FLAT="$(foreach level,ssw_top $(PARTITIONS),$(MEASURE_DIR)/$(level)/vt.txt)" \
        tclsh $(MEASURE_SCRIPTS)/measure_vt.tcl || failed=$$((failed + 1)); \
    mkdir -p $(MEASURE_DIR)/flat; \
    for mode in $(MEASURE_MODES); do \
        for corner in $(MEASURE_CORNERS); do \
            log=$(abspath $(MEASURE_DIR))/flat/clocks_$${mode}_$${corner}.log; \
            case $$corner in \
                slow) spefs="$(call measure_flat_partitions,slow)"; top_spef="$(abspath $(call flat_spef,$(FLAT_TOP),slow))" ;; \
                fast) spefs="$(call measure_flat_partitions,fast)"; top_spef="$(abspath $(call flat_spef,$(FLAT_TOP),fast))" ;; \
                *) echo "error: unknown corner $$corner" >&2; exit 1 ;; \
            esac; \
            MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_FLAT_LIMIT=$(MEASURE_FLAT_SKEW_LIMIT) \
            MEASURE_FLAT_TOP=$(FLAT_TOP) MEASURE_SDC=$(abspath constraints)/$(FLAT_TOP).$$mode.sdc \
            MEASURE_FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(abspath $(call flat_netlist,$(level))))" \
            MEASURE_FLAT_PARTITIONS="$$spefs" MEASURE_FLAT_TOP_SPEF="$$top_spef" PLATFORM_DIR=$(PLATFORM_DIR) \
            $(call pnr_script,$(MEASURE_FLAT_THREADS),$(MEASURE_SCRIPTS)/measure_flat_clocks.tcl,$$log) \
                || failed=$$((failed + 1)); \
            grep '^measure' $$log || echo "measure flat clocks $$mode at $$corner: FAIL (no figures in $$log)"; \
        done; \
    done; \
    echo "measure flat: $$failed measurements missed"; \
    test $$failed -eq 0

$(addprefix measure-,$(LEVELS)): measure-%:
	@$(call measure_level,$*)

measure-flat:
	@$(call measure_flat)

# Every level, then the whole block, whatever the levels gave
measure:
	@test -z "$(MEASURE_DB)" || { echo "error: MEASURE_DB names one level's database, use MEASURE_DB_LEVEL" >&2; exit 1; }
	@failed=0; \
	$(foreach level,$(LEVELS),( $(call measure_level,$(level)) ) || failed=$$((failed + 1)); ) \
	( $(call measure_flat) ) || failed=$$((failed + 1)); \
	echo "measure: $$failed of $(words $(LEVELS) flat) parts missed"; \
	test $$failed -eq 0
