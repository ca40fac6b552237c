#!/usr/bin/env python3
# ============================================================================
# manifest.py
# MANIFEST of the hand-off folder
# ============================================================================
"""Writes FOLDER/MANIFEST: the commit, each level's sign-off run (verdict,
release flag and the checksums of the databases it read), the files that
rest on estimates, and the SHA-256 of every file in the folder.

Fails when a level's folder or its sign-off report is missing, when a
sign-off report does not parse or lacks its verdict, when a level's GDS
is not the one that its sign-off run read, or when the folder holds a
file of no level.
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
