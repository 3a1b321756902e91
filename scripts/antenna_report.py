#!/usr/bin/env python3
"""Worst antenna ratios in a report of the stricter antenna deck, and the gates above the rule's limit."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-\d.]+),([-\d.]+);")


def read_items(path):
    """(category, ratios, first point) of every reported gate."""
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    result = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        ratios = {}
        point = None
        for value in item.find("values").findall("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                point = (float(match.group(1)), float(match.group(2)))
                continue
            raise ValueError(f"{path}: unread value '{text}' in {category}")
        if category.startswith(("Ant.b_", "Ant.d_")) and not all(f"{name}_ratio" in ratios for name in METALS + VIAS):
            raise ValueError(f"{path}: an item of {category} lacks a layer's ratio")
        result.append((category, ratios, point))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("--floor", type=float, required=True, help="the metal ratio from which the deck reported gates")
    parser.add_argument("--limit", type=float, default=200.0, help="the rule's metal ratio")
    parser.add_argument("--allowed", type=float, default=220.0, help="the metal ratio that may stand")
    args = parser.parse_args()

    try:
        items = read_items(args.lyrdb)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL: {error}")
        return 1

    gates = {}
    others = {}
    for category, ratios, point in items:
        if category.startswith("Ant.b_"):
            metal = sum(ratios[f"{name}_ratio"] for name in METALS)
            via = sum(ratios[f"{name}_ratio"] for name in VIAS)
            key = point
            if key not in gates or metal > gates[key][0]:
                gates[key] = (metal, via)
        else:
            others[category] = others.get(category, 0) + 1

    for category, count in sorted(others.items()):
        print(f"antenna: {count} items of {category}")
    above_limit = sorted(((metal, point) for point, (metal, _) in gates.items() if metal >= args.limit), reverse=True)
    above_allowed = [entry for entry in above_limit if entry[0] >= args.allowed]
    if gates:
        worst_point, (worst, worst_via) = max(gates.items(), key=lambda entry: entry[1][0])
        print(f"antenna: {len(gates)} gates at a metal ratio of {args.floor:g} or more; worst {worst:.1f} "
              f"(vias {worst_via:.2f}) at ({worst_point[0]:.2f}, {worst_point[1]:.2f}) um")
    else:
        print(f"antenna: no gate at a metal ratio of {args.floor:g} or more")
    print(f"antenna: {len(above_limit)} gates at {args.limit:g} or more, {len(above_allowed)} at {args.allowed:g} or more")
    for metal, point in above_limit[:20]:
        print(f"antenna:   {metal:.1f} at ({point[0]:.2f}, {point[1]:.2f}) um")
    passed = not above_allowed and not others
    print(f"antenna: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
