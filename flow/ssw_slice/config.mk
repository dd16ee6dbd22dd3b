# ============================================================================
# config.mk : ingress slice layout settings
# ============================================================================

export DESIGN_NAME     = ssw_slice
export DESIGN_NICKNAME = ssw_slice
export PLATFORM        = asap7

FLOW_SCRIPTS = $(dir $(DESIGN_CONFIG))../scripts

include $(dir $(DESIGN_CONFIG))../outline.mk

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES = 4
export OR_SEED   = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION = 53
export DIE_AREA              = $(SLICE_DIE_AREA)
export CORE_AREA             = $(SLICE_CORE_AREA)
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export PIN_LAYER_EDGE        = M5
export PIN_LAYER_SIDE        = M4
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------

# Rows stop 3 um short of each SRAM, which leaves its pin edge a lane for
# the escaping M4 wires and their vertical jogs. At 2 um the last global
# route was one track over on M3 and M5 in three gcells beside the pin edge
# of SRAM 1.
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 3
export MACRO_ROWS_HALO_Y     = 2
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
# within 30 ps of the mean arrival.
#
# Hold is repaired to 5 ps beyond the constraints' 8 ps uncertainty. At 15 ps
# the slice held 1,932 hold buffers, and most buffered scan hops between
# clock leaves would have met with 7 to 11 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_ARGS               = -max_skew 30
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5

# The chains are stitched again on the built tree, each clock leaf's flops
# in a row, so that scan hops rarely cross to a leaf that arrives later.
export SCAN_RESTITCH          = 1

# The ports are built 10 ps beyond their hold budgets (PORT_HOLD_MARGIN in
# the constraints), since in place the flat run found them up to 4 ps over.
export PORT_HOLD_MARGIN       = 10

# In shift the top's two trees reach the clk and ring_clk pins up to 33 ps
# apart at FF with their OCV (clean build of 0182620), and with both pins
# taken at one time the slice missed flat shift hold there by 6.6 ps between
# its ring node's held and cfg registers. Paths between the two trees are
# built for 40 ps either way (SHIFT_PIN_SKEW in the shift constraints).
export SHIFT_PIN_SKEW         = 40

# The shift mode is read again ahead of global routing, so that the repair
# on routed wires keeps both modes too.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/modes.tcl

# Detailed routing starts only from a global route without overflow: the
# nets are routed again after the repairs and the flow stops on overflow.
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl

