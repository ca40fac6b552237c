#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py
# Netlist preparation, SI cut and chain log check
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \(")
WIRE = re.compile(r"^ wire (?:\[[^\]]*\] )?(\\\S+ |\w+);")
MODULE = re.compile(r"^module (\w+)")
PORT = re.compile(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\w+);")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


def fail(message):
    print(f"scan_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


# ============================================================================
# Prepare
# ============================================================================

# OpenROAD writes a buffer that scan_stitch.tcl made under the same name as
# its output net, which strict Verilog readers refuse. Such instances get a
# suffix; every connection stays as it was.
def prepare(arguments):
    lines = read_lines(arguments.input)
    wires = set()
    for line in lines:
        match = WIRE.match(line)
        if match:
            wires.add(match.group(1).strip())

    renamed = 0
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(2).strip() not in wires:
            continue
        name = match.group(2).strip()
        if name.startswith("\\"):
            new_name = f"{name}_cell "
        else:
            new_name = f"{name}_cell"
        if new_name.strip() in wires:
            fail(f"{arguments.input}: {new_name.strip()} is a net as well")
        lines[index] = line.replace(f" {match.group(2)}", f" {new_name}", 1)
        renamed += 1

    write_lines(arguments.output, lines)
    print(f"prepare: {arguments.input}: {renamed} instances renamed after their nets")


# ============================================================================
# Cut
# ============================================================================

# Disconnects the SI pin of the scan flop halfway down the file, so exactly
# one chain loses its head half.
def cut(arguments):
    lines = read_lines(arguments.input)
    flops = []
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1).startswith("SDFH"):
            flops.append((index, match.group(2).strip()))
    if not flops:
        fail(f"{arguments.input}: no scan flops")

    start, name = flops[len(flops) // 2]
    for index in range(start, len(lines)):
        if ".SI(" in lines[index]:
            lines[index] = re.sub(r"\.SI\([^)]*\)", ".SI()", lines[index], count=1)
            break
        if lines[index].rstrip().endswith(");"):
            fail(f"{arguments.input}: {name} has no SI connection")

    write_lines(arguments.output, lines)
    print(f"cut: SI of {name} disconnected")


# ============================================================================
# Check
# ============================================================================

def netlist_counts(paths):
    modules = {}
    for path in paths:
        module = None
        for line in read_lines(path):
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                modules[module] = {"flops": 0, "children": [], "ports": {}}
                continue
            if module is None:
                continue
            match = PORT.match(line)
            if match:
                high = int(match.group(2)) if match.group(2) else 0
                low = int(match.group(3)) if match.group(3) else 0
                modules[module]["ports"][match.group(4)] = abs(high - low) + 1
                continue
            match = INSTANCE.match(line)
            if match:
                if SEQUENTIAL.match(match.group(1)):
                    modules[module]["flops"] += 1
                else:
                    modules[module]["children"].append(match.group(1))
    return modules


def hierarchy_flops(modules, name):
    own = modules[name]
    return own["flops"] + sum(hierarchy_flops(modules, child)
                              for child in own["children"] if child in modules)


# Every flop of the level must sit in exactly one chain, and the level must
# have one scan port bit for each chain that the bench shifted.
def check(arguments):
    log = "".join(read_lines(arguments.log))
    modules = netlist_counts(arguments.netlist)

    level = re.search(r"^SCAN LEVEL (\w+) CHAINS (\d+)$", log, re.M)
    if not level:
        fail(f"{arguments.log}: no SCAN LEVEL line (simulation did not run)")
    name, chains = level.group(1), int(level.group(2))
    if name not in modules:
        fail(f"{name} is in none of the netlists")

    problems = []
    for port in ("scan_in", "scan_out"):
        width = modules[name]["ports"].get(port, 0)
        if width != chains:
            problems.append(f"{port} has {width} bits, expected {chains}")

    rows = re.findall(r"^CHAIN +(\d+) (.*)$", log, re.M)
    if sorted(int(bit) for bit, _ in rows) != list(range(chains)):
        problems.append(f"{len(rows)} chain results for {chains} chains")
    broken = [f"chain {bit}: {text}" for bit, text in rows if not text.endswith(" ok")]
    problems.extend(broken)

    flops = hierarchy_flops(modules, name)
    shifted = re.search(r"^SCAN FLOPS (\d+)$", log, re.M)
    if not shifted:
        problems.append("no SCAN FLOPS line")
    elif not broken and int(shifted.group(1)) != flops:
        problems.append(f"chains hold {shifted.group(1)} flops, the netlist has {flops}")
    if not re.search(r"^SCAN PASS$", log, re.M):
        problems.append("no SCAN PASS line")

    lengths = [int(text.split()[1]) for _, text in rows if text.endswith(" ok")]
    summary = f"{name}: {len(rows)} chains, {flops} flops"
    if lengths:
        summary += f", lengths {min(lengths)} to {max(lengths)}"
    # a cut netlist must fail on exactly the chains that were cut
    if arguments.broken is not None:
        if len(rows) != chains or len(broken) != arguments.broken or "SCAN PASS" in log:
            fail(f"{summary}: expected {arguments.broken} broken of {chains} chains, "
                 f"found {len(broken)} broken of {len(rows)}")
        for row in broken:
            print(f"check: {name}: {row}")
        print(f"check: {summary}: {len(broken)} broken chain found, as expected")
        return
    if problems:
        for problem in problems:
            print(f"check: {name}: {problem}")
        fail(f"{summary}: FAIL")
    print(f"check: {summary}: pass")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=prepare)

    command = commands.add_parser("cut")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=cut)

    command = commands.add_parser("check")
    command.add_argument("--log", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--broken", type=int)
    command.set_defaults(run=check)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
