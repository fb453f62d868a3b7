#!/usr/bin/env python3
# ==============================================================================
# density_map.py : placement density map of a DEF as a PNG
# ==============================================================================
"""Draw the standard-cell density of a placed or routed DEF in square bins.

Each bin shows the share of its area covered by standard cells (fill and
decap left out) in grey, from black (empty) to white (full); blocks are drawn
in blue. The summary lists the density by quarter of the die.
"""

import argparse
import pathlib
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "checks"))
from slice_utilization import Def, read_lef_macros  # noqa: E402


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        for path in args.lef:
            if not pathlib.Path(path).is_file():
                raise ValueError(f"missing LEF {path}")
        macros = read_lef_macros(args.lef)
        design = Def(args.def_path)
    except ValueError as error:
        sys.exit(f"FAIL: {error}")
    missing = sorted({master for _, master, _ in design.components if master not in macros})
    if missing:
        sys.exit(f"FAIL: no LEF for {', '.join(missing[:5])}")

    x0, y0, x1, y1 = design.die
    columns = int((x1 - x0) / args.bin + 0.999)
    rows = int((y1 - y0) / args.bin + 0.999)
    cells = [[0.0] * columns for _ in range(rows)]
    blocks = [[False] * columns for _ in range(rows)]
    for _, master, location in design.components:
        if location is None:
            continue
        width, height, kind = macros[master]
        if kind[:2] == ["CORE", "SPACER"] or "decap" in master:
            continue
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        column_start, column_end = int((x - x0) / args.bin), int((x + width - x0 - 1e-6) / args.bin)
        row_start, row_end = int((y - y0) / args.bin), int((y + height - y0 - 1e-6) / args.bin)
        for row in range(max(row_start, 0), min(row_end, rows - 1) + 1):
            for column in range(max(column_start, 0), min(column_end, columns - 1) + 1):
                left = max(x, x0 + column * args.bin)
                right = min(x + width, x0 + (column + 1) * args.bin)
                bottom = max(y, y0 + row * args.bin)
                top = min(y + height, y0 + (row + 1) * args.bin)
                if kind and kind[0] == "BLOCK":
                    blocks[row][column] = True
                else:
                    cells[row][column] += (right - left) * (top - bottom)

    bin_area = args.bin * args.bin
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if blocks[row][column]:
                colour = (40, 60, 160)
            else:
                level = int(255 * min(cells[row][column] / bin_area, 1.0))
                colour = (level, level, level)
            line.extend(colour * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.output, pixels, columns * args.scale, rows * args.scale)

    print(f"{'Quarter':<12} {'Density':>8}")
    for name, (column_range, row_range) in {
        "north-west": (range(0, columns // 2), range(rows // 2, rows)),
        "north-east": (range(columns // 2, columns), range(rows // 2, rows)),
        "south-west": (range(0, columns // 2), range(0, rows // 2)),
        "south-east": (range(columns // 2, columns), range(0, rows // 2)),
    }.items():
        free = [(row, column) for row in row_range for column in column_range if not blocks[row][column]]
        density = sum(cells[row][column] for row, column in free) / (len(free) * bin_area) if free else 0.0
        print(f"{name:<12} {density:8.3f}")
    occupied = sorted(cells[row][column] / bin_area for row in range(rows) for column in range(columns) if not blocks[row][column])
    if occupied:
        empty = sum(1 for value in occupied if value < 0.05) / len(occupied)
        print(f"free bins under 5% density: {100 * empty:.1f}%, densest bin {occupied[-1]:.2f}")


if __name__ == "__main__":
    main()
