#!/usr/bin/env python3
"""Supply taps: the sign-off configuration's power sources against the tap pins of the top's DEF.

Every source must lie inside a TopMetal2 pin of its own net, every tap pin must hold exactly one source, and the
taps must follow the plan: five VDD and five VSS, at a quarter and three quarters of the north and south edges
and at the middle of the east edge, none on the west.
"""

import argparse
import re
import sys
import tomllib

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.MULTILINE | re.DOTALL)
PORT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                  r"\s*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NETS = ("VDD", "VSS")
# A tap is 20 um long on the edge; its place may lie this far from the planned share of the edge
PLAN_TOLERANCE_UM = 15.0


def tap_pins(def_path):
    """TopMetal2 pin boxes of VDD and VSS in the DEF, in um, and the die."""
    with open(def_path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise ValueError(f"{def_path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    boxes = {net: [] for net in NETS}
    for match in PIN.finditer(section.group(1)):
        net = match.group(2)
        if net not in NETS:
            continue
        for port in PORT.finditer(match.group(3)):
            layer, x0, y0, x1, y1, x, y, orient = port.groups()
            if orient != "N":
                raise ValueError(f"tap pin of {net} in orientation {orient}, which this check does not read")
            if layer != "TopMetal2":
                raise ValueError(f"tap pin of {net} on {layer}, not TopMetal2")
            x, y = int(x), int(y)
            boxes[net].append(((x + int(x0)) / dbu, (y + int(y0)) / dbu, (x + int(x1)) / dbu, (y + int(y1)) / dbu))
    return boxes, tuple(int(value) / dbu for value in die.groups())


def read_sources(path, shift_um=0.0):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    sources = config.get("power", {}).get("sources", {})
    result = {}
    for net in NETS:
        if net not in sources:
            raise ValueError(f"{path}: no power sources for {net}")
        result[net] = []
        for entry in sources[net]:
            if len(entry) != 3 or entry[0] != "TopMetal2":
                raise ValueError(f"{path}: source {entry} is not [\"TopMetal2\", x, y]")
            result[net].append((float(entry[1]), float(entry[2])))
    if shift_um:
        x, y = result["VDD"][0]
        result["VDD"][0] = (x + shift_um, y)
    return result


def plan_faults(net, boxes, die):
    """Where the taps of one net leave the plan."""
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes]
    faults = []
    if len(centres) != 5:
        faults.append(f"{net}: {len(centres)} taps, the plan has 5")
    planned = [(x0 + 0.25 * width, "north"), (x0 + 0.75 * width, "north"),
               (x0 + 0.25 * width, "south"), (x0 + 0.75 * width, "south")]
    for x, edge in planned:
        near = [c for c in centres if abs(c[0] - x) <= PLAN_TOLERANCE_UM
                and ((edge == "north" and c[1] > y0 + 0.9 * height) or (edge == "south" and c[1] < y0 + 0.1 * height))]
        if len(near) != 1:
            faults.append(f"{net}: no single tap at x = {x:.1f} um on the {edge} edge")
    east = [c for c in centres if c[0] > x0 + 0.9 * width and abs(c[1] - (y0 + height / 2)) <= 50.0]
    if len(east) != 1:
        faults.append(f"{net}: no single tap at the middle of the east edge")
    if any(c[0] < x0 + 0.1 * width and y0 + 0.1 * height < c[1] < y0 + 0.9 * height for c in centres):
        faults.append(f"{net}: a tap on the west edge")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True, help="TOML file with [power] sources.VDD and sources.VSS")
    parser.add_argument("--self-test", action="store_true", help="move one VDD source 30 um and expect a failure")
    args = parser.parse_args()

    try:
        boxes, die = tap_pins(args.def_path)
        sources = read_sources(args.sources, 30.0 if args.self_test else 0.0)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"taps: FAIL: {error}")
        return 1

    faults = []
    for net in NETS:
        faults += plan_faults(net, boxes[net], die)
        held = [0] * len(boxes[net])
        for x, y in sources[net]:
            inside = [i for i, b in enumerate(boxes[net]) if b[0] <= x <= b[2] and b[1] <= y <= b[3]]
            if not inside:
                faults.append(f"{net}: source ({x:.3f}, {y:.3f}) lies on no tap pin of {net}")
            for i in inside:
                held[i] += 1
        for i, count in enumerate(held):
            if count != 1:
                b = boxes[net][i]
                faults.append(f"{net}: tap pin ({b[0]:.2f}, {b[1]:.2f}, {b[2]:.2f}, {b[3]:.2f}) holds {count} sources")
        print(f"taps: {net}: {len(boxes[net])} tap pins, {len(sources[net])} sources")
    for fault in faults:
        print(f"taps: {fault}")
    passed = not faults
    print(f"taps: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um: {'PASS' if passed else 'FAIL'}")
    if args.self_test:
        print(f"taps: self-test {'FAIL: the moved source passed' if passed else 'PASS: the moved source failed'}")
        return 1 if passed else 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
