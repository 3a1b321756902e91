#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import netlist  # noqa: E402


class ChainError(Exception):
    pass


def load_index(modules, module):
    loads = {}
    for instance in module.instances:
        child = modules.get(instance.cell)
        for pin, bits in instance.pins.items():
            if child is not None:
                if child.directions.get(pin) != "input":
                    continue
                port_bits = child.bits(pin)
            else:
                if pin in gate_sim.OUTPUT_PINS:
                    continue
                port_bits = [pin] * len(bits)
            for port_bit, net in zip(port_bits, bits):
                loads.setdefault(net, []).append((instance, pin, port_bit))
    for target, source in module.assigns:
        loads.setdefault(source, []).append((None, target, None))
    return loads


def output_net(instance):
    for pin in ("X", "Y", "Q"):
        if instance.pins.get(pin):
            return instance.pins[pin][0]
    raise ChainError(f"{instance.name} has no output")


def next_stops(modules, module, loads, net, scan_in, scan_out):
    """Scan inputs reached from a net through buffers, inverters and assigns, with their inversion."""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(rf"{scan_out}(\[\d+\])?", net):
            stops.append(("port", net, parity))
        for instance, pin, port_bit in loads.get(net, []):
            if instance is None:
                queue.append((pin, parity))
            elif instance.cell in modules:
                if pin == scan_in:
                    stops.append(("child", (instance, port_bit), parity))
            elif pin == "SCD":
                stops.append(("flop", instance, parity))
            elif pin == "A" and gate_sim.BUFFER.match(instance.cell):
                queue.append((output_net(instance), parity))
            elif pin == "A" and gate_sim.INVERTER.match(instance.cell):
                queue.append((output_net(instance), parity ^ 1))
    return stops


def trace(modules, module, start, scan_in, scan_out, memo):
    """Flops from a scan input bit of a module to the scan output bit it reaches, and the chain's inversion."""
    key = (module.name, start)
    if key in memo:
        return memo[key]
    if ("loads", module.name) not in memo:
        memo[("loads", module.name)] = load_index(modules, module)
    loads = memo[("loads", module.name)]
    flops = []
    parity = 0
    net = start
    while True:
        stops = next_stops(modules, module, loads, net, scan_in, scan_out)
        if len(stops) != 1:
            where = ", ".join(describe(stop) for stop in stops) or "nothing"
            raise ChainError(f"{module.name}: from {start}, after {len(flops)} flops, net {net} reaches {where}")
        kind, what, hop_parity = stops[0]
        parity ^= hop_parity
        if kind == "port":
            memo[key] = (flops, what, parity)
            return memo[key]
        if kind == "flop":
            flops.append(what.name)
            if len(flops) > 100000:
                raise ChainError(f"{module.name}: the chain from {start} loops")
            net = what.pins["Q"][0]
            continue
        instance, port_bit = what
        child = modules[instance.cell]
        inner, exit_bit, inner_parity = trace(modules, child, port_bit, scan_in, scan_out, memo)
        flops.extend(f"{instance.name}/{name}" for name in inner)
        parity ^= inner_parity
        exit_port = exit_bit.split("[")[0]
        net = dict(zip(child.bits(exit_port), instance.pins[exit_port]))[exit_bit]


def describe(stop):
    kind, what, _ = stop
    if kind == "flop":
        return f"flop {what.name}"
    if kind == "child":
        return f"{what[0].name}.{what[1]}"
    return f"port {what}"


def scan_flops(modules, module, prefix=""):
    found = []
    for instance in module.instances:
        if instance.cell in modules:
            found.extend(scan_flops(modules, modules[instance.cell], f"{prefix}{instance.name}/"))
        elif "SCD" in instance.pins:
            found.append(prefix + instance.name)
    return found


def write_bench(path, top, module, args, pattern):
    width = module.widths.get(args.scan_in, (0, 0))[0] + 1
    ties = dict(item.split("=", 1) for item in args.tie)
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        if port == args.scan_in:
            connections.append(f".{port}(scan_in_bits)")
        elif port == args.scan_out:
            connections.append(f".{port}(scan_out_bits)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in args.clock:
            connections.append(f".{port}(clock)")
        elif port in ties:
            connections.append(f".{port}({ties[port]})")
        else:
            connections.append(f".{port}('0)")
    bits = "".join(str(bit) for bit in pattern)
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CYCLES = {len(pattern)};
  localparam bit [CYCLES-1:0] PATTERN = {len(pattern)}'b{bits[::-1]};
  localparam real HALF_PERIOD = {args.period_ns / 2};

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in_bits = '0;
  wire [{width - 1}:0] scan_out_bits;
  int file;

  {top} dut ({", ".join(connections)});

  initial begin
    file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in_bits = {{{width}{{PATTERN[cycle]}}}};
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      $fwrite(file, "%0d %b\\n", cycle, scan_out_bits);
    end
    $fclose(file);
    $finish;
  end
endmodule
""")
    return width


def compare(path, chains, width, pattern):
    """Mismatches of each chain's output against its input delayed by the chain's length."""
    seen = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != width:
                raise ChainError(f"unparsed line in {path}: {line.strip()!r}")
            seen[int(fields[0])] = fields[1][::-1]
    if len(seen) != len(pattern):
        raise ChainError(f"{path} has {len(seen)} cycles, the bench drives {len(pattern)}")
    faults = []
    for index, (length, parity) in chains.items():
        wrong = []
        for cycle in range(length - 1, len(pattern)):
            expected = str(pattern[cycle - length + 1] ^ parity)
            if seen[cycle][index] != expected:
                wrong.append((cycle, seen[cycle][index], expected))
        if wrong:
            cycle, got, expected = wrong[0]
            faults.append(f"chain {index}: {len(wrong)} wrong cycles, first at cycle {cycle} ({got}, expected {expected})")
    return faults


def damage(modules, top_module, first_flop):
    """Ties the shift input of one flop low in the simulated copy."""
    path = first_flop.split("/")
    module = top_module
    for name in path[:-1]:
        module = modules[next(instance.cell for instance in module.instances if instance.name == name)]
    instance = next(instance for instance in module.instances if instance.name == path[-1])
    instance.pins["SCD"] = ["1'b0"]


def check(args, modules, damaged):
    top_module = modules[args.top]
    memo = {}
    chains = {}
    flops_on_chains = set()
    report = []
    for start in top_module.bits(args.scan_in):
        flops, end, parity = trace(modules, top_module, start, args.scan_in, args.scan_out, memo)
        index = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
        if end != start.replace(args.scan_in, args.scan_out, 1):
            raise ChainError(f"the chain from {start} ends at {end}")
        if not flops:
            raise ChainError(f"the chain from {start} holds no flop")
        chains[index] = (len(flops), parity, flops)
        flops_on_chains.update(flops)
        report.append(f"chain {index}: {len(flops)} flops{' inverted' if parity else ''}")

    every = scan_flops(modules, top_module)
    missing = sorted(set(every) - flops_on_chains)
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    if len(flops_on_chains) != sum(length for length, _, _ in chains.values()):
        raise ChainError("a flop is on two chains")
    for name in args.on_chain:
        holding = [index for index, (_, _, flops) in chains.items() if name in flops]
        if not holding:
            raise ChainError(f"the flop {name} is on no chain")
        position = chains[holding[0]][2].index(name)
        report.append(f"chain {holding[0]}: holds {name} at place {position + 1} of {chains[holding[0]][0]}")

    longest = max(length for length, _, _ in chains.values())
    flush = longest + 2
    ones = longest + 8 + (longest % 2)
    pattern = [0] * flush + [1 - index % 2 for index in range(ones)] + [0] * (longest + 2)

    work = os.path.join(args.work, "damaged" if damaged else "intact")
    os.makedirs(work, exist_ok=True)
    if damaged:
        length, _, flops = chains[min(chains)]
        damage(modules, top_module, flops[length // 2])
    gate_sim.write_simulation_copy(modules, os.path.join(work, "netlist.v"), args.flop_delay)
    width = write_bench(os.path.join(work, "scan_shift_tb.v"), args.top, top_module, args, pattern)
    output = os.path.join(work, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    status, log = gate_sim.run(args.simulator, args.model + [os.path.join(work, "netlist.v"),
                               os.path.join(work, "scan_shift_tb.v")], args.define, "scan_shift_tb", work,
                               os.path.join(work, "simulation.log"), args.timeout)
    if status != 0 or not os.path.exists(output):
        raise ChainError(f"the simulation failed (exit {status}), see {os.path.join(work, 'simulation.log')}")
    faults = compare(output, {index: chain[:2] for index, chain in chains.items()}, width, pattern)
    return report, faults, len(pattern)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's and its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro simulation models")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="simulator command; -f FILES --top TOP are added")
    parser.add_argument("--clock", action="append", default=[], help="clock inputs driven at the shift period")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE for an input held during the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--flop-delay", type=float, default=gate_sim.FLOP_DELAY_NS, help="ns, 0 for none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true", help="tie one shift input low and expect a failure")
    parser.add_argument("--on-chain", action="append", default=[], help="a flop, by instance path, that must be on a chain")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlist:
            for name, module in netlist.read(path).items():
                if name in modules:
                    raise ChainError(f"module {name} is defined twice")
                modules[name] = module
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {', '.join(args.netlist)}")
        report, faults, cycles = check(args, modules, args.self_test)
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1

    for line in sorted(report, key=lambda text: int(text.split()[1].rstrip(":"))):
        print(f"scan shift: {line}")
    for line in faults:
        print(f"scan shift: {line}")
    if args.self_test:
        if faults:
            print(f"scan shift: self-test PASS: the damaged chain was found ({len(faults)} chain)")
            return 0
        print("scan shift: self-test FAIL: a shift input tied low went unseen")
        return 1
    if faults:
        print(f"scan shift: FAIL: {len(faults)} of {len(report)} chains")
        return 1
    print(f"scan shift: PASS: {len(report)} chains, {cycles} shift cycles of 0101 and all-zero patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
