# ============================================================================
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl, so the stock flow runs
# on it unchanged. flow/flow.mk passes these on to the flow's make call.
LAYPNR_EXE     := $(shell command -v $(LAYPNR))
FLOW_TOOL_VARS  = OPENROAD_EXE=$(LAYPNR_EXE)

# The flow's repair hooks read this from the environment, which the stock
# flow passes on to its steps.
export FLOW_ESTIMATE_TCL := $(abspath $(TOOLS_DIR))/hooks/estimates.tcl

# $(call netlist_of_db,ODB,VERILOG)
netlist_of_db = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && \
    $(LAYPNR_EXE) -exit -no_init -threads $(THREADS) $(2).tcl > $(2).log 2>&1 \
    || { tail -5 $(2).log >&2; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The core sits close to its cell limit, and its cell count moves by up to
# 1,500 cells with small edits of its arbitration. Maximum effort searches
# longer on the sized cells and keeps the best of its own, a high and a
# default build.
SYNTH_EFFORT_ssw_core ?= max

# $(call synth_rule,LEVEL)
define synth_rule
$$(SYNTH_ROOT)/$(1)/synth/$(1).v: $$(RTL_FILES) $$(SDC_$(1)) $$(TOOLS_DIR)/synth.tcl
	@test -f rtl/$(1).sv || { echo "error: rtl/$(1).sv is missing, so $(1) can't be synthesized" >&2; exit 1; }
	@mkdir -p $$(@D)
	@echo "synthesis of $(1) into $$(@D)"
	@SYNTH_THREADS='$$(THREADS)' \
	SYNTH_EFFORT='$$(SYNTH_EFFORT_$(1))' \
	SYNTH_LIBS='$$(SYNTH_LIB_FILES)' \
	SYNTH_LEFS='$$(SYNTH_LEF_FILES)' \
	SYNTH_RC='$$(RC_TCL)' \
	SYNTH_RTL='$$(RTL_FILES)' \
	SYNTH_SDC='$$(SDC_$(1))' \
	SYNTH_SDC_DIR='$$(SDC_HELPER_DIR)' \
	SYNTH_BLACKBOXES='$$(BLACKBOXES_$(1))' \
	$$(GATESYN) --run-record $$(@D)/run.json $$(TOOLS_DIR)/synth.tcl $(1) $$(@D) > $$(@D)/synth.log 2>&1 \
	    || { tail -20 $$(@D)/synth.log >&2; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $$(@D)/synth.log || true
	@cat $$(@D)/summary.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so
# each job runs in the real build folder with its inputs in in/ below it.
EQ_NAME     ?= eq
EQ_SCAN     ?= 0
EQ_BUDGET   ?= 3600
EQ_CLOCKS_ssw_slice := clk ring_clk
EQ_CLOCKS_ssw_core  := clk ring_clk
EQ_CLOCKS_ssw_top   := clk ring_clk scan_clk

# The top is compared in functional mode, with its clock muxes on clk and
# ring_clk. Its egress queue has five entries, so a read past the end is x
# in the RTL and may take any value in the netlist.
EQ_CONSTANTS_ssw_top := test_mode
EQ_GOLDEN_X_ssw_top  := dont_care

comma := ,
quoted_list = $(subst $() $(),$(comma) ,$(foreach item,$(1),'$(item)'))
zero_map    = {$(subst ~, ,$(subst $() $(),$(comma) ,$(foreach item,$(1),$(item):~0)))}

$(addprefix eq-,$(LEVELS)): eq-%: $$(if $$(EQ_NETLIST),,$$(SYNTH_ROOT)/$$*/synth/$$*.v)
	$(eval eq_dir := $(realpath $(BUILD))/$*/$(EQ_NAME))
	$(eval eq_netlist := $(abspath $(or $(EQ_NETLIST),$(SYNTH_ROOT)/$*/synth/$*.v)))
	$(eval eq_stages := $(abspath $(SYNTH_ROOT)/$*/synth/stages))
	@test -n "$(realpath $(BUILD))" || { echo "error: no build folder $(BUILD)" >&2; exit 1; }
	@test -f $(eq_netlist) || { echo "error: no netlist $(eq_netlist)" >&2; exit 1; }
	@test -d $(eq_stages) || { echo "error: no synthesis stages in $(eq_stages)" >&2; exit 1; }
	rm -rf $(eq_dir)
	mkdir -p $(eq_dir)/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(SYNTH_LIB_FILES)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) --threads $(THREADS) \
	    --findings $(eq_dir)/in/ref.findings -o $(eq_dir)/in/ref.v $(abspath $(RTL_FILES)) \
	    > $(eq_dir)/ref.log 2>&1 || { tail -20 $(eq_dir)/ref.log >&2; exit 1; }
	$(if $(filter 1,$(EQ_SCAN)), \
	    python3 $(TOOLS_DIR)/eqcheck/drop_ports.py $* $(eq_netlist) $(eq_dir)/in/net.v scan_out, \
	    cp $(eq_netlist) $(eq_dir)/in/net.v)
	cp -r $(eq_stages) $(eq_dir)/in/stages
	sed -e "s|@TOP@|$*|" \
	    -e "s|@LIBS@|$(call quoted_list,$(SYNTH_LIB_FILES))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQ_CLOCKS_$*))|" \
	    -e "s|@GOLDEN_X@|$(or $(EQ_GOLDEN_X_$*),free)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    $(TOOLS_DIR)/eqcheck/job.tpl > $(eq_dir)/job.yaml
	$(eval eq_constants := $(EQ_CONSTANTS_$*) $(if $(filter 1,$(EQ_SCAN)),scan_en))
	$(if $(strip $(eq_constants)),echo "constants: $(call zero_map,$(eq_constants))" >> $(eq_dir)/job.yaml)
	@echo "equivalence of $* in $(eq_dir)"
	@cd $(eq_dir) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict|diagnosis' $(eq_dir)/eqcheck.out >&2; \
	    echo "eqcheck exit $$status: $(eq_dir)" >&2; exit $$status

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call sim_run,FILELIST,TOP,SEED,PLUSARGS,LOG)
sim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4) > $(5) 2>&1
