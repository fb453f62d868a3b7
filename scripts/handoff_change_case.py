#!/usr/bin/env python3
# ==============================================================================
# handoff_change_case.py : hand-off case of a level built by a change
# ==============================================================================
"""Write a one-file hand-off of a level that carries a change, with its sign-off
report, change file and mask lists: masks.txt is good, the others are not.
"""

import hashlib
import json
import os
import pathlib
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_change_case.py FOLDER")
    folder = pathlib.Path(sys.argv[1])
    layout = folder / "build" / "probe_change" / "final.gds"
    layout.parent.mkdir(parents=True, exist_ok=True)
    (folder / "handoff" / "gds").mkdir(parents=True, exist_ok=True)

    data = b"probe layout with a change in Metal2\n"
    layout.write_bytes(data)
    (folder / "handoff" / "gds" / "probe.gds").write_bytes(data)
    (folder / "files.txt").write_text("gds/probe.gds\n")
    report = {"name": "probe_change", "verdict": "PASS",
              "inputs": {"build/probe_change/final.gds": hashlib.sha256(data).hexdigest()}}
    (folder / "report.json").write_text(json.dumps(report, indent=2) + "\n")

    rule = "# " + "=" * 78
    (folder / "probe_change.eco").write_text(f"{rule}\n# probe_change.eco : probe input to a tie, in Metal2\n{rule}\n"
                                             "move u_probe/A tie_low\n")
    (folder / "unnamed.eco").write_text("move u_probe/A tie_low\n")

    masks = {"masks.txt": "Metal2 drawing 4\nVia1 drawing 2\n",
             "masks_short.txt": "Metal2 drawing\n",
             "masks_none.txt": "Metal2 drawing 0\n",
             "masks_twice.txt": "Metal2 drawing 4\nMetal2 drawing 1\n",
             "masks_empty.txt": ""}
    for name, text in masks.items():
        (folder / name).write_text(text)

    # A mask list written before its layout describes another layout.
    stale = folder / "masks_stale.txt"
    stale.write_text(masks["masks.txt"])
    before = layout.stat().st_mtime - 3600
    os.utime(stale, (before, before))


if __name__ == "__main__":
    main()
