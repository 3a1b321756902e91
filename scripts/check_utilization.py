#!/usr/bin/env python3
"""Partition utilization: cells and SRAMs over the core, without fill, within the band around the specification's 52%."""

import argparse
import fnmatch
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_text  # noqa: E402


def utilization(def_path, lef_paths, fill_patterns):
    layout = layout_text.Def(def_path)
    macros = layout_text.read_lef_macros(lef_paths)
    sites = layout_text.read_lef_sites(lef_paths)
    x0, y0, x1, y1 = layout.row_box(sites)
    core = (x1 - x0) * (y1 - y0)

    cells = 0.0
    blocks = 0.0
    fill = 0
    for component in layout.components:
        master = component["master"]
        if master not in macros:
            raise layout_text.LayoutError(f"no LEF for {master} ({component['name']})")
        if component["status"] is None:
            raise layout_text.LayoutError(f"{component['name']} is not placed")
        if any(fnmatch.fnmatch(master, pattern) for pattern in fill_patterns):
            fill += 1
            continue
        width, height = macros[master]["size"]
        if macros[master]["class"].startswith("BLOCK"):
            blocks += width * height
        else:
            cells += width * height
    return core, cells, blocks, fill, len(layout.components)


def damaged_copy(def_path, directory):
    """A copy of the DEF with every instance listed twice under a new name."""
    copy = os.path.join(directory, "damaged.def")
    with open(def_path) as stream:
        text = stream.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    header_end = text.index(";", start) + 1
    count = int(text[start:header_end].split()[1])
    body = text[header_end:end]
    twins = body.replace("\n    - ", "\n    - twin_")
    with open(copy, "w") as stream:
        stream.write(text[:start] + f"\nCOMPONENTS {2 * count} ;" + body + twins + text[end:])
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    # The specification sets 52%: the partition is sized to it, so the routed layout must lie within half a point
    parser.add_argument("--min-pct", type=float, default=51.5)
    parser.add_argument("--max-pct", type=float, default=52.5)
    parser.add_argument("--fill", action="append", default=[], help="master name pattern of fill and decap cells")
    parser.add_argument("--self-test", action="store_true", help="count every instance twice and expect a failure")
    args = parser.parse_args()

    scratch = tempfile.mkdtemp()
    try:
        path = damaged_copy(args.def_path, scratch) if args.self_test else args.def_path
        core, cells, blocks, fill, total = utilization(path, args.lef, args.fill)
    except (layout_text.LayoutError, OSError, ValueError) as error:
        print(f"utilization: FAIL: {error}")
        return 1
    finally:
        shutil.rmtree(scratch)

    share = 100 * (cells + blocks) / core
    print(f"utilization: core {core:,.0f} um2, cells {cells:,.0f} um2, SRAMs and blocks {blocks:,.0f} um2, "
          f"{fill} fill of {total} instances left out")
    passed = args.min_pct <= share <= args.max_pct
    print(f"utilization: {share:.2f}% against the band {args.min_pct:g}% to {args.max_pct:g}%: "
          f"{'PASS' if passed else 'FAIL'}")
    if args.self_test:
        print(f"utilization: self-test {'FAIL: the doubled design passed' if passed else 'PASS: the doubled design failed'}")
        return 1 if passed else 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
