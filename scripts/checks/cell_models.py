# ==============================================================================
# cell_models.py : kit cell models from their Liberty functions
# ==============================================================================
"""Two-state Verilog models of the kit's standard cells for the check harnesses.

Synthesis writes one module per Liberty cell from its function. Cells without
a function (the clock gates) come from sim_cells.sv instead.
"""

import os
import pathlib
import subprocess


def cell_models(liberty, folder):
    """Path of the models, written again when the Liberty file is newer."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cells_from_liberty.v"
    if not models.is_file() or models.stat().st_mtime < pathlib.Path(liberty).stat().st_mtime:
        script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode:
            raise RuntimeError(f"cell models from {liberty} failed: {result.stderr.strip()[-300:]}")
    return models
