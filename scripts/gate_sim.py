"""Gate-level simulation for the own checks: netlist copies, file lists and the simulator run."""

import os
import re
import shlex
import subprocess

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
FLOP_DELAY_NS = 1.0


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def bit_reference(bit, module):
    """A bit as it is written in a connection: a constant, a bus bit or a plain net."""
    if bit.startswith("1'b"):
        return bit
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.widths:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    return escape(bit)


def write_simulation_copy(modules, path, flop_delay=FLOP_DELAY_NS):
    """Writes the modules with every flip-flop output delayed.

    With zero-delay cell models a clock that passes a clock gate or buffer arrives a few delta cycles after the
    ungated clock, so a flop behind it could take its neighbour's new value. A delay on each flop output removes
    that race without changing what the netlist does at the clock edges.
    """
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for module in modules.values():
            out.write(f"module {escape(module.name)} (\n  ")
            out.write(",\n  ".join(escape(port) for port in module.port_order))
            out.write(");\n")
            declared = set()
            for name in module.port_order:
                width = module.widths.get(name)
                vector = f"[{width[0]}:{width[1]}] " if width else ""
                out.write(f"  {module.directions[name]} {vector}{escape(name)};\n")
                declared.add(name)
            for name, width in module.widths.items():
                if name not in declared:
                    out.write(f"  wire [{width[0]}:{width[1]}] {escape(name)};\n")
                    declared.add(name)
            bits = [bit for instance in module.instances for pin_bits in instance.pins.values() for bit in pin_bits]
            bits += [bit for pair in module.assigns for bit in pair]
            plain = {bit for bit in bits if not bit.startswith("1'b") and bit not in declared
                     and bit.split("[")[0] not in module.widths}
            for name in sorted(plain):
                out.write(f"  wire {escape(name)};\n")

            for instance in module.instances:
                delayed = {}
                if "CLK" in instance.pins and flop_delay:
                    delayed = {pin: instance.pins[pin][0] for pin in ("Q", "Q_N") if instance.pins.get(pin)}
                connections = []
                for pin, bits in instance.pins.items():
                    if pin in delayed:
                        inner = escape(f"{instance.name}${pin}")
                        out.write(f"  wire {inner};\n")
                        out.write(f"  assign #{flop_delay} {bit_reference(delayed[pin], module)} = {inner};\n")
                        connections.append(f".{pin}({inner})")
                    elif len(bits) == 1:
                        connections.append(f".{pin}({bit_reference(bits[0], module)})")
                    elif bits:
                        connections.append(f".{pin}({{{', '.join(bit_reference(bit, module) for bit in bits)}}})")
                    else:
                        connections.append(f".{pin}()")
                out.write(f"  {escape(instance.cell)} {escape(instance.name)} ({', '.join(connections)});\n")
            for target, source in module.assigns:
                out.write(f"  assign {bit_reference(target, module)} = {bit_reference(source, module)};\n")
            out.write("endmodule\n\n")


def run(simulator, files, defines, top, work, log_path, timeout, plusargs=()):
    """Runs the simulator command on a file list; returns the exit status and the log's text."""
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as stream:
        for define in defines:
            stream.write(f"+define+{define}\n")
        for path in files:
            stream.write(os.path.abspath(path) + "\n")
    command = shlex.split(simulator) + ["-f", file_list, "--top", top] + list(plusargs)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {timeout} s\n")
            status = 124
    with open(log_path) as log:
        return status, log.read()
