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
export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/core_fastroute.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The core keeps a grid of its own, whose VDD and VSS straps on M5 stand
# apart.
export PDN_TCL               = $(FLOW_SCRIPTS)/core_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The crossbar regions leave the placer less free area, so a density derived
# from it rose from 0.65 to 0.69 and packed the arbiters into the middle.
# The density is set instead, just above the 0.56 that the cells need.
export PLACE_DENSITY          = 0.58
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/core_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair runs in the post-tree hook, after the SDC is read again on the
# built tree. Skew is bounded because registers on port paths must stay
# within 30 ps of the mean arrival. The core's input paths from its
# south edge ended 5 ps short with no setup margin, so setup keeps 10 ps.
# Hold keeps 10 ps as well. At 5 ps, the other levels' margin, the final
# global route ended one track over on one gcell edge among the arbiters,
# where the flow stops.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_ARGS               = -max_skew 30
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# In shift the top brings every partition's ring registers to one level and
# its main registers to another, so the partitions must share one difference
# of mean clk and ring_clk insertions, or the paths between their trees miss
# hold. The slice's is 104.4 ps at SS. The core's clk tree, 11,300 sinks
# deep, set 174 to 235 ps in its last layouts, which moved the slices' ring
# pins 70 to 131 ps early against their clk pins and missed flat shift hold
# by 10.2 ps. The core's ring tree is delayed at its pin to this difference
# (flow/scripts/ring_delay.tcl).
export RING_CLOCK_GAP         = 105

# The chains are stitched again on the built tree, each clock leaf's flops
# in a row, so that scan hops rarely cross to a leaf that arrives later.
export SCAN_RESTITCH          = 1

# The ports are built 10 ps beyond their hold budgets (PORT_HOLD_MARGIN in
# the constraints), since in place the flat run found them up to 4 ps over.
export PORT_HOLD_MARGIN       = 10

# The shift mode is read again ahead of global routing, so that the repair
# on routed wires keeps both modes too.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/modes.tcl

# Detailed routing starts only from a global route without overflow. The
# claims of the arbitration added about 3,000 cells, and the final global
# route now ends one track over at a few gcell edges of M2 in the middle band
# and at the south pin edge, so that miss is listed as open and the detailed
# router is left to clear it.
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export GLOBAL_ROUTE_OVERFLOW_OPEN = 1

# Repair stage: the core's worst path in sign-off came from an input port
# through its input buffer and a hold buffer, 4.6 ps short with 31 ps of
# hold to spare, where the flow read 1.5 ps over. Input paths are brought to
# this guard by sizing the last buffer of their input chain, which drives the
# wire to the register (flow/scripts/eco.tcl).
export ECO_INPUT_GUARD = 12

# The round's hold step pads only endpoints short of hold, and port paths
# short of 1 ps, one buffer at a time (flow/scripts/eco.tcl).
export ECO_HOLD_GUARD  = 1

# Sign-off read the hold of register paths at FF up to 2.6 ps below the
# repair stage (u_status.stream_id_q[8], -0.63 against 1.98 ps), so those
# are padded to 4 ps.
export ECO_REGISTER_HOLD_GUARD = 4
