#!/usr/bin/env python3
"""Setup and hold at the top's ports from its Liberty views against the flat timing of both levels, by port group."""

import argparse
import bisect
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = [
    ("samples", ["sample*"]),
    ("reports and control word", ["report_*", "fcw_*"]),
    ("APB", ["apb_*"]),
    ("forward bus", ["fwd_in*", "fwd_out*"]),
    ("JTAG", ["tms", "tdi", "tdo", "tdo_en", "bsr_*"]),
]
CHECKS = [("setup", "slow", "max"), ("hold", "fast", "min")]

# The SDC run in tclsh with stand-ins that print the clocks, uncertainties, port budgets and loads. Every other
# command does nothing, and the budgets count from the clock itself, as in a view that has no registers.
SDC_READER = r"""
rename source tcl_source
proc source {file} { if {![string match */sdc.tcl $file]} { uplevel 1 [list tcl_source $file] } }
proc unknown {args} { return "" }
proc option {words name} { set at [lsearch -exact $words $name]; expr {$at < 0 ? "" : [lindex $words $at+1]} }
proc get_ports {patterns} { list ports $patterns }
proc all_inputs {} { list ports * }
proc all_outputs {} { list ports * }
proc at_mean_arrival {clock} { list -clock $clock }
proc create_clock {args} { puts "clock [option $args -name] [option $args -period]" }
proc set_clock_uncertainty {args} {
    foreach side {setup hold} { if {"-$side" in $args} { puts "uncertainty $side [lindex $args end-1]" } }
}
proc budget {kind words} {
    set sides [lmap side {max min} { if {"-$side" in $words} { set side } else continue }]
    if {![llength $sides]} { set sides {max min} }
    set value [lindex [lsearch -all -inline -regexp [lrange $words 0 end-1] {^-?[0-9.]+$}] end]
    foreach pattern [lindex $words end 1] {
        foreach side $sides { puts "$kind [option $words -clock] $side $value $pattern" }
    }
}
proc set_input_delay {args} { budget input $args }
proc set_output_delay {args} { budget output $args }
proc set_load {value ports} { foreach pattern [lindex $ports 1] { puts "load $value $pattern" } }
tcl_source [lindex $argv 0]
"""


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_sdc(path, mode):
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SDC_READER, env=environment, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"the constraints {path} could not be read: {result.stderr.strip()}")
    sdc = {"clocks": {}, "uncertainty": {}, "input": [], "output": [], "load": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "clock":
            sdc["clocks"][words[1]] = float(words[2])
        elif words[0] == "uncertainty":
            sdc["uncertainty"][words[1]] = float(words[2])
        elif words[0] in ("input", "output"):
            clock, side, value, pattern = words[1:]
            sdc[words[0]].append((pattern_regex(pattern), clock, side, float(value)))
        elif words[0] == "load":
            sdc["load"].append((pattern_regex(words[2]), float(words[1])))
    return sdc


def budget(sdc, kind, port, side):
    """(clock, delay) of the last budget that names the port, as the SDC leaves it."""
    found = None
    for regex, clock, budget_side, value in sdc[kind]:
        if budget_side == side and regex.match(port):
            found = (clock, value)
    return found


# Liberty
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith("/*") and token != "\\\n"]
    stack = [Group("file", [])]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in (";", "}"):
            if token == "}":
                stack.pop()
            at += 1
        elif tokens[at + 1] == ":":
            stack[-1].attributes[token] = tokens[at + 2].strip('"')
            at += 3
        else:
            end = tokens.index(")", at)
            args = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attributes[token] = args
    return stack[0]


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return lambda row: row[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    weight = (point - axis[index]) / (axis[index + 1] - axis[index])
    return lambda row: row[index] + weight * (row[index + 1] - row[index])


def lookup(table, templates, variables):
    """The table's value at the named variables, linear in each and extrapolated past its ends."""
    template = templates[table.args[0]] if table.args and table.args[0] in templates else {}
    axes = []
    for number in (1, 2):
        name = template.get(f"variable_{number}")
        if name is None:
            break
        axis = numbers(table.attributes.get(f"index_{number}", template.get(f"index_{number}", [])))
        axes.append((axis, variables[name]))
    values = [numbers([row]) for row in table.attributes["values"]]
    if len(axes) == 1:
        return interpolate(axes[0][0], axes[0][1])([value for row in values for value in row])
    rows = [interpolate(axes[1][0], axes[1][1])(row) for row in values]
    return interpolate(axes[0][0], axes[0][1])(rows)


def read_view(path):
    """{pin: (direction, capacitance, [timing groups])} of the view's one cell, and its table templates."""
    library = parse_liberty(path).find("library")
    if not library:
        raise RuntimeError(f"{path} holds no library")
    templates = {group.args[0]: group.attributes for group in library[0].find("lu_table_template")}
    cells = library[0].find("cell")
    if len(cells) != 1:
        raise RuntimeError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            members = [(group, group)]
        elif group.kind == "bus":
            members = [(pin, group) for pin in group.find("pin")]
        else:
            continue
        for pin, owner in members:
            direction = pin.attributes.get("direction", owner.attributes.get("direction"))
            capacitance = float(pin.attributes.get("capacitance", owner.attributes.get("capacitance", 0)))
            pins[pin.args[0]] = (direction, capacitance, pin.find("timing"))
    return pins, templates


def view_slack(pin, view, templates, sdc, check, slews):
    """Worst slack of the view's arcs at a pin against its SDC budget, with the flat run's slews and the SDC's load."""
    direction, capacitance, timings = view
    side = "max" if check == "setup" else "min"
    uncertainty = sdc["uncertainty"].get(check, 0.0)
    own = budget(sdc, "input" if direction == "input" else "output", pin, side)
    if own is None or not timings:
        return None
    clock, delay = own
    period = sdc["clocks"][clock]
    load = capacitance + next((value for regex, value in reversed(sdc["load"]) if regex.match(pin)), 0.0)
    worst = None
    for timing in timings:
        kind = timing.attributes.get("timing_type", "combinational")
        related = timing.attributes.get("related_pin")
        early = "sdf_cond" in timing.attributes
        variables = {"related_pin_transition": slews.get(related, 0.0), "constrained_pin_transition": slews.get(pin, 0.0),
                     "input_net_transition": slews.get(related, 0.0), "total_output_net_capacitance": load}
        if direction == "input" and kind.startswith(check + "_"):
            if related != clock:
                continue
            margin = max(lookup(table, templates, variables) for table in timing.groups
                         if table.kind in ("rise_constraint", "fall_constraint"))
            falling = kind.endswith("falling")
            if check == "setup":
                slack = (period / 2 if falling else period) - delay - margin - uncertainty
            else:
                slack = delay + (period / 2 if falling else 0.0) - margin - uncertainty
        elif direction == "output" and kind in ("rising_edge", "falling_edge", "combinational"):
            if early != (check == "hold"):
                continue
            tables = [lookup(table, templates, variables) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall")]
            arrival = max(tables) if check == "setup" else min(tables)
            if kind == "combinational":
                source = budget(sdc, "input", related, side)
                if source is None or source[0] != clock:
                    continue
                arrival += source[1]
            elif kind == "falling_edge":
                arrival += period / 2
            slack = period - delay - arrival - uncertainty if check == "setup" else arrival + delay - uncertainty
        else:
            continue
        worst = slack if worst is None else min(worst, slack)
    return worst


# Flat timing
def run_flat(args, corner, libs, log):
    environment = dict(os.environ, SIGNOFF_MODE=args.mode, PORT_LIBS=" ".join(libs), PORT_TOP=args.top,
                       PORT_NETLISTS=f"{args.partition_netlist} {args.top_netlist}", PORT_TOP_SPEF=args.top_spef,
                       PORT_PARTITIONS=args.partitions, PORT_PARTITION_SPEF=args.partition_spef, PORT_SDC=args.sdc)
    with open(log, "w") as output:
        try:
            status = subprocess.run(shlex.split(args.run) + [os.path.join(HERE, "port_slacks.tcl")], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {args.timeout} s\n")
            status = 124
    if status != 0:
        raise RuntimeError(f"the flat timing at {corner} failed, see {log}")
    flat = {"mean": {}, "driver": {}, "slew": {}, "ports": {}}
    for line in open(log):
        words = line.split()
        if not words:
            continue
        if words[0] == "mean":
            flat["mean"][words[1]] = float(words[2])
        elif words[0] == "driver":
            flat["driver"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "slew":
            flat["slew"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "port" and words[4] != "none":
            name, direction, side = words[1:4]
            slack, arrival, required = (float(word) for word in words[4:7])
            flat["ports"][(name, side)] = dict(direction=direction, slack=slack, arrival=arrival, required=required,
                                               clock=words[7], start=words[8], end=words[9])
    if not flat["ports"]:
        raise RuntimeError(f"the flat timing at {corner} gave no port slacks, see {log}")
    return flat


def shift(sdc, flat, port, check):
    """How far the flat run moves the port's slack by counting its budget from the clock at the registers, with the
    SDC's driver on inputs; None where it can't be split off (a path from input to output)."""
    side = "max" if check == "setup" else "min"
    entry = flat["ports"][(port, side)]
    uncertainty = sdc["uncertainty"].get(check, 0.0)
    if entry["direction"] == "input":
        clock, delay = budget(sdc, "input", port, side)
        moved = entry["arrival"] - delay
        return -moved if check == "setup" else moved
    if entry["start"] != port and budget(sdc, "input", entry["start"], side):
        return None
    clock, delay = budget(sdc, "output", port, side)
    period = sdc["clocks"][clock]
    if check == "setup":
        return entry["required"] - (period - delay - uncertainty)
    return (uncertainty - delay) - entry["required"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default="build/handoff", help="folder of the top's Liberty views")
    parser.add_argument("--top", default="livorno_cs")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--partitions", default="u_antenna0 u_antenna1 u_antenna2 u_antenna3")
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--fast-lib", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--run", required=True, help="timer command; the Tcl script is added")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        views = {corner: os.path.join(args.views, f"{args.top}_{corner}.lib") for corner in ("slow", "fast")}
        for path in [args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef, args.sdc,
                     *views.values(), *args.slow_lib, *args.fast_lib]:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing file {path}")
        sdc = read_sdc(args.sdc, args.mode)
        if not sdc["clocks"] or not sdc["input"] or not sdc["output"]:
            raise RuntimeError(f"no clocks or port budgets read from {args.sdc}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {corner: pool.submit(run_flat, args, corner, libs, os.path.join(args.work, f"{args.mode}_{corner}.log"))
                    for corner, libs in (("slow", args.slow_lib), ("fast", args.fast_lib))}
            parsed = {corner: pool.submit(read_view, path) for corner, path in views.items()}
            flat = {corner: job.result() for corner, job in jobs.items()}
            view = {corner: job.result() for corner, job in parsed.items()}
    except (RuntimeError, OSError) as error:
        print(f"port views: FAIL: {error}")
        return 1

    rows = []
    problems = []
    unused = set()
    for group, patterns in GROUPS:
        regexes = [pattern_regex(pattern) for pattern in patterns]
        members = sorted(pin for pin in view["slow"][0] if any(regex.match(pin) for regex in regexes))
        if not members:
            problems.append(f"{group}: no pin of the view matches {' '.join(patterns)}")
            continue
        for direction in ("input", "output"):
            pins = [pin for pin in members if view["slow"][0][pin][0] == direction]
            if not pins:
                continue
            for check, corner, side in CHECKS:
                pins_of_view, templates = view[corner]
                slews = {name: values[0 if side == "max" else 1] for name, values in flat[corner]["slew"].items()}
                modelled = {}
                timed = {}
                for pin in pins:
                    if pin not in pins_of_view:
                        problems.append(f"{group}: {pin} is missing from the {corner} view")
                        continue
                    slack = view_slack(pin, pins_of_view[pin], templates, sdc, check, slews)
                    if slack is not None:
                        modelled[pin] = slack
                    if (pin, side) in flat[corner]["ports"]:
                        timed[pin] = flat[corner]["ports"][(pin, side)]["slack"]
                    if slack is None and (pin, side) not in flat[corner]["ports"]:
                        unused.add(pin)
                if not modelled or not timed:
                    problems.append(f"{group} {direction}s: no {check} slack from the "
                                    f"{'view' if not modelled else 'flat timing'}")
                    continue
                view_pin = min(modelled, key=modelled.get)
                flat_port = min(timed, key=timed.get)
                reasons = []
                moved = shift(sdc, flat[corner], flat_port, check)
                entry = flat[corner]["ports"][(flat_port, side)]
                clock = budget(sdc, direction, flat_port, side)[0]
                if moved is not None and flat_port in modelled:
                    # The launch or capture clock's late or early arrival carries the clock port's driver
                    early, late = flat[corner]["driver"].get(clock, (0.0, 0.0))
                    driver = {("input", "setup"): early, ("input", "hold"): -late,
                              ("output", "setup"): -late, ("output", "hold"): early}[(direction, check)]
                    rest = timed[flat_port] - modelled[flat_port] - moved - driver
                    drives = "the port and clock" if direction == "input" else "the clock"
                    reasons.append(f"the flat run counts the budget from the mean {clock} arrival "
                                   f"({flat[corner]['mean'][clock]:.3f} ns) and drives {drives} with the SDC's cell, "
                                   f"{moved:+.3f} and {driver:+.3f} ns at {flat_port}, {rest:+.3f} ns left")
                elif moved is None:
                    reasons.append(f"{flat_port} is timed from {entry['start']} through the block, "
                                   f"so both budgets count from the same clock")
                if entry["clock"] not in (clock, "-"):
                    reasons.append(f"the flat path starts on {entry['clock']}, under an exception the view leaves out")
                if view_pin != flat_port:
                    reasons.append(f"the view's worst pin is {view_pin}")
                rows.append((f"{group} ({direction}s)", corner, check, f"{modelled[view_pin]:.3f}",
                             f"{timed[flat_port]:.3f}", f"{timed[flat_port] - modelled[view_pin]:+.3f}",
                             "; ".join(reasons)))

    header = ("Group", "Corner", "Check", "View slack (ns)", "Flat slack (ns)", "Difference (ns)", "Reason")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    table = "\n".join(lines) + "\n"
    if unused:
        table += f"\nPins with no arc in the view and no path in the flat run: {', '.join(sorted(unused))}.\n"
    out = os.path.join(args.work, "ports.rst")
    with open(out, "w") as output:
        output.write(table)
    for row in rows:
        print(f"{row[0]:34} {row[1]:5} {row[2]:6} {row[3]:>8} {row[4]:>8} {row[5]:>8}")
    if problems:
        for problem in problems:
            print(f"port views: {problem}")
        print(f"port views: FAIL: {len(problems)} groups or checks could not be compared, see {out}")
        return 1
    print(f"port views: PASS: {len(rows)} group checks compared, table in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
