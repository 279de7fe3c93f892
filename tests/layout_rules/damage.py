#!/usr/bin/env python3
# ==========================================================================
# damage.py: damaged layouts for the -bad targets of layout_rules.mk
# ==========================================================================
"""empty-cell --cell NAME IN OUT   copy IN to OUT with every shape of cell NAME
                                  removed (fails if IN has no such cell)
wide-lines OUT                    a cell tm2_lines with two pairs of TopMetal2
                                  lines 100 um long and 3 um apart: 12 um
                                  beside 12 um, and 12 um beside 4 um"""

import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def empty_cell(args):
    layout = kdb.Layout()
    layout.read(args.input)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"damage: {args.input} has no cell {args.cell}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0:
        sys.exit(f"damage: cell {args.cell} of {args.input} has no shapes")
    cell.clear_shapes()
    layout.write(args.output)
    print(f"damage: {shapes} shapes removed from {args.cell}; {args.output}")


def wide_lines(args):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_lines")
    layer = layout.layer(*TOPMETAL2)
    for y, width in ((0.0, 12.0), (15.0, 12.0), (100.0, 12.0), (115.0, 4.0)):
        cell.shapes(layer).insert(kdb.DBox(0.0, y, 100.0, y + width))
    layout.write(args.output)
    print(f"damage: two pairs of TopMetal2 lines 3 um apart; {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    empty = commands.add_parser("empty-cell")
    empty.add_argument("--cell", required=True)
    empty.add_argument("input")
    empty.add_argument("output")
    lines = commands.add_parser("wide-lines")
    lines.add_argument("output")
    args = parser.parse_args()
    empty_cell(args) if args.command == "empty-cell" else wide_lines(args)


if __name__ == "__main__":
    main()
