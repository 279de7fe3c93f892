#!/usr/bin/env python3
# ==========================================================================
# boundary_table.py: worst track-boundary paths of two flat timing runs
# ==========================================================================
#
# Usage: boundary_table.py BEFORE/boundary.tsv AFTER/boundary.tsv
# Prints, for each mode, corner, check and direction, the worst path by the
# chip's slack in each run, with its flat slack and the difference, as an
# reStructuredText table.

import csv
import sys


def worst(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["flat_ns"] == "untimed":
                continue
            key = (row["mode"], row["corner"], row["check"], row["direction"])
            if key not in rows or float(row["chip_ns"]) < float(rows[key]["chip_ns"]):
                rows[key] = row
    if not rows:
        raise SystemExit(f"FAIL: {path} holds no timed path")
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: boundary_table.py BEFORE AFTER")
    before, after = worst(sys.argv[1]), worst(sys.argv[2])
    if before.keys() != after.keys():
        raise SystemExit("FAIL: the two runs cover different modes, corners or checks")
    widths = [6, 6, 6, 4, 28, 7, 7, 7, 28, 7, 7, 7]
    rule = "  ".join("=" * width for width in widths)
    heads = ["Mode", "Corner", "Check", "Dir", "Before: track pin", "chip", "flat", "diff",
             "After: track pin", "chip", "flat", "diff"]
    print(rule)
    print("  ".join(f"{text:<{width}}" for text, width in zip(heads, widths)).rstrip())
    print(rule)
    for key in sorted(before, key=lambda key: (["func", "mbist", "shift"].index(key[0]), key[1] == "fast",
                                               key[2] == "hold", key[3] == "out")):
        cells = list(key)
        for row in (before[key], after[key]):
            chip, flat = float(row["chip_ns"]), float(row["flat_ns"])
            cells += [row["track_pin"], f"{chip:.3f}", f"{flat:.3f}", f"{chip - flat:+.3f}"]
        print("  ".join(f"{text:<{width}}" if index in (0, 1, 2, 3, 4, 8) else f"{text:>{width}}"
                        for index, (text, width) in enumerate(zip(cells, widths))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
