#!/usr/bin/env python3
"""Runs a testbench on the top's RTL or on its netlists, once for each plusarg set, in four states."""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import netlist  # noqa: E402


class BenchError(Exception):
    pass


def float_port(modules, top, port):
    """Leaves an output port of the netlist undriven."""
    module = modules[top]
    bits = set(module.bits(port))
    removed = len(module.assigns)
    module.assigns = [(target, source) for target, source in module.assigns if target not in bits]
    removed -= len(module.assigns)
    for instance in module.instances:
        for pin in gate_sim.OUTPUT_PINS & set(instance.pins):
            if instance.pins[pin] and instance.pins[pin][0] in bits:
                instance.pins[pin] = [f"{instance.name}${pin}$floating"]
                removed += 1
    if not removed:
        raise BenchError(f"nothing drives {port} in {top}")


def stick_output(modules, top, instance_suffix, pin, bit, value):
    """Holds one bit of a macro output at a constant, as a stuck-at fault on its net."""
    module = modules[top]
    found = [instance for instance in module.instances if instance.name.endswith(instance_suffix)]
    if len(found) != 1 or pin not in found[0].pins:
        raise BenchError(f"{len(found)} instances named *{instance_suffix} with pin {pin} in {top}")
    bits = found[0].pins[pin]
    net = bits[len(bits) - 1 - bit]
    bits[len(bits) - 1 - bit] = f"{found[0].name}${pin}${bit}$open"
    module.assigns.append((net, f"1'b{value}"))


def float_rtl_port(rtl_files, work, port):
    """Copies the RTL with the top's output port left unconnected at the instance that drives it."""
    copies = []
    changed = 0
    for path in rtl_files:
        with open(path) as stream:
            text = stream.read()
        text, count = re.subn(rf"\.{port}(\s*)\(\s*{port}\s*\)", rf".{port}\1()", text)
        if count:
            path = os.path.join(work, os.path.basename(path))
            with open(path, "w") as stream:
                stream.write(text)
            changed += count
        copies.append(path)
    if not changed:
        raise BenchError(f"no instance connection of {port} found to damage")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--netlist-top", default="livorno_cs")
    parser.add_argument("--model", action="append", default=[], help="cell and macro simulation models")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--top", required=True, help="the bench's module")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run, space separated")
    parser.add_argument("--pass-text", required=True, help="line that a passing run prints")
    parser.add_argument("--simulator", required=True, help="simulator command; -f FILES --top TOP are added")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--flop-delay", type=float, default=gate_sim.FLOP_DELAY_NS, help="ns, 0 for none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true", help="damage the design and expect a failing run")
    parser.add_argument("--damage", help="float:PORT or stuck:INSTANCE:PIN:BIT:VALUE, for --self-test")
    args = parser.parse_args()

    if bool(args.rtl) == bool(args.netlist):
        print("bench: FAIL: give either --rtl or --netlist")
        return 1
    work = os.path.join(args.work, "damaged" if args.self_test else "intact")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    try:
        for path in args.rtl + args.netlist + args.bench + args.model:
            if not os.path.isfile(path):
                raise BenchError(f"missing file {path}")
        kind, _, detail = (args.damage or "").partition(":")
        if args.self_test and kind not in ("float", "stuck"):
            raise BenchError("--self-test needs --damage float:PORT or stuck:INSTANCE:PIN:BIT:VALUE")
        design = list(args.rtl)
        if args.netlist:
            modules = {}
            for path in args.netlist:
                modules.update(netlist.read(path))
            if args.netlist_top not in modules:
                raise BenchError(f"no module {args.netlist_top} in the netlists")
            if args.self_test and kind == "float":
                float_port(modules, args.netlist_top, detail)
            elif args.self_test:
                instance, pin, bit, value = detail.split(":")
                stick_output(modules, args.netlist_top, instance, pin, int(bit), int(value))
            design = [os.path.join(work, "netlist.v")]
            gate_sim.write_simulation_copy(modules, design[0], args.flop_delay)
        elif args.self_test:
            if kind != "float":
                raise BenchError("the RTL can only be damaged by float:PORT")
            design = float_rtl_port(args.rtl, work, detail)
    except (BenchError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"bench: FAIL: {error}")
        return 1

    failed = []
    for index, plusargs in enumerate(args.run or [""]):
        run_dir = os.path.join(work, f"run{index}")
        os.makedirs(run_dir)
        files = args.model + design + args.bench
        status, log = gate_sim.run(args.simulator, files, args.define, args.top, run_dir,
                                   os.path.join(run_dir, "simulation.log"), args.timeout, plusargs.split())
        passed = status == 0 and re.search(rf"^{re.escape(args.pass_text)}\s*$", log, re.MULTILINE) \
            and not re.search(r"^(ERROR|Error|error|%Error)|BENCH FAIL", log, re.MULTILINE)
        errors = [line for line in log.splitlines() if re.search(r"error|FAIL|timed out", line, re.IGNORECASE)]
        label = plusargs or "default run"
        if passed:
            print(f"bench: {label}: passed")
        else:
            failed.append(label)
            print(f"bench: {label}: FAILED (exit {status}), {os.path.join(run_dir, 'simulation.log')}")
            for line in errors[:5]:
                print(f"bench:   {line.strip()[:300]}")

    if args.self_test:
        if failed:
            print(f"bench: self-test PASS: the damaged design ({args.damage}) failed {len(failed)} run(s)")
            return 0
        print(f"bench: self-test FAIL: the damaged design ({args.damage}) passed")
        return 1
    if failed:
        print(f"bench: FAIL: {len(failed)} of {len(args.run or [''])} runs")
        return 1
    print(f"bench: PASS: {len(args.run or [''])} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
