#!/usr/bin/env python3
"""Power of the antenna partition by kind and by unit, from a sign-off power run's instance table."""

import argparse
import collections
import re
import sys

UNITS = ["sample input", "history", "lanes", "rotator", "metric", "ring", "MBIST", "control", "spares",
         "clock trunk", "other"]
KINDS = ["clock network", "registers", "combinational", "SRAMs", "other"]

# Registers and named cells by their names
NAME_UNITS = [
    (r"u_sample_in\.|sample_iq_q|sample_strobe_q|qshift_q", "sample input"),
    (r"u_history\.", "history"),
    (r"g_lane\[|tag_", "lanes"),
    (r"u_rotator\.", "rotator"),
    (r"u_metric\.|metric_", "metric"),
    (r"u_ring\.|cap_|rb_", "ring"),
    (r"u_mbist|mbist_", "MBIST"),
    (r"spare_", "spares"),
]


def name_unit(name):
    for pattern, unit in NAME_UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_liberty_outputs(path):
    outputs = collections.defaultdict(set)
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat gate-level netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        cell, name, pins = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, connections)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty files of the cells")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    outputs = collections.defaultdict(set)
    for path in args.liberty:
        for cell, pins in read_liberty_outputs(path).items():
            outputs[cell] |= pins
    instances = read_netlist(args.netlist)

    # Loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in outputs[cell]:
                loads[net].append(name)

    def kind_of(cell, name):
        if cell.startswith("RM_IHPSG13"):
            return "SRAMs"
        if "slgcp" in cell or name.startswith("clkbuf_") or name.startswith("clkload"):
            return "clock network"
        if re.match(r"sg13g2_s?df", cell) or "dll" in cell:
            return "registers"
        if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell) or name.startswith(("TAP_", "PHY_", "ANTENNA")):
            return "other"
        return "combinational"

    kinds = {name: kind_of(cell, name) for name, (cell, _) in instances.items()}

    # Units: registers, SRAMs and named cells by name; the rest by the nearest register or SRAM that they feed
    units = {}
    for name in instances:
        unit = name_unit(name)
        if unit is None and kinds[name] in ("registers", "SRAMs"):
            unit = "control"
        if unit is not None:
            units[name] = unit

    def feeds(name):
        cell, connections = instances[name]
        for pin, net in connections.items():
            if pin in outputs[cell]:
                yield from loads.get(net, [])

    for name in instances:
        if name in units or kinds[name] == "other":
            continue
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        clock_levels = 0
        while frontier and not found:
            following = []
            for current in frontier:
                for load in feeds(current):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in units and kinds[load] in ("registers", "SRAMs"):
                        found[units[load]] += 1
                    elif kinds[load] in ("combinational", "clock network") and load not in units:
                        following.append(load)
                    elif load in units:
                        found[units[load]] += 1
            if kinds[name] == "clock network" and not found:
                clock_levels += 1
            frontier = following[:20000]
        if kinds[name] == "clock network" and clock_levels:
            units[name] = "clock trunk"
        elif found:
            units[name] = found.most_common(1)[0][0]
        else:
            units[name] = "control"
    for name in instances:
        units.setdefault(name, "other")

    # Sum the sign-off table
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = 0
    total = 0.0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power breakdown: unexpected header in {args.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power breakdown: line not understood: {line!r}")
            name = fields[0].lstrip("\\")
            internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:6])
            if name not in instances:
                if fields[1].startswith(("sg13g2_fill", "sg13g2_decap")):
                    continue
                missing += 1
                continue
            kind = kinds[name]
            entry = by_kind[kind]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += 1
            unit = units[name]
            by_unit[unit][kind] += internal + switching
            by_unit[unit]["leakage"] += leakage
            by_unit[unit]["total"] += power
            total += power
    if missing:
        sys.exit(f"power breakdown: {missing} instances of the power table are not in the netlist")

    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Total {total:.2f} mW.")
    print()
    print("By kind (mW)")
    print()
    print(f"{'Kind':16} {'Cells':>7} {'Internal':>9} {'Switching':>10} {'Leakage':>8} {'Total':>7} {'Share':>6}")
    for kind in KINDS:
        internal, switching, leakage, count = by_kind[kind]
        power = internal + switching + leakage
        print(f"{kind:16} {count:7d} {internal:9.3f} {switching:10.3f} {leakage:8.4f} {power:7.3f} "
              f"{100 * power / total:5.1f}%")
    print()
    print("By unit (mW, internal and switching by kind, then leakage and total)")
    print()
    print(f"{'Unit':14} {'Clock':>7} {'Registers':>9} {'Comb.':>7} {'SRAMs':>7} {'Other':>7} {'Leakage':>8} "
          f"{'Total':>7} {'Share':>6}")
    for unit in UNITS:
        row = by_unit[unit]
        print(f"{unit:14} {row['clock network']:7.3f} {row['registers']:9.3f} {row['combinational']:7.3f} "
              f"{row['SRAMs']:7.3f} {row['other']:7.3f} {row['leakage']:8.4f} {row['total']:7.3f} "
              f"{100 * row['total'] / total:5.1f}%")


if __name__ == "__main__":
    main()
