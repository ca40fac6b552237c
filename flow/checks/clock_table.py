#!/usr/bin/env python3
# ============================================================================
# clock_table.py
# Insertion, skew and clock-pin slew against their targets
# ============================================================================

import argparse
import csv
import math
import sys

# Targets in ps: the specification's 590 ps insertion and 100 ps domain
# skew, measured derated, and the nominal skew shares of the specification.
INSERTION_DERATED  = 590.0
SKEW_PARTITION     = 20.0
SKEW_BETWEEN_PINS  = 14.0
SKEW_TOP           = 14.0
SKEW_DOMAIN        = 100.0
SLEW_TYPICAL       = 60.0


def fail(message):
    print(f"clock-report: {message}")
    sys.exit(1)


# ============================================================================
# Session files
# ============================================================================

# Each pin: group, name, late and early arrival derated, late and early
# arrival nominal, slew
def read_session(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    sinks = []
    entries = []
    inputs = []
    seen_corner = None
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if ended:
            fail(f"{where}: text after the end line")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "corner" and len(fields) == 2:
            seen_corner = fields[1]
        elif fields[0] == "input" and len(fields) == 2:
            inputs.append(fields[1])
        elif fields[0] in ("sink", "entry") and len(fields) == 8:
            try:
                values = [float(value) for value in fields[3:]]
            except ValueError:
                fail(f"{where}: unparsed line '{line}'")
            if not all(math.isfinite(value) for value in values):
                fail(f"{where}: {fields[2]} has no clock arrival or slew")
            pin = {"group": fields[1], "name": fields[2], "late": values[0], "early": values[1],
                   "nominal_late": values[2], "nominal_early": values[3], "slew": values[4]}
            (sinks if fields[0] == "sink" else entries).append(pin)
        else:
            fail(f"{where}: unparsed line '{line}'")

    if not ended:
        fail(f"{path}: no end line, so the session did not finish")
    if seen_corner != corner:
        fail(f"{path}: holds corner {seen_corner}, expected {corner}")
    if not inputs:
        fail(f"{path}: the inputs are missing")
    return sinks, entries, inputs


# ============================================================================
# Figures
# ============================================================================

def spread(pins, late, early):
    return max(pin[late] for pin in pins) - min(pin[early] for pin in pins)


def mean(values):
    return sum(values) / len(values)


# Parts of each nominal skew figure, for information and not judged: the
# spread of the late arrivals alone (the tree's balance), and what the
# early analysis adds, which with the derate off comes from the Liberty
# views' own early and late delays (their input capacitance ranges). The
# partition's clock entry shows that part on the branch that all its
# registers share. Last, the domain figure with every group moved as a
# whole to the partitions' mean arrival: late arrivals move by 1.05 and
# early ones by 0.95 times the shift, as the derate scales them. That is an
# estimate from this layout's arrivals, not a timed layout.
def parts(rows, by_group, entries, instances, sinks):
    lines = ["Parts of the nominal skew, for information (not judged)",
             f"{'group':<10}{'late spread':>13}{'early part':>12}{'entry early part':>18}"
             f"{'mid mean':>10}"]
    mids = {}
    for row in rows:
        group = row["group"]
        pins = by_group[group]
        late = max(pin["nominal_late"] for pin in pins) - min(pin["nominal_late"] for pin in pins)
        entry = [pin for pin in entries if pin["group"] == group]
        entry_part = "-" if not entry else \
            f"{max(pin['nominal_late'] - pin['nominal_early'] for pin in entry):.1f}"
        mids[group] = mean([(pin["nominal_late"] + pin["nominal_early"]) / 2 for pin in pins])
        lines.append(f"{group:<10}{late:>13.1f}{row['nominal_skew'] - late:>12.1f}{entry_part:>18}"
                     f"{mids[group]:>10.1f}")
    partition_pins = [pin for group in instances for pin in by_group[group]]
    target = mean([(pin["nominal_late"] + pin["nominal_early"]) / 2 for pin in partition_pins])
    shift = {group: target - mids[group] for group in mids}
    aligned = max(pin["late"] + 1.05 * shift[pin["group"]] for pin in sinks) - \
        min(pin["early"] + 0.95 * shift[pin["group"]] for pin in sinks)
    lines += ["The late spread is the latest less the earliest late arrival; the early part is",
              "the rest of the skew figure above. The mid mean is the mean of each pin's late",
              "and early arrival.",
              f"Domain skew with every group's mid mean moved to the partitions' {target:.1f} ps,",
              f"estimated: {aligned:.1f} ps derated"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--slow-corner", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--typical-corner", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    instances = arguments.instances.split()
    groups = instances + ["top"]
    sinks, entries, inputs = read_session(arguments.slow, arguments.slow_corner)
    typical_sinks, _, typical_inputs = read_session(arguments.typical, arguments.typical_corner)

    names = sorted(pin["name"] for pin in sinks)
    if names != sorted(pin["name"] for pin in typical_sinks):
        fail("the slow and typical sessions saw different clock pins")

    by_group = {group: [pin for pin in sinks if pin["group"] == group] for group in groups}
    for group, pins in by_group.items():
        if not pins:
            fail(f"no clock pin of clk in {group}")
    unknown = {pin["group"] for pin in sinks} - set(groups)
    if unknown:
        fail(f"clock pins in unexpected groups {sorted(unknown)}")
    for instance in instances:
        if not any(entry["group"] == instance for entry in entries):
            fail(f"no clock entry of {instance}")

    # insertion and skew of each group
    rows = []
    for group in groups:
        pins = by_group[group]
        entry = [pin for pin in entries if pin["group"] == group]
        rows.append({
            "group": group,
            "pins": len(pins),
            "clock_pin_ps": min(pin["nominal_early"] for pin in entry) if entry else None,
            "nominal_max": max(pin["nominal_late"] for pin in pins),
            "nominal_min": min(pin["nominal_early"] for pin in pins),
            "nominal_mean": mean([pin["nominal_late"] for pin in pins]),
            "derated_max": max(pin["late"] for pin in pins),
            "derated_min": min(pin["early"] for pin in pins),
            "derated_mean": mean([pin["late"] for pin in pins]),
            "nominal_skew": spread(pins, "nominal_late", "nominal_early"),
        })

    partition_means = [row["nominal_mean"] for row in rows if row["group"] in instances]
    top_row = rows[-1]
    slowest_slew = max(typical_sinks, key=lambda pin: pin["slew"])
    latest = max(sinks, key=lambda pin: pin["late"])

    # name, figure, limit
    targets = [("insertion, derated, worst pin", latest["late"], INSERTION_DERATED)]
    for row in rows[:-1]:
        targets.append((f"skew inside {row['group']}, nominal", row["nominal_skew"], SKEW_PARTITION))
    targets.append(("skew between partition clock pins, with their mean insertion, nominal",
                    max(partition_means) - min(partition_means), SKEW_BETWEEN_PINS))
    targets.append(("skew between the top's own registers, nominal", top_row["nominal_skew"], SKEW_TOP))
    targets.append(("skew across the clk domain, derated", spread(sinks, "late", "early"), SKEW_DOMAIN))
    targets.append((f"clock-pin slew at {arguments.typical_corner}, worst pin",
                    slowest_slew["slew"], SLEW_TYPICAL))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    lines = [f"Clock insertion from the clk port at {arguments.slow_corner}, func mode (ps)", "",
             f"{'group':<10}{'pins':>7}{'clock pin':>11}"
             f"{'nominal max':>13}{'min':>8}{'mean':>8}{'derated max':>13}{'min':>8}{'mean':>8}"
             f"{'skew':>8}"]
    for row in rows:
        clock_pin = "-" if row["clock_pin_ps"] is None else f"{row['clock_pin_ps']:.1f}"
        lines.append(f"{row['group']:<10}{row['pins']:>7}{clock_pin:>11}"
                     f"{row['nominal_max']:>13.1f}{row['nominal_min']:>8.1f}{row['nominal_mean']:>8.1f}"
                     f"{row['derated_max']:>13.1f}{row['derated_min']:>8.1f}{row['derated_mean']:>8.1f}"
                     f"{row['nominal_skew']:>8.1f}")
    lines += ["",
              "The clock pin column is the nominal arrival at the first cell behind the",
              "partition's clk pin. Skew is the latest late arrival less the earliest early one.",
              "", "Targets"]
    problems = []
    for name, figure, limit in targets:
        verdict = "pass" if figure <= limit else "FAIL"
        lines.append(f"  {verdict:<5}{figure:8.1f} ps  (at most {limit:.0f})  {name}")
        if figure > limit:
            problems.append(name)
    lines += [""] + parts(rows, by_group, entries, instances, sinks)
    lines += ["",
              f"Latest pin, derated: {latest['name']} at {latest['late']:.1f} ps",
              f"Slowest clock pin at {arguments.typical_corner}: {slowest_slew['name']} "
              f"at {slowest_slew['slew']:.1f} ps",
              "", "Inputs"] + [f"  {path}" for path in sorted(set(inputs + typical_inputs))] + [
              "", "Verdict: " + ("FAIL" if problems else "PASS")]

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "value_ps", "limit_ps", "verdict"])
        for name, figure, limit in targets:
            writer.writerow([name, f"{figure:.1f}", f"{limit:.0f}", "pass" if figure <= limit else "fail"])

    print("\n".join(lines))
    if problems:
        fail(f"{len(problems)} of {len(targets)} targets missed, listed in {arguments.report}")


if __name__ == "__main__":
    main()
