# ============================================================================
# flat_tools.mk : router command line for flat timing
# ============================================================================

# The router reads the netlists and SPEF of every level into one session
# and times them as one flat design.
LAYPNR_EXE ?= $(shell command -v laypnr)

# $(call flat_session,THREADS,SCRIPT,LOG)
flat_session = $(LAYPNR_EXE) -exit -no_init -threads $(1) $(2) > $(3) 2>&1
