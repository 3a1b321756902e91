"""Placed antenna partition and its layout settings against the floorplan and scan targets."""

import argparse
import os
import re
import sys

import odb

UTILIZATION_MAX = 52.0
UTILIZATION_MIN = 40.0
PIN_LAYERS = {"Metal2", "Metal4"}
SUPPLY_PIN_LAYER = "TopMetal1"
TOP_ROUTING_LAYER = "Metal5"
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
CHAIN_COUNT = 6
CHAIN_MAX_LENGTH = 1500
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.meta(\\?\[[0-9]+\\?\])?\$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
show = print


def read_config(path, settings=None):
    """Exported settings, with those of an included configuration read where the include stands."""
    settings = {} if settings is None else settings
    own_dir = os.path.dirname(os.path.abspath(path))
    folders = {}
    for line in open(path):
        found = re.match(r"\s*(\w+)\s*:=\s*\$\(patsubst %/,%,\$\(dir \$\(abspath \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)\)\s*$", line)
        if found:
            folders[found.group(1)] = own_dir
            continue
        found = re.match(r"\s*include\s+(.*?)\s*$", line)
        if found:
            included = re.sub(r"\$\((\w+)\)", lambda name: folders.get(name.group(1), name.group(0)), found.group(1))
            if "$(" in included or not os.path.isfile(included):
                raise SystemExit(f"floorplan check: include not understood in {path}: {line.strip()}")
            read_config(included, settings)
            continue
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def check_utilization(block, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("sg13g2_fill") or master.getName().startswith("sg13g2_decap"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    show(f"utilization at placement {utilization:.1f}% of a {core_area:.0f} um2 core (plan {UTILIZATION_MAX:.0f}% after the tree and repair)")
    faults = []
    if not UTILIZATION_MIN <= utilization <= UTILIZATION_MAX:
        faults.append(f"utilization {utilization:.1f}% lies outside {UTILIZATION_MIN:.0f} to {UTILIZATION_MAX:.0f}%")
    if settings.get("CORE_UTILIZATION_TARGET") != f"{UTILIZATION_MAX:.0f}":
        faults.append(f"the layout sizes its core for {settings.get('CORE_UTILIZATION_TARGET')}%, not {UTILIZATION_MAX:.0f}%")
    return faults


def pin_side(block, inst):
    """The macro edge that its signal pins lie on, after its orientation."""
    box = inst.getBBox()
    sums = {"bottom": 0, "top": 0, "left": 0, "right": 0}
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        gaps = {"bottom": pin.yMin() - box.yMin(), "top": box.yMax() - pin.yMax(),
                "left": pin.xMin() - box.xMin(), "right": box.xMax() - pin.xMax()}
        sums[min(gaps, key=gaps.get)] += 1
    return max(sums, key=sums.get)


def check_macros(block, settings):
    faults = []
    core = block.getCoreArea()
    macros = sorted((inst for inst in block.getInsts() if is_macro(inst)), key=lambda inst: inst.getBBox().xMin())
    if len(macros) != 2:
        faults.append(f"{len(macros)} macros, where the ring has two SRAMs")
        return faults
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0]) * block.getDbUnitsPerMicron()
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if abs(box.yMax() - core.yMax()) > block.getDbUnitsPerMicron():
            faults.append(f"{name} is not flush with the outer (north) edge of the core")
        side = pin_side(block, inst)
        if side != "bottom":
            faults.append(f"{name} in {inst.getOrient()} turns its pins to the {side}, away from the logic")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is not fixed")

        # Keep-out: no cell inside the halo
        x1, y1 = max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo)
        x2, y2 = min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo)
        intruders = [other.getName() for other in block.getInsts() if not is_macro(other) and other.isPlaced()
                     and other.getBBox().xMin() < x2 and other.getBBox().xMax() > x1
                     and other.getBBox().yMin() < y2 and other.getBBox().yMax() > y1]
        if intruders:
            faults.append(f"{len(intruders)} cells lie in the halo of {name}, such as {intruders[0]}")
    first, second = (inst.getBBox() for inst in macros)
    if first.yMin() != second.yMin() or first.xMax() > second.xMin():
        faults.append("the SRAMs are not side by side on one line")
    return faults


def check_pins(block, settings):
    faults = []
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if layers != {SUPPLY_PIN_LAYER}:
                faults.append(f"supply pin {bterm.getName()} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"pin {bterm.getName()} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if box.yMin() != die.yMin():
                faults.append(f"pin {bterm.getName()} is not on the spine (south) edge")
            elif box.xMin() < middle:
                faults.append(f"pin {bterm.getName()} lies in the outer half of the spine edge")
            if layer not in PIN_LAYERS:
                faults.append(f"pin {bterm.getName()} is on {layer}, not Metal2 or Metal4")
    return faults


def check_layers(block, settings):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_ROUTING_LAYER:
        faults.append(f"signals route up to {settings.get('MAX_ROUTING_LAYER')}, not {TOP_ROUTING_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
        faults.append(f"signals route from {settings.get('MIN_ROUTING_LAYER')}")

    # The grid: Metal1 rails, Metal5 straps and TopMetal1 straps, nothing above
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
        if not layers <= GRID_LAYERS:
            faults.append(f"{net.getName()} has straps on {sorted(layers - GRID_LAYERS)}")
        if SUPPLY_PIN_LAYER not in layers or "Metal1" not in layers:
            faults.append(f"{net.getName()} lacks its Metal1 rails or {SUPPLY_PIN_LAYER} straps")
    return faults


def loads_through_buffers(net, seen=None):
    """Input pins and ports that a net reaches, through buffers and delay cells."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return [], []
    seen.add(net.getName())
    pins, ports = [], [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if PASS_THROUGH.match(master):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            more_pins, more_ports = loads_through_buffers(output.getNet(), seen)
            pins += more_pins
            ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def clock_root(iterm):
    """The port a clock pin is driven from, through buffers and clock gates, or None."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        clock_input = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_input is None or "inv" in inst.getMaster().getName():
            return None
        net = clock_input.getNet()
    return None


def check_scan(block, settings):
    faults = []
    flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    chained = set()
    chains = 0
    for index in range(64):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None:
            break
        chains += 1
        net, length, clocks, last = scan_in.getNet(), 0, set(), None
        while True:
            pins, ports = loads_through_buffers(net)
            shift_inputs = [pin for pin in pins if pin.getMTerm().getName() == "SCD"]
            if not shift_inputs:
                if f"scan_out[{index}]" not in [port.getName() for port in ports]:
                    faults.append(f"chain {index} stops after {length} flops, away from scan_out[{index}]")
                break
            if len(shift_inputs) != 1:
                faults.append(f"chain {index} forks after {length} flops")
                break
            flop = shift_inputs[0].getInst()
            if flop.getName() in chained:
                faults.append(f"chain {index} meets {flop.getName()} a second time")
                break
            chained.add(flop.getName())
            clocks.add(clock_root(flop.findITerm("CLK")))
            length += 1
            last = flop
            net = flop.findITerm("Q").getNet()
        show(f"scan chain {index}: {length} flops, clocked from {sorted(str(clock) for clock in clocks)}")
        if length > CHAIN_MAX_LENGTH:
            faults.append(f"chain {index} holds {length} flops, over {CHAIN_MAX_LENGTH}")
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {index} is clocked from {sorted(str(clock) for clock in clocks)}, not one clock")
        if last is not None and SYNCHRONIZER_FIRST_STAGE.search(last.getName()):
            faults.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
    if chains != CHAIN_COUNT:
        faults.append(f"{chains} chains, not {CHAIN_COUNT}")
    if flops - chained:
        faults.append(f"{len(flops - chained)} scan flops are on no chain, such as {sorted(flops - chained)[0]}")

    # scan_en reaches every shift enable through a buffer tree
    enable = block.findBTerm("scan_en").getNet()
    direct = [term for term in enable.getITerms() if not term.isOutputSignal()]
    pins, _ = loads_through_buffers(enable)
    enables = sum(1 for pin in pins if pin.getMTerm().getName() == "SCE" and pin.getInst().findITerm("SCD") is not None)
    if enables != len(flops):
        faults.append(f"scan_en reaches {enables} of {len(flops)} shift enables")
    if len(direct) > 8:
        faults.append(f"scan_en drives {len(direct)} pins without a buffer tree")
    return faults


CHECKS = [check_utilization, check_macros, check_pins, check_layers, check_scan]


def run_checks(block, settings, quiet=False):
    faults = []
    for check in CHECKS:
        faults += check(block, settings)
    if not quiet:
        for fault in faults:
            print(f"FAIL {fault}")
    return faults


# Self-test damages, each of which one check must catch
def turn_macro(block, settings):
    sram = next(inst for inst in block.getInsts() if is_macro(inst))
    sram.setPlacementStatus("PLACED")
    sram.setOrient("MX")


def move_pin(block, settings):
    bterm = block.findBTerm("rb_req")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    die = block.getDieArea()
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    odb.dbBox.destroy(box)
    odb.dbBox.create(bpin, layer, die.xMin() + 1000, die.yMax() - height, die.xMin() + 1000 + width, die.yMax())


def break_chain(block, settings):
    flop = next(inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet())
    flop.findITerm("SCD").disconnect()


def raise_layers(block, settings):
    settings["MAX_ROUTING_LAYER"] = "TopMetal1"


DAMAGES = [turn_macro, move_pin, break_chain, raise_layers]


def main():
    parser = argparse.ArgumentParser(description="Run in OpenROAD's Python. With --self-test the design is "
                                     "damaged in memory, one fault at a time, and every fault must be caught.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    def load():
        database = odb.dbDatabase.create()
        for lef in args.lef:
            odb.read_lef(database, lef)
        chip = odb.read_def(database.getTech(), args.def_file)
        return chip.getBlock(), read_config(args.config)

    block, settings = load()
    faults = run_checks(block, settings, quiet=args.self_test)
    if not args.self_test:
        print("floorplan check " + ("FAILED" if faults else "passed"))
        sys.exit(1 if faults else 0)

    if faults:
        print(f"self-test: the undamaged design already fails ({len(faults)} faults)")
        sys.exit(1)
    global show
    show = lambda text: None
    missed = []
    for damage in DAMAGES:
        block, settings = load()
        damage(block, settings)
        caught = run_checks(block, settings, quiet=True)
        print(f"self-test {damage.__name__}: " + (f"caught ({caught[0]})" if caught else "MISSED"))
        if not caught:
            missed.append(damage.__name__)
    print("floorplan check self-test " + ("FAILED" if missed else "passed"))
    sys.exit(1 if missed else 0)


main()
