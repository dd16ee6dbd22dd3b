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

# Each clock mux drives a trunk of placed LVT buffers on wide, spaced wires
# that ends in one tap for each partition clock pin and for each group of
# the top's own registers (flow/scripts/clock_trunk.tcl). The tree builder
# builds only below the group taps, first behind the clock gates and then
# on the taps' nets, with 15 ps of skew allowed. After the tree each tap is
# delayed and sized until every level of a clock stands at one target at
# SS and FF: the partitions' levels count their mean insertions from their
# views, at the transition that the pin sees (flow/scripts/clock_trim.tcl).
# The repair of the routed layout trims the trunk again on extracted wires,
# by threshold voltage alone.
export CLOCK_TRUNK            = 1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
# The tree builder is given RVT buffers for the trees below the taps, as the
# trunk and the partitions' trees have. Left to choose, it took SLVT for
# three quarters of them, so the top's registers came early against the
# slices at SS and late at FF, and the levels lay 22.3 ps apart at FF. With
# the list about half of them are RVT after the clock-tree stage, and a
# trial put the levels 19.0 ps apart at FF.
export CTS_ARGS               = -max_skew 15 -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
export BALANCE_INSERTION_FILES = $(addsuffix _slow.insertion,$(ABSTRACTS))

# Hold is repaired to 5 ps beyond the constraints' 8 ps uncertainty, on
# estimates calibrated to extraction. At 15 ps on the uncalibrated estimates
# the top held 5,573 hold buffers, of which extraction needed about 2,100.
# Setup keeps 5 ps, since a repair to 0 ps after routing read 0.5 ps short
# in sign-off.
#
# In two trial layouts the tree split at clones of the test clock muxes at
# its root, and the channel's registers were clocked up to 115 ps after the
# others. The tree builder makes those clones; timing repair is kept from
# cloning gates as well.
export SKIP_GATE_CLONING      = 1
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 5

# The shift mode is read again ahead of global routing, so that the repair
# on routed wires keeps both modes too.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/modes.tcl

# Detailed routing starts only from a global route without overflow
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl

# With the core of the arbitration repair, the final global route ends one
# track over at two gcell edges of the egress strip (x = 261 and 288 um,
# y = 160 um). That miss is listed as open and the detailed router is left
# to clear it.
export GLOBAL_ROUTE_OVERFLOW_OPEN = 1

# ----------------------------------------------------------------------------
# Repair of the routed layout
# ----------------------------------------------------------------------------

# Hold at the top's input ports counts from the mean clock arrival, which
# each session takes at registers of its own choice, so other sessions read
# a port's hold lower than the repair stage's own. On the trunks sign-off
# read at most 5.2 ps lower over the 1,152 m_axis_tready endpoints, and the
# flat run, which counts from the mean of the whole block, read 6.8 ps lower
# in release 1.2. The repair stage therefore counts hold short of 12 ps on
# paths from input ports or to output ports as failing at the top and pads
# each such endpoint with a buffer at its input pin, which leaves about 5 ps
# over the flat run's reading. Paths between registers have no such
# reference and keep 0: at 833.3 ps, guarding them too put 307 pads on the
# scan inputs of the egress entries, which left no free site near the
# m_axis_tready endpoints, and their pads were legalized up to 33 um away.
export ECO_HOLD_GUARD = 12
# Setup on the same paths has the same reference. With the hold guard kept
# to port paths the stage ended with its worst port path at +5.4 ps, which
# sign-off read as +3.7 ps and the flat run as -3.4 ps, at m_axis_tready[14]
# to egress 14's count[0] (8.8 ps below the stage). Port paths short of
# 12 ps of setup count as failing too, and the stage's setup repair aims
# there; that leaves about 3 ps over the flat run's reading.
export ECO_SETUP_GUARD = 12
export ECO_HOLD_CELL  = BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
