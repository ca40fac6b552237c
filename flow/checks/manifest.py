#!/usr/bin/env python3
# ============================================================================
# manifest.py
# MANIFEST of the hand-off folder
# ============================================================================
"""Writes FOLDER/MANIFEST: the commit, each level's sign-off run (verdict,
release flag and the checksums of the databases it read), the result of
each step of make signoff when its folder of step results is given, the
files that rest on estimates, and the SHA-256 of every file in the folder.

Fails when a level's folder or its sign-off report is missing, when a
sign-off report does not parse or lacks its verdict, when a level's GDS
is not the one that its sign-off run read, when the folder holds a file
of no level, or, when step results are given, when a named step has no
result, a result is neither pass nor fail, or a result belongs to no named
step.
"""

import argparse
import hashlib
import json
import pathlib
import sys

# Files whose figures rest on an estimate, by name pattern, with the reason.
ESTIMATES = [
    ("bsna_slice_*.lib",
     "the SRAM timing inside comes from its typical-only view at every corner"),
    ("bsna_top_*.lib",
     "timed on the partitions' Liberty views (abstracts), whose SRAM arcs are "
     "typical-only"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"manifest.py: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--reports", default="",
                        help="folders of reports that belong to no level")
    parser.add_argument("--steps", type=pathlib.Path,
                        help="folder of make signoff's step results, one file per step")
    parser.add_argument("--step-names", default="",
                        help="the steps whose results the folder must hold")
    args = parser.parse_args()

    levels = args.levels.split()
    if not levels:
        fail("no levels given")
    lines = ["# Astilbe-BSNA hand-off, written by flow/checks/manifest.py (make handoff)",
             f"# commit {args.commit}"]

    for level in levels:
        if not (args.folder / level).is_dir():
            fail(f"{args.folder / level} is missing")
        report = args.signoff / level / "report.json"
        try:
            data = json.loads(report.read_text())
            verdict = data["verdict"]
            release = data["release"]
            inputs = data["inputs"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{report}: {error}")
        lines.append(f"# sign-off run {level}: verdict {verdict}, release {release}, "
                     f"signoff {data.get('version', '?')}")
        for name in sorted(inputs):
            if name.endswith((".odb", ".gds")):
                lines.append(f"#   read {name} sha256 {inputs[name]}")
        # the level's GDS here must be the one its sign-off run read
        gds = args.folder / level / f"{level}.gds"
        signed = [inputs[name] for name in inputs if name.endswith(f"/{level}/base/6_final.gds")]
        if len(signed) != 1:
            fail(f"{report} names {len(signed)} GDS files of {level}")
        if not gds.is_file() or sha256(gds) != signed[0]:
            fail(f"{gds} is not the GDS that the sign-off run of {level} read")

    if args.steps is None:
        if args.step_names:
            fail("--step-names needs --steps")
        lines.append("# make signoff steps: not recorded (make handoff run on its own)")
    else:
        names = args.step_names.split()
        if not names:
            fail("--steps needs --step-names")
        if not args.steps.is_dir():
            fail(f"the step results folder {args.steps} is missing")
        for path in sorted(args.steps.iterdir()):
            if path.name not in names:
                fail(f"{path} belongs to no named step")
        for name in names:
            try:
                result = (args.steps / name).read_text().strip()
            except OSError as error:
                fail(f"step {name} has no result: {error}")
            if result not in ("pass", "fail"):
                fail(f"step {name}: result '{result}' is neither pass nor fail")
            lines.append(f"# make signoff step {name}: {result}")

    files = sorted(path for path in args.folder.rglob("*")
                   if path.is_file() and path.name != "MANIFEST")
    reports = args.reports.split()
    for folder in reports:
        if not any((args.folder / folder).glob("*")):
            fail(f"the report folder {args.folder / folder} is missing or empty")
    for path in files:
        relative = path.relative_to(args.folder)
        if relative.parts[0] not in levels + reports:
            fail(f"{relative} belongs to no level")

    lines.append("# estimates:")
    for pattern, reason in ESTIMATES:
        matched = [str(path.relative_to(args.folder)) for path in files if path.match(pattern)]
        if not matched:
            fail(f"no file matches the estimate pattern {pattern}")
        lines.append(f"#   {pattern} ({len(matched)} files): {reason}")

    for path in files:
        lines.append(f"{sha256(path)}  {path.relative_to(args.folder)}")

    (args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest.py: {len(files)} files in {args.folder}")


if __name__ == "__main__":
    main()
