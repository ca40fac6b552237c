# ============================================================================
# top.py
# Top outline, block slots, unit regions and pin plan
# ============================================================================

"""Floorplan of bsna_top (origin at the south-west die corner). The four
slices stand in a row under the north edge, all R0, and the crossbar sits
below the middle of the row. Lane inputs enter the north edge over their
slice's lane column, aligned outputs leave the south edge in lane order,
and the reference, ring, resets and test ports enter the west edge, except
the scan chains of u_slice2 and u_slice3, which use the east edge."""

import geometry as g
import slice as slice_plan

LANES = 16
SLICE_LANES = 4
DATA_WIDTH = 64
BSN_WIDTH = 64
RING_WIDTH = 16
CHAINS = 61

# Block origins stay on the top's site and row grid, so that check_placement
# and the rows beside them line up, and on the M5 tracks in x and the grid
# common to the M4 and M6 tracks in y (0.192 um), so that the blocks' pins
# fall on the top's tracks.
TRACK_GRID_X = g.M5_PITCH
TRACK_GRID_Y = 4 * g.M4_PITCH

# pin layers by edge
SIDE_LAYERS = ["M4"]
END_LAYERS = ["M5"]

# lane pins keep clear of the lane column's edges
COLUMN_INSET = 1.0

# register stage under each slice's read and counter pins
STAGE_HALF_WIDTH = 11.0
STAGE_HEIGHT = 6.0
STAGE_GAP = 0.5

# south edge: shared output ports west of the lanes
SHARED_SPAN = 12.0
SHARED_GAP = 2.0

# Scan chains of the two eastern slices (10 a slice, in slice order) enter
# and leave the east edge, under the slice row, so that their wires do not
# cross the die.
SLICE_CHAINS = 10
EAST_CHAINS = list(range(2 * SLICE_CHAINS, 4 * SLICE_CHAINS))
EAST_SCAN_SPAN = (20.0, 76.0)


def outline():
    """Die and core rectangles as (x0, y0, x1, y1)."""
    die = (0.0, 0.0, g.DIE_WIDTH, g.DIE_HEIGHT)
    x0 = g.TOP_CORE_MARGIN
    y0 = g.TOP_CORE_MARGIN
    x1 = x0 + g.snap_down(g.DIE_WIDTH - 2 * g.TOP_CORE_MARGIN, g.SITE_WIDTH)
    y1 = y0 + g.snap_down(g.DIE_HEIGHT - 2 * g.TOP_CORE_MARGIN, g.ROW_HEIGHT)
    return die, (x0, y0, x1, y1)


def aligned(value, track, site, origin, down):
    """Nearest point to value (or the nearest below it) that is a whole
    number of tracks from 0 and a whole number of sites from origin."""
    steps = int(round(value / track))
    candidates = []
    for step in range(steps - 400, steps + 401):
        point = step * track
        sites = (point - origin) / site
        if abs(sites - round(sites)) < 1e-6 and (not down or point <= value + 1e-9):
            candidates.append(point)
    return min(candidates, key=lambda point: abs(point - value))


def blocks():
    """Instance, lower-left corner and orientation of every hardened block."""
    _, core = outline()
    slots = []
    x, y = g.slice_origin(0)
    x = aligned(x, TRACK_GRID_X, g.SITE_WIDTH, core[0], True)
    y = aligned(y, TRACK_GRID_Y, g.ROW_HEIGHT, core[1], True)
    for index in range(g.SLICE_COUNT):
        slots.append(dict(name=f"u_slice{index}", master="bsna_slice", x=x, y=y,
                          width=g.SLICE_WIDTH, height=g.SLICE_HEIGHT, orient="R0"))
        # Rounding down keeps every channel between slices at 12 um or less.
        x = aligned(x + g.SLICE_WIDTH + g.CHANNEL_WIDTH, TRACK_GRID_X, g.SITE_WIDTH, core[0], True)

    # crossbar centred under the slice row
    row_middle = (slots[0]["x"] + slots[-1]["x"] + g.SLICE_WIDTH) / 2
    x = aligned(row_middle - g.XBAR_WIDTH / 2, TRACK_GRID_X, g.SITE_WIDTH, core[0], False)
    _, y = g.xbar_origin()
    y = aligned(y, TRACK_GRID_Y, g.ROW_HEIGHT, core[1], False)
    slots.append(dict(name="u_xbar", master="bsna_xbar", x=x, y=y,
                      width=g.XBAR_WIDTH, height=g.XBAR_HEIGHT, orient="R0"))
    if slots[0]["y"] - (y + g.XBAR_HEIGHT) > g.CHANNEL_WIDTH:
        raise ValueError("the channel between the crossbar and the slices is over 12 um")
    return slots


def regions(core, slots):
    """Placement regions of the top's own units, by instance name prefix."""
    slice_top = max(slot["y"] + slot["height"] for slot in slots if slot["master"] == "bsna_slice")
    xbar = next(slot for slot in slots if slot["master"] == "bsna_xbar")
    north = (g.NORTH_STRIP[0], slice_top, g.NORTH_STRIP[2], core[3])
    # Global placement spreads a region's cells over all of it, so the west
    # units get a box near their pins rather than the whole west region.
    west = g.WEST_UNITS
    south = (g.SOUTH_STRIP[0], core[1], g.SOUTH_STRIP[2], xbar["y"])
    units = [
        dict(name="north_strip", box=north, prefixes=["u_lane_inputs.lane_"]),
        dict(name="west_region", box=west,
             prefixes=["u_lane_inputs.reference_", "u_reset.", "u_ring_node.", "u_config_cdc.",
                       "u_counter_cdc.", "u_pacer.", "u_read_delay."]),
        dict(name="south_strip", box=south, prefixes=["u_out_stage."]),
    ]

    # Each slice's register stage stands under its read and counter pins,
    # which span the middle of the slice's south edge. The box is no region
    # of global placement, and post_global_place.tcl moves the registers
    # into it.
    for slot in slots:
        if slot["master"] != "bsna_slice":
            continue
        index = int(slot["name"][len("u_slice"):])
        middle = slot["x"] + slot["width"] / 2
        top = slot["y"] - g.BLOCK_HALO_Y - STAGE_GAP
        box = (middle - STAGE_HALF_WIDTH, top - STAGE_HEIGHT, middle + STAGE_HALF_WIDTH, top)
        if box[1] < xbar["y"] + xbar["height"] and box[2] > xbar["x"] and box[0] < xbar["x"] + xbar["width"]:
            raise ValueError(f"the register stage of {slot['name']} overlaps the crossbar")
        units.append(dict(name=f"slice_stage{index}", box=box, prefixes=[f"u_slice_stage{index}."],
                          placement="moved"))
    return units


def rx_ports(lane):
    """Receive ports of one lane: valid, sop, eop, then data and BSN bit 0 first."""
    names = [f"rx_valid[{lane}]", f"rx_sop[{lane}]", f"rx_eop[{lane}]"]
    names += [f"rx_data[{DATA_WIDTH * lane + bit}]" for bit in range(DATA_WIDTH)]
    names += [f"rx_bsn[{BSN_WIDTH * lane + bit}]" for bit in range(BSN_WIDTH)]
    return names


def out_ports(lane):
    """Aligned output ports of one lane: filler flag, then data bit 0 first."""
    names = [f"out_filler[{lane}]"]
    names += [f"out_data[{DATA_WIDTH * lane + bit}]" for bit in range(DATA_WIDTH)]
    return names


def pin_groups(die, slots):
    """Edge spans for every port group. Each group's ports go from lo to hi."""
    groups = []
    middle = die[2] / 2

    # north: each lane over its slice's lane column, clock at the centre
    _, slice_core = slice_plan.outline()
    columns = slice_plan.columns(slice_core)
    for slot in slots:
        if slot["master"] != "bsna_slice":
            continue
        index = int(slot["name"][len("u_slice"):])
        for column, (west, east) in enumerate(columns):
            lane = SLICE_LANES * index + column
            groups.append(dict(edge="north", lo=slot["x"] + west + COLUMN_INSET,
                               hi=slot["x"] + east - COLUMN_INSET,
                               layers=END_LAYERS, ports=rx_ports(lane)))
    groups.append(dict(edge="north", lo=middle, hi=middle, layers=END_LAYERS, ports=["clk"]))

    # south: shared valid, start and BSN, then the lanes in order over the strip
    shared = ["out_valid", "out_sop"] + [f"out_bsn[{bit}]" for bit in range(BSN_WIDTH)]
    west_end = g.SOUTH_STRIP[0]
    groups.append(dict(edge="south", lo=west_end, hi=west_end + SHARED_SPAN,
                       layers=END_LAYERS, ports=shared))
    first = west_end + SHARED_SPAN + SHARED_GAP
    width = (g.SOUTH_STRIP[2] - first) / LANES
    for lane in range(LANES):
        groups.append(dict(edge="south", lo=first + lane * width + 0.5,
                           hi=first + (lane + 1) * width - 0.5,
                           layers=END_LAYERS, ports=out_ports(lane)))

    # East, south to north: the chains of u_slice2 and u_slice3, whose scan
    # pins lie on those slices' south edges, 345 to 591 um from the west
    # edge and 37 to 283 um from the east edge.
    east = []
    for bit in EAST_CHAINS:
        east += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    groups.append(dict(edge="east", lo=EAST_SCAN_SPAN[0], hi=EAST_SCAN_SPAN[1],
                       layers=SIDE_LAYERS, ports=east))

    # west, north to south: test, then ring, clock and resets, then reference
    test = ["scan_en", "test_mode"]
    for bit in range(CHAINS):
        if bit not in EAST_CHAINS:
            test += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    groups.append(dict(edge="west", lo=150.0, hi=80.0, layers=SIDE_LAYERS, ports=test))
    ring = ["ring_clk", "ring_rst_n", "ring_in_frame"]
    ring += [f"ring_in_data[{bit}]" for bit in range(RING_WIDTH)]
    ring += ["ring_out_frame"] + [f"ring_out_data[{bit}]" for bit in range(RING_WIDTH)]
    ring += ["rst_n"]
    groups.append(dict(edge="west", lo=66.0, hi=44.0, layers=SIDE_LAYERS, ports=ring))
    reference = ["ref_valid", "ref_sop"] + [f"ref_bsn[{bit}]" for bit in range(BSN_WIDTH)]
    groups.append(dict(edge="west", lo=40.0, hi=10.0, layers=SIDE_LAYERS, ports=reference))
    return groups


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl_value(value):
    """Tcl text for numbers, strings, lists and dicts."""
    if isinstance(value, float):
        return f"{value:.3f}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    return str(value)


def write_if_changed(path, text):
    """Keep the file's date when its content is unchanged."""
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def write(outdir):
    die, core = outline()
    slots = blocks()
    units = regions(core, slots)
    groups = pin_groups(die, slots)
    ports = [port for group in groups for port in group["ports"]]
    if len(ports) != len(set(ports)):
        raise ValueError("a top port is planned twice")
    halo = (g.BLOCK_HALO_X, g.BLOCK_HALO_Y)
    banner = "Generated by flow/floorplan/floorplan.py top; do not edit"

    make_lines = [
        "# " + "=" * 76,
        "# floorplan.mk",
        "# " + banner,
        "# " + "=" * 76,
        "",
        f"export DIE_AREA          = {' '.join(f'{v:.3f}' for v in die)}",
        f"export CORE_AREA         = {' '.join(f'{v:.3f}' for v in core)}",
        f"export MACRO_ROWS_HALO_X = {halo[0]:.3f}",
        f"export MACRO_ROWS_HALO_Y = {halo[1]:.3f}",
        f"export BSNA_FLOORPLAN    = {(outdir / 'floorplan.tcl').resolve()}",
        "",
    ]
    write_if_changed(outdir / "floorplan.mk", "\n".join(make_lines))

    tcl_lines = [
        "# " + "=" * 76,
        "# floorplan.tcl",
        "# " + banner,
        "# " + "=" * 76,
        "",
        "set floorplan [dict create]",
        "dict set floorplan level       top",
        f"dict set floorplan die         {tcl_value(die)}",
        f"dict set floorplan core        {tcl_value(core)}",
        f"dict set floorplan block_halo  {tcl_value(halo)}",
        "",
        "# hardened blocks",
        "dict set floorplan blocks {",
    ]
    tcl_lines += [f"    {tcl_value(slot)}" for slot in slots]
    tcl_lines += ["}", "", "# regions of the top's own units", "dict set floorplan regions {"]
    tcl_lines += [f"    {tcl_value(unit)}" for unit in units]
    tcl_lines += ["}", "", "# pin groups", "dict set floorplan pins {"]
    tcl_lines += [f"    {tcl_value(group)}" for group in groups]
    tcl_lines += ["}", ""]
    write_if_changed(outdir / "floorplan.tcl", "\n".join(tcl_lines))
