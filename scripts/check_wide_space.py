#!/usr/bin/env python3
"""Space beside a wide line, as the kit's rules state it, on a GDS.

A rule of this kind says: the space between two lines of a layer, where at least one of them is wider than W over
a parallel run of more than L, is at least S. The kit's rule values are read from its rule table (JSON) by the
rule's key, such as TM2_bR, which gives TM2_bR (S), TM2_bR_w (W) and TM2_bR_cr (L).

The layer's wide parts are its shapes shrunk by W/2 and grown back, as the kit's deck takes them. The check
measures from every edge of the layer to the wide parts, over more than L of projection, and reports each gap
under S. Unlike the deck's own separation check, it does not count the wide part's copy of a line as a shield
between that line and its neighbour: the deck's copy lies on the line's own edge, and with it the deck reports no
gap between two lines that are both wide.

It passes only when the layer has shapes and no gap is found. A missing cell, an empty layer or an unread rule
value fails.
"""

import argparse
import json
import sys

import klayout.db as db


def rule_values(rules_path, key):
    """(space, width, run) in um of the rule with this key in the kit's rule table."""
    with open(rules_path, encoding="utf-8") as stream:
        rules = json.load(stream)["drc_rules"]
    return float(rules[key]), float(rules[f"{key}_w"]), float(rules[f"{key}_cr"])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True, help="the top cell")
    parser.add_argument("--rules", required=True, help="the kit's rule table (JSON)")
    parser.add_argument("--check", action="append", required=True, metavar="NAME:KEY:LAYER/DATATYPE",
                        help="a rule to check, such as TM2.bR:TM2_bR:134/0 (repeatable)")
    parser.add_argument("--exclude", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer whose area the wide parts leave out, as the kit's deck does (repeatable)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--shown", type=int, default=10, help="gaps listed for each rule")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"wide space: FAIL: {error}")
        return 1
    top = layout.cell(args.cell)
    if top is None:
        print(f"wide space: FAIL: no cell {args.cell} in {args.gds}")
        return 1
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = args.threads

    def region(spec):
        layer, datatype = (int(part) for part in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            return None
        return db.Region(top.begin_shapes_rec(index), store)

    excluded = db.Region()
    for spec in args.exclude:
        extra = region(spec)
        if extra is not None:
            excluded = extra if excluded.is_empty() else excluded + extra

    failed = False
    for check in args.check:
        try:
            name, key, spec = check.split(":")
            space, width, run = rule_values(args.rules, key)
        except (ValueError, KeyError, OSError) as error:
            print(f"wide space: FAIL: cannot read the rule of '{check}': {error!r}")
            failed = True
            continue
        shapes = region(spec)
        if shapes is None or shapes.is_empty():
            print(f"wide space: FAIL: {name}: layer {spec} has no shapes in {args.cell}")
            failed = True
            continue
        base = shapes - excluded if not excluded.is_empty() else shapes
        half = int(round(width / 2 / dbu))
        wide = base.sized(-half).sized(half)
        gaps = shapes.separation_check(
            wide, int(round(space / dbu)), whole_edges=False, metrics=db.Metrics.Euclidian,
            min_projection=int(round(run / dbu)) + 1, max_projection=None, shielded=False)
        # A gap between two wide lines is found from each side: one marker for each box
        boxes = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                        for pair in gaps.each()})
        print(f"wide space: {name}: space {space:g} um beside a line wider than {width:g} um over a run of more "
              f"than {run:g} um, layer {spec}: {len(boxes)} gaps")
        for left, bottom, right, top_y in boxes[:args.shown]:
            print(f"wide space: {name}:   at ({(left + right) / 2 * dbu:.2f}, {(bottom + top_y) / 2 * dbu:.2f}) um, "
                  f"box ({left * dbu:.2f}, {bottom * dbu:.2f}) to ({right * dbu:.2f}, {top_y * dbu:.2f})")
        if boxes:
            failed = True

    if failed:
        print("wide space: FAIL")
        return 1
    print(f"wide space: PASS: {', '.join(check.split(':')[0] for check in args.check)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
