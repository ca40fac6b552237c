#!/usr/bin/env python3
# ============================================================================
# view_arcs.py
# Every clocked port of a Liberty view has a timing arc
# ============================================================================

# Reads one Liberty view that write_timing_model wrote for a level and
# judges its cell: each clock that the level has must be a pin with
# 'clock : true', and every other input and output pin must have at least
# one timing() group whose related_pin is one of those clocks (setup and
# hold on inputs, clock-to-output on outputs). A port whose clock the view
# was written without has no such group, so that at chip level its paths
# would be unconstrained with no error. The level's supply ports (--supplies),
# which write_timing_model writes as plain input pins where the database
# has them, are left out and named in the result line. So are the inputs
# that nothing in the level reads (--unread, a list that unread_inputs.tcl
# writes from the level's database), which have no register behind them and
# so no arc; each of those must be an input pin of the view without an arc
# to a clock, or the list is wrong and the view fails. Stops on a file it
# can't read, an unbalanced group, a missing cell or clock, or a view
# without pins.

import argparse
import re
import sys


def fail(message):
    print(f"view-arcs: {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.attributes = {}
        self.children = []


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", "", None)
    group = root
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if group.parent is None:
                fail(f"{path}: unbalanced '}}'")
            group = group.parent
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            # simple attribute: name : value ;
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            group.attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
            continue
        if following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                child = Group(token, arguments[0] if arguments else "", group)
                group.children.append(child)
                group = child
                index = end + 2
            else:
                # complex attribute: name ( values ) ;
                group.attributes.setdefault(token, " ".join(arguments))
                index = end + 1
            continue
        fail(f"{path}: unparsed token '{token}'")
    if group is not root:
        fail(f"{path}: unbalanced '{{' (group {group.kind} {group.name} not closed)")
    return root


def walk(group, kind):
    for child in group.children:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def main():
    parser = argparse.ArgumentParser(description="timing arcs of every clocked port of a Liberty view")
    parser.add_argument("--lib", required=True, help="Liberty view")
    parser.add_argument("--cell", required=True, help="the level's cell in the view")
    parser.add_argument("--clocks", required=True, help="the level's clock ports, space-separated")
    parser.add_argument("--supplies", required=True, help="the level's supply ports, space-separated")
    parser.add_argument("--unread", help="file of the level's input ports that nothing reads, one a line")
    args = parser.parse_args()

    root = parse(args.lib)
    cells = [cell for cell in walk(root, "cell") if cell.name == args.cell]
    if len(cells) != 1:
        fail(f"{args.lib}: {len(cells)} cells named {args.cell}")
    cell = cells[0]
    clocks = args.clocks.split()
    supplies = args.supplies.split()
    pins = {pin.name: pin for pin in walk(cell, "pin")}
    if not pins:
        fail(f"{args.lib}: cell {args.cell} has no pins")
    unread = set()
    if args.unread is not None:
        try:
            with open(args.unread) as handle:
                unread = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            fail(f"{args.unread}: {error.strerror}")

    problems = []
    for clock in clocks:
        pin = pins.get(clock)
        if pin is None:
            problems.append(f"clock {clock} is no pin of {args.cell}")
        elif pin.attributes.get("clock") != "true":
            problems.append(f"clock {clock} is a pin without 'clock : true'")

    checked = 0
    for name, pin in sorted(pins.items()):
        if name in clocks:
            continue
        if name in supplies:
            if pin.attributes.get("direction") != "input":
                problems.append(f"supply {name} is not an input pin")
            continue
        direction = pin.attributes.get("direction")
        if direction is None:
            # a bus's bit may take its direction from the bus
            direction = pin.parent.attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            problems.append(f"pin {name} has direction {direction}")
            continue
        related = {timing.attributes.get("related_pin") for timing in walk(pin, "timing")}
        if name in unread:
            if direction != "input":
                problems.append(f"{direction} {name} is listed as an unread input")
            elif related & set(clocks):
                problems.append(f"input {name} is listed as unread but has a timing arc")
            continue
        checked += 1
        if not related & set(clocks):
            problems.append(f"{direction} {name} has no timing arc to {' or '.join(clocks)}")

    for name in sorted(unread - set(pins), key=str):
        problems.append(f"unread input {name} is no pin of {args.cell}")

    for bus in walk(cell, "bus"):
        bits = [name for name in pins if name.startswith(bus.name + "[")]
        if not bits and not any(True for _ in walk(bus, "timing")):
            problems.append(f"bus {bus.name} has neither bit pins nor timing arcs")

    for problem in problems:
        print(f"view-arcs: {args.lib}: {problem}")
    if problems:
        fail(f"{args.lib}: {len(problems)} problems in {args.cell} (clocks {' '.join(clocks)})")
    present = [name for name in supplies if name in pins]
    print(f"view-arcs: {args.lib}: {checked} ports of {args.cell}, each with an arc to "
          f"{' or '.join(clocks)}; every clock is a clock pin; supply pins left out: "
          f"{' '.join(present) or 'none in the view'}; inputs that nothing reads left out: "
          f"{len(unread) if args.unread is not None else 'no list given'}")


if __name__ == "__main__":
    main()
