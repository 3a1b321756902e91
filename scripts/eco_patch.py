#!/usr/bin/env python3
"""Functional ECO patch: the logic of the new synthesized netlist that the routed database lacks, as odb edits."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

import netlist

BLOCKS = 64
BLOCK_BITS = 256
PATTERN_BITS = BLOCKS * BLOCK_BITS
# Each anchor's bias in a block: the number of extra random words ANDed in (a rare 1) or ORed in (a rare 0)
BIAS_DEPTHS = (0, 0, 2, -2, 4, -4)
MASK = (1 << PATTERN_BITS) - 1
# A net is taken for another only when its values are that rich, so that two rare conditions that both read 0 on
# every pattern are never confused
MIN_ONES = 64


# Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\[\]!\'&|^*+\-:]+|[(){};,]', text)


def liberty_cells(path, cells):
    """Pin directions and output functions of every cell, and whether it holds state."""
    items = liberty_tokens(open(path).read())
    stack = []
    index = 0
    cell = None
    pin = None
    while index < len(items):
        token = items[index]
        if token == "}":
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "(":
            close = items.index(")", index)
            args = [a.strip('"') for a in items[index + 2:close] if a != ","]
            after = items[close + 1] if close + 1 < len(items) else ";"
            if after == "{":
                group = token
                if group == "cell":
                    cell = cells.setdefault(args[0], {"pins": {}, "functions": {}, "state": False})
                    stack.append("cell")
                elif group in ("pin", "bus") and cell is not None and stack.count("cell") and stack[-1] == "cell":
                    pin = args[0]
                    cell["pins"].setdefault(pin, None)
                    stack.append("pin")
                else:
                    if group in ("ff", "latch", "statetable") and cell is not None and stack[-1] == "cell":
                        cell["state"] = True
                    stack.append(group)
                index = close + 2
            else:
                index = close + 2 if after == ";" else close + 1
            continue
        if index + 2 < len(items) and items[index + 1] == ":":
            value = items[index + 2].strip('"')
            if pin is not None and stack[-1] == "pin":
                if token == "direction":
                    cell["pins"][pin] = value
                elif token == "function":
                    cell["functions"][pin] = value
            if token == "clock_gating_integrated_cell" and cell is not None:
                cell["state"] = True
            index += 3
            if index < len(items) and items[index] == ";":
                index += 1
            continue
        index += 1
    return cells


def compile_function(text):
    """A Liberty function as a Python lambda over a dict of pin values (bit-parallel integers)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&|^*+()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "'")):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# Netlists
class Design:
    def __init__(self, path, cells):
        modules = netlist.read(path)
        tops = [m for m in modules.values() if m.instances]
        if len(tops) != 1:
            raise SystemExit(f"{path}: expected one module with instances, found {len(tops)}")
        self.module = module = tops[0]
        self.cells = cells
        self.instances = {instance.name: instance for instance in module.instances}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        for name, direction in module.directions.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                    self.inputs.add(bit)
        self.outputs = [bit for name, d in module.directions.items() if d == "output" for bit in module.bits(name)]
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise SystemExit(f"{path}: no Liberty view for {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = self.direction(cell, pin)
                for offset, bit in enumerate(bits):
                    key = self.pin_key(pin, bits, offset)
                    if direction == "output":
                        self.driver[bit] = ("cell", instance.name, key)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, key))

    @staticmethod
    def direction(cell, pin):
        if pin in cell["pins"]:
            return cell["pins"][pin]
        raise SystemExit(f"pin {pin} of a cell has no direction in its Liberty view")

    @staticmethod
    def pin_key(pin, bits, offset):
        return pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"

    def is_boundary(self, instance):
        cell = self.cells[instance.cell]
        return cell["state"] or not cell["functions"]

    def compare_points(self):
        """Inputs of every register, latch, clock gate and macro, and every output port."""
        points = {}
        for instance in self.module.instances:
            if not self.is_boundary(instance):
                continue
            for pin, bits in instance.pins.items():
                if self.direction(self.cells[instance.cell], pin) == "output":
                    continue
                for offset, bit in enumerate(bits):
                    points[(instance.name, self.pin_key(pin, bits, offset))] = bit
        for bit in self.outputs:
            points[("port", bit)] = bit
        return points


class Simulator:
    """Values of nets over random patterns, with every register, macro output and input port as a free input."""

    def __init__(self, design, anchors):
        self.design = design
        self.anchors = anchors
        self.values = {}
        self.functions = {}

    def anchor_value(self, key):
        """Random values in blocks, each block with its own bias for every anchor, so that conditions on many
        bits (a state code, a full counter) come true in some blocks"""
        if key not in self.anchors:
            generator = random.Random(repr(key))
            value = 0
            for block in range(BLOCKS):
                depth = generator.choice(BIAS_DEPTHS)
                word = generator.getrandbits(BLOCK_BITS)
                for _ in range(abs(depth)):
                    if depth > 0:
                        word &= generator.getrandbits(BLOCK_BITS)
                    else:
                        word |= generator.getrandbits(BLOCK_BITS)
                value |= word << (block * BLOCK_BITS)
            self.anchors[key] = value
        return self.anchors[key]

    def value(self, bit):
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net == "1'b0":
                self.values[net] = 0
                stack.pop()
                continue
            if net == "1'b1":
                self.values[net] = MASK
                stack.pop()
                continue
            driver = self.design.driver.get(net)
            if driver is None:
                self.values[net] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[net] = self.anchor_value(("port", net))
                stack.pop()
                continue
            if driver[0] == "assign":
                source = driver[1]
                if source in self.values:
                    self.values[net] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            instance = self.design.instances[driver[1]]
            if self.design.is_boundary(instance):
                self.values[net] = self.anchor_value((instance.name, driver[2]))
                stack.pop()
                continue
            inputs = [bits[0] for pin, bits in instance.pins.items()
                      if self.design.direction(self.design.cells[instance.cell], pin) != "output" and bits]
            missing = [b for b in inputs if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            cell = self.design.cells[instance.cell]
            function = self.functions.get((instance.cell, driver[2]))
            if function is None:
                function = compile_function(cell["functions"][driver[2]])
                self.functions[(instance.cell, driver[2])] = function
            pins = {pin: self.values[bits[0]] for pin, bits in instance.pins.items()
                    if bits and self.design.direction(cell, pin) != "output"}
            self.values[net] = function(pins) & MASK
            stack.pop()
        return self.values[bit]


def rich(value):
    ones = bin(value).count("1")
    return MIN_ONES <= ones <= PATTERN_BITS - MIN_ONES


# Verilog of a flat netlist with the patch in it, for the comparison
def reference(bit, module):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if bit.startswith("1'b"):
        return bit
    if match and match.group(1) in module.widths:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return escape(bit)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_verilog(path, module, instances, extra_nets):
    lines = [f"module {module.name} ({', '.join(escape(p) for p in module.port_order)});"]
    declared = set()
    for name, direction in module.directions.items():
        width = module.widths.get(name)
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{escape(name)};")
        declared.add(name)
    for name, width in module.widths.items():
        if name not in declared:
            lines.append(f"  wire [{width[0]}:{width[1]}] {escape(name)};")
            declared.add(name)
    scalars = set(extra_nets)
    for instance in instances:
        for bits in instance.pins.values():
            for bit in bits:
                match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
                if not bit.startswith("1'b") and not (match and match.group(1) in module.widths) and bit not in declared:
                    scalars.add(bit)
    for target, source in module.assigns:
        for bit in (target, source):
            match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
            if not bit.startswith("1'b") and not (match and match.group(1) in module.widths) and bit not in declared:
                scalars.add(bit)
    lines.extend(f"  wire {escape(name)};" for name in sorted(scalars))
    for target, source in module.assigns:
        lines.append(f"  assign {reference(target, module)} = {reference(source, module)};")
    for instance in instances:
        pins = []
        for pin, bits in instance.pins.items():
            if not bits:
                pins.append(f".{pin}()")
            elif len(bits) == 1:
                pins.append(f".{pin}({reference(bits[0], module)})")
            else:
                pins.append(f".{pin}({{{', '.join(reference(b, module) for b in bits)}}})")
        lines.append(f"  {instance.cell} {escape(instance.name)} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def compare(command, old_path, new_path, work):
    """Points that differ, by the comparison command: an empty list when the netlists are equal."""
    result = subprocess.run(command + [old_path, new_path, work], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode > 1:
        raise SystemExit(f"comparison gave no answer (exit {result.returncode}): {result.stdout[-400:]}")
    points = [line for line in open(os.path.join(work, "points.txt")).read().split("\n") if line]
    if result.returncode == 1 and not points:
        raise SystemExit("comparison found a difference but listed no point")
    return points if result.returncode == 1 else []


def point_key(name, design):
    """A compare point as the comparison names it: a register's data, a macro's input pin or an output port."""
    if name.endswith(":data"):
        return (name[:-len(":data")], "D")
    if ":" in name:
        raise SystemExit(f"compare point {name}: only register data, macro inputs and outputs are patched")
    if name in design.outputs:
        return ("port", name)
    instance, _, pin = name.rpartition(".")
    if instance in design.instances:
        return (instance, pin)
    raise SystemExit(f"compare point {name} is neither a register, a macro pin nor an output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--compare", required=True, help="comparison command: COMMAND OLD NEW WORK_DIR")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--no-reuse", action="store_true",
                        help="copy every cone down to registers, ports and macros, and read no released net")
    parser.add_argument("--net-slack", help="worst setup slack at each released net's driver (net slack)")
    parser.add_argument("--reuse-min-slack", type=float, default=0.0,
                        help="a released net is read by the new logic only with at least this slack (ns)")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    command = shlex.split(args.compare)

    cells = {}
    for path in args.lib:
        liberty_cells(path, cells)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    routed = Design(args.routed, cells)
    old_points = old.compare_points()
    new_points = new.compare_points()
    added = sorted(set(new_points) - set(old_points))
    if added:
        raise SystemExit(f"the new netlist has compare points that the old lacks: {added[:10]}")

    # Nets of the routed database by their value in the old netlist, for reuse inside the copied cones
    # Scan and test inputs are held off, as in the functional modes
    anchors = {("port", name): 0 for name in ("scan_en", "test_mode")}
    old_sim = Simulator(old, anchors)
    new_sim = Simulator(new, anchors)
    routed_sim = Simulator(routed, anchors)
    for net in old.driver:
        old_sim.value(net)
    # Nets on paths with little slack are left alone, since every load that the new logic adds slows them
    slack = {}
    if args.net_slack:
        for line in open(args.net_slack):
            name, _, value = line.strip().rpartition(" ")
            try:
                slack[name] = float(value)
            except ValueError:
                slack[name] = float("inf")
    by_value = {}
    for net in sorted(old_sim.values):
        value = old_sim.values[net]
        if net in routed.driver and routed.driver[net][0] != "port" and rich(value):
            if args.net_slack and slack.get(net, float("-inf")) < args.reuse_min_slack:
                continue
            # Timing repair may have remapped the released logic, so a net keeps its name but not always its
            # function: the routed net must carry the old netlist's values
            if routed_sim.value(net) != value:
                continue
            by_value.setdefault(value, net)

    def routed_anchor(key):
        """The routed net that carries an anchor: a register or macro output, or an input port after its buffer."""
        if key[0] == "port":
            net = key[1]
            loads = routed.loads.get(net, [])
            if len(loads) == 1:
                instance = routed.instances[loads[0][0]]
                if instance.cell.startswith("sg13g2_buf") and instance.name.startswith("input"):
                    return instance.pins["X"][0]
            return net
        instance = routed.instances.get(key[0])
        if instance is None:
            raise SystemExit(f"anchor {key[0]} is not in the routed database")
        pin, _, bit = key[1].partition("[")
        bits = instance.pins[pin]
        return bits[0] if not bit else bits[len(bits) - 1 - int(bit[:-1])]

    def old_anchor(key):
        if key[0] == "port":
            return key[1]
        instance = old.instances[key[0]]
        pin, _, bit = key[1].partition("[")
        bits = instance.pins[pin]
        return bits[0] if not bit else bits[len(bits) - 1 - int(bit[:-1])]

    def build(points, banned):
        """Copies of the new netlist's cones for the points. Returns (cells, nets, edits, reused)."""
        copies = {}
        new_nets = {}
        reused = set()
        reuse_of.clear()
        order = []
        edits = []

        def source_of(net):
            if net in new_nets:
                return new_nets[net]
            if net in ("1'b0", "1'b1"):
                high = net == "1'b1"
                output_net = f"{args.prefix}_net_{len(new_nets)}"
                new_nets[net] = output_net
                name = f"{args.prefix}_tie_{len(copies)}"
                copies[name] = ("sg13g2_tiehi" if high else "sg13g2_tielo", {"L_HI" if high else "L_LO": output_net}, None)
                order.append(name)
                return output_net
            if net not in new.driver:
                raise SystemExit(f"net {net} of the new netlist has no driver")
            driver = new.driver[net]
            if driver[0] == "assign":
                return source_of(driver[1])
            if driver[0] == "port":
                return ("anchor", ("port", net))
            instance = new.instances[driver[1]]
            if new.is_boundary(instance):
                return ("anchor", (instance.name, driver[2]))
            if not args.no_reuse and net not in banned:
                value = new_sim.value(net)
                if value in by_value:
                    reused.add(by_value[value])
                    reuse_of.setdefault(current[0], set()).add(net)
                    return ("net", by_value[value])
            name = f"{args.prefix}_{len(copies)}"
            output_net = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[net] = output_net
            pins = {}
            copies[name] = (instance.cell, pins, instance.name)
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if new.direction(cell, pin) == "output":
                    pins[pin] = output_net if bits[0] == net else None
                else:
                    pins[pin] = source_of(bits[0])
            order.append(name)
            return output_net

        current = [None]
        for key in points:
            if key[0] == "port":
                raise SystemExit(f"output port {key[1]} changed: the patch reconnects register and macro pins only")
            current[0] = key
            edits.append((key[0], key[1], source_of(new_points[key])))
        return copies, order, sorted(set(new_nets.values())), edits, reused

    def resolve(source, side):
        """A source in the old netlist ('old') or in the routed database ('routed')."""
        if isinstance(source, str):
            return source
        kind, value = source
        if kind == "net":
            return value
        return old_anchor(value) if side == "old" else routed_anchor(value)

    # Rounds: patch the old netlist, compare it with the new one, and add what still differs. Where a patched point
    # still differs, the nets that its cone took from the old netlist are copied in the next round.
    report = []
    os.makedirs(args.work, exist_ok=True)
    points = []
    banned = set()
    reuse_of = {}
    listed = compare(command, args.old, args.new, os.path.join(args.work, "round_0"))
    report.append(f"round 0: {len(listed)} points differ between the old and the new netlist")
    for round_number in range(1, args.rounds + 1):
        for name in listed:
            key = point_key(name, old)
            if key in points:
                banned.update(reuse_of.get(key, ()))
            else:
                points.append(key)
        copies, order, nets, edits, reused = build(points, banned)
        instances = []
        changed = {(instance, pin): net for instance, pin, net in edits}
        for instance in old.module.instances:
            patched = netlist.Instance(instance.cell, instance.name)
            for pin, bits in instance.pins.items():
                if (instance.name, pin) in changed:
                    patched.pins[pin] = [resolve(changed[(instance.name, pin)], "old")]
                else:
                    patched.pins[pin] = bits
            instances.append(patched)
        for name in order:
            cell, pins, _ = copies[name]
            copy = netlist.Instance(cell, name)
            for pin, source in pins.items():
                copy.pins[pin] = [] if source is None else [resolve(source, "old")]
            instances.append(copy)
        patched_path = os.path.join(args.work, f"patched_{round_number}.v")
        write_verilog(patched_path, old.module, instances, nets)
        listed = compare(command, patched_path, args.new, os.path.join(args.work, f"round_{round_number}"))
        report.append(f"round {round_number}: {len(points)} points patched ({len(banned)} nets barred from reuse), "
                      f"{len(copies)} cells copied, {len(reused)} nets reused, {len(listed)} points still differ")
        if not listed:
            break
    else:
        raise SystemExit(f"the patch did not converge in {args.rounds} rounds")

    report.extend(f"point: {key[0]} {key[1]}" for key in points)
    report.extend(f"copy: {name} {copies[name][0]} (new netlist {copies[name][2]})" for name in order)

    # odb edits
    lines = ["# Generated by scripts/eco_patch.py from the synthesized netlists and the routed netlist: do not edit",
             "set block [ord::get_db_block]", "set db [ord::get_db]", "set ::eco_cells {}", "set ::eco_nets {}", ""]
    lines.append("# Nets")
    for net in nets:
        lines.append(f"lappend ::eco_nets [odb::dbNet_create $block {{{net}}}]")
    lines.append("")
    lines.append("# Cells copied from the new netlist")
    for name in order:
        cell, pins, _ = copies[name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {{{name}}}]")
        lines.append("lappend ::eco_cells $inst")
        for pin, source in sorted(pins.items()):
            if source is None:
                continue
            lines.append(f"eco_connect $inst {pin} {{{resolve(source, 'routed')}}}")
    lines.append("")
    lines.append("# Changed points moved to the new logic")
    for instance, pin, source in edits:
        lines.append(f"eco_reconnect {{{instance}}} {{{pin}}} {{{resolve(source, 'routed')}}}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith(("copy: ", "point: "))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
