#!/usr/bin/env python3
# ==============================================================================
# design_info.py : fields of a level's design file for make
# ==============================================================================
"""Print one field of a design JSON file as a space-separated list."""

import json
import sys

FIELDS = {
    "top": lambda design: [design["top"]],
    "files": lambda design: design["files"],
    "inc": lambda design: design.get("inc") or [],
    "defines": lambda design: design.get("defines") or [],
    "sdc": lambda design: (design.get("flow") or {}).get("sdc") or [],
}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in FIELDS:
        sys.exit("usage: design_info.py DESIGN.json " + "|".join(FIELDS))
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    values = FIELDS[sys.argv[2]](design)
    if isinstance(values, dict):
        values = [f"{name}={value}" for name, value in values.items()]
    print(" ".join(str(value) for value in values))


if __name__ == "__main__":
    main()
