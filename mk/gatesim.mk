# ============================================================================
# gatesim.mk : scan shift and reset checks of the netlists
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/gatesim_tools.mk

GATESIM_DIR  ?= $(BUILD)/gatesim
GATESIM_SEED ?= 1
GATE_MODELS  := $(CELL_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The layout stage whose netlist is shifted (6_final once routed). Other
# netlists are given with SCAN_NETLIST_<level>=FILE for the shift and
# XCHECK_NETLIST_<level>=FILE for the reset check.
SCAN_STAGE ?= 3_place

scan_netlist   = $(or $(SCAN_NETLIST_$(1)),$(GATESIM_DIR)/$(1)/netlist/$(SCAN_STAGE).v)
xcheck_netlist = $(or $(XCHECK_NETLIST_$(1)),$(SYNTH_ROOT)/$(1)/synth/$(1).v)

.PHONY: scan-shift xcheck
.PHONY: $(addprefix scan-shift-,$(LEVELS)) $(addprefix scan-netlist-,$(LEVELS)) $(addprefix xcheck-,$(LEVELS))

scan-shift: $(addprefix scan-shift-,$(or $(LEVEL),$(LEVELS)))

xcheck: $(addprefix xcheck-,$(or $(LEVEL),$(LEVELS)))

# $(call gatesim_list,LIST,NETLISTS,FILES): the netlist copies named in the
# file NETLISTS (none if empty), then sources, models and cells
gatesim_list = { $(if $(2),cat $(2),true) && \
    printf '%s\n' $(abspath $(3) $(SIM_MODELS)) $(addprefix '-v ',$(GATE_MODELS)); } > $(1)

# $(call gatesim_check,WORD,LIST,TOP,LOG): passes only if the simulator exits
# with 0 and the log says WORD PASS and never WORD FAIL
gatesim_check = if $(call gatesim_run,$(2),$(3),$(GATESIM_SEED),+seed=$(GATESIM_SEED),$(4)) \
        && grep -q '^$(1) PASS' $(4) && ! grep -q '^$(1) FAIL' $(4); then \
        grep '^$(1)' $(4); echo "pass $(4)"; \
    else \
        grep '^$(1)' $(4); $(call gatesim_errors,$(4)) >&2 || tail -5 $(4) >&2; \
        echo "FAIL $(4)" >&2; false; \
    fi

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Each level's netlist is written from its saved layout. The top reads its
# partitions' netlists beside its own, so every chain is shifted from the
# top's pins.
$(addprefix scan-netlist-,$(LEVELS)): scan-netlist-%:
	@if [ -n "$(SCAN_NETLIST_$*)" ]; then \
	    test -f "$(SCAN_NETLIST_$*)" || { echo "error: no netlist $(SCAN_NETLIST_$*)" >&2; exit 1; }; \
	else \
	    test -f $(call flow_results,$*)/$(SCAN_STAGE).odb \
	        || { echo "error: $* has no $(SCAN_STAGE).odb, so it must be laid out first" >&2; exit 1; }; \
	    mkdir -p $(GATESIM_DIR)/$*/netlist; \
	    echo "netlist of $* at $(SCAN_STAGE)"; \
	    $(call netlist_of_db,$(call flow_results,$*)/$(SCAN_STAGE).odb,$(abspath $(call scan_netlist,$*))); \
	fi

# The chains are traced first. A chain that can't be traced stops the target,
# a broken rule of the specification fails it after the shift has run.
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: scan-netlist-% $$(addprefix scan-netlist-,$$(BLACKBOXES_$$*))
	$(eval scan_dir := $(GATESIM_DIR)/$*/scan)
	@rm -rf $(scan_dir)
	@mkdir -p $(scan_dir)
	@rules=0; \
	python3 scripts/scan_shift.py --level $* --netlist $(call scan_netlist,$*) \
	    $(foreach partition,$(BLACKBOXES_$*),--partition $(call scan_netlist,$(partition))) \
	    $(addprefix --models ,$(GATE_MODELS) $(SIM_MODELS)) --out $(scan_dir) > $(scan_dir)/trace.log 2>&1 \
	    || rules=$$?; \
	sed -n 's/^scan: //p' $(scan_dir)/trace.log; \
	if [ $$rules -ne 0 ] && [ $$rules -ne 3 ]; then \
	    grep -v '^scan: ' $(scan_dir)/trace.log >&2; echo "FAIL $(scan_dir)/trace.log" >&2; exit 1; \
	fi; \
	$(call gatesim_list,$(scan_dir)/files.f,$(scan_dir)/netlists.f,tb/gate/ssw_gate_scan_check.sv $(scan_dir)/ssw_gate_scan_tb.sv); \
	$(call gatesim_check,SCAN,$(scan_dir)/files.f,ssw_gate_scan_tb,$(scan_dir)/shift.log) || exit 1; \
	if [ $$rules -ne 0 ]; then \
	    echo "FAIL $$(grep -c 'rule broken' $(scan_dir)/trace.log) scan rules broken, see $(scan_dir)/trace.log" >&2; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

# One testbench, written from the netlist's ports, runs on the synthesized
# netlist and on the RTL, and both runs must pass.
XCHECK_TB_FILES := tb/gate/ssw_gate_reset_sequence.sv tb/gate/ssw_gate_xcheck_monitor.sv

$(addprefix xcheck-,$(LEVELS)): xcheck-%: $$(call xcheck_netlist,$$*) \
        $$(foreach partition,$$(BLACKBOXES_$$*),$$(call xcheck_netlist,$$(partition)))
	$(eval xcheck_dir := $(GATESIM_DIR)/$*/xcheck)
	@rm -rf $(xcheck_dir)
	@mkdir -p $(xcheck_dir)/netlist $(xcheck_dir)/rtl
	python3 scripts/reset_xcheck.py --level $* --netlist $(call xcheck_netlist,$*) \
	    $(foreach partition,$(BLACKBOXES_$*),--partition $(call xcheck_netlist,$(partition))) \
	    --out $(xcheck_dir)/netlist
	cp $(xcheck_dir)/netlist/ssw_gate_xcheck_tb.sv $(xcheck_dir)/rtl/
	@$(call gatesim_list,$(xcheck_dir)/netlist/files.f,$(xcheck_dir)/netlist/netlists.f,$(XCHECK_TB_FILES) \
	    $(xcheck_dir)/netlist/ssw_gate_xcheck_tb.sv)
	@$(call gatesim_list,$(xcheck_dir)/rtl/files.f,,$(RTL_FILES) $(XCHECK_TB_FILES) $(xcheck_dir)/rtl/ssw_gate_xcheck_tb.sv)
	@failed=0; \
	for run in netlist rtl; do \
	    echo "== $* $$run"; \
	    { $(call gatesim_check,XCHECK,$(xcheck_dir)/$$run/files.f,ssw_gate_xcheck_tb,$(xcheck_dir)/$$run/sim.log); } \
	        || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
