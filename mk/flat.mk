# ============================================================================
# flat.mk : flat timing of the top with every partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/flat_tools.mk

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_DIR     ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_PATHS   ?= 10

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# FLAT_FROM=final times the routed levels that the flow hands off, with
# their extracted SPEF and propagated clocks. FLAT_FROM=placed times the
# placed databases with estimated wires and ideal clocks, for a first look.
FLAT_FROM   ?= final
FLAT_LEVELS := ssw_slice ssw_core ssw_top
FLAT_TOP    := ssw_top
FLAT_PARTITION_LEVELS := u_slice0:ssw_slice u_slice1:ssw_slice u_slice2:ssw_slice u_slice3:ssw_slice u_core:ssw_core

ifeq ($(FLAT_FROM),placed)
FLAT_INPUT_DIR  ?= $(FLAT_DIR)/placed
FLAT_CLOCK_TREE ?= 0
else
FLAT_INPUT_DIR  ?=
FLAT_CLOCK_TREE ?= 1
endif

flat_default_netlist = $(if $(FLAT_INPUT_DIR),$(FLAT_INPUT_DIR)/$(1).v,$(BUILD)/$(1)/final/$(1).v)
flat_default_spef    = $(if $(FLAT_INPUT_DIR),$(FLAT_INPUT_DIR)/$(1).spef,$(BUILD)/$(1)/final/$(1).spef)

# FLAT_NETLIST_<level> and FLAT_SPEF_<level> replace an input, and
# FLAT_SPEF_<level>_<corner> gives a corner a SPEF of its own.
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(call flat_default_netlist,$(1)))
flat_spef    = $(or $(FLAT_SPEF_$(1)_$(2)),$(FLAT_SPEF_$(1)),$(call flat_default_spef,$(1)))

flat_partitions = $(foreach item,$(FLAT_PARTITION_LEVELS), \
    $(word 1,$(subst :, ,$(item))) $(call flat_spef,$(word 2,$(subst :, ,$(item))),$(1)))

FLAT_SDC_func  ?= constraints/ssw_top.func.sdc
FLAT_SDC_shift ?= constraints/ssw_top.shift.sdc

# Library-cell derates of the partitions' constraints (the SRAM's)
FLAT_DERATE_SDCS_func  ?= constraints/ssw_slice.func.sdc constraints/ssw_core.func.sdc
FLAT_DERATE_SDCS_shift ?= constraints/ssw_slice.shift.sdc constraints/ssw_core.shift.sdc

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# As the partitions' constraints set them: input and output delays of 65%
# of the period from the mean clock arrival, minimum input delay 10 ps and
# minimum output delay -32 ps, clock uncertainty 28 ps setup and 8 ps hold.
# In shift, scan_in comes from the top's entry lockup latches and may not
# change before 4.0 ns.
FLAT_BUDGET_SHARE             ?= 0.65
FLAT_BUDGET_SETUP_UNCERTAINTY ?= 28
FLAT_BUDGET_HOLD_UNCERTAINTY  ?= 8
FLAT_BUDGET_INPUT_MIN         ?= 10
FLAT_BUDGET_OUTPUT_MIN        ?= -32
FLAT_LATCHED_INPUTS_func      ?=
FLAT_LATCHED_INPUTS_shift     ?= scan_in*
FLAT_LATCHED_INPUT_MIN        ?= 4000

# In functional mode the partitions' constraints hold scan_in at 0, so those
# inputs have no budget there, although the top's chain drives them.
FLAT_HELD_INPUTS_func         ?= scan_in*
FLAT_HELD_INPUTS_shift        ?=

flat_budget = share $(FLAT_BUDGET_SHARE) \
    setup_uncertainty $(FLAT_BUDGET_SETUP_UNCERTAINTY) hold_uncertainty $(FLAT_BUDGET_HOLD_UNCERTAINTY) \
    input_min $(FLAT_BUDGET_INPUT_MIN) output_min $(FLAT_BUDGET_OUTPUT_MIN) \
    latched_inputs {$(FLAT_LATCHED_INPUTS_$(1))} latched_input_min $(FLAT_LATCHED_INPUT_MIN) \
    held_inputs {$(FLAT_HELD_INPUTS_$(1))}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-placed-inputs

# Every session runs, and the target fails if any one fails or ends
# without its verdict line.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT_DIR)/$${mode}_$${corner}.log; \
	        case $$mode in \
	            func) sdc="$(FLAT_SDC_func)"; derates="$(FLAT_DERATE_SDCS_func)"; \
	                budget="$(call flat_budget,func)" ;; \
	            shift) sdc="$(FLAT_SDC_shift)"; derates="$(FLAT_DERATE_SDCS_shift)"; \
	                budget="$(call flat_budget,shift)" ;; \
	            *) echo "error: unknown mode $$mode" >&2; exit 1 ;; \
	        esac; \
	        case $$corner in \
	            slow) spefs="$(call flat_partitions,slow)"; top_spef="$(call flat_spef,$(FLAT_TOP),slow)" ;; \
	            fast) spefs="$(call flat_partitions,fast)"; top_spef="$(call flat_spef,$(FLAT_TOP),fast)" ;; \
	            *) echo "error: unknown corner $$corner" >&2; exit 1 ;; \
	        esac; \
	        start=$$(date +%s); \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(FLAT_TOP) \
	        FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))" \
	        FLAT_PARTITIONS="$$spefs" FLAT_TOP_SPEF="$$top_spef" FLAT_SDC="$$sdc" \
	        FLAT_CELL_DERATE_SDCS="$$derates" FLAT_BUDGET="$$budget" \
	        FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_PATHS=$(FLAT_PATHS) PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(call flat_session,$(FLAT_THREADS),scripts/flat_timing.tcl,$$log); \
	        session=$$?; \
	        grep -E '^(error:|flat |budget )' $$log | tee -a $(FLAT_DIR)/summary.txt; \
	        if [ $$session -ne 0 ] || ! grep -q "^flat $$mode $$corner: PASS" $$log; then \
	            if ! grep -q "^flat $$mode $$corner: " $$log; then \
	                echo "flat $$mode $$corner: FAIL (ended without a verdict, exit $$session)" | tee -a $(FLAT_DIR)/summary.txt; \
	                tail -5 $$log >&2; \
	            fi; \
	            status=1; \
	        fi; \
	        echo "flat $$mode $$corner: $$(( $$(date +%s) - start )) s, exit $$session, $$log"; \
	    done; \
	done; \
	exit $$status

# Netlists and estimated SPEF of the placed databases, for FLAT_FROM=placed.
# The top's placement sees the partitions through their abstracts.
FLAT_PLACED_STAGE ?= 3_place
flat_placed_views = $(if $(filter $(FLAT_TOP),$(1)),$(foreach level,ssw_slice ssw_core,$(BUILD)/$(level)/flow/abstract/$(level)_slow.lib))

flat-placed-inputs:
	@mkdir -p $(FLAT_DIR)/placed
	@for level in $(FLAT_LEVELS); do \
	    case $$level in \
	        $(FLAT_TOP)) views="$(call flat_placed_views,$(FLAT_TOP))" ;; \
	        *) views="" ;; \
	    esac; \
	    odb=$(BUILD)/$$level/flow/results/asap7/$$level/base/$(FLAT_PLACED_STAGE).odb; \
	    test -f $$odb || { echo "error: $$odb is missing" >&2; exit 1; }; \
	    FLAT_ODB=$$odb FLAT_VIEWS="$$views" FLAT_OUT=$(FLAT_DIR)/placed/$$level PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call flat_session,$(FLAT_THREADS),scripts/flat_placed_inputs.tcl,$(FLAT_DIR)/placed/$$level.log) \
	        || { tail -5 $(FLAT_DIR)/placed/$$level.log >&2; exit 1; }; \
	    echo "$$odb -> $(FLAT_DIR)/placed/$$level.v, .spef"; \
	done
