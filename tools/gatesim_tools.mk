# ============================================================================
# gatesim_tools.mk : simulator command line for netlists
# ============================================================================

POPPY ?= poppy

# Netlists run from X on the kit's cell models with their specify blocks
# off. They carry no time unit, so they take the testbench's.
# $(call gatesim_run,FILELIST,TOP,SEED,PLUSARGS,LOG)
gatesim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) \
    -nospecify --timescale 1ns/1ps $(4) > $(5) 2>&1

# $(call gatesim_errors,LOG): the first errors that a run reported
gatesim_errors = grep -m 8 -E '^ERROR|error:' $(1)
