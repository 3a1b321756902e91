#!/usr/bin/env python3
"""Cells, nets and layers that differ between two DEFs of one design (a start layout and its ECO)."""

import argparse
import re
import sys
from collections import Counter, defaultdict

VIA_NAME = re.compile(r"^(top)?via(\d)", re.IGNORECASE)
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def sections(path):
    """Statements of each section, one string per statement ending in ';'."""
    found = defaultdict(list)
    header = []
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if current is None:
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES|FILLS)\s+\d+\s*;", text)
                if match:
                    current = match.group(1)
                elif text:
                    header.append(text)
                continue
            if text.startswith("END " + current):
                current = None
                continue
            statement.append(text)
            if text.endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return header, found


def via_layers(name, defined):
    if name in defined:
        return defined[name]
    match = VIA_NAME.match(name)
    if not match:
        return None
    index = int(match.group(2))
    if match.group(1):
        return [("Metal5", "TopMetal1")[index - 1], f"TopVia{index}", ("TopMetal1", "TopMetal2")[index - 1]]
    return [f"Metal{index}", f"Via{index}", f"Metal{index + 1}"]


def defined_vias(statements):
    vias = {}
    for text in statements:
        name = text.split()[1]
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            vias[name] = list(match.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)))
    return vias


def components(statements):
    cells = {}
    for text in statements:
        tokens = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*\S+\s+\S+\s*\)\s*\S+)?", text)
        cells[tokens[1]] = (tokens[2], place.group(0) if place else "")
    return cells


def net_parts(text):
    """Name, connections and the routing shapes of one net, each shape tagged with its layers."""
    body = text.rstrip(";").strip()
    name = body.split()[1]
    routed = body.find("+ ROUTED")
    head = body if routed < 0 else body[:routed]
    connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
    shapes = []
    if routed >= 0:
        wiring = body[routed + len("+ ROUTED"):]
        wiring = re.split(r"\s\+ (?!SHAPE|MASK|RECT|VIRTUAL)", wiring)[0]
        for segment in re.split(r"\bNEW\b", wiring):
            segment = " ".join(segment.split())
            if segment:
                shapes.append(segment)
    return name, connections, shapes


def shape_layers(segment, vias):
    tokens = segment.replace("(", " ").replace(")", " ").split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        found = via_layers(token, vias)
        if found:
            layers.update(found)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", type=int, default=40, help="names listed for each kind of change")
    args = parser.parse_args()

    _, old = sections(args.start)
    _, new = sections(args.final)
    for needed in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if not old[needed] or not new[needed]:
            sys.exit(f"def_changes: no {needed} section in one of the DEFs")
    vias = defined_vias(old["VIAS"])
    vias.update(defined_vias(new["VIAS"]))

    def listing(names):
        names = sorted(names)
        shown = " ".join(names[:args.list])
        return shown + (f" ... ({len(names) - args.list} more)" if len(names) > args.list else "")

    # Cells
    old_cells = components(old["COMPONENTS"])
    new_cells = components(new["COMPONENTS"])
    added = set(new_cells) - set(old_cells)
    removed = set(old_cells) - set(new_cells)
    kept = set(old_cells) & set(new_cells)
    resized = {name for name in kept if old_cells[name][0] != new_cells[name][0]}
    moved = {name for name in kept if old_cells[name][1] != new_cells[name][1]}
    print(f"cells: {len(old_cells)} in the start, {len(new_cells)} in the final layout")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label}: {len(names)} {listing(names)}".rstrip())

    # Pins and supply wiring
    print("pins: " + ("unchanged" if sorted(old["PINS"]) == sorted(new["PINS"]) else "CHANGED"))
    print("vias defined: " + ("unchanged" if sorted(old["VIAS"]) == sorted(new["VIAS"]) else "CHANGED"))
    old_special = {text.split()[1]: text for text in old["SPECIALNETS"]}
    new_special = {text.split()[1]: text for text in new["SPECIALNETS"]}
    for name in sorted(set(old_special) | set(new_special)):
        state = "unchanged" if old_special.get(name) == new_special.get(name) else "CHANGED"
        print(f"supply net {name}: {state}")

    # Signal nets
    old_nets = {}
    for text in old["NETS"]:
        name, connections, shapes = net_parts(text)
        old_nets[name] = (connections, shapes)
    new_nets = {}
    for text in new["NETS"]:
        name, connections, shapes = net_parts(text)
        new_nets[name] = (connections, shapes)
    net_added = set(new_nets) - set(old_nets)
    net_removed = set(old_nets) - set(new_nets)
    common = set(old_nets) & set(new_nets)
    reconnected = {name for name in common if old_nets[name][0] != new_nets[name][0]}
    rerouted = {name for name in common if Counter(old_nets[name][1]) != Counter(new_nets[name][1])}
    print(f"nets: {len(old_nets)} in the start, {len(new_nets)} in the final layout")
    print(f"nets added: {len(net_added)} {listing(net_added)}".rstrip())
    print(f"nets removed: {len(net_removed)} {listing(net_removed)}".rstrip())
    print(f"nets with changed pins: {len(reconnected)} {listing(reconnected)}".rstrip())
    print(f"nets with changed wiring: {len(rerouted)} {listing(rerouted)}".rstrip())
    print(f"nets with changed wiring but unchanged pins: {len(rerouted - reconnected)} {listing(rerouted - reconnected)}".rstrip())

    # Layers: shapes of signal nets that are new or gone, counted on every layer that they draw on
    shapes_added = Counter()
    shapes_removed = Counter()
    for name in rerouted | net_added | net_removed:
        before = Counter(old_nets.get(name, ((), []))[1])
        after = Counter(new_nets.get(name, ((), []))[1])
        for segment, count in (after - before).items():
            for layer in shape_layers(segment, vias):
                shapes_added[layer] += count
        for segment, count in (before - after).items():
            for layer in shape_layers(segment, vias):
                shapes_removed[layer] += count
    changed = []
    for layer in [item for pair in zip(METALS, CUTS + [None]) for item in pair if item]:
        plus = shapes_added[layer]
        minus = shapes_removed[layer]
        if plus or minus:
            changed.append(layer)
        print(f"layer {layer}: {plus} signal shapes added, {minus} removed" + ("" if plus or minus else ", unchanged"))
    unknown = set(shapes_added) | set(shapes_removed)
    unknown -= set(METALS) | set(CUTS)
    if unknown:
        print(f"layers not recognized: {' '.join(sorted(unknown))}")
    print(f"masks changed: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
