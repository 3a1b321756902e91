#!/usr/bin/env python3
"""Channel widths between the top's partitions, and that the channels hold no rows or cells."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_text  # noqa: E402


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def inside(box, region):
    """True when a box reaches into a region by more than a rounding error."""
    return overlap(box[0], box[2], region[0], region[2]) > 1e-3 and overlap(box[1], box[3], region[1], region[3]) > 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="cs_antenna", help="master of the partitions")
    parser.add_argument("--limit-um", type=float, default=30.0)
    parser.add_argument("--allow-newer-lef", action="store_true", help="accept a LEF written after the DEF")
    parser.add_argument("--self-test", action="store_true", help="move one partition 20 um away and expect a failure")
    args = parser.parse_args()

    try:
        newer = [path for path in args.lef if os.path.getmtime(path) > os.path.getmtime(args.def_path)]
        if newer and not (args.allow_newer_lef or args.self_test):
            raise layout_text.LayoutError(f"{newer[0]} is newer than {args.def_path}, so the sizes may not be those "
                                          "that the top was placed with")
        layout = layout_text.Def(args.def_path)
        macros = layout_text.read_lef_macros(args.lef)
        sites = layout_text.read_lef_sites(args.lef)
        if args.partition not in macros:
            raise layout_text.LayoutError(f"no LEF for {args.partition}")
        partitions = sorted((component for component in layout.components if component["master"] == args.partition),
                            key=lambda component: component["name"])
        if len(partitions) < 2:
            raise layout_text.LayoutError(f"{len(partitions)} instances of {args.partition} in the DEF")
        if any(component["status"] is None for component in partitions):
            raise layout_text.LayoutError("a partition is not placed")
        boxes = {component["name"]: layout_text.footprint(component, macros) for component in partitions}
        if args.self_test:
            moved = max(boxes, key=lambda name: boxes[name][0])
            x0, y0, x1, y1 = boxes[moved]
            boxes[moved] = (x0 + 20, y0, x1 + 20, y1)
            print(f"channels: self-test moves {moved} 20 um east")

        # Side by side partitions face each other across a vertical channel
        channels = []
        names = sorted(boxes)
        for index, west in enumerate(names):
            for east in names[index + 1:]:
                a, b = sorted((boxes[west], boxes[east]))
                a_name = west if boxes[west] == a else east
                b_name = east if a_name == west else west
                shared = overlap(a[1], a[3], b[1], b[3])
                if shared > 0 and b[0] >= a[2]:
                    between = [other for other, box in boxes.items()
                               if other not in (a_name, b_name) and inside(box, (a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))]
                    if not between:
                        channels.append((a_name, b_name, (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
        if not channels:
            raise layout_text.LayoutError("no two partitions stand side by side")

        rows = []
        for row in layout.rows:
            width, height = sites[row["site"]]
            rows.append((row["x"], row["y"], row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
                         row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
        faults = 0
        for west, east, region in channels:
            width = region[2] - region[0]
            in_rows = sum(1 for box in rows if inside(box, region))
            cells = [component["name"] for component in layout.components
                     if component["status"] and component["master"] in macros and component["master"] != args.partition
                     and inside(layout_text.footprint(component, macros), region)]
            passed = width <= args.limit_um + 1e-6 and not in_rows and not cells
            faults += not passed
            detail = f", {in_rows} rows and {len(cells)} cells inside" if in_rows or cells else ", plain"
            print(f"channels: {west} | {east}: {width:.2f} um over {region[3] - region[1]:.1f} um{detail}: "
                  f"{'PASS' if passed else 'FAIL'}")
            if cells:
                print(f"channels:   first cell inside: {cells[0]}")
        unknown = [component["master"] for component in layout.components if component["master"] not in macros]
        if unknown:
            raise layout_text.LayoutError(f"no LEF for {len(unknown)} instances, first of {unknown[0]}")
    except (layout_text.LayoutError, OSError, ValueError, KeyError) as error:
        print(f"channels: FAIL: {error}")
        return 1

    verdict = "FAIL" if faults else "PASS"
    print(f"channels: {verdict}: {len(channels) - faults} of {len(channels)} channels at most {args.limit_um:g} um and plain")
    if args.self_test:
        print(f"channels: self-test {'PASS: the widened channel failed' if faults else 'FAIL: the widened channel passed'}")
        return 0 if faults else 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
