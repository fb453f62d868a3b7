#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py : manifest of the hand-off folder
# ==============================================================================
"""List each hand-off file with its contents and size, the commit, the sign-off runs
and any change of function with the masks that it makes new.

Every build file that a sign-off report names is compared with the one in the
build folder, so that a layout rebuilt after its sign-off is never handed off.
Source files that differ from the ones judged are listed in the manifest and
do not stop it, because the working tree may carry changes that are not yet
signed off. The commit is then marked dirty.
"""

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

CONTENTS = [
    (r"gds/(?P<name>\w+)\.gds", "Layout of {level}, merged with its cells and macros"),
    (r"lef/(?P<name>\w+)\.lef", "Abstract of {level} with pins, obstructions and supply pins"),
    (r"verilog/(?P<name>\w+)_pg\.v", "Routed netlist of {level} with supply connections"),
    (r"verilog/(?P<name>\w+)\.v", "Routed netlist of {level}"),
    (r"lib/(?P<name>\w+)\.lib", "Liberty of {level}, {rest}, functional mode"),
    (r"spef/(?P<name>\w+)\.spef", "Sign-off parasitics of {level} at {rest}"),
    (r"sdc/(?P<name>\w+)\.sdc", "Constraints of {level} as timed, without driving cells, {rest}"),
    (r"clock_latency\.rst", "Clock latencies for the integrator"),
]
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}
END_NAMES = {"upper": "upper end (fill bound)", "lower": "lower end (no fill)"}


def fail(message):
    sys.exit(f"handoff_manifest.py: {message}")


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def commit():
    head = git("rev-parse", "HEAD").strip()
    return head + ("-dirty" if git("status", "--porcelain").strip() else "")


def signoff_run(level, source, report, build, accepted, judged, changed):
    """Verdict line and date of a level's sign-off, after its inputs are matched."""
    if not report.is_file():
        fail(f"{level}: no sign-off report {report}")
    data = json.loads(report.read_text())
    verdict = data.get("verdict")
    if verdict not in accepted:
        fail(f"{level}: sign-off verdict is {verdict}, not {' or '.join(accepted)}")
    inputs = {}
    for name, sha in data.get("inputs", {}).items():
        if name.startswith("build/"):
            inputs[name.removeprefix("build/")] = sha
        elif not pathlib.Path(name).is_file() or digest(pathlib.Path(name)) != sha:
            changed.add(name)
    if f"{source}/final.gds" not in inputs:
        fail(f"{level}: the sign-off report names no final GDS of {source}")
    for name, sha in sorted(inputs.items()):
        path = build / name
        if not path.is_file():
            fail(f"{level}: {path}, which sign-off judged, is missing")
        if digest(path) != sha:
            fail(f"{level}: {path} is not the file that sign-off judged")
        judged[name] = sha
    written = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
    return f"SIGNOFF {verdict}", written.strftime("%Y-%m-%d %H:%M UTC")


def change_text(path):
    """What a change file does, from its banner line (# NAME : TEXT)."""
    if not path.is_file():
        fail(f"no change file {path}")
    for line in path.read_text().splitlines()[:3]:
        match = re.fullmatch(r"#\s*(\S+)\s+:\s+(.+)", line.strip())
        if match and match[1] == path.name:
            return match[2]
    fail(f"{path}: no banner line naming the file and its change")


def mask_layers(path, layout):
    """Layer, datatype and differing shapes of each mask that a change makes new."""
    if not path.is_file():
        fail(f"no mask list {path}")
    if path.stat().st_mtime < layout.stat().st_mtime:
        fail(f"{path} is older than {layout}, which it must describe")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            fail(f"{path} line {number}: expected LAYER DATATYPE SHAPES: {line!r}")
        if int(fields[2]) == 0:
            fail(f"{path} line {number}: {fields[0]} {fields[1]} is listed with no differing shape")
        if any(row[:2] == fields[:2] for row in rows):
            fail(f"{path} line {number}: {fields[0]} {fields[1]} is listed twice")
        rows.append(fields)
    if not rows:
        fail(f"{path} lists no changed mask")
    return rows


def corner_text(corner, extractions, with_extraction=False):
    """A hand-off corner in words, such as slow_lower or typ."""
    role, _, end = corner.partition("_")
    if end and end not in END_NAMES:
        fail(f"corner {corner}: {end} is no end of the fill's range")
    if end:
        text = f"{role} corner, {END_NAMES[end]}"
    elif extractions:
        text = f"{role} corner, fill bound's nominal"
    else:
        text = f"{role} corner"
    if with_extraction:
        if corner not in extractions:
            fail(f"corner {corner}: no sign-off corner given")
        text = f"{extractions[corner]}, {text}"
    return text


def contents(name, levels, remarks, extractions):
    if name in remarks:
        return remarks[name]
    for pattern, text in CONTENTS:
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        stem = match.groupdict().get("name")
        if stem is None:
            return text
        level = next((level for level in sorted(levels, key=len, reverse=True)
                      if stem == level or stem.startswith(level + "_")), None)
        if level is None:
            fail(f"{name}: names no level")
        rest = stem[len(level) + 1:]
        if pattern.startswith("sdc/"):
            mode, _, corner = rest.partition("_")
            if mode not in MODE_NAMES or not corner:
                fail(f"{name}: expected LEVEL_MODE_CORNER")
            rest = f"{MODE_NAMES[mode]}, {corner_text(corner, extractions)}"
        elif pattern.startswith("lib/"):
            rest = corner_text(rest, extractions)
        elif pattern.startswith("spef/") and extractions:
            rest = corner_text(rest, extractions, with_extraction=True)
        return text.format(level=level, rest=rest)
    fail(f"{name}: unknown kind of hand-off file")


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="hand-off folder")
    parser.add_argument("--files", required=True, type=pathlib.Path, help="hand-off files, one a line")
    parser.add_argument("--build", required=True, type=pathlib.Path, help="build folder of the sign-off inputs")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="build folder of a level's layout, where it is not the level's name")
    parser.add_argument("--remark", action="append", default=[], metavar="FILE=TEXT",
                        help="contents of one file in place of the usual text")
    parser.add_argument("--judged", action="append", default=[], metavar="FILE=BUILD_FILE",
                        help="hand-off file that must be the build file as sign-off judged it")
    parser.add_argument("--corner", action="append", default=[], metavar="CORNER=SIGNOFF_CORNER",
                        help="a hand-off corner and the sign-off corner whose parasitics it takes")
    parser.add_argument("--change", action="append", default=[], metavar="LEVEL=CHANGE_FILE",
                        help="change of function that a level's layout carries")
    parser.add_argument("--masks", action="append", default=[], metavar="LEVEL=MASK_LIST",
                        help="masks that differ from the released layout, LAYER DATATYPE SHAPES a line")
    parser.add_argument("--accept", action="append", default=[], metavar="VERDICT")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    accepted = args.accept or ["PASS"]
    reports = dict(item.split("=", 1) for item in args.report)
    remarks = dict(item.split("=", 1) for item in args.remark)
    sources = dict(item.split("=", 1) for item in args.source)
    extractions = dict(item.split("=", 1) for item in args.corner)
    changes = dict(item.split("=", 1) for item in args.change)
    masks = dict(item.split("=", 1) for item in args.masks)
    if set(changes) != set(masks):
        fail(f"a change and its mask list go together: changes of {sorted(changes)}, masks of {sorted(masks)}")

    # Changes first, so that a missing mask list stops the manifest before the
    # reports are read.
    changed_levels = []
    changed_masks = []
    for level, change in sorted(changes.items()):
        layout = args.build / sources.get(level, level) / "final.gds"
        if not layout.is_file():
            fail(f"{level}: no layout {layout}")
        changed_levels.append([level, change, change_text(pathlib.Path(change)), digest(pathlib.Path(change))[:16]])
        changed_masks += [[level, *row] for row in mask_layers(pathlib.Path(masks[level]), layout)]

    runs = []
    judged = {}
    changed = set()
    for level, report in reports.items():
        verdict, written = signoff_run(level, sources.get(level, level), pathlib.Path(report), args.build,
                                       accepted, judged, changed)
        runs.append([level, verdict, written, report])

    # A copy is checked on its own, since make keeps a copy that is newer than
    # a source put back from elsewhere.
    for item in args.judged:
        name, source = item.split("=", 1)
        if source not in judged:
            fail(f"{name}: no sign-off report names {source}")
        if not (args.dir / name).is_file() or digest(args.dir / name) != judged[source]:
            fail(f"{name} is not the {source} that sign-off judged")

    files = []
    for name in args.files.read_text().split():
        path = args.dir / name
        if not path.is_file():
            fail(f"missing: {name}")
        files.append([name, contents(name, reports, remarks, extractions), str(path.stat().st_size)])

    text = [
        "Hand-off manifest",
        "=================",
        "",
        f"Commit: {commit()}",
        "",
        "Each level was judged by the sign-off run below, and every build file that",
        "its report names is unchanged since that run. The date is that of the",
        "report file.",
        "",
        table(["Level", "Verdict", "Report written", "Report"], runs),
        "",
    ]
    if changed:
        text += ["The following source files differ from the ones that sign-off judged.", ""]
        text += [f"- {name}" for name in sorted(changed)]
        for name in sorted(changed):
            print(f"handoff_manifest.py: note: {name} differs from the file that sign-off judged")
    else:
        text.append("Every source file that sign-off judged is unchanged in the working tree.")
    if changed_levels:
        text += [
            "",
            "Changes",
            "-------",
            "",
            "The following levels carry a change of function, made in metal on the",
            "routed layout of the release before. The digest is the first 16 digits of",
            "the change file's SHA-256.",
            "",
            table(["Level", "Change file", "Change", "Digest"], changed_levels),
            "",
            "The change makes new masks of the following layers. Every other layer is",
            "that of the release before. The count is of shapes that differ.",
            "",
            table(["Level", "Layer", "Datatype", "Shapes"], changed_masks),
        ]
    text += [
        "",
        "Files",
        "-----",
        "",
        "The folder holds the following files. Sizes are in bytes.",
        "",
        table(["File", "Contents", "Bytes"], files),
        "",
    ]
    args.output.write_text("\n".join(text))


if __name__ == "__main__":
    main()
