#!/usr/bin/env python3
# ============================================================================
# level_table.py
# SLVT share, utilization, channels and latency against targets
# ============================================================================

import argparse
import csv
import re
import sys

# Limits of the specification
SLVT_SHARE_PCT    = 28.0
UTILIZATION_PCT   = {"slice": 54.0, "xbar": 50.0}
CHANNEL_UM        = 12.0
LATENCY_CYCLES    = 12

# Boxes that touch within this distance (um) count as neighbours
GRID_UM           = 0.001


def fail(message):
    print(f"level-report: {message}")
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================

def read_level(path, level):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    figures = {"boxes": []}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if ended:
            fail(f"{where}: text after the end line")
        try:
            if fields == ["end"]:
                ended = True
            elif fields[0] == "level" and len(fields) == 2:
                figures["level"] = fields[1]
            elif fields[0] == "database" and len(fields) == 2:
                figures["database"] = fields[1]
            elif fields[0] == "cells" and len(fields) == 3:
                figures["cells"] = int(fields[1])
                figures["slvt"] = int(fields[2])
            elif fields[0] == "utilization" and len(fields) == 3:
                figures["utilization"] = float(fields[1])
                figures["core"] = float(fields[2])
            elif fields[0] == "box" and len(fields) == 7:
                figures["boxes"].append((fields[1], fields[2], *map(float, fields[3:])))
            else:
                raise ValueError
        except ValueError:
            fail(f"{where}: unparsed line '{line}'")

    if not ended:
        fail(f"{path}: no end line, so the session did not finish")
    if figures.get("level") != level or any(key not in figures
                                             for key in ("database", "cells", "utilization")):
        fail(f"{path}: level, database, cells or utilization missing for {level}")
    return figures


# The workload run prints one FIGURE latency_cycles line and ends with BENCH PASS.
def read_latency(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    found = [line for line in lines if line.startswith("FIGURE latency_cycles")]
    if len(found) != 1:
        fail(f"{path}: {len(found)} FIGURE latency_cycles lines, expected one")
    match = re.fullmatch(r"FIGURE latency_cycles (\d+)", found[0])
    if not match:
        fail(f"{path}: unparsed line '{found[0]}'")
    bench = [line for line in lines if not line.startswith("- ")]
    if not bench or bench[-1] != "BENCH PASS":
        fail(f"{path}: the workload run did not end with BENCH PASS")
    return int(match.group(1))


# ============================================================================
# Channels
# ============================================================================

def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > GRID_UM


# Gaps between the slices in their row, and between the row and the crossbar
def channels(boxes, instances):
    named = {box[0]: box for box in boxes}
    missing = [instance for instance in instances if instance not in named]
    if missing:
        fail(f"the top database has no placed partition {missing}")
    slices = sorted((named[name] for name in instances if named[name][1] == "bsna_slice"),
                    key=lambda box: box[2])
    crossbars = [named[name] for name in instances if named[name][1] == "bsna_xbar"]
    if len(slices) < 2 or len(crossbars) != 1:
        fail(f"expected slices and one crossbar among {instances}")
    crossbar = crossbars[0]

    gaps = []
    for left, right in zip(slices, slices[1:]):
        if not overlap(left[3], left[5], right[3], right[5]):
            fail(f"{left[0]} and {right[0]} are not side by side in one row")
        gaps.append((f"{left[0]} to {right[0]}", right[2] - left[4]))
    above = [box for box in slices if overlap(box[2], box[4], crossbar[2], crossbar[4])]
    if not above:
        fail(f"no slice lies above {crossbar[0]}")
    for box in above:
        gaps.append((f"{box[0]} to {crossbar[0]}", box[3] - crossbar[5]))
    return gaps


# ============================================================================
# Table
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--latency-log", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    levels = {level: read_level(f"{arguments.folder}/{level}.tsv", level)
              for level in ("slice", "xbar", "top")}
    latency = read_latency(arguments.latency_log)

    # name, figure, limit, unit; a negative gap is an overlap and fails
    targets = []
    for level, figures in levels.items():
        share = 100.0 * figures["slvt"] / figures["cells"]
        targets.append((f"SLVT share of {level} ({figures['slvt']} of {figures['cells']} cells)",
                        share, SLVT_SHARE_PCT, "%"))
    for level, limit in UTILIZATION_PCT.items():
        figures = levels[level]
        targets.append((f"utilization of {level} (core {figures['core']:.0f} um2)",
                        figures["utilization"], limit, "%"))
    for name, gap in channels(levels["top"]["boxes"], arguments.instances.split()):
        targets.append((f"channel {name}", gap, CHANNEL_UM, "um"))
    targets.append(("latency, reference start word to first aligned word", latency,
                    LATENCY_CYCLES, "cycles"))

    lines = ["Level figures from these databases:"]
    lines += [f"  {level:<6}{figures['database']}" for level, figures in levels.items()]
    lines += ["", f"Top utilization, for information: {levels['top']['utilization']:.1f}% "
             f"of {levels['top']['core']:.0f} um2", "", "Targets"]
    problems = []
    for name, figure, limit, unit in targets:
        good = figure <= limit and not (unit == "um" and figure < 0)
        lines.append(f"  {'pass' if good else 'FAIL':<5}{figure:8.1f} {unit:<7}(at most {limit:g})  {name}")
        if not good:
            problems.append(name)
    lines += ["", "Verdict: " + ("FAIL" if problems else "PASS")]

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "value", "limit", "unit", "verdict"])
        for name, figure, limit, unit in targets:
            good = figure <= limit and not (unit == "um" and figure < 0)
            writer.writerow([name, f"{figure:.1f}", f"{limit:g}", unit, "pass" if good else "fail"])

    print("\n".join(lines))
    if problems:
        fail(f"{len(problems)} of {len(targets)} targets missed, listed in {arguments.report}")


if __name__ == "__main__":
    main()
