#!/usr/bin/env python3
"""A small layout that breaks the kit's wide-line space rule on TopMetal2, for the self-test of the
check of space beside a wide line.

Two TopMetal2 lines 14 um wide and 100 um long lie 3 um apart: above the 2 um minimum space, and below the 5 um that
the rule asks beside a line wider than 5 um over a run of more than 50 um.
"""

import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cell", default="wide_space_sample")
    parser.add_argument("--space", type=float, default=3.0, help="space between the lines (um)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.cell)
    layer = layout.layer(*TOPMETAL2)
    width, length = 14.0, 100.0
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, length, width))
    cell.shapes(layer).insert(db.DBox(0.0, width + args.space, length, 2 * width + args.space))
    layout.write(args.gds)


if __name__ == "__main__":
    main()
