#!/usr/bin/env python3
# ==============================================================================
# fill_rcx_share.py : rules with a share of the fill's raise
# ==============================================================================

import argparse
import sys


def numbers(line):
    try:
        return [float(word) for word in line.split()]
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit")
    parser.add_argument("raised")
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kit_lines = open(args.kit).read().splitlines()
    raised_lines = open(args.raised).read().splitlines()
    if len(kit_lines) != len(raised_lines):
        print(f"fill_rcx_share: {args.raised} is not laid out as {args.kit}", file=sys.stderr)
        return 1

    # Rows that the raise moved take kit + share x (raised - kit) in every column.
    out = []
    moved = 0
    for number, (kit, raised) in enumerate(zip(kit_lines, raised_lines), 1):
        kit_values, raised_values = numbers(kit), numbers(raised)
        if kit == raised:
            out.append(kit)
        elif kit_values and raised_values and len(kit_values) == len(raised_values):
            mixed = [low + args.share * (high - low) for low, high in zip(kit_values, raised_values)]
            out.append(" ".join(f"{value:.6g}" for value in mixed))
            moved += 1
        else:
            print(f"fill_rcx_share: line {number} differs in more than its values", file=sys.stderr)
            return 1
    if not moved:
        print("fill_rcx_share: the raised rules move no row", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"fill_rcx_share: {moved} rows at {args.share} of the raise")
    return 0


if __name__ == "__main__":
    sys.exit(main())
