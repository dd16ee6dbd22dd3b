# ============================================================================
# config.mk : switch core layout settings
# ============================================================================

export DESIGN_NAME     = ssw_core
export DESIGN_NICKNAME = ssw_core
export PLATFORM        = asap7

FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

include $(dir $(DESIGN_CONFIG))../outline.mk

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES = 4
export OR_SEED   = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION = 53
export DIE_AREA              = $(CORE_DIE_AREA)
export CORE_AREA             = $(CORE_CORE_AREA)
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export PIN_LAYER_EDGE        = M5
export PIN_LAYER_SIDE        = M4
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair runs in the post-tree hook, after the SDC is read again on the
# built tree. Skew is bounded because registers on port paths must stay
# within 30 ps of the mean arrival. The core's input paths from its
# south edge ended 5 ps short with no setup margin, and 15 ps of hold
# margin took 6,900 buffers, so the margins are 10 ps each.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_ARGS               = -max_skew 30
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# The shift mode is read again ahead of global routing, so that the repair
# on routed wires keeps both modes too.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/modes.tcl

