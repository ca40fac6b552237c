#!/usr/bin/env python3
# ============================================================================
# sram_power.py
# Power of each SRAM instance against the specification's limit
# ============================================================================

# Reads the per-instance power table that a whole sign-off run of a
# partition writes (power/instances.tsv: instance, cell, internal_w,
# switching_w, leakage_w, total_w) and judges every instance of the SRAM
# macro against 3 mW (specification, section 7.1). Static IR sign-off
# assumes 3 mW per SRAM (specification, section 7.2): the partition's
# sign-off configuration adds power.macro_mw to each instance's own power,
# so each instance must also count at least 3 mW with that figure added.
# Stops on a missing file, column or power.macro_mw entry, an unparsed
# line, or a table without the SRAM.

import argparse
import csv
import sys
import tomllib

LIMIT_MW = 3.0
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"sram-power: {message}")
    sys.exit(1)


def read_table(path, master):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    if header != COLUMNS:
        fail(f"{path}: header {header}, expected {COLUMNS}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: unparsed line '{line}'")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: unparsed line '{line}'")
        if fields[1] == master:
            rows.append((fields[0], *watts))
    if not rows:
        fail(f"{path}: no instance of {master}")
    return rows


def added_power(path, master):
    """power.macro_mw of the master in a sign-off configuration, in mW."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    try:
        return float(config["power"]["macro_mw"][master])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no power.macro_mw for {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--master", required=True, help="SRAM macro name")
    parser.add_argument("--expect", type=int, required=True, help="SRAM instances in the level")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    rows = read_table(args.table, args.master)
    if len(rows) != args.expect:
        fail(f"{args.table}: {len(rows)} instances of {args.master}, expected {args.expect}")

    added = added_power(args.config, args.master)
    lines = [f"SRAM power per instance from {args.table}, limit {LIMIT_MW} mW;",
             f"static IR counts each at its own power plus {added} mW ({args.config}), "
             f"at least {LIMIT_MW} mW", ""]
    lines.append(f"{'instance':48s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} "
                 f"{'IR count':>9s}  result")
    over = 0
    under = 0
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "limit_mw",
                         "ir_counted_mw", "result"])
        for name, internal, switching, leakage, total in rows:
            counted = total * 1e3 + added
            result = "pass"
            if total * 1e3 > LIMIT_MW:
                result = "FAIL: over the limit"
                over += 1
            elif counted < LIMIT_MW:
                result = "FAIL: IR counts less"
                under += 1
            lines.append(f"{name:48s} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                         f"{leakage * 1e3:9.3f} {total * 1e3:9.3f} {counted:9.3f}  {result}")
            writer.writerow([name, f"{internal * 1e3:.4f}", f"{switching * 1e3:.4f}",
                             f"{leakage * 1e3:.4f}", f"{total * 1e3:.4f}", LIMIT_MW, f"{counted:.4f}", result])
    worst = max(row[4] for row in rows) * 1e3
    least = min(row[4] for row in rows) * 1e3 + added
    lines += ["", f"worst {worst:.3f} mW of {LIMIT_MW} mW; {over} of {len(rows)} over the limit",
              f"least IR count {least:.3f} mW against {LIMIT_MW} mW; {under} of {len(rows)} under it"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if over:
        fail(f"{over} SRAM instances over {LIMIT_MW} mW")
    if under:
        fail(f"{under} SRAM instances count less than {LIMIT_MW} mW in static IR")


if __name__ == "__main__":
    main()
