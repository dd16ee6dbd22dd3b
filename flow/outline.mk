# ============================================================================
# outline.mk : partition and die outlines of every level
# ============================================================================

# Partitions keep 1.08 um (four rows) between die and core for pin access.
# The slices repeat at SLICE_PITCH, a multiple of 0.432 um so that their pins
# stay on the top's tracks.

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

SLICE_DIE_AREA  = 0 0 78.084 85.590
SLICE_CORE_AREA = 1.080 1.080 77.004 84.510
SLICE_WIDTH     = 78.084
SLICE_PITCH     = 82.512

export SLICE_CORE_AREA SLICE_WIDTH SLICE_PITCH

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

CORE_DIE_AREA   = 0 0 265.572 52.110
CORE_CORE_AREA  = 1.080 1.080 264.492 51.030

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The die is the slice row's width by half of it (a 2:1 outline). The top
# keeps the partitions' four rows at the north and south pin edges, and the
# row's own 2.16 um margin at the west and east ends.
TOP_DIE_AREA    = 0 0 329.940 164.970
TOP_CORE_AREA   = 2.160 1.080 327.780 163.890
