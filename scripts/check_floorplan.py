"""Floorplan and scan check, run under openroad -python"""

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# Targets from the specification. Utilization is the final routed figure, so a
# placed database, before the clock tree and hold repair, may sit up to six
# points below it.
TARGETS = {
    "atu_port": {
        "aspect": ("height", 2.0, 0.02),
        "utilization_pct": 58.0,
        "utilization_band": {"place": (-6.0, 1.0), "final": (-2.0, 2.0)},
        "signal_layers": ("M1", "M5"),
        "supply_layers": {"M1", "M2", "M5"},
        "supply_pin_layer": "M5",
        "macros": 0,
        "macro_orientations": set(),
    },
    "atu_top": {
        "aspect": ("width", 3.0, 0.05),
        "utilization_pct": None,
        "utilization_band": None,
        "signal_layers": ("M2", "M7"),
        "supply_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "supply_pin_layer": "M9",
        "macros": 10,
        "macro_orientations": {"R0", "MY"},
    },
}

SCAN_CELL = "SDFH"
PASS_CELLS = ("BUF", "HB", "INV")
LOCKUP_CELLS = ("DLL",)
CHAINS = 8
PORTS = 8


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_index(name):
    return int(name.lstrip("M"))


def read_settings(design, path):
    design.evalTclString(f"source {{{path}}}")
    # A level leaves out the settings it does not use, and those read as empty.
    names = ["top_module", "signal_layers", "pin_layers", "supply_pin_layer", "scan_enable_port",
             "pin_groups", "pin_centres", "partition_master", "link_groups", "edge_groups",
             "macros", "macro_halo", "sram_halo"]
    settings = {}
    for name in names:
        settings[name] = design.evalTclString(f"if {{[info exists {name}]}} {{set {name}}}")
    return settings


def tcl_list(design, text):
    # Split a Tcl list with Tcl itself, so that braces and spaces are read as the flow reads them.
    count = int(design.evalTclString(f"llength {{{text}}}"))
    return [design.evalTclString(f"lindex {{{text}}} {index}") for index in range(count)]


def check_outline(report, block, target, stage):
    die = block.getDieArea()
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    width, height = die.dx() / units, die.dy() / units
    side, ratio, tolerance = target["aspect"]
    aspect = height / width if side == "height" else width / height
    report.check("outline", abs(aspect / ratio - 1) <= tolerance,
                 f"{width:.2f} x {height:.2f} um, {side} / other = {aspect:.3f} "
                 f"(target {ratio} within {100 * tolerance:.0f}%)")

    if target["utilization_pct"] is None:
        return
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = 100 * area / (core.dx() * core.dy())
    low, high = target["utilization_band"][stage]
    goal = target["utilization_pct"]
    report.check("utilization", goal + low <= utilization <= goal + high,
                 f"{utilization:.1f}% of the core in cells and taps "
                 f"(at {stage}, {goal + low:.0f}% to {goal + high:.0f}%)")


def check_layers(report, design, block, settings, target):
    low, high = target["signal_layers"]
    signal = tcl_list(design, settings["signal_layers"])
    within = (layer_index(signal[0]) >= layer_index(low) and layer_index(signal[-1]) == layer_index(high))
    report.check("signal layers", within,
                 f"flow routes {signal[0]} to {signal[-1]} (specification {low} to {high})")

    pin_layers = dict(zip(*[iter(tcl_list(design, settings["pin_layers"]))] * 2))
    outside = [layer for layer in pin_layers.values()
               if not layer_index(signal[0]) <= layer_index(layer) <= layer_index(signal[-1])]
    report.check("pin layers", not outside, f"pins on {sorted(set(pin_layers.values()))}")

    used = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer():
                    used.add((bterm.getSigType(), box.getTechLayer().getName()))
    signal_pins = {layer for kind, layer in used if kind not in ("POWER", "GROUND")}
    stray = [layer for layer in signal_pins
             if not layer_index(low) <= layer_index(layer) <= layer_index(high)]
    report.check("placed pin layers", not stray, f"signal pins on {sorted(signal_pins)}")

    supply_pins = {layer for kind, layer in used if kind in ("POWER", "GROUND")}
    expected = target["supply_pin_layer"]
    report.check("supply pins", supply_pins == {expected} and settings["supply_pin_layer"] == expected,
                 f"supply pins on {sorted(supply_pins) or 'no layer'}, setting "
                 f"{settings['supply_pin_layer']} (specification {expected})")

    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                # Via stacks leave small fill patches on the layers between.
                if not wire.isVia() and wire.getWireShapeType() != "DRCFILL":
                    grid_layers.add(wire.getTechLayer().getName())
    report.check("grid layers", bool(grid_layers) and grid_layers <= target["supply_layers"],
                 f"supply wires on {sorted(grid_layers) or 'no layer'} "
                 f"(allowed {sorted(target['supply_layers'])})")


def pin_span(bterm, edge):
    # The pin's coordinate along its edge, and whether it touches that edge.
    block = bterm.getBlock()
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, False
    box = boxes[0]
    touches = {
        "top": box.yMax() == die.yMax(),
        "bottom": box.yMin() == die.yMin(),
        "left": box.xMin() == die.xMin(),
        "right": box.xMax() == die.xMax(),
    }[edge]
    along = (box.xMin() + box.xMax()) / 2 if edge in ("top", "bottom") else (box.yMin() + box.yMax()) / 2
    return along, touches


def check_pins(report, design, block, settings):
    groups = tcl_list(design, settings["pin_groups"])
    centre_list = tcl_list(design, settings["pin_centres"])
    centres = dict(zip(centre_list[0::2], (float(value) for value in centre_list[1::2])))
    die = block.getDieArea()
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    claimed = {}
    for edge, members in zip(groups[0::2], groups[1::2]):
        spans = []
        for group in tcl_list(design, members):
            patterns = tcl_list(design, group)
            names = [name for name in ports if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
            if not names:
                report.check(f"pins {group}", False, f"no port matches on the {edge} edge")
                continue
            wrong = []
            places = []
            for name in names:
                claimed.setdefault(name, []).append(edge)
                along, touches = pin_span(ports[name], edge)
                if along is None or not touches:
                    wrong.append(name)
                else:
                    places.append(along)
            report.check(f"pins {group}", not wrong,
                         f"{len(names)} ports for the {edge} edge" + (f", off that edge: {wrong[:4]}" if wrong else ""))
            if places:
                spans.append((group, min(places), max(places)))
            if places and group in centres:
                # A centred group must straddle its point, within 5% of the edge.
                length = die.dx() if edge in ("top", "bottom") else die.dy()
                start = die.xMin() if edge in ("top", "bottom") else die.yMin()
                middle = (min(places) + max(places)) / 2
                offset = (middle - start) / length - centres[group]
                report.check(f"pin centre {group}", abs(offset) <= 0.05,
                             f"group centred at {100 * (middle - start) / length:.1f}% of the {edge} edge "
                             f"(set {100 * centres[group]:.0f}%)")
        for (first, _, first_end), (second, second_start, _) in zip(spans, spans[1:]):
            report.check(f"pin order on {edge}", first_end < second_start,
                         f"{first} before {second}")
    unclaimed = sorted(set(ports) - set(claimed))
    twice = sorted(name for name, edges in claimed.items() if len(edges) > 1)
    report.check("pin groups", not unclaimed and not twice,
                 f"{len(ports)} ports, in no group: {unclaimed[:4]}, in two: {twice[:4]}")


def dictionary_key(name):
    # Order names as Tcl's lsort -dictionary does, numbers by value.
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_place(bterm):
    # The edge that the pin's shape touches, its centre along that edge and its layer.
    die = bterm.getBlock().getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    layer = box.getTechLayer().getName() if box.getTechLayer() else None
    if box.yMax() == die.yMax():
        return "top", (box.xMin() + box.xMax()) / 2, layer
    if box.yMin() == die.yMin():
        return "bottom", (box.xMin() + box.xMax()) / 2, layer
    if box.xMin() == die.xMin():
        return "left", (box.yMin() + box.yMax()) / 2, layer
    if box.xMax() == die.xMax():
        return "right", (box.yMin() + box.yMax()) / 2, layer
    return None, None, layer


def share_stretch(design, ports, start, end, groups):
    # Split a stretch between its groups by pin count, west to east or south to north,
    # as the floorplan does.
    members = []
    for group in groups:
        patterns = tcl_list(design, group)
        members.append([name for name in ports if any(fnmatch.fnmatchcase(name, p) for p in patterns)])
    total = sum(len(names) for names in members)
    shares = []
    for group, names in zip(groups, members):
        stop = start + (end - start) * len(names) / total if total else end
        shares.append((group, names, start, stop))
        start = stop
    return shares


def check_top_pins(report, design, block, settings):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    pin_layers = dict(zip(*[iter(tcl_list(design, settings["pin_layers"]))] * 2))
    edge_layers = {"top": pin_layers["vertical"], "bottom": pin_layers["vertical"],
                   "left": pin_layers["horizontal"], "right": pin_layers["horizontal"]}
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}

    # Find the stretch above each partition, partition k the k-th by name
    stretches = []
    master = settings["partition_master"]
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                        key=lambda inst: dictionary_key(inst.getName()))
    report.check("partitions", len(partitions) == PORTS,
                 f"{len(partitions)} instances of {master or 'no partition'} for the port links")
    for index, inst in enumerate(partitions):
        box = inst.getBBox()
        groups = tcl_list(design, settings["link_groups"].replace("<k>", str(index)))
        stretches.append(("top", f"above {inst.getName()}", box.xMin(), box.xMax(), groups))

    # Read the stretches of the other edges
    edge_groups = tcl_list(design, settings["edge_groups"])
    for edge, members in zip(edge_groups[0::2], edge_groups[1::2]):
        start, length = (die.xMin(), die.dx()) if edge in ("top", "bottom") else (die.yMin(), die.dy())
        fields = tcl_list(design, members)
        for fractions, groups in zip(fields[0::2], fields[1::2]):
            low, high = (float(value) for value in tcl_list(design, fractions))
            stretches.append((edge, f"at {100 * low:g}% to {100 * high:g}%", start + low * length,
                              start + high * length, tcl_list(design, groups)))

    # Check each group within its share
    claimed = {}
    for edge, where, start, end, groups in stretches:
        for group, names, low, high in share_stretch(design, ports, start, end, groups):
            if not names:
                report.check(f"pins {group}", False, f"no port matches on the {edge} edge")
                continue
            off_edge, outside, off_layer = [], [], []
            for name in names:
                claimed.setdefault(name, []).append(edge)
                side, along, layer = pin_place(ports[name])
                if side != edge:
                    off_edge.append(name)
                elif not low <= along <= high:
                    outside.append(name)
                if layer != edge_layers[edge]:
                    off_layer.append(name)
            faults = ""
            if off_edge:
                faults += f", off that edge: {off_edge[:4]}"
            if outside:
                faults += f", outside their share: {outside[:4]}"
            if off_layer:
                faults += f", not on {edge_layers[edge]}: {off_layer[:4]}"
            report.check(f"pins {group}", not faults,
                         f"{len(names)} ports on the {edge} edge {where}, share "
                         f"{low / units:.2f} to {high / units:.2f} um on {edge_layers[edge]}{faults}")

    # Refuse ports in no group or in two
    unclaimed = sorted(set(ports) - set(claimed))
    twice = sorted(name for name, edges in claimed.items() if len(edges) > 1)
    report.check("pin groups", not unclaimed and not twice,
                 f"{len(ports)} ports, in no group: {unclaimed[:4]}, in two: {twice[:4]}")


def check_macros(report, design, block, settings, target):
    masters = set(tcl_list(design, settings["macros"]))
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in masters]
    report.check("macro count", len(macros) == target["macros"],
                 f"{len(macros)} macros (plan: {target['macros']})")
    if not macros:
        return
    units = block.getDbUnitsPerMicron()
    halo_setting = settings["macro_halo"] or settings["sram_halo"]
    halo_um = float(halo_setting) if halo_setting else 0.0
    margin = int(round(halo_um * units))
    unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.check("macros fixed", not unfixed, f"not fixed: {unfixed[:4]}")

    # Grow each macro by the halo
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst, box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

    # Check halos. The top has none on its macros and cuts the rows around them instead,
    # so a macro without a halo passes when no row enters its zone.
    rows = [row.getBBox() for row in block.getRows()]
    thin = []
    for inst, left, bottom, right, top in zones:
        halo = inst.getHalo()
        if halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= margin:
            continue
        if any(row.xMax() > left and row.xMin() < right and row.yMax() > bottom and row.yMin() < top
               for row in rows):
            thin.append(inst.getName())
    report.check("macro halos", halo_um > 0 and not thin,
                 f"halo setting {halo_um} um, as halos or cut rows, missing or thinner: {thin[:4]}")

    # Look for cells in the zones. The top holds millions of fill cells, so the design is
    # read once and a cell outside all the zones is passed over first.
    west = min(zone[1] for zone in zones)
    south = min(zone[2] for zone in zones)
    east = max(zone[3] for zone in zones)
    north = max(zone[4] for zone in zones)
    intruders = []
    for other in block.getInsts():
        cell = other.getBBox()
        if cell.xMax() <= west or cell.xMin() >= east or cell.yMax() <= south or cell.yMin() >= north:
            continue
        if other.getMaster().isBlock() or not other.isPlaced():
            continue
        for inst, left, bottom, right, top in zones:
            if cell.xMax() > left and cell.xMin() < right and cell.yMax() > bottom and cell.yMin() < top:
                intruders.append(f"{other.getName()} by {inst.getName()}")
                break
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells inside a halo: {intruders[:4]}")

    # Check facing pairs
    orientations = {inst.getName(): inst.getOrient() for inst in macros}
    odd = {name: orient for name, orient in orientations.items() if orient not in target["macro_orientations"]}
    flipped = sum(1 for orient in orientations.values() if orient == "MY")
    report.check("macro orientation", not odd and flipped * 2 == len(macros),
                 f"{flipped} FN and {len(macros) - flipped} N (facing pairs need equal numbers), other: {odd}")


def check_supplies(report, block):
    # Every supply pin of every cell and macro on a net of its own kind
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply connections", not loose,
                 f"{len(loose)} supply pins off a net of their kind: {loose[:4]}")


def driver_inst(net, depth=0):
    # Follow a net back through buffers and inverters to the instance that drives it.
    if net is None or depth > 64:
        return None
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith(PASS_CELLS):
            return inst
        for pin in inst.getITerms():
            if pin.isInputSignal():
                return driver_inst(pin.getNet(), depth + 1)
    return None


def driver_port(net, depth=0):
    # Follow a net back through buffers and inverters to the port that drives it.
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(PASS_CELLS):
            for pin in inst.getITerms():
                if pin.isInputSignal():
                    return driver_port(pin.getNet(), depth + 1)
    return None


def check_scan(report, block, settings, plain_file):
    with open(plain_file) as file:
        plain = {line.strip().split("/", 1)[1] for line in file if "/" in line}
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("DFF", "SDF")):
            flops[inst.getName().replace("\\", "")] = inst
    plain_seen = [name for name in flops if name in plain]
    report.check("synchronizer flops", len(plain_seen) == len(plain),
                 f"{len(plain_seen)} of {len(plain)} listed synchronizer flops found")
    scanned_plain = [name for name in plain_seen if flops[name].getMaster().getName().startswith(SCAN_CELL)]
    report.check("synchronizers unscanned", not scanned_plain, f"scan flops among them: {scanned_plain[:4]}")
    missing = [name for name, inst in flops.items()
               if name not in plain and not inst.getMaster().getName().startswith(SCAN_CELL)]
    scan = [inst for name, inst in flops.items() if inst.getMaster().getName().startswith(SCAN_CELL)]
    report.check("scan flops", not missing and scan,
                 f"{len(scan)} scan flops, plain flops outside the synchronizers: {missing[:4]}")

    enable = settings["scan_enable_port"]
    stray_enable = [inst.getName() for inst in scan if driver_port(inst.findITerm("SE").getNet()) != enable]
    report.check("scan enable", not stray_enable,
                 f"SE of every scan flop from port {enable}" + (f", not: {stray_enable[:4]}" if stray_enable else ""))

    # Chains: before stitching every SI takes its own flop's QN, afterwards every
    # flop sits on a chain from scan_in[i] to scan_out[i].
    own = [inst for inst in scan if driver_inst(inst.findITerm("SI").getNet()) == inst]
    floating = [inst.getName() for inst in scan if inst.findITerm("SI").getNet() is None]
    report.check("scan inputs connected", not floating, f"floating SI: {floating[:4]}")
    if len(own) == len(scan):
        print(f"NOTE  scan chains: not stitched yet; all {len(scan)} SI pins hold their own flop's state")
        return
    check_chains(report, block, scan)


def trace_chain(bterm, index, on_chain):
    # Walk one chain back from its scan output port to the port that feeds it.
    # Returns the flop count, the partitions passed (last first) and any fault.
    name = bterm.getName()
    net = bterm.getNet()
    length = 0
    partitions = []
    # Every segment must end in a lockup latch before its last flop.
    latch_due = True
    while True:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
        if driver is None:
            ports = [port.getName() for port in net.getBTerms()] if net else []
            if ports != [f"scan_in[{index}]"]:
                return length, partitions, f"{name} starts at {ports or 'an undriven net'}"
            return length, partitions, None
        inst = driver.getInst()
        master = inst.getMaster()
        cell = master.getName()
        if master.isBlock():
            pin = driver.getMTerm().getName()
            if pin != f"scan_out[{index}]":
                return length, partitions, f"{name} leaves {inst.getName()} by {pin}"
            partitions.append(inst)
            net = inst.findITerm(f"scan_in[{index}]").getNet()
            latch_due = True
        elif cell.startswith(SCAN_CELL):
            if latch_due:
                return length, partitions, f"{name} has no lockup latch after {inst.getName()}"
            if inst.getName() in on_chain:
                return length, partitions, f"{name} meets {inst.getName()} again, already on {on_chain[inst.getName()]}"
            on_chain[inst.getName()] = name
            length += 1
            net = inst.findITerm("SI").getNet()
        elif cell.startswith(LOCKUP_CELLS):
            latch_due = False
            net = inst.findITerm("D").getNet()
        elif cell.startswith(PASS_CELLS):
            net = next(pin.getNet() for pin in inst.getITerms() if pin.isInputSignal())
        else:
            return length, partitions, f"{name} passes {inst.getName()} ({cell})"


def check_chains(report, block, scan):
    on_chain = {}
    faults = []
    lengths = []
    partition_count = sum(1 for inst in block.getInsts()
                          if inst.getMaster().isBlock() and inst.getMaster().findMTerm("scan_in[0]"))
    outputs = sorted((bterm for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), "scan_out*")),
                     key=lambda bterm: bterm.getName())
    for index, bterm in enumerate(outputs):
        if bterm.getName() != f"scan_out[{index}]":
            faults.append(f"unexpected port {bterm.getName()}")
            continue
        length, partitions, fault = trace_chain(bterm, index, on_chain)
        if fault:
            faults.append(fault)
            continue
        # The walk meets the partitions from east to west.
        places = [partition.getLocation()[0] for partition in partitions]
        if len(partitions) != partition_count or places != sorted(places, reverse=True):
            faults.append(f"{bterm.getName()} passes {len(partitions)} of {partition_count} partitions, "
                          f"west to east: {places == sorted(places, reverse=True)}")
            continue
        lengths.append(length)
        passed = f" and {len(partitions)} partitions" if partitions else ""
        print(f"NOTE  chain {index}: {length} scan flops{passed}")
    report.check("scan chain count", len(outputs) == CHAINS and len(lengths) == CHAINS,
                 f"{len(lengths)} complete chains of {len(outputs)} scan outputs (plan: {CHAINS})")
    off = len(scan) - len(on_chain)
    report.check("scan chains", not faults and off == 0,
                 f"{len(on_chain)} scan flops on chains, {off} on none" + (f", faults: {faults[:4]}" if faults else ""))
    if lengths:
        report.check("scan balance", max(lengths) - min(lengths) <= 1,
                     f"own segments of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--db", required=True, help="placed or routed .odb, or a DEF with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEFs for a DEF")
    parser.add_argument("--cfg", required=True, help="the level's flow settings")
    parser.add_argument("--plain", required=True, help="synthesis list of synchronizer flops")
    parser.add_argument("--stage", default="place", choices=["place", "final"])
    args = parser.parse_args()

    for path in [args.db, args.cfg, args.plain] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL  inputs: {path} does not exist")
            return 2

    tech = Tech()
    if args.db.endswith(".def"):
        for lef in args.lef:
            tech.readLef(lef)
    design = Design(tech)
    print(f"check_floorplan: reading {args.db}")
    if args.db.endswith(".def"):
        design.readDef(args.db)
    else:
        design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        print(f"FAIL  inputs: {args.db} holds no design")
        return 2
    print(f"check_floorplan: reading {args.cfg}")
    settings = read_settings(design, args.cfg)
    target = TARGETS[args.level]

    report = Report()
    report.check("design", block.getName() == settings["top_module"],
                 f"database holds {block.getName()}, settings name {settings['top_module']}")
    check_outline(report, block, target, args.stage)
    check_layers(report, design, block, settings, target)
    if settings["pin_groups"]:
        check_pins(report, design, block, settings)
    else:
        check_top_pins(report, design, block, settings)
    check_macros(report, design, block, settings, target)
    check_supplies(report, block)
    check_scan(report, block, settings, args.plain)

    if report.failures:
        print(f"check_floorplan: FAILED, {report.failures} checks")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
