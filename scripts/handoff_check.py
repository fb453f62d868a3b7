#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py : hand-off folder against its file list and manifest
# ==============================================================================
"""Fail on a hand-off file that is missing, empty, unlisted or stale in the manifest.

A corner's view at one end of the fill's range (NAME_upper, NAME_lower) must
come with its view at the other end, and the Liberty and SPEF of the two ends
must differ.
"""

import argparse
import hashlib
import pathlib
import re
import sys

MANIFEST = "MANIFEST.rst"
NAME = re.compile(r"[A-Za-z0-9_.-]+(/[A-Za-z0-9_.-]+)*")
RULE = re.compile(r"=+( +=+)*")
ROW = re.compile(r"(?P<name>\S+) {2,}(?P<contents>\S.*?) {2,}(?P<size>\d+)")
END = re.compile(r"(?P<kind>lib|spef|sdc)/(?P<stem>\w+)_(?P<end>upper|lower)\.(?P<suffix>\w+)")
OTHER_END = {"upper": "lower", "lower": "upper"}


def read_expected(path, faults):
    names = []
    if not path.is_file():
        faults.append(f"file list {path} is missing")
        return names
    for number, line in enumerate(path.read_text().splitlines(), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if not NAME.fullmatch(name) or ".." in name.split("/"):
            faults.append(f"file list line {number}: not a relative file name: {line!r}")
            continue
        names.append(name)
    if not names:
        faults.append(f"file list {path} names no file")
    return names


def read_manifest(path, faults):
    """Size of each file in the manifest's file table."""
    sizes = {}
    if not path.is_file():
        faults.append(f"manifest: {MANIFEST} is missing")
        return sizes
    lines = path.read_text().splitlines()
    if not any(re.fullmatch(r"Commit: [0-9a-f]{40}(-dirty)?", line) for line in lines):
        faults.append("manifest: no commit line")
    if not any(re.search(r"\bSIGNOFF [A-Z]+\b", line) for line in lines):
        faults.append("manifest: no sign-off verdict")

    # The file table is the one whose header begins with File; its rows lie
    # between the second and the third rule.
    start = next((index for index, line in enumerate(lines)
                  if line.startswith("File ") and index > 0 and RULE.fullmatch(lines[index - 1])), None)
    if start is None:
        faults.append("manifest: no file table")
        return sizes
    for line in lines[start + 2:]:
        if RULE.fullmatch(line):
            break
        match = ROW.fullmatch(line)
        if not match:
            faults.append(f"manifest: unreadable row {line!r}")
            continue
        sizes[match["name"]] = int(match["size"])
    else:
        faults.append("manifest: file table is not closed")
    return sizes


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_ends(folder, expected, faults):
    """Both ends of the fill's range for each corner's views."""
    for name in expected:
        match = END.fullmatch(name)
        if not match:
            continue
        other_end = OTHER_END[match["end"]]
        other = f"{match['kind']}/{match['stem']}_{other_end}.{match['suffix']}"
        if other not in expected:
            faults.append(f"{name} has no {other_end} end: {other} is not expected")
        elif match["end"] == "upper" and match["kind"] != "sdc":
            path, other_path = folder / name, folder / other
            if path.is_file() and other_path.is_file() and path.stat().st_size > 0 \
                    and digest(path) == digest(other_path):
                faults.append(f"{other} is the same file as {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="hand-off folder")
    parser.add_argument("--expected", required=True, type=pathlib.Path, help="hand-off files, one a line")
    args = parser.parse_args()

    faults = []
    expected = read_expected(args.expected, faults)
    if not args.dir.is_dir():
        faults.append(f"hand-off folder {args.dir} is missing")

    for name in expected:
        path = args.dir / name
        if not path.is_file():
            faults.append(f"missing: {name}")
        elif path.stat().st_size == 0:
            faults.append(f"empty: {name}")

    if args.dir.is_dir():
        present = sorted(path.relative_to(args.dir).as_posix() for path in args.dir.rglob("*") if path.is_file())
        for name in present:
            if name not in expected and name != MANIFEST:
                faults.append(f"unlisted: {name}")

    check_ends(args.dir, expected, faults)

    sizes = read_manifest(args.dir / MANIFEST, faults)
    for name in expected:
        path = args.dir / name
        if name not in sizes:
            faults.append(f"manifest: {name} not listed")
        elif path.is_file() and sizes[name] != path.stat().st_size:
            faults.append(f"manifest: {name} listed with {sizes[name]} bytes, file has {path.stat().st_size}")
    for name in sizes:
        if name not in expected:
            faults.append(f"manifest: {name} listed but not expected")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"HANDOFF CHECK FAILED: {len(faults)} faults")
        return 1
    print(f"HANDOFF CHECK PASSED: {len(expected)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
