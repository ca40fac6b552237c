# ============================================================================
# geometry.py
# Die plan: outlines and regions of every level
# ============================================================================

"""Coordinates in um, origin at the die's south-west corner."""

# die
DIE_WIDTH         = 628.0
DIE_HEIGHT        = 160.0

# slice row along the north edge
SLICE_COUNT       = 4
SLICE_WIDTH       = 143.0
SLICE_HEIGHT      = 72.0
SLICE_PITCH       = 155.0
SLICE_X0          = 10.0
SLICE_Y0          = 80.0
CHANNEL_WIDTH     = 12.0

# crossbar below the slice row
XBAR_WIDTH        = 110.0
XBAR_HEIGHT       = 60.0
XBAR_X0           = 259.0
XBAR_Y0           = 8.0

# strips
NORTH_STRIP       = (10.0, 152.0, 618.0, 160.0)
SOUTH_STRIP       = (160.0, 0.0, 468.0, 8.0)

# SRAMs inside a slice
SRAM_WIDTH        = 8.36
SRAM_Y0           = 10.0


def slice_origin(index):
    """South-west corner of slice instance u_slice<index> on the die."""
    return (SLICE_X0 + SLICE_PITCH * index, SLICE_Y0)


def xbar_origin():
    """South-west corner of u_xbar on the die."""
    return (XBAR_X0, XBAR_Y0)


# placement grid of the kit
SITE_WIDTH        = 0.054
ROW_HEIGHT        = 0.27
M4_PITCH          = 0.048
M5_PITCH          = 0.048

# slice core and macro keep-outs
SLICE_CORE_MARGIN = 0.54
SRAM_INSET        = 0.5
SRAM_HALO_X       = 2.0
SRAM_HALO_Y       = 1.08


def snap(value, grid, origin=0.0):
    """Nearest grid point to value, on a grid that starts at origin."""
    return origin + round((value - origin) / grid) * grid


def snap_down(value, grid, origin=0.0):
    """Largest grid point at or below value."""
    steps = int((value - origin) / grid + 1e-9)
    return origin + steps * grid

# crossbar core
XBAR_CORE_MARGIN  = 0.54

# top core and block keep-outs
TOP_CORE_MARGIN   = 0.54
BLOCK_HALO_X      = 1.08
BLOCK_HALO_Y      = 0.54

# top units of the west region (reference, pacer, ring node, crossings),
# kept near their west-edge pins and the channel
WEST_UNITS        = (10.0, 8.0, 70.0, 68.0)
