# ============================================================================
# ci.mk : continuous integration steps run side by side
# ============================================================================

# Included by the Makefile after flow/flow.mk and the check includes.

CI_OUT    := $(BUILD)/ci
CI_LOGS   := $(CI_OUT)/logs
CI_STATUS := $(CI_OUT)/status
CI_JOBS   ?= 16

CI_ALL_STEPS := lock $(addprefix function-,$(LEVELS)) mutants bench-long bench-core bench-status bench-kept prove-ring prove-dest prove-counters prove-egress \
    $(addprefix synth-,$(LEVELS)) place eq-place scan-shift $(addprefix xcheck-,$(LEVELS)) \
    $(addprefix early-,$(LEVELS))
CI_STEPS ?= $(CI_ALL_STEPS)

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

# The machine has 15 cores. The function runs and the mutants take most of
# the time, so they start at once. The layout lane (core synthesis, the
# placement with the flow's own 4 threads, then its checks two at a time)
# and the netlist lane (the other syntheses, then the reset and early
# checks one after another) share the rest.
CI_MUTANT_THREADS   ?= 5
CI_FUNCTION_THREADS ?= 2
CI_LAYOUT_THREADS   ?= 3
CI_CHECK_THREADS    ?= 2
CI_NETLIST_THREADS  ?= 1

CI_PLACED := $(BUILD)/ssw_core/flow/results/asap7/ssw_core/base/3_3_place_gp.def
CI_MAKE    = $(MAKE) --no-print-directory --no-keep-going

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Each step has a command, the steps whose results it reads (needs) and the
# steps it waits for only to share the cores (after).
ci_command_lock = signoff lock

define ci_function_step
ci_command_function-$(1) = signoff run signoff/$(1).toml --only lock,design,bench,coverage \
    --out $$(CI_OUT)/function_$(1) -j $$(CI_FUNCTION_THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_function_step,$(level))))

ci_command_mutants = signoff run signoff/ssw_top.toml --only mutants --out $(CI_OUT)/mutants \
    -j $(CI_MUTANT_THREADS)

# The long runs of the bench, in a build folder of their own
ci_command_bench-long = $(CI_MAKE) bench-long BUILD=$(CI_OUT)/bench_long THREADS=$(CI_FUNCTION_THREADS)
# The core's own testbench, all four runs at two seeds
ci_command_bench-core = $(CI_MAKE) bench-core BUILD=$(CI_OUT)/bench_core_1 SEED=1 THREADS=$(CI_FUNCTION_THREADS) \
    && $(CI_MAKE) bench-core BUILD=$(CI_OUT)/bench_core_2 SEED=2 THREADS=$(CI_FUNCTION_THREADS)
# The status testbench of the assembled switch
ci_command_bench-status = $(CI_MAKE) bench-status BUILD=$(CI_OUT)/bench_status THREADS=$(CI_FUNCTION_THREADS)
# The kept-port testbench of the assembled switch
ci_command_bench-kept = $(CI_MAKE) bench-kept BUILD=$(CI_OUT)/bench_kept THREADS=$(CI_FUNCTION_THREADS)
ci_command_prove-ring = $(CI_MAKE) prove-ring BUILD=$(CI_OUT)/prove_ring
ci_command_prove-dest = $(CI_MAKE) prove-dest BUILD=$(CI_OUT)/prove_dest
ci_command_prove-counters = $(CI_MAKE) prove-counters BUILD=$(CI_OUT)/prove_counters
ci_command_prove-egress = $(CI_MAKE) prove-egress BUILD=$(CI_OUT)/prove_egress

ci_command_synth-ssw_core  = $(CI_MAKE) synth-ssw_core THREADS=$(CI_LAYOUT_THREADS)
ci_command_synth-ssw_slice = $(CI_MAKE) synth-ssw_slice THREADS=$(CI_NETLIST_THREADS)
ci_command_synth-ssw_top   = $(CI_MAKE) synth-ssw_top THREADS=$(CI_NETLIST_THREADS)

# Layout lane
ci_needs_place   := synth-ssw_core
ci_command_place  = $(CI_MAKE) ci-place

ci_needs_eq-place  := place
ci_command_eq-place = $(CI_MAKE) eq-place-ssw_core THREADS=$(CI_CHECK_THREADS)

ci_needs_scan-shift  := place
ci_command_scan-shift = $(CI_MAKE) scan-shift-ssw_core SCAN_STAGE=3_3_place_gp THREADS=$(CI_CHECK_THREADS)

# Netlist lane
ci_after_synth-ssw_top := synth-ssw_slice

ci_needs_xcheck-ssw_slice := synth-ssw_slice
ci_after_xcheck-ssw_slice := synth-ssw_top
ci_needs_xcheck-ssw_core  := synth-ssw_core
ci_after_xcheck-ssw_core  := xcheck-ssw_slice
ci_needs_xcheck-ssw_top   := $(addprefix synth-,$(LEVELS))
ci_after_xcheck-ssw_top   := xcheck-ssw_core

ci_needs_early-ssw_slice := synth-ssw_slice
ci_after_early-ssw_slice := xcheck-ssw_top
ci_needs_early-ssw_top   := synth-ssw_top
ci_after_early-ssw_top   := early-ssw_slice

define ci_netlist_steps
ci_command_xcheck-$(1) = $$(CI_MAKE) xcheck-$(1) THREADS=$$(CI_NETLIST_THREADS)
ci_command_early-$(1)  = signoff run signoff/$(1).toml --early $$(SYNTH_ROOT)/$(1)/synth/$(1).v \
    --out $$(CI_OUT)/early_$(1) -j $$(CI_NETLIST_THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_netlist_steps,$(level))))

# The core's early run takes the placed DEF instead
ci_needs_early-ssw_core  := place
ci_after_early-ssw_core  := eq-place scan-shift
ci_command_early-ssw_core = { test -f $(CI_PLACED) || { echo "error: $(CI_PLACED) is missing"; false; }; } && \
    signoff run signoff/ssw_core.toml --early $(CI_PLACED) --out $(CI_OUT)/early_ssw_core \
    -j $(CI_CHECK_THREADS)

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------

# A step whose needs did not pass is not run and counts as failed. Every
# step writes its verdict, start and end into its status file and exits
# with 0, so one failure stops no other lane. The summary judges the run.
ci_step = missing=""; \
    for need in $(ci_needs_$(1)); do \
        grep -q '^pass ' $(CI_STATUS)/$$need 2>/dev/null || missing="$$missing $$need"; \
    done; \
    start=$$(date +%s); \
    if [ -n "$$missing" ]; then \
        echo "blocked $$start $$start" > $(CI_STATUS)/$(1); \
        echo "ci $(1): FAIL (not run, because$$missing failed)"; \
        exit 0; \
    fi; \
    echo "ci $(1): started"; \
    ( $(ci_command_$(1)) ) > $(CI_LOGS)/$(1).log 2>&1; \
    status=$$?; \
    end=$$(date +%s); \
    if [ $$status -eq 0 ]; then \
        echo "pass $$start $$end" > $(CI_STATUS)/$(1); \
        echo "ci $(1): pass in $$((end - start)) s ($(CI_LOGS)/$(1).log)"; \
    else \
        echo "fail $$start $$end $$status" > $(CI_STATUS)/$(1); \
        echo "ci $(1): FAIL with exit $$status in $$((end - start)) s ($(CI_LOGS)/$(1).log)"; \
        tail -5 $(CI_LOGS)/$(1).log | sed 's/^/    /'; \
    fi

ci_step_targets = $(addprefix ci-step-,$(1))

define ci_step_rule
.PHONY: ci-step-$(1)
ci-step-$(1): $(call ci_step_targets,$(ci_needs_$(1))) | $(filter $(call ci_step_targets,$(CI_STEPS)),$(call ci_step_targets,$(ci_after_$(1))))
	@$$(call ci_step,$(1))
endef
$(foreach step,$(CI_ALL_STEPS),$(eval $(call ci_step_rule,$(step))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: ci ci-steps ci-function ci-mutants ci-early

ci-steps: $(call ci_step_targets,$(CI_STEPS))
	@:

# The table lists every step that ran by its start after the run's start,
# with its length. A step asked for that left no status failed too.
ci:
	@rm -rf $(CI_STATUS) $(CI_LOGS)
	@mkdir -p $(CI_STATUS) $(CI_LOGS)
	@date +%s > $(CI_OUT)/start
	@echo "ci: $$(nproc) cores, load $$(cut -d' ' -f1-3 /proc/loadavg) at the start"
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps; \
	steps_made=$$?; \
	origin=$$(cat $(CI_OUT)/start); \
	seen=""; \
	for step in $$(ls $(CI_STATUS)) $(CI_STEPS); do \
	    case " $$seen " in *" $$step "*) continue ;; esac; \
	    seen="$$seen $$step"; \
	    verdict=missing; start=$$origin; end=$$origin; \
	    test -f $(CI_STATUS)/$$step && read verdict start end status < $(CI_STATUS)/$$step; \
	    case $$verdict in \
	        pass) shown=pass ;; \
	        fail) shown="FAIL (exit $$status)" ;; \
	        blocked) shown="FAIL (not run)" ;; \
	        *) shown="FAIL (no status)" ;; \
	    esac; \
	    printf '%d %-18s %4d:%02d %8d  %s\n' $$((start - origin)) $$step \
	        $$(((start - origin) / 60)) $$(((start - origin) % 60)) $$((end - start)) "$$shown"; \
	done | sort -n | cut -d' ' -f2- > $(CI_OUT)/steps.txt; \
	passed=$$(grep -c ' pass$$' $(CI_OUT)/steps.txt); \
	failed=$$(grep -c ' FAIL ' $(CI_OUT)/steps.txt); \
	total=$$(( $$(date +%s) - origin )); \
	echo; printf '%-18s %7s %8s  %s\n' step start seconds verdict; cat $(CI_OUT)/steps.txt; \
	echo "ci: $$((total / 60)) min $$((total % 60)) s in all, load $$(cut -d' ' -f1-3 /proc/loadavg) at the end"; \
	if [ $$steps_made -ne 0 ]; then \
	    echo "ci: FAIL, the step runner itself ended with exit $$steps_made"; failed=$$((failed + 1)); \
	fi; \
	if [ $$failed -eq 0 ]; then echo "ci: no step failed; the open items are listed in signoff/pending"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	@$(MAKE) --no-print-directory ci CI_STEPS="lock $(addprefix function-,$(LEVELS))"

ci-mutants:
	@$(MAKE) --no-print-directory ci CI_STEPS=mutants

ci-early:
	@$(MAKE) --no-print-directory ci CI_STEPS="$(addprefix early-,$(LEVELS))"
