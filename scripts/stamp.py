#!/usr/bin/env python3
# ==============================================================================
# stamp.py : content stamp of a build stage's inputs
# ==============================================================================
"""Write a digest of the named files and settings, touching the stamp only when it changes.

Make compares dates, and the build folder outlives every checkout, so each stage
depends on a stamp whose date moves only when the content of its inputs moves.
"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[],
                        help="a NAME=VALUE that the stage also depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(b"setting\0" + setting.encode() + b"\0")

    missing = [str(path) for path in args.inputs if not path.is_file()]
    if missing:
        sys.exit("stamp.py: missing input: " + " ".join(missing))
    for path in args.inputs:
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    text = digest.hexdigest() + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
