# ============================================================================
# flow_tools.mk : router command lines for the layout flow
# ============================================================================

# The layout scripts outside the stock flow (abstracts, checks, DEF export)
# run in the router on its own databases, which only it can read.
LAYPNR_EXE ?= $(shell command -v laypnr)

# $(call pnr_script,THREADS,SCRIPT,LOG)
pnr_script = $(LAYPNR_EXE) -exit -no_init -threads $(1) $(2) > $(3) 2>&1
