# =============================================================================
# check_floorplan.py  Placed floorplan and flow settings against targets
# =============================================================================

# openroad -python -exit -no_init scripts/check_floorplan.py DESIGN LAYOUT CONFIG

import fnmatch
import os
import re
import sys

import odb

# =============================================================================
# Targets
# =============================================================================

# Each level lists the checks it takes. Pin sides are matched in order, and the
# first pattern that matches a port name gives its side.
TARGETS = {
    "mxu_tile": {
        "utilization_pct": (54.0, 2.0),
        "aspect": (1.5, 0.05),
        "pin_sides": [("*", "south")],
        "top_layer": "M6",
        "slvt_share_pct": 25.0,
        "scan_chains": 2,
    },
}

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX = "_SL"

SCAN_FLOP = re.compile(r"^SDF")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
SCAN_PASS = re.compile(r"^(BUF|HB|INV)")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
FIRST_STAGE = "*sync*stage1*"

ASAP7_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]


class CheckError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_settings(path):
    """Variables assigned in a make fragment, continuation lines joined."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such settings file")
    assignment = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
    settings = {}
    pending = ""
    for number, raw in enumerate(open(path).read().splitlines(), 1):
        line = pending + raw.split("#", 1)[0].rstrip()
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        pending = ""
        if not line.strip():
            continue
        match = assignment.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: line not understood: {raw.strip()}")
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in settings:
            settings[name] = f"{settings[name]} {value}".strip()
        else:
            settings[name] = value
    if pending:
        raise CheckError(f"{path}: ends inside a continued line")
    return settings


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such layout file")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    elif path.endswith(".def"):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        for lef in ASAP7_LEFS:
            lef_path = os.path.join(platform, lef)
            if not os.path.isfile(lef_path):
                raise CheckError(f"{lef_path}: no such LEF file")
            odb.read_lef(database, lef_path)
        odb.read_def(database.getTech(), path)
    else:
        raise CheckError(f"{path}: expected an .odb or a .def file")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path}: holds no design")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def routing_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        raise CheckError(f"{name} is not a routing layer of this technology")
    return layer.getRoutingLevel()


# =============================================================================
# Checks
# =============================================================================

def check_utilization(block, target):
    value, tolerance = target
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise CheckError("the core area is empty")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        return [f"{len(unplaced)} instances are not placed, first {unplaced[0]}"]
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / box_area(block, core)
    print(f"utilization  {utilization:6.2f} %  (target {value} +- {tolerance})")
    if abs(utilization - value) > tolerance:
        return [f"utilization {utilization:.2f}% is outside {value} +- {tolerance}"]
    return []


def check_aspect(block, target):
    value, tolerance = target
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = width / height
    print(f"die          {width:.3f} x {height:.3f} um, aspect {aspect:.3f}  (target {value} +- {tolerance})")
    if abs(aspect - value) > tolerance:
        return [f"die aspect {aspect:.3f} is outside {value} +- {tolerance}"]
    return []


def pin_side(block, box):
    die = block.getDieArea()
    sides = []
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides


def check_pin_sides(block, target):
    failures = []
    signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal_ports:
        name = bterm.getName()
        wanted = next((side for pattern, side in target if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            failures.append(f"port {name} has no side in the targets")
            continue
        pins = bterm.getBPins()
        if not pins:
            failures.append(f"port {name} has no pin")
            continue
        for pin in pins:
            if pin.getPlacementStatus() in ("NONE", "UNPLACED"):
                failures.append(f"port {name} is not placed")
                continue
            for shape in pin.getBoxes():
                sides = pin_side(block, shape)
                if wanted not in sides:
                    found = " and ".join(sides) or "no edge"
                    failures.append(f"port {name} lies on {found}, not on the {wanted} edge")
    print(f"signal pins  {len(signal_ports)} checked against their sides")
    return failures


def check_top_layer(block, target, settings):
    tech = block.getDataBase().getTech()
    limit = routing_level(tech, target)
    failures = []
    setting = settings.get("MAX_ROUTING_LAYER")
    if setting is None:
        failures.append("MAX_ROUTING_LAYER is not set")
    elif routing_level(tech, setting) > limit:
        failures.append(f"MAX_ROUTING_LAYER is {setting}, above {target}")

    def above(layer):
        return layer is not None and layer.getRoutingLevel() > limit

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if above(shape.getTechLayer()):
                    failures.append(f"port {bterm.getName()} has a pin on {shape.getTechLayer().getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = [shape.getTechLayer()] if not shape.isVia() else []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    if via is not None:
                        layers = [via.getTopLayer()]
                for layer in layers:
                    if above(layer):
                        failures.append(f"supply net {net.getName()} has a wire on {layer.getName()}")
                        break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if above(layer):
                    failures.append(f"net {net.getName()} has a wire on {layer.getName()}")
                    break
    print(f"top layer    {len(failures)} shapes above {target}")
    return failures


def check_slvt_share(block, limit):
    logic = [inst for inst in block.getInsts()
             if not inst.getMaster().getName().startswith(PHYSICAL_ONLY)
             and inst.getMaster().getType() != "BLOCK"]
    if not logic:
        return ["the design holds no standard cells"]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / len(logic)
    print(f"SLVT share   {share:6.2f} %  ({slvt} of {len(logic)} cells, limit {limit})")
    if share > limit:
        return [f"SLVT share {share:.2f}% is above {limit}%"]
    return []


# =============================================================================
# Scan chains
# =============================================================================

def clock_root(net):
    """Clock port behind a clock pin's net, through buffers, inverters and
    clock gates. An odd number of inverters adds a tilde."""
    inverted = False
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName() + ("~" if inverted else "")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net.getName()}"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not CLOCK_PASS.match(master):
            return f"{master} output {net.getName()}"
        if "INV" in master:
            inverted = not inverted
        pin = "CLK" if master.startswith("ICG") else "A"
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return f"unconnected {master} {inst.getName()}"
        net = iterm.getNet()
    return "a clock path deeper than 64 cells"


def scan_loads(net, block_pins):
    """Scan elements that a net reaches through buffers and inverters: scan
    flop SI pins, block scan inputs and scan output ports."""
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            match = SCAN_PORT.match(bterm.getName())
            if bterm.getIoType() == "OUTPUT" and match and match.group(1) == "out":
                found.append(("port", int(match.group(2)), bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst.getName(), inst))
            elif master in block_pins and pin in block_pins[master]:
                found.append(("block", f"{inst.getName()}/{pin}", (inst, block_pins[master][pin])))
            elif SCAN_PASS.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
    return found


def shown(name):
    return name.replace("\\", "")


def check_chains(block, expected, block_pins=None):
    """Every scan flop stitched, one chain a scan_in port, each unbroken from
    scan_in[k] to scan_out[k] and in one clock domain, none ending on a
    synchronizer first stage. block_pins maps a block master to its pairs of
    scan input and output pins, which a chain passes through."""
    block_pins = block_pins or {}
    failures = []
    ports = {"in": {}, "out": {}}
    for bterm in block.getBTerms():
        match = SCAN_PORT.match(bterm.getName())
        if match:
            ports[match.group(1)][int(match.group(2))] = bterm
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() in block_pins]
    if not flops and not blocks:
        return ["the design holds no scan flip-flop"]
    if len(ports["in"]) != expected:
        failures.append(f"{len(ports['in'])} scan_in ports, expected {expected} chains")
    if sorted(ports["in"]) != sorted(ports["out"]):
        failures.append(f"scan_in ports {sorted(ports['in'])} do not pair with scan_out ports {sorted(ports['out'])}")

    unstitched = set()
    for inst in flops:
        scan_input = inst.findITerm("SI")
        net = scan_input.getNet() if scan_input is not None else None
        if net is None or not (net.getBTerms() or any(i.isOutputSignal() for i in net.getITerms())):
            unstitched.add(inst.getName())
    for name in sorted(unstitched)[:10]:
        failures.append(f"scan flop {shown(name)} has no scan input")
    if len(unstitched) > 10:
        failures.append(f"{len(unstitched) - 10} more scan flops have no scan input")

    chained = set()
    for index, port in sorted(ports["in"].items()):
        net = port.getNet()
        last = port.getName()
        domains = {}
        length = 0
        while True:
            loads = scan_loads(net, block_pins) if net is not None else []
            if len(loads) != 1:
                state = "is broken" if not loads else f"forks to {len(loads)} scan inputs"
                failures.append(f"chain {index} {state} after {shown(last)}")
                break
            kind, name, item = loads[0]
            if kind == "port":
                if name != index:
                    failures.append(f"chain {index} ends at scan_out[{name}]")
                if fnmatch.fnmatchcase(last, FIRST_STAGE):
                    failures.append(f"chain {index} ends on synchronizer first stage {shown(last)}")
                break
            if name in chained:
                failures.append(f"chain {index} meets {shown(name)} a second time")
                break
            chained.add(name)
            length += 1
            if kind == "flop":
                clock = item.findITerm("CLK").getNet()
                output = item.findITerm("QN") or item.findITerm("Q")
                net = output.getNet() if output is not None else None
            else:
                inst, output_pin = item
                clock = inst.findITerm("clk").getNet() if inst.findITerm("clk") is not None else None
                net = inst.findITerm(output_pin).getNet()
            domain = clock_root(clock) if clock is not None else "no clock"
            domains.setdefault(domain, name)
            last = name
        if len(domains) > 1:
            mixed = ", ".join(f"{domain} ({shown(first)})" for domain, first in sorted(domains.items()))
            failures.append(f"chain {index} mixes clock domains: {mixed}")
        print(f"chain {index:<3}  {length:6d} elements, clock {' '.join(sorted(domains)) or '-'}")

    stray = [inst.getName() for inst in flops if inst.getName() not in chained and inst.getName() not in unstitched]
    if stray:
        failures.append(f"{len(stray)} scan flops are on no chain from a scan_in port, first {shown(stray[0])}")
    for inst in blocks:
        for pin in block_pins[inst.getMaster().getName()]:
            if f"{inst.getName()}/{pin}" not in chained:
                failures.append(f"{shown(inst.getName())}/{pin} is on no chain")
    print(f"scan chains  {len(ports['in'])} from scan_in ports, {len(flops)} scan flops, {len(blocks)} blocks")
    return failures


# =============================================================================
# Main
# =============================================================================

def run(design, layout, config):
    if design not in TARGETS:
        raise CheckError(f"no floorplan targets for {design}")
    target = TARGETS[design]
    settings = read_settings(config)
    if settings.get("DESIGN_NAME") != design:
        raise CheckError(f"{config} sets DESIGN_NAME {settings.get('DESIGN_NAME')}, not {design}")
    _, block = read_layout(layout)
    if block.getName() != design:
        raise CheckError(f"{layout} holds {block.getName()}, not {design}")

    failures = []
    failures += check_utilization(block, target["utilization_pct"])
    failures += check_aspect(block, target["aspect"])
    failures += check_pin_sides(block, target["pin_sides"])
    failures += check_top_layer(block, target["top_layer"], settings)
    failures += check_slvt_share(block, target["slvt_share_pct"])
    failures += check_chains(block, target["scan_chains"])
    return failures


def main(argv):
    if len(argv) != 4:
        print("usage: check_floorplan.py DESIGN LAYOUT CONFIG", file=sys.stderr)
        return 2
    try:
        failures = run(*argv[1:])
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("PASS  floorplan targets met")
    return 0


if __name__ == "__main__":
    status = main(sys.argv)
    sys.stdout.flush()
    os._exit(status)
