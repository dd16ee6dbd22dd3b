# ============================================================================
# config.mk : top level layout settings
# ============================================================================

export DESIGN_NAME     = ssw_top
export DESIGN_NICKNAME = ssw_top
export PLATFORM        = asap7

FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

include $(dir $(DESIGN_CONFIG))../outline.mk

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Partitions come in as the LEF, Liberty and GDS of their finished layouts
ABSTRACTS = $(foreach block,ssw_slice ssw_core,$(FLOW_BUILD)/$(block)/views/$(block))

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(addsuffix .lef,$(ABSTRACTS))
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(ABSTRACTS))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(ABSTRACTS))
export ADDITIONAL_GDS  = $(foreach block,ssw_slice ssw_core,$(FLOW_BUILD)/$(block)/final/$(block).gds)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES = 8
export OR_SEED   = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA              = $(TOP_DIE_AREA)
export CORE_AREA             = $(TOP_CORE_AREA)
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PIN_LAYER_EDGE        = M5
export PIN_LAYER_SIDE        = M4
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl

# ----------------------------------------------------------------------------
# Partitions, taps and power grid
# ----------------------------------------------------------------------------

# Rows stop 2.25 um short of each partition, so the 4.43 um channels
# between slices keep no piece of row, and no end cap, at all.
export PARTITION_CHANNEL_Y   = 12.0

# The south strip holds four rows under the slices for the buffers of the
# 544 ingress inputs, which would otherwise meet the slice pins directly,
# and the 2 um halo above them.
export PARTITION_SOUTH_Y     = 3.096
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2.25
export MACRO_ROWS_HALO_Y     = 2
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The egress strip and the end regions hold the top's cells at about 54%.
# At the density that the flow derives (0.60) the cells spread until the
# buffers drift up to 23 um from their pins, so they are packed at 0.8.
export PLACE_DENSITY         = 0.80
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partitions' views carry their insertion delays, which the tree
# balances against the top's own registers. With 30 ps of skew allowed the
# core's registers came 34 ps after the slices', against the 20 ps that the
# levels may differ, so the top takes a tighter bound.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_ARGS               = -max_skew 15
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15

# The shift mode is read again ahead of global routing, so that the repair
# on routed wires keeps both modes too.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/modes.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
