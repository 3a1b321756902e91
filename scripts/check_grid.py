#!/usr/bin/env python3
"""Static drop per rail over both levels, and current density on every strap, via and tap of the grid."""

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_text  # noqa: E402

BUCKET_UM = 50.0
TOLERANCE_UM = 0.01
VIA_REACH_UM = 5.0


class GridError(Exception):
    pass


def read_tech(path):
    """Current limits by layer (mA per um of width, or mA per cut) and the cut counts of the LEF's vias."""
    limits, kinds, vias = {}, {}, {}
    layer = via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                kinds[layer] = words[1].rstrip(";")
            elif words[0] == "DCCURRENTDENSITY" and layer and words[1] == "AVERAGE":
                limits[layer] = float(words[2].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {"layers": [], "cuts": 0}
                current = None
            elif via and words[0] == "LAYER":
                current = words[1]
                vias[via]["layers"].append(current)
            elif via and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                vias[via].setdefault("boxes", []).append(values)
                if kinds.get(current) == "CUT":
                    vias[via]["cuts"] += 1
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return limits, kinds, vias


def read_supply_pins(paths):
    """Power and ground pin rectangles of each LEF macro: {macro: {"POWER"|"GROUND": [(layer, box)]}}."""
    macros = {}
    macro = pin = use = layer = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "POWER": [], "GROUND": []}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, use, layer = words[1], None, None
                elif pin and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                    values = [float(value) for value in words[1:5]]
                    macros[macro][use].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                       max(values[0], values[2]), max(values[1], values[3]))))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


def placed_box(box, origin, size, orient):
    """A macro-relative box moved to where the macro stands."""
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise GridError(f"macro orientation {orient} is not handled")
    return origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1


def tokens_of(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


class Grid:
    """Supply wiring of one net from a DEF: wire rectangles, via instances and pin boxes."""

    def __init__(self, def_path, net, tech_vias, kinds, macro_pins):
        with open(def_path) as stream:
            text = stream.read()
        self.dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
        self.via_defs = self.read_via_defs(text, tech_vias, kinds)
        self.wires = {}
        self.vias = {}
        self.pins = []
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
        if not section:
            raise GridError(f"{def_path}: no SPECIALNETS")
        found = False
        for statement in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if head and head.group(1) == net:
                self.read_wiring(statement)
                found = True
        if not found:
            raise GridError(f"{def_path}: no special net {net}")

        # Supply pins of macros and partitions carry current inside them, on straps of their own
        use = "GROUND" if net == "VSS" else "POWER"
        for component in layout_text.Def(def_path).components:
            pins = macro_pins.get(component["master"])
            if pins and component["status"]:
                for layer, box in pins[use]:
                    placed = placed_box(box, (component["x"], component["y"]), pins["size"], component["orient"])
                    self.add_wire(layer, placed, min(placed[2] - placed[0], placed[3] - placed[1]))

        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
        if pins:
            for statement in pins.group(1).split(";"):
                if re.search(rf"\+ NET {re.escape(net)}\b", statement):
                    self.read_pin(statement)

    def read_via_defs(self, text, tech_vias, kinds):
        """Layers, cut layer, cut count and half size of every via, from the LEF and the DEF's VIAS."""
        defs = {}
        for name, via in tech_vias.items():
            layers = [layer for layer in via["layers"] if kinds.get(layer) == "ROUTING"]
            cut = [layer for layer in via["layers"] if kinds.get(layer) == "CUT"]
            boxes = via.get("boxes", [[0, 0, 0, 0]])
            half = (max(max(abs(box[0]), abs(box[2])) for box in boxes), max(max(abs(box[1]), abs(box[3])) for box in boxes))
            if len(layers) == 2 and cut:
                defs[name] = {"layers": layers, "cut": cut[0], "cuts": max(via["cuts"], 1), "half": half}
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
        for statement in (section.group(1).split(";") if section else []):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if layers:
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                cut_x, cut_y = map(int, re.search(r"\+ CUTSIZE (\d+) (\d+)", statement).groups())
                spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
                space_x, space_y = map(int, spacing.groups()) if spacing else (0, 0)
                enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
                enclose = list(map(int, enclosure.groups())) if enclosure else [0, 0, 0, 0]
                half = ((columns * cut_x + (columns - 1) * space_x) / 2 + max(enclose[0], enclose[2]),
                        (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclose[1], enclose[3]))
                defs[name.group(1)] = {"layers": [layers.group(1), layers.group(3)], "cut": layers.group(2),
                                       "cuts": rows * columns, "half": (half[0] / self.dbu, half[1] / self.dbu)}
            else:
                rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                routing = sorted({rect[0] for rect in rects if kinds.get(rect[0]) == "ROUTING"})
                cuts = [rect[0] for rect in rects if kinds.get(rect[0]) == "CUT"]
                if len(routing) == 2 and cuts:
                    reach = max(abs(int(value)) for rect in rects for value in rect[1:]) / self.dbu
                    defs[name.group(1)] = {"layers": routing, "cut": cuts[0], "cuts": len(cuts), "half": (reach, reach)}
        return defs

    def add_wire(self, layer, box, width):
        self.wires.setdefault(layer, Index()).add(box, width)

    def read_wiring(self, statement):
        items = tokens_of(statement)
        starts = [number for number, word in enumerate(items) if word in ("ROUTED", "FIXED", "COVER", "RECT")]
        index = starts[0] if starts else len(items)
        layer = None
        width = 0.0
        points = []
        while index < len(items):
            word = items[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                self.flush(layer, width, points)
                points = []
                layer = items[index + 1]
                width = int(items[index + 2]) / self.dbu
                index += 3
                continue
            if word == "RECT" and index + 1 < len(items) and items[index + 1] != "(":
                self.flush(layer, width, points)
                points = []
                values = [int(item) / self.dbu for item in items[index + 3:index + 5] + items[index + 7:index + 9]]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                self.add_wire(items[index + 1], box, min(box[2] - box[0], box[3] - box[1]))
                index += 10
                continue
            if word == "(":
                close = items.index(")", index)
                values = items[index + 1:close]
                previous = points[-1] if points else (0.0, 0.0)
                x = previous[0] if values[0] == "*" else int(values[0]) / self.dbu
                y = previous[1] if values[1] == "*" else int(values[1]) / self.dbu
                points.append((x, y))
                index = close + 1
                continue
            if word in self.via_defs and points:
                via = self.via_defs[word]
                x, y = points[-1]
                half_x, half_y = via["half"]
                self.vias.setdefault(tuple(via["layers"]), Index()).add(
                    (x - half_x, y - half_y, x + half_x, y + half_y), dict(via, key=(word, x, y)))
            index += 1
        self.flush(layer, width, points)

    def flush(self, layer, width, points):
        if layer is None or width <= 0:
            return
        half = width / 2
        for start, end in zip(points, points[1:]):
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            self.add_wire(layer, box, width)

    def read_pin(self, statement):
        items = tokens_of(statement)
        shapes = []
        for index, word in enumerate(items):
            if word == "LAYER":
                values = [int(value) / self.dbu for value in items[index + 3:index + 5] + items[index + 7:index + 9]]
                shapes.append((items[index + 1], values))
            elif word in ("FIXED", "PLACED", "COVER") and items[index + 1] == "(":
                x = int(items[index + 2]) / self.dbu
                y = int(items[index + 3]) / self.dbu
                orient = items[index + 5]
                if orient not in ("N", "S", "FN", "FS"):
                    raise GridError(f"supply pin orientation {orient} is not handled")
                flip_x = -1 if orient in ("S", "FN") else 1
                flip_y = -1 if orient in ("S", "FS") else 1
                for layer, values in shapes:
                    box = (x + flip_x * values[0], y + flip_y * values[1], x + flip_x * values[2], y + flip_y * values[3])
                    self.pins.append((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
                shapes = []


class Index:
    """Boxes in buckets of BUCKET_UM, for lookups by point."""

    def __init__(self):
        self.buckets = {}

    def add(self, box, value):
        for bx in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for by in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                self.buckets.setdefault((bx, by), []).append((box, value))

    def at(self, x, y, reach=TOLERANCE_UM):
        for box, value in self.buckets.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), []):
            if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                yield box, value


def segment_width(grid, layer, start, end):
    """Width of the wire that carries a segment, across its direction."""
    index = grid.wires.get(layer)
    horizontal = abs(end[1] - start[1]) < TOLERANCE_UM
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    best = None
    for box, _ in index.at(*middle) if index else []:
        if all(box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM
               for x, y in (start, end)) or best is None:
            across = box[3] - box[1] if horizontal else box[2] - box[0]
            best = across if best is None else max(best, across)
    if best is not None:
        return best

    # Between the vias of a stack the solver puts short pieces of metal, carried by the pads of those vias
    for layers, vias in grid.vias.items():
        if layer in layers:
            for box, _ in vias.at(*middle):
                if all(box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM
                       for x, y in (start, end)):
                    across = box[3] - box[1] if horizontal else box[2] - box[0]
                    best = across if best is None else max(best, across)
    return best


def via_at(grid, lower, upper, start, end):
    """The supply via between two layers that holds either node of a row. The solver puts a via's nodes on the
    nearest nodes of its two layers, which can lie outside the via's pads (a Metal5-TopMetal1 via beside a
    Metal4-Metal5 stack had its lower node 1.2 um away), so the nearest via within VIA_REACH_UM is taken next."""
    for layers in ((lower, upper), (upper, lower)):
        index = grid.vias.get(layers)
        if index is None:
            continue
        for point in (start, end):
            found = [value for _, value in index.at(*point)]
            if found:
                return max(found, key=lambda value: value["cuts"])
    nearest = None
    for layers in ((lower, upper), (upper, lower)):
        index = grid.vias.get(layers)
        if index is None:
            continue
        for point in (start, end):
            for box, value in index.at(*point, reach=VIA_REACH_UM):
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                distance = math.hypot(centre[0] - point[0], centre[1] - point[1])
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, value)
    return nearest[1] if nearest else None


def check_currents(level, net, current_csv, grid, limits, scale, fraction, taps):
    """Rows over the share of their limit, the worst row of each kind, and the rows that found no shape."""
    worst = {}
    over = []
    unmatched = []
    entries = []
    tap_current = [0.0] * len(grid.pins)
    via_current = {}
    with open(current_csv) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or "Current" not in header[6]:
            raise GridError(f"{current_csv}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                raise GridError(f"{current_csv}: unparsed row {row}")
            lower, upper = row[0], row[3]
            start = (float(row[1]), float(row[2]))
            end = (float(row[4]), float(row[5]))
            amps = abs(float(row[6])) * scale
            if lower == upper:
                width = segment_width(grid, lower, start, end)
                if width is None:
                    unmatched.append((lower, start, amps))
                    continue
                limit_ma = limits[lower] * width
                kind = f"strap {lower}"
                where = f"{lower} ({start[0]:.2f}, {start[1]:.2f})-({end[0]:.2f}, {end[1]:.2f}), {width:g} um wide"
                for number, (layer, box) in enumerate(grid.pins):
                    if layer == lower:
                        inside = [box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in (start, end)]
                        if inside[0] != inside[1]:
                            tap_current[number] += amps
            else:
                # The solver splits a via array into several resistors, so they are summed per via
                via = via_at(grid, lower, upper, start, end)
                if via is None:
                    unmatched.append((f"{lower}-{upper}", start, amps))
                    continue
                previous = via_current.get(via["key"], (via, 0.0))[1]
                via_current[via["key"]] = (via, previous + amps)
                for number, (layer, box) in enumerate(grid.pins):
                    if layer in (lower, upper) and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in (start, end)):
                        tap_current[number] += amps
                continue
            share = 1000 * amps / limit_ma
            entries.append((share, kind, where, 1000 * amps, limit_ma))
            if kind not in worst or share > worst[kind][0]:
                worst[kind] = (share, where, 1000 * amps, limit_ma)
            if share > fraction:
                over.append((share, where))
    for (name, x, y), (via, amps) in via_current.items():
        limit_ma = limits[via["cut"]] * via["cuts"]
        share = 1000 * amps / limit_ma
        kind = f"via {via['cut']}"
        where = f"{via['cut']} at ({x:.2f}, {y:.2f}), {via['cuts']} cuts"
        entries.append((share, kind, where, 1000 * amps, limit_ma))
        if kind not in worst or share > worst[kind][0]:
            worst[kind] = (share, where, 1000 * amps, limit_ma)
        if share > fraction:
            over.append((share, where))
    if taps:
        if not grid.pins:
            raise GridError(f"{level} {net}: no supply pins to check as taps")
        for number, (layer, box) in enumerate(grid.pins):
            width = min(box[2] - box[0], box[3] - box[1])
            limit_ma = limits[layer] * width
            share = 1000 * tap_current[number] / limit_ma
            where = f"tap {layer} at ({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f}), {width:g} um wide"
            entries.append((share, "tap", where, 1000 * tap_current[number], limit_ma))
            if "tap" not in worst or share > worst["tap"][0]:
                worst["tap"] = (share, where, 1000 * tap_current[number], limit_ma)
            if share > fraction:
                over.append((share, where))
    return worst, over, unmatched, entries


def worst_drop(voltage_csv, net, supply, scale):
    worst = None
    with open(voltage_csv) as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise GridError(f"{voltage_csv}: unparsed row {row}")
            drop = (supply - volts if net == "VDD" else volts) * scale
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise GridError(f"{voltage_csv}: no voltages")
    return worst


def write_reports(folder, args, scale, levels, drops, currents, faults):
    """grid_drop.rpt and grid_current.rpt, from the figures that decide the check."""
    verdict = "FAIL" if faults else "PASS"
    files = [f"  {parts[0]}: {parts[1]} on {parts[2]}" for parts in levels]
    with open(os.path.join(folder, "grid_drop.rpt"), "w") as stream:
        stream.write(f"Static drop per rail, both levels added, at {scale:g} times the power of the files\n")
        stream.write(f"Supply {args.supply_v:g} V, limit {args.drop_limit_pct:g}% per rail\n")
        stream.write("Solver files and layouts:\n" + "\n".join(files) + "\n\n")
        stream.write(f"{'rail':5} {'level':10} {'drop mV':>9} {'% of supply':>12}  worst at\n")
        for net, rows, total in drops:
            for name, drop, instance, x, y in rows:
                stream.write(f"{net:5} {name:10} {1000 * drop:9.2f} {100 * drop / args.supply_v:12.3f}  "
                             f"{instance} ({x}, {y})\n")
            share = 100 * total / args.supply_v
            stream.write(f"{net:5} {'sum':10} {1000 * total:9.2f} {share:12.3f}  "
                         f"{'PASS' if share <= args.drop_limit_pct else 'FAIL'}\n")
        stream.write("\n" + "".join(f"grid: {fault}\n" for fault in faults) + f"grid: {verdict}\n")

    watch = args.report_watch
    with open(os.path.join(folder, "grid_current.rpt"), "w") as stream:
        stream.write(f"Current on every strap, via and tap against the DC limit of {os.path.basename(args.tech_lef)}, "
                     f"at {scale:g} times the power of the files\n")
        stream.write(f"Limit {100 * args.current_fraction:g}% of the DC limit\n")
        stream.write("Solver files and layouts:\n" + "\n".join(files) + "\n\n")
        stream.write(f"{'level':10} {'rail':5} {'kind':16} {'count':>8} {f'>{100 * watch:g}%':>7} "
                     f"{f'>{100 * args.current_fraction:g}%':>7} {'worst %':>8}  worst at\n")
        everything = []
        for name, net, entries, unmatched in currents:
            kinds = {}
            for entry in entries:
                kinds.setdefault(entry[1], []).append(entry)
                everything.append((entry[0], name, net) + entry[1:])
            for kind, rows in sorted(kinds.items()):
                heaviest = max(rows)
                stream.write(f"{name:10} {net:5} {kind:16} {len(rows):8} {sum(row[0] > watch for row in rows):7} "
                             f"{sum(row[0] > args.current_fraction for row in rows):7} {100 * heaviest[0]:8.2f}  {heaviest[2]}\n")
            if unmatched:
                stream.write(f"{name:10} {net:5} {'not judged':16} {len(unmatched):8}  solver rows on no supply shape\n")
        stream.write(f"\nAll levels and rails: {len(everything)} elements, "
                     f"{sum(entry[0] > watch for entry in everything)} above {100 * watch:g}% and "
                     f"{sum(entry[0] > args.current_fraction for entry in everything)} above "
                     f"{100 * args.current_fraction:g}% of the DC limit\n\n")
        stream.write(f"Worst {args.report_worst} elements\n")
        stream.write(f"{'level':10} {'rail':5} {'kind':16} {'% limit':>8} {'mA':>9} {'limit mA':>9}  where\n")
        everything.sort(key=lambda entry: entry[0], reverse=True)
        for share, name, net, kind, where, milliamps, limit_ma in everything[:args.report_worst]:
            stream.write(f"{name:10} {net:5} {kind:16} {100 * share:8.2f} {milliamps:9.3f} {limit_ma:9.3f}  {where}\n")
        stream.write("\n" + "".join(f"grid: {fault}\n" for fault in faults) + f"grid: {verdict}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:DIR:DEF, with DIR holding NET.voltage.csv and NET.current.csv; add :taps to check the "
                             "supply pins as taps")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the standard cells, SRAMs and partitions, whose supply pins carry current")
    parser.add_argument("--allow-newer-lef", action="store_true", help="accept a macro LEF written after the DEF")
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25,
                        help="ratio of the checked power to the power of the files (1.25 for sign-off's workload)")
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--current-fraction", type=float, default=0.7)
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--reports", help="folder for grid_drop.rpt and grid_current.rpt")
    parser.add_argument("--report-watch", type=float, default=0.5,
                        help="share of the DC limit that the current report also counts")
    parser.add_argument("--report-worst", type=int, default=20, help="elements in the current report's worst list")
    parser.add_argument("--self-test", action="store_true",
                        help="raise every current and voltage difference tenfold and expect a failure")
    args = parser.parse_args()

    scale = args.scale * (10 if args.self_test else 1)
    faults = []
    notes = []
    drops = []
    currents = []

    # A report of an earlier run must not outlive a run that stops early
    if args.reports:
        os.makedirs(args.reports, exist_ok=True)
        for name in ("grid_drop.rpt", "grid_current.rpt"):
            if os.path.exists(os.path.join(args.reports, name)):
                os.remove(os.path.join(args.reports, name))
    try:
        limits, kinds, tech_vias = read_tech(args.tech_lef)
        macro_pins = read_supply_pins(args.macro_lef)
        lef_macros = {path: set(read_supply_pins([path])) for path in args.macro_lef}
        levels = []
        for entry in args.level:
            parts = entry.split(":")
            if len(parts) not in (3, 4) or (len(parts) == 4 and parts[3] != "taps"):
                raise GridError(f"--level {entry}: expected NAME:DIR:DEF[:taps]")
            levels.append(parts)
        for net in args.nets.split():
            total = 0.0
            rows = []
            for parts in levels:
                name, folder, def_path = parts[:3]
                voltage_csv = os.path.join(folder, f"{net}.voltage.csv")
                current_csv = os.path.join(folder, f"{net}.current.csv")
                for path in (voltage_csv, current_csv, def_path):
                    if not os.path.isfile(path):
                        raise GridError(f"missing file {path}")
                used = {component["master"] for component in layout_text.Def(def_path).components}
                for path, names in lef_macros.items():
                    if used & names and os.path.getmtime(path) > os.path.getmtime(def_path) \
                            and not (args.allow_newer_lef or args.self_test):
                        raise GridError(f"{path} is newer than {def_path}, so its supply pins may not be those "
                                        "that the layout was made with")
                drop, instance, x, y = worst_drop(voltage_csv, net, args.supply_v, scale)
                total += drop
                rows.append((name, drop, instance, x, y))
                print(f"grid: {name} {net}: worst drop {1000 * drop:.2f} mV ({100 * drop / args.supply_v:.3f}%) "
                      f"at {instance} ({x}, {y})")

                grid = Grid(def_path, net, tech_vias, kinds, macro_pins)
                worst, over, unmatched, entries = check_currents(name, net, current_csv, grid, limits, scale,
                                                                 args.current_fraction, len(parts) == 4)
                currents.append((name, net, entries, unmatched))
                for kind, (share, where, milliamps, limit_ma) in sorted(worst.items()):
                    print(f"grid: {name} {net}: {kind:15} worst {100 * share:6.2f}% of the limit "
                          f"({milliamps:.3f} of {limit_ma:.3f} mA), {where}")
                for share, where in sorted(over, reverse=True)[:5]:
                    faults.append(f"{name} {net}: {100 * share:.1f}% of the limit at {where}")
                if len(over) > 5:
                    faults.append(f"{name} {net}: {len(over) - 5} more over {100 * args.current_fraction:g}%")
                if unmatched:
                    heaviest = max(unmatched, key=lambda item: item[2])
                    faults.append(f"{name} {net}: {len(unmatched)} rows of the solver lie on no supply shape of the "
                                  f"DEF or the macros' LEF, so they cannot be judged; the largest carries "
                                  f"{1000 * heaviest[2]:.3f} mA on {heaviest[0]} at ({heaviest[1][0]:.2f}, {heaviest[1][1]:.2f})")
            drops.append((net, rows, total))
            share = 100 * total / args.supply_v
            verdict = "PASS" if share <= args.drop_limit_pct else "FAIL"
            print(f"grid: {net}: drop of both levels {1000 * total:.2f} mV = {share:.3f}% "
                  f"against {args.drop_limit_pct:g}%: {verdict}")
            if verdict == "FAIL":
                faults.append(f"{net}: drop {share:.3f}% over {args.drop_limit_pct:g}%")
    except (GridError, OSError, KeyError, ValueError) as error:
        print(f"grid: FAIL: {error}")
        return 1

    if args.reports:
        write_reports(args.reports, args, scale, levels, drops, currents, faults)
        print(f"grid: reports in {args.reports}")

    print(f"grid: figures at {scale:g} times the power of the files")
    for note in notes:
        print(f"grid: note: {note}")
    for fault in faults:
        print(f"grid: {fault}")
    if args.self_test:
        print(f"grid: self-test {'PASS: tenfold currents failed' if faults else 'FAIL: tenfold currents passed'}")
        return 0 if faults else 1
    print(f"grid: {'FAIL' if faults else 'PASS'}: drop at most {args.drop_limit_pct:g}% per rail, currents at most "
          f"{100 * args.current_fraction:g}% of the DC limit")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
