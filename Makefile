# ============================================================================
# Makefile : Paisley-SSW build targets
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := help

LEVELS     := ssw_slice ssw_core ssw_top
BUILD      := build
SYNTH_ROOT ?= $(BUILD)
THREADS    ?= 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set, so the ASAP7 platform can't be found)
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_FLAVOURS  := RVT LVT SLVT

# Slow corner of every flavour, SRAM view last (its time unit is ns)
SS_LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB_FILE   := $(LIB_DIR)/fakeregfile_32x46.lib
SYNTH_LIB_FILES := $(SS_LIB_FILES) $(SRAM_LIB_FILE)

SYNTH_LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(LEF_DIR)/fakeregfile_32x46.lef
RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# Simulation models of the cells that the wrappers name
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

PKG       ?= rtl/ssw_pkg.sv
RTL_FILES := $(PKG) $(filter-out rtl/ssw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = $(sort $(wildcard models/*.v))
TB_FILES   = $(sort $(wildcard tb/*.sv))

# The partitions are hardened on their own, so the top sees them as boxes
BLACKBOXES_ssw_top := ssw_slice ssw_core

# The constraints source their helpers from the sign-off install
SDC_HELPER_DIR ?= /opt/signoff
SDC_MODE       ?= func
SDC_ssw_slice  ?= constraints/ssw_slice.$(SDC_MODE).sdc
SDC_ssw_core   ?= constraints/ssw_core.$(SDC_MODE).sdc
SDC_ssw_top    ?= constraints/ssw_top.$(SDC_MODE).sdc

%.sdc:
	@echo "error: constraints $@ are missing (give SDC_<level>=FILE to use others)" >&2
	@exit 1

include tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

.PHONY: help synth $(addprefix synth-,$(LEVELS)) eq $(addprefix eq-,$(LEVELS))

help:
	@echo "make synth [LEVEL=ssw_core]  synthesize every level, or one"
	@echo "make synth-LEVEL             synthesize one level into $(BUILD)/LEVEL/synth"
	@echo "make eq-LEVEL                prove that level's netlist equal to the RTL"
	@echo "make eq-place-LEVEL          the same for the placed netlist with scan"
	@echo "make bench [BENCH_RUNS=...]  run the testbench in the simulator"
	@echo "make bench-verilator         the same runs in Verilator"
	@echo "make bench-long              the long runs, outside the sign-off bench (counters)"
	@echo "make lint                    lint the RTL"
	@echo "make prove-ring              prove the ring-node arming rule behind another node"
	@echo "make prove-dest              prove the slice's zero ing_dest outside headers"
	@echo "make prove-counters          prove the slice's SEC and DED counters stop at 0xFFFF"
	@echo "make prove-egress            prove the egress buffer equal to that of release 1.2"
	@echo "make layout-LEVEL            clock tree, routing and GDS of a placed level"
	@echo "make eco-LEVEL               repair what the routed level still fails, then route again"
	@echo "make final-LEVEL             DEF, GDS, netlist, SPEF and SDC into $(BUILD)/LEVEL/final"
	@echo "make views-PARTITION         LEF and slow, typical and fast Liberty of a partition"
	@echo "make handoff                 every level's views into $(BUILD)/handoff, then read back"
	@echo "make measure-LEVEL           utilization, SLVT share, clock skew, channels at the top"
	@echo "make measure                 every level, then the whole block"
	@echo "make scan-shift-LEVEL        shift every chain of a layout netlist (SCAN_STAGE=6_final)"
	@echo "make xcheck-LEVEL            control outputs known after reset, netlist and RTL"
	@echo "make flat-timing             all levels timed as one, func and shift, SS and FF"
	@echo "make signoff                 every level to GDS, then sign-off and the project's checks"
	@echo "make ci                      the CI steps side by side, one verdict line each"
	@echo "make cases                   the project's checks on their kept bad inputs"
	@echo "make bench-core              the core's own testbench, claims, openings, stalls and turns (SEED=n)"
	@echo "make bench-levels            the core's levels run, a kept port's wait from level 0 to 19 (minutes)"
	@echo "make bench-status            the status testbench: FIFO levels and the core's status words"
	@echo "make bench-kept              the kept-port testbench: openings of every claimed egress port"
	@echo "levels: $(LEVELS)"

synth: $(addprefix synth-,$(or $(LEVEL),$(LEVELS)))

$(addprefix synth-,$(LEVELS)): synth-%: $$(SYNTH_ROOT)/$$*/synth/$$*.v

eq: $(addprefix eq-,$(or $(LEVEL),ssw_core))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

BENCH_TOP  ?= ssw_tb
BENCH_RUNS ?= workload latency packets ecc main_reset ring_reset ring reconfig arbitration random test_mode
SEED       ?= 1
BENCH_DIR  := $(BUILD)/bench

# Runs too long for the sign-off bench, whose twelve runs must take under
# 40 seconds together. counters takes six counters past 0xFFFF.
BENCH_LONG_RUNS ?= counters

.PHONY: bench bench-long bench-verilator $(BENCH_DIR)/files.f

$(BENCH_DIR)/files.f:
	@test -n "$(TB_FILES)" || { echo "error: no testbench in tb/" >&2; exit 1; }
	@test -n "$(SIM_MODELS)" || { echo "error: no SRAM model in models/" >&2; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(RTL_FILES) $(SIM_MODELS) $(TB_FILES)) $(addprefix '-v ',$(CELL_MODELS)) > $@

# A run passes only if the simulator exits with 0 and the bench says so
define bench_verdict
	if $(1) && grep -q '^BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2); then \
	    echo "pass $$run"; \
	else \
	    echo "FAIL $$run ($(2))"; failed=$$((failed + 1)); \
	    grep -m5 '^MISMATCH' $(2) || true; \
	fi; \
	grep -h '^FIGURE' $(2) || true
endef

bench: $(BENCH_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    $(call bench_verdict,$(call sim_run,$<,$(BENCH_TOP),$(SEED),+test=$$run +seed=$(SEED) $(BENCH_ARGS),$$log),$$log); \
	done; \
	test $$failed -eq 0

bench-long:
	@$(MAKE) --no-print-directory bench BENCH_RUNS="$(BENCH_LONG_RUNS)"

# The core's own testbench drives the core alone, for claims, openings and
# turns of a claimer's blocking on every egress port, which the top's runs
# do not reach
CORE_BENCH_TOP   := ssw_core_tb
CORE_BENCH_RUNS  ?= claims openings stalls turns
CORE_BENCH_DIR   := $(BUILD)/bench_core
CORE_BENCH_FILES  = rtl/ssw_pkg.sv $(filter-out rtl/ssw_core_tb.sv,$(sort $(wildcard rtl/ssw_core*.sv))) \
    rtl/ssw_ring_node.sv rtl/ssw_sync.sv rtl/ssw_clock_gate.sv tests/ssw_core_tb.sv

.PHONY: bench-core
bench-core:
	@mkdir -p $(CORE_BENCH_DIR)
	@printf '%s\n' $(abspath $(CORE_BENCH_FILES)) $(addprefix '-v ',$(CELL_MODELS)) > $(CORE_BENCH_DIR)/files.f
	@failed=0; \
	for run in $(CORE_BENCH_RUNS); do \
	    log=$(CORE_BENCH_DIR)/$$run.log; \
	    $(call bench_verdict,$(call sim_run,$(CORE_BENCH_DIR)/files.f,$(CORE_BENCH_TOP),$(SEED),+test=$$run +seed=$(SEED) $(BENCH_ARGS),$$log),$$log); \
	done; \
	test $$failed -eq 0

# The levels run takes 8 to 17 million cycles, some minutes, so it stays
# out of bench-core, CI and the sign-off bench
.PHONY: bench-levels
bench-levels:
	@$(MAKE) --no-print-directory bench-core CORE_BENCH_RUNS=levels

# The status testbench drives the assembled switch and reads the FIFO
# levels and the core's status words, which the top's runs compare only
# when they are 0
STATUS_BENCH_TOP  := ssw_status_tb
STATUS_BENCH_RUNS ?= fifo_levels status_words
STATUS_BENCH_DIR  := $(BUILD)/bench_status

.PHONY: bench-status
bench-status:
	@mkdir -p $(STATUS_BENCH_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES) $(SIM_MODELS) tb/ssw_tb_ring.sv tests/ssw_status_tb.sv) \
	    $(addprefix '-v ',$(CELL_MODELS)) > $(STATUS_BENCH_DIR)/files.f
	@failed=0; \
	for run in $(STATUS_BENCH_RUNS); do \
	    log=$(STATUS_BENCH_DIR)/$$run.log; \
	    $(call bench_verdict,$(call sim_run,$(STATUS_BENCH_DIR)/files.f,$(STATUS_BENCH_TOP),$(SEED),+test=$$run $(BENCH_ARGS),$$log),$$log); \
	done; \
	test $$failed -eq 0

# The kept-port testbench drives the assembled switch through the claims
# and openings of every egress port, which the top's runs do not time
KEPT_BENCH_TOP  := ssw_kept_tb
KEPT_BENCH_RUNS ?= kept_ports
KEPT_BENCH_DIR  := $(BUILD)/bench_kept

.PHONY: bench-kept
bench-kept:
	@mkdir -p $(KEPT_BENCH_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES) $(SIM_MODELS) tb/ssw_tb_ring.sv tests/ssw_kept_tb.sv) \
	    $(addprefix '-v ',$(CELL_MODELS)) > $(KEPT_BENCH_DIR)/files.f
	@failed=0; \
	for run in $(KEPT_BENCH_RUNS); do \
	    log=$(KEPT_BENCH_DIR)/$$run.log; \
	    $(call bench_verdict,$(call sim_run,$(KEPT_BENCH_DIR)/files.f,$(KEPT_BENCH_TOP),$(SEED),+test=$$run +seed=$(SEED) $(BENCH_ARGS),$$log),$$log); \
	done; \
	test $$failed -eq 0

# Verilator splits the model into files of about 20,000 statements, but it
# can't split the testbench's initial block, one coroutine of about 475,000
# lines. -O1 ran for over 30 minutes on that file alone, so every file that
# stays over 8 MB is compiled at -O0 and without the precompiled header,
# whose optimization must match. The rest is compiled at -O1.
BENCH_VERILATOR_DIR := $(BENCH_DIR)/verilator

bench-verilator: $(BENCH_DIR)/files.f
	verilator --cc --exe --main --timing -Wno-fatal -Wno-MODDUP --top-module $(BENCH_TOP) -j $(THREADS) \
	    --output-split 20000 --output-split-cfuncs 1000 \
	    --Mdir $(BENCH_VERILATOR_DIR) -f $< > $(BENCH_DIR)/verilator_build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/verilator_build.log >&2; exit 1; }
	@{ echo 'include V$(BENCH_TOP).mk'; \
	   echo 'OPT_FAST = -O1'; echo 'OPT_SLOW = -O1'; echo 'OPT_GLOBAL = -O1'; \
	   for file in $$(find $(BENCH_VERILATOR_DIR) -maxdepth 1 -name '*.cpp' -size +8M); do \
	       object=$$(basename $$file .cpp).o; \
	       echo "$$object: private OPT_FAST = -O0"; \
	       echo "$$object: private OPT_SLOW = -O0"; \
	       echo "$$object: private VK_PCH_I_FAST = -include V$(BENCH_TOP)__pch.h"; \
	       echo "$$object: private VK_PCH_I_SLOW = -include V$(BENCH_TOP)__pch.h"; \
	   done; } > $(BENCH_VERILATOR_DIR)/bench.mk
	MAKEFLAGS= make -C $(BENCH_VERILATOR_DIR) -f bench.mk -j $(THREADS) V$(BENCH_TOP) \
	    >> $(BENCH_DIR)/verilator_build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/verilator_build.log >&2; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.verilator.log; \
	    $(call bench_verdict,$(BENCH_VERILATOR_DIR)/V$(BENCH_TOP) +test=$$run +seed=$(SEED) $(BENCH_ARGS) > $$log 2>&1,$$log); \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# The ring-node arming rule behind another node (formal/ring_armed.sby).
# PROVE_RING_TASK=reset_alone runs the proof's bad input, which must fail.
# A proof that is not decided fails.
PROVE_DIR       := $(BUILD)/formal
PROVE_RING_TASK ?= prove

.PHONY: prove-ring
prove-ring:
	@mkdir -p $(PROVE_DIR); dir=$(abspath $(PROVE_DIR))/ring_armed_$(PROVE_RING_TASK); rm -rf $$dir; \
	if ( cd formal && sby -f -d $$dir ring_armed.sby $(PROVE_RING_TASK) ) > $$dir.log 2>&1 \
	    && grep -q 'DONE (PASS' $$dir.log; then \
	    echo "prove-ring $(PROVE_RING_TASK): pass ($$(grep -o 'successful proof[^.]*' $$dir.log | head -1))"; \
	else \
	    echo "prove-ring $(PROVE_RING_TASK): FAIL (see $$dir.log)"; \
	    grep -E 'failed assertion|DONE|ERROR' $$dir.log | sed 's/^/    /'; exit 1; \
	fi

# The slice's zero ing_dest outside headers (formal/slice_dest.sby).
# PROVE_DEST_TASK=route_always runs the proof's bad input, which must fail.
PROVE_DEST_TASK ?= prove

.PHONY: prove-dest
prove-dest:
	@mkdir -p $(PROVE_DIR); dir=$(abspath $(PROVE_DIR))/slice_dest_$(PROVE_DEST_TASK); rm -rf $$dir; \
	if ( cd formal && sby -f -d $$dir slice_dest.sby $(PROVE_DEST_TASK) ) > $$dir.log 2>&1 \
	    && grep -q 'DONE (PASS' $$dir.log; then \
	    echo "prove-dest $(PROVE_DEST_TASK): pass ($$(grep -o 'successful proof[^.]*' $$dir.log | head -1))"; \
	else \
	    echo "prove-dest $(PROVE_DEST_TASK): FAIL (see $$dir.log)"; \
	    grep -E 'failed assertion|DONE|ERROR' $$dir.log | sed 's/^/    /'; exit 1; \
	fi

# The slice's SEC_COUNT and DED_COUNT stopping at 0xFFFF
# (formal/slice_counters.sby). PROVE_COUNTERS_TASK=wraps runs the proof's
# bad input, which must fail.
PROVE_COUNTERS_TASK ?= prove

.PHONY: prove-counters
prove-counters:
	@mkdir -p $(PROVE_DIR); dir=$(abspath $(PROVE_DIR))/slice_counters_$(PROVE_COUNTERS_TASK); rm -rf $$dir; \
	if ( cd formal && sby -f -d $$dir slice_counters.sby $(PROVE_COUNTERS_TASK) ) > $$dir.log 2>&1 \
	    && grep -q 'DONE (PASS' $$dir.log; then \
	    echo "prove-counters $(PROVE_COUNTERS_TASK): pass ($$(grep -o 'successful proof[^.]*' $$dir.log | head -1))"; \
	else \
	    echo "prove-counters $(PROVE_COUNTERS_TASK): FAIL (see $$dir.log)"; \
	    grep -E 'failed assertion|DONE|ERROR' $$dir.log | sed 's/^/    /'; exit 1; \
	fi

# The top's egress buffer equal to the buffer of release 1.2 under the
# credit rule (formal/egress_equiv.sby). PROVE_EGRESS_TASK=select_out_valid
# runs the proof's bad input, which must fail.
PROVE_EGRESS_TASK ?= prove

.PHONY: prove-egress
prove-egress:
	@mkdir -p $(PROVE_DIR); dir=$(abspath $(PROVE_DIR))/egress_equiv_$(PROVE_EGRESS_TASK); rm -rf $$dir; \
	if ( cd formal && sby -f -d $$dir egress_equiv.sby $(PROVE_EGRESS_TASK) ) > $$dir.log 2>&1 \
	    && grep -q 'DONE (PASS' $$dir.log; then \
	    echo "prove-egress $(PROVE_EGRESS_TASK): pass ($$(grep -o 'successful proof[^.]*' $$dir.log | head -1))"; \
	else \
	    echo "prove-egress $(PROVE_EGRESS_TASK): FAIL (see $$dir.log)"; \
	    grep -E 'failed assertion|DONE|ERROR' $$dir.log | sed 's/^/    /'; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

LINT_DIR := $(BUILD)/lint

.PHONY: lint $(addprefix lint-,$(LEVELS))

lint: $(addprefix lint-,$(LEVELS))

# Warnings inside the platform's cell models are not ours to fix. The
# project's own models come first, so they win over the platform's.
$(LINT_DIR)/cells.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "$(PLATFORM_DIR)/*"\n' > $@

$(addprefix lint-,$(LEVELS)): lint-%: $(RTL_FILES) $(LINT_DIR)/cells.vlt
	@test -f rtl/$*.sv || { echo "error: rtl/$*.sv is missing" >&2; exit 1; }
	@test -n "$(SIM_MODELS)" || { echo "error: no SRAM model in models/" >&2; exit 1; }
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	    -Wno-MODDUP --top-module $* \
	    $(LINT_DIR)/cells.vlt $(RTL_FILES) $(SIM_MODELS) $(addprefix -v ,$(CELL_MODELS))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include mk/measure.mk
include mk/gatesim.mk
include mk/flat.mk
include mk/handoff.mk

# Equivalence of a level after global placement, with its scan flops and
# chains in place
PLACED_STAGE ?= 3_3_place_gp

.PHONY: $(addprefix eq-place-,$(LEVELS))

ifneq ($(wildcard flow/flow.mk),)
$(addprefix eq-place-,$(LEVELS)): eq-place-%:
	@test -f $(call flow_results,$*)/$(PLACED_STAGE).odb \
	    || { echo "error: $* has no $(PLACED_STAGE).odb, so it must be placed first" >&2; exit 1; }
	@mkdir -p $(BUILD)/$*/placed
	$(call netlist_of_db,$(call flow_results,$*)/$(PLACED_STAGE).odb,$(abspath $(BUILD))/$*/placed/$(PLACED_STAGE).v)
	$(MAKE) --no-print-directory eq-$* EQ_NETLIST=$(BUILD)/$*/placed/$(PLACED_STAGE).v EQ_SCAN=1 EQ_NAME=eq_place
endif

ifeq ($(wildcard flow/flow.mk),)
floorplan-% place-% cts-% route-% final-% eq-place-%:
	@echo "error: flow/flow.mk is missing, so there are no layout targets yet" >&2
	@exit 1
endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# make signoff builds every level from the RTL to GDS and views, runs the
# whole sign-off of each level and the project's own checks, and fails at
# the end if any of them failed. Every step runs, so one miss doesn't hide
# the others. SIGNOFF_RECORD=--record renews runs/signoff.csv. Each level's
# run stays in build/signoff/LEVEL, where the top's run finds the verdicts
# of its partitions, so the partitions run first.
SIGNOFF_OUT     ?= $(BUILD)/signoff_runs
SIGNOFF_THREADS ?= 12
SIGNOFF_PARTITION_THREADS ?= 7
SIGNOFF_RECORD  ?=

.PHONY: signoff signoff-build signoff-runs

signoff:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory signoff-runs

signoff-build:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -j 2 layout-ssw_slice layout-ssw_core
	$(MAKE) --no-print-directory -j 2 eco-ssw_slice eco-ssw_core
	$(MAKE) --no-print-directory -j 2 views-ssw_slice views-ssw_core
	$(MAKE) --no-print-directory layout-ssw_top
	$(MAKE) --no-print-directory eco-ssw_top
	$(MAKE) --no-print-directory final-ssw_top
	$(MAKE) --no-print-directory feed-points

# The bump feed points follow the top's layout. A changed file is a changed
# sign-off input, so it is written into signoff/ for the next commit.
.PHONY: feed-points
feed-points:
	python3 scripts/feed_points.py $(BUILD)/ssw_top/final/ssw_top.def signoff/ssw_top.feed.toml
	@git diff --quiet -- signoff/ssw_top.feed.toml 2>/dev/null \
	    || echo "feed-points: signoff/ssw_top.feed.toml changed with the layout"

# The two partitions are judged side by side, then the top, whose levels
# check reads their verdicts.
signoff-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for level in ssw_slice ssw_core; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_PARTITION_THREADS) $(SIGNOFF_RECORD) \
	        > $(SIGNOFF_OUT)/$$level.log 2>&1 & \
	done; \
	for level in ssw_slice ssw_core; do \
	    wait -n || failed="$$failed signoff-partition"; \
	done; \
	for level in ssw_slice ssw_core; do \
	    tail -1 $(SIGNOFF_OUT)/$$level.log; \
	    tail -1 $(SIGNOFF_OUT)/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-$$level"; \
	done; \
	signoff run signoff/ssw_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) \
	    > $(SIGNOFF_OUT)/ssw_top.log 2>&1 || failed="$$failed signoff-ssw_top"; \
	tail -1 $(SIGNOFF_OUT)/ssw_top.log; \
	for step in measure flat-timing scan-shift xcheck; do \
	    $(MAKE) --no-print-directory $$step SCAN_STAGE=6_final > $(SIGNOFF_OUT)/$$step.log 2>&1 \
	        && echo "$$step: pass" || { echo "$$step: FAIL ($(SIGNOFF_OUT)/$$step.log)"; failed="$$failed $$step"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include mk/ci.mk
include mk/cases.mk
