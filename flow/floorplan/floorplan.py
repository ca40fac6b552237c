#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Write the floorplan fragments of one level
# ============================================================================

"""Usage: floorplan.py LEVEL OUTDIR

LEVEL names a module beside this file (slice, xbar, top). It must define
write(outdir), which writes floorplan.mk (ORFS variables) and floorplan.tcl
(the placement data that the level's hook scripts read).
"""

import argparse
import importlib
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="write floorplan fragments")
    parser.add_argument("level", help="level module: slice, xbar or top")
    parser.add_argument("outdir", help="folder for floorplan.mk and floorplan.tcl")
    arguments = parser.parse_args()

    sys.path.insert(0, str(HERE))
    try:
        level = importlib.import_module(arguments.level)
    except ModuleNotFoundError as error:
        sys.exit(f"floorplan.py: no level module {arguments.level!r} ({error})")
    if not hasattr(level, "write"):
        sys.exit(f"floorplan.py: module {arguments.level!r} has no write(outdir)")

    outdir = pathlib.Path(arguments.outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    level.write(outdir)


if __name__ == "__main__":
    main()
