#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : design file of an ECO's patched RTL copy
# ==============================================================================
"""Write the design file of an ECO: the released design file with every RTL
source taken from the patched copy. Bench, model and constraints stay the
released ones."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="released design file")
    parser.add_argument("copy", type=pathlib.Path, help="folder that holds the patched rtl/")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"eco_design.py: {name} lies outside rtl/")
        patched = args.copy / name
        if not patched.is_file():
            sys.exit(f"eco_design.py: the patched copy has no {name}")
        files.append(str(patched))
    design["files"] = files
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
