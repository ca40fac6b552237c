# ============================================================================
# slice.py
# Slice outline, SRAM slots, pin spans and keep-outs
# ============================================================================

"""Floorplan of bsna_slice in its own coordinates (origin at the south-west
die corner). Each lane owns one column of the core. Its even SRAM is flipped
(MY) against the column's west edge and its odd SRAM stands unflipped (R0)
against the east edge, so both pin edges face the lane logic between them."""

import geometry as g

LANES = 4
SRAM_MASTER = "fakeregfile_128x64"

# M5 supply straps, one VDD and one VSS in each pitch
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 2.976
STRAP_OFFSET = 1.5

# south edge around the clock pin
SHARED_SPAN = 10.0
PIN_LAYER = "M5"

# Registers of the pacer and counter ports, by instance name prefix, and
# the answer's clock gate. They stand in a box over their pins, which
# leaves the rows along the edge free for the input buffers.
PORT_REGISTERS = ["read_valid", "read_sop", "flush_command", "read_word", "read_bsn",
                  "request", "cnt_ack", "cnt_data", "u_answer_gate."]
PORT_REGION_ROWS = (4, 28)


def outline():
    """Die and core rectangles as (x0, y0, x1, y1)."""
    die = (0.0, 0.0, g.SLICE_WIDTH, g.SLICE_HEIGHT)
    x0 = g.SLICE_CORE_MARGIN
    y0 = g.SLICE_CORE_MARGIN
    x1 = x0 + g.snap_down(g.SLICE_WIDTH - 2 * g.SLICE_CORE_MARGIN, g.SITE_WIDTH)
    y1 = y0 + g.snap_down(g.SLICE_HEIGHT - 2 * g.SLICE_CORE_MARGIN, g.ROW_HEIGHT)
    return die, (x0, y0, x1, y1)


def columns(core):
    """West and east x of each lane column."""
    width = (core[2] - core[0]) / LANES
    return [(core[0] + lane * width, core[0] + (lane + 1) * width) for lane in range(LANES)]


def srams(core):
    """One slot for each SRAM: lane, bank, lower-left corner, orientation."""
    # A y on both the row grid and the M4 track grid keeps every SRAM pin on a track.
    row_and_track = 8 * g.ROW_HEIGHT
    y = g.snap(g.SRAM_Y0, row_and_track)
    if abs((y - core[1]) / g.ROW_HEIGHT - round((y - core[1]) / g.ROW_HEIGHT)) > 1e-6:
        raise ValueError(f"SRAM row {y} is off the core rows")

    slots = []
    for lane, (west, east) in enumerate(columns(core)):
        even_x = g.snap(west + g.SRAM_INSET, g.SITE_WIDTH, core[0])
        odd_x = g.snap(east - g.SRAM_INSET - g.SRAM_WIDTH, g.SITE_WIDTH, core[0])
        slots.append(dict(lane=lane, bank="even", x=even_x, y=y, orient="MY"))
        slots.append(dict(lane=lane, bank="odd", x=odd_x, y=y, orient="R0"))
    return slots


def logic_channels(core):
    """x span of the lane logic between the two SRAMs of each column."""
    spans = []
    for west, east in columns(core):
        spans.append((west + g.SRAM_INSET + g.SRAM_WIDTH + g.SRAM_HALO_X,
                      east - g.SRAM_INSET - g.SRAM_WIDTH - g.SRAM_HALO_X))
    return spans


def pin_groups(die, core):
    """Edge spans for every port group, in placement order. Port names may
    be glob patterns; a port goes to the first pattern that takes it."""
    groups = []
    middle = die[2] / 2

    # lane inputs over their columns, lane order from west
    for lane, (west, east) in enumerate(columns(core)):
        groups.append(dict(edge="north", lo=west + 1.0, hi=east - 1.0, lane=lane,
                           order="port",
                           ports=["lane_valid", "lane_sop", "lane_eop", "lane_data", "lane_*"]))

    # aligned outputs under each lane's logic
    channels = logic_channels(core)
    for lane, (west, east) in enumerate(channels):
        groups.append(dict(edge="south", lo=west, hi=east, lane=lane,
                           order="port", ports=["aln_filler", "aln_*"]))

    # Clock in the middle, with the pacer broadcast and the counter port
    # centred on it. The counter port takes every track that the broadcast
    # leaves, so the two groups interleave.
    groups.append(dict(edge="south", lo=middle, hi=middle, order="port", ports=["clk"]))
    groups.append(dict(edge="south", lo=middle - SHARED_SPAN - 0.5, hi=middle + SHARED_SPAN + 0.5,
                       order="port", ports=["rd_valid", "rd_sop", "rd_*"]))
    groups.append(dict(edge="south", lo=middle - SHARED_SPAN - 0.5, hi=middle + SHARED_SPAN + 0.5,
                       order="port",
                       ports=["cnt_req", "cnt_lane", "cnt_id", "cnt_clear", "cnt_*"]))

    # reset, test controls and the scan ports between the output groups
    chains = 10
    west_gap = (channels[0][1] + 1.0, channels[1][0] - 1.0)
    east_gap = (channels[2][1] + 1.0, channels[3][0] - 1.0)
    groups.append(dict(edge="south", lo=west_gap[0], hi=west_gap[1], order="bit",
                       bits=list(range(chains // 2)),
                       ports=["rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]))
    groups.append(dict(edge="south", lo=east_gap[0], hi=east_gap[1], order="bit",
                       bits=list(range(chains // 2, chains)),
                       ports=["scan_in", "scan_out"]))
    return groups


def port_region(die, core):
    """Box of the pacer and counter port registers over their pins, 0.5 um
    wider than the pin span on each side and clear of the SRAM keep-outs."""
    middle = die[2] / 2
    x0 = g.snap(middle - SHARED_SPAN - 1.0, g.SITE_WIDTH, core[0])
    x1 = g.snap(middle + SHARED_SPAN + 1.0, g.SITE_WIDTH, core[0])
    y0 = core[1] + PORT_REGION_ROWS[0] * g.ROW_HEIGHT
    y1 = core[1] + PORT_REGION_ROWS[1] * g.ROW_HEIGHT
    if y1 > g.snap(g.SRAM_Y0, 8 * g.ROW_HEIGHT) - g.SRAM_HALO_Y:
        raise ValueError("the port register box reaches the SRAM keep-outs")
    return dict(box=(x0, y0, x1, y1), prefixes=PORT_REGISTERS)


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
    slots = srams(core)
    groups = pin_groups(die, core)
    halo = (g.SRAM_HALO_X, g.SRAM_HALO_Y)
    straps = dict(width=STRAP_WIDTH, spacing=STRAP_SPACING, pitch=STRAP_PITCH, offset=STRAP_OFFSET)
    banner = "Generated by flow/floorplan/floorplan.py slice; do not edit"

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
        f"dict set floorplan level       slice",
        f"dict set floorplan lanes       {LANES}",
        f"dict set floorplan die         {tcl_value(die)}",
        f"dict set floorplan core        {tcl_value(core)}",
        f"dict set floorplan sram_master {SRAM_MASTER}",
        f"dict set floorplan sram_halo   {tcl_value(halo)}",
        f"dict set floorplan straps      {tcl_value(straps)}",
        f"dict set floorplan pin_layer   {PIN_LAYER}",
        f"dict set floorplan columns     {tcl_value(columns(core))}",
        "",
        "# SRAM slots",
        "dict set floorplan srams {",
    ]
    tcl_lines += [f"    {tcl_value(slot)}" for slot in slots]
    tcl_lines += ["}", "", "# pin groups in placement order", "dict set floorplan pins {"]
    tcl_lines += [f"    {tcl_value(group)}" for group in groups]
    tcl_lines += ["}", "", "# pacer and counter port registers",
                  f"dict set floorplan port_region {tcl_value(port_region(die, core))}", ""]
    write_if_changed(outdir / "floorplan.tcl", "\n".join(tcl_lines))
