#!/usr/bin/env python3
# ============================================================================
# flat_table.py
# Flat slack table from the flat timing sessions
# ============================================================================

import argparse
import csv
import sys


def fail(message):
    print(f"flat-timing: {message}")
    sys.exit(1)


# ============================================================================
# Session files
# ============================================================================

def parse_line(session, header, fields):
    if fields == ["end"]:
        return True
    if fields[0] == "input" and len(fields) == 2:
        session["inputs"].append(fields[1])
    elif fields[0] in ("mode", "corner") and len(fields) == 2:
        header[fields[0]] = fields[1]
    elif fields[0] == "unannotated" and len(fields) == 3:
        session["unannotated"] = (int(fields[1]), fields[2])
    elif fields[0] == "total" and len(fields) == 3 and fields[1] in ("setup", "hold"):
        session["total"][fields[1]] = float(fields[2])
    elif fields[0] == "path" and len(fields) == 4 and fields[3] == "none":
        session["paths"][(fields[1], fields[2])] = None
    elif fields[0] == "path" and len(fields) == 6 and fields[2] in ("setup", "hold"):
        session["paths"][(fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5])
    else:
        raise ValueError
    return False


def read_session(path, mode, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    session = {"paths": {}, "unannotated": None, "total": {}, "inputs": []}
    header = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if ended:
            fail(f"{where}: text after the end line")
        try:
            ended = parse_line(session, header, fields)
        except ValueError:
            fail(f"{where}: unparsed line '{line}'")

    if not ended:
        fail(f"{path}: no end line, so the session did not finish")
    if header != {"mode": mode, "corner": corner}:
        fail(f"{path}: holds {header}, expected mode {mode} and corner {corner}")
    if session["unannotated"] is None or len(session["total"]) != 2 or not session["inputs"]:
        fail(f"{path}: the inputs, the annotation count or the totals are missing")
    return session


# ============================================================================
# Table
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    modes = arguments.modes.split()
    corners = arguments.corners.split()
    instances = arguments.instances.split()
    sections = ["top"] + instances
    for instance in instances:
        sections += [f"{instance} in", f"{instance} out"]
    columns = [(mode, corner, check) for mode in modes for corner in corners
               for check in ("setup", "hold")]

    sessions = {}
    for mode in modes:
        for corner in corners:
            path = f"{arguments.folder}/{mode}_{corner}.tsv"
            sessions[(mode, corner)] = read_session(path, mode, corner)

    problems = []
    rows = []
    for section in sections:
        for mode, corner, check in columns:
            session = sessions[(mode, corner)]
            if (section, check) not in session["paths"]:
                fail(f"section '{section}' {check} is missing from {mode}_{corner}.tsv")
            path = session["paths"][(section, check)]
            if path is None:
                problems.append(f"{section}: no {check} path in {mode} at {corner}")
                continue
            slack, start, end = path
            rows.append((section, mode, corner, check, slack, start, end))
            if slack < 0:
                problems.append(f"{section}: {check} {slack:.1f} ps in {mode} at {corner}")

    for (mode, corner), session in sessions.items():
        count, examples = session["unannotated"]
        if count:
            problems.append(f"{count} loaded drivers without parasitics in {mode} at {corner}"
                            f" (for example {examples})")

    # worst slack of each section, one column for each mode, corner and check
    slack = {(row[0], row[1], row[2], row[3]): row[4] for row in rows}
    width = max(len(section) for section in sections) + 2
    heading = "".join(f"{mode} {corner} {check}".rjust(17) for mode, corner, check in columns)
    lines = ["Worst flat slack (ps) by section, mode, corner and check", "",
             "section".ljust(width) + heading]
    for section in sections:
        cells = []
        for mode, corner, check in columns:
            value = slack.get((section, mode, corner, check))
            cells.append(("none" if value is None else f"{value:.1f}").rjust(17))
        lines.append(section.ljust(width) + "".join(cells))

    inputs = sorted({path for session in sessions.values() for path in session["inputs"]})
    lines += ["", "Inputs"] + [f"  {path}" for path in inputs]

    lines += ["", "Whole design"]
    for (mode, corner), session in sessions.items():
        lines.append(f"  {mode} {corner}: setup {session['total']['setup']:.1f} ps, "
                     f"hold {session['total']['hold']:.1f} ps, "
                     f"{session['unannotated'][0]} loaded drivers without parasitics")

    lines += ["", "Worst path of each section and check"]
    for section in sections:
        for check in ("setup", "hold"):
            candidates = [row for row in rows if row[0] == section and row[3] == check]
            if candidates:
                row = min(candidates, key=lambda item: item[4])
                lines.append(f"  {section:<14} {check:<5} {row[4]:9.1f}  {row[1]} {row[2]}  "
                             f"{row[5]} -> {row[6]}")

    lines += ["", "Verdict: " + ("FAIL" if problems else "PASS")]
    lines += [f"  {problem}" for problem in problems]

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "mode", "corner", "check", "slack_ps", "startpoint", "endpoint"])
        for row in rows:
            writer.writerow([row[0], row[1], row[2], row[3], f"{row[4]:.1f}", row[5], row[6]])

    print("\n".join(lines[:len(sections) + 3]))
    if problems:
        fail(f"{len(problems)} problems, listed in {arguments.report}")
    print(f"flat-timing: PASS, {arguments.report}")


if __name__ == "__main__":
    main()
