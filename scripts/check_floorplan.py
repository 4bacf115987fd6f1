#!/usr/bin/env python3
"""Holds the placed slice to its floorplan and scan targets.

Usage: scripts/check_floorplan.py [--level top] [DATABASE] where DATABASE is
a .odb, or a .def read with the LEFs that synthesis used. The default is the
slice's detailed placement, or the top's with --level top. Every group is
checked. Exits 1 when any fails, and 2 when the check cannot run.
"""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "lamar_sf_slice")
CONFIG = os.path.join(ROOT, "flow", "lamar_sf_slice", "config.mk")

UTILIZATION_TOLERANCE = 2.0
MAX_CHAIN_LENGTH = 1000
TOP_LAYER = "M5"
SRAM = "fakeram_256x128"
PLANNED_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
SYNC_FIRST_STAGE = re.compile(r"sync.*stage1")

TOP_BUILD = os.path.join(ROOT, "build", "lamar_sf")
SLICE_LEF = os.path.join(BUILD, "abstract", "lamar_sf_slice.lef")
SLICE = "lamar_sf_slice"
MAX_CHANNEL = 10.0
TOP_LAYER_AT_TOP = "M7"
SPINE_CHAINS = 6
NORTH_PINS = re.compile(r"^(sock_|reg_|clk$|clk_reg$)")


def rerun_under_openroad():
    """odb is only importable inside openroad's own interpreter."""
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: openroad not found")
        sys.exit(2)
    command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    result = subprocess.run(command, timeout=600)
    sys.exit(result.returncode if result.returncode in (0, 1) else 2)


try:
    import odb
except ImportError:
    rerun_under_openroad()


class Failure(Exception):
    pass


def make_setting(name):
    with open(CONFIG) as config:
        for line in config:
            match = re.match(r"\s*export\s+%s\s*\??=\s*(\S+)" % name, line)
            if match:
                return match.group(1)
    raise Failure("%s is not set in %s" % (name, os.path.relpath(CONFIG, ROOT)))


def kit_lefs():
    """The LEFs that synthesis used, from ORFS's variable dump."""
    values = {}
    with open(os.path.join(BUILD, "flow_vars.tcl")) as dump:
        for line in dump:
            match = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
            if match:
                values[match.group(1)] = match.group(2)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = []
    for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
        lefs += values[name].replace("$::env(FLOW_HOME)", flow_home).split()
    return lefs


def load(path, lefs=None):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        for lef in lefs or kit_lefs():
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        raise Failure("unknown database type: %s" % path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure("no design in %s" % path)
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def sram_half(name):
    match = re.search(r"half_?\[?([01])", name)
    if match:
        return int(match.group(1))
    if re.search(r"half_?(low|lo)\b", name):
        return 0
    if re.search(r"half_?(high|hi)\b", name):
        return 1
    return None


def srams(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    if len(found) != 4:
        raise Failure("expected 4 %s instances, found %d" % (SRAM, len(found)))
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


def check_utilization(block):
    target = float(make_setting("CORE_UTILIZATION"))
    used = 0.0
    for inst in block.getInsts():
        if not inst.isPlaced():
            raise Failure("%s is not placed" % inst.getName())
        used += area(block, inst.getBBox())
    utilization = 100.0 * used / area(block, block.getCoreArea())
    print("utilization: %.2f%% (target %.0f%% +- %.0f)" % (utilization, target, UTILIZATION_TOLERANCE))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        raise Failure("utilization %.2f%% is outside %.0f%% +- %.0f" % (utilization, target, UTILIZATION_TOLERANCE))


def check_macros(block, tech):
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid()
    placed = srams(block)
    for index, (inst, orient) in enumerate(zip(placed, PLANNED_ORIENTATIONS)):
        box = inst.getBBox()
        name = inst.getName()
        if sram_half(name) != index // 2:
            raise Failure("S%d is %s, which is not in datapath half %d" % (index, name, index // 2))
        if inst.getOrient() != orient:
            raise Failure("S%d %s is %s, planned %s" % (index, name, inst.getOrient(), orient))
        if box.yMin() != core.yMin():
            raise Failure("S%d %s is not flush with the south core edge" % (index, name))
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            raise Failure("S%d %s lies outside the core" % (index, name))
        if box.xMin() % grid or box.yMin() % grid:
            raise Failure("S%d %s is off the manufacturing grid" % (index, name))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            raise Failure("S%d %s is not fixed" % (index, name))
    site = block.getRows()[0].getSite().getWidth()
    if not 0 <= placed[2].getBBox().xMin() - placed[1].getBBox().xMax() < site:
        raise Failure("S1 and S2 do not stand back to back")
    for left, right in zip(placed, placed[1:]):
        if left.getBBox().xMax() > right.getBBox().xMin():
            raise Failure("%s and %s overlap" % (left.getName(), right.getName()))
    print("macros: %s" % ", ".join("S%d %s" % (i, inst.getOrient()) for i, inst in enumerate(placed)))


def check_keepouts(block):
    rows = [row.getBBox() for row in block.getRows()]
    for inst in srams(block):
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            raise Failure("%s has no keep-out on every side" % inst.getName())
        box = inst.getBBox()
        x_min, y_min = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
        x_max, y_max = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
        for row in rows:
            if row.xMin() < x_max and x_min < row.xMax() and row.yMin() < y_max and y_min < row.yMax():
                raise Failure("a row runs into the keep-out of %s" % inst.getName())
    print("keep-outs: %.3f um around each SRAM, no rows inside" % microns(block, srams(block)[0].getHalo().xMin()))


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        raise Failure("%s has %d pin shapes" % (bterm.getName(), len(boxes)))
    return boxes[0]


def bus_order(names):
    """Bus bits must stand together and in order of their index."""
    seen = []
    last = {}
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base in last and seen[-1] != base:
            raise Failure("the bits of %s are split" % base)
        if index is not None and base in last and index != last[base] + 1:
            raise Failure("%s[%d] does not follow %s[%d]" % (base, index, base, last[base]))
        if base not in last:
            seen.append(base)
        last[base] = index


def check_pins(block):
    die = block.getDieArea()
    m4 = block.getDataBase().getTech().findLayer("M4")
    tracks = block.findTrackGrid(m4)
    track_y = set(tracks.getGridY())
    edges = {"west": [], "east": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {"M5"}:
                raise Failure("supply pins of %s are on %s, planned M5 straps" % (name, sorted(layers)))
            continue
        box = pin_box(bterm)
        if box.getTechLayer().getName() != "M4":
            raise Failure("%s is on %s, planned M4" % (name, box.getTechLayer().getName()))
        centre = (box.yMin() + box.yMax()) // 2
        if centre not in track_y:
            raise Failure("%s is off the M4 tracks" % name)
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        else:
            raise Failure("%s is not on a short edge, so it would move under MY" % name)
        planned = "west" if name.startswith("clu_") else "east"
        if side != planned:
            raise Failure("%s is on the %s edge, planned %s" % (name, side, planned))
        edges[side].append((centre, name))
    for side, pins in edges.items():
        pins.sort(reverse=True)
        heights = [centre for centre, _ in pins]
        if len(set(heights)) != len(heights):
            raise Failure("two pins share a track on the %s edge" % side)
        bus_order([name for _, name in pins])
    # Clock pin at the strip's height, beside the tree's root
    sram_top = max([inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock()],
                   default=None)
    if sram_top is None:
        raise Failure("no SRAM placed, so the strip is unknown")
    clock = [centre for centre, name in edges["east"] if name == "clk"][0]
    if not sram_top < clock < die.yMax():
        raise Failure("clk is not at the strip's height on the spine edge")
    print("pins: %d west, %d east, all on M4 tracks, clock at %.3f um" % (
        len(edges["west"]), len(edges["east"]), microns(block, clock)))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    inversions = 0
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName() + "~" * inversions
        source = driver(net)
        if source is None:
            raise Failure("clock net %s has no driver" % net.getName())
        inst = source.getInst()
        master = inst.getMaster()
        if master.findMTerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            raise Failure("clock of %s passes %s" % (net.getName(), inst.getName()))
        if master.getName().startswith("INV"):
            inversions += 1
        net = inputs[0].getNet()
    raise Failure("clock of %s not traced" % net.getName())


def scan_sinks(net, depth=0):
    """SI pins and output ports that a net reaches, through buffers."""
    flops, ports = [], []
    if net is None or depth > 16:
        return flops, ports
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif inst.getMaster().getName().startswith("BUF"):
            more_flops, more_ports = scan_sinks(inst.findITerm("Y").getNet(), depth + 1)
            flops += more_flops
            ports += more_ports
    return flops, ports


def check_chains(block, count=None):
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isSequential() and master.findMTerm("SI") is not None:
            scan_flops.add(inst.getName())
    if not scan_flops:
        raise Failure("no scan flops")
    chained = set()
    index = 0
    while block.findBTerm("scan_in[%d]" % index) is not None and (count is None or index < count):
        port_out = "scan_out[%d]" % index
        net = block.findBTerm("scan_in[%d]" % index).getNet()
        flops = []
        domains = set()
        while True:
            following, ports = scan_sinks(net)
            if len(following) > 1:
                raise Failure("chain %d forks after %d flops" % (index, len(flops)))
            if following:
                inst = following[0]
                if inst.getName() in chained:
                    raise Failure("chain %d runs into a loop at %s" % (index, inst.getName()))
                chained.add(inst.getName())
                flops.append(inst)
                domains.add(clock_root(inst.findITerm("CLK").getNet()))
                net = inst.findITerm("QN").getNet()
                continue
            if port_out not in ports:
                raise Failure("chain %d breaks after %d flops" % (index, len(flops)))
            break
        if not flops:
            raise Failure("chain %d is empty" % index)
        if len(flops) > MAX_CHAIN_LENGTH:
            raise Failure("chain %d holds %d flops, more than %d" % (index, len(flops), MAX_CHAIN_LENGTH))
        if len(domains) != 1:
            raise Failure("chain %d mixes clock domains %s" % (index, sorted(domains)))
        if SYNC_FIRST_STAGE.search(flops[-1].getName()):
            raise Failure("chain %d ends on a synchroniser's first stage" % index)
        print("chain %d: %d flops, clock %s" % (index, len(flops), domains.pop()))
        index += 1
    if index == 0:
        raise Failure("no scan_in ports")
    missing = scan_flops - chained
    if missing:
        raise Failure("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))


def check_layers(block, tech, from_def):
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    setting = make_setting("MAX_ROUTING_LAYER")
    layer = tech.findLayer(setting)
    if layer is None or layer.getRoutingLevel() > top:
        raise Failure("MAX_ROUTING_LAYER is %s, above %s" % (setting, TOP_LAYER))
    # A DEF does not carry the limit, so only the database's is checked.
    stored = top if from_def else block.getMaxRoutingLayer()
    if stored < 1 or stored > top:
        raise Failure("the database sets routing up to level %d, planned %s" % (stored, TOP_LAYER))
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top:
                    raise Failure("supply wire of %s on %s" % (net.getName(), box.getTechLayer().getName()))
    print("layers: routing and supply up to %s (setting %s)" % (TOP_LAYER, setting))


# Top level

def top_lefs():
    """The kit's technology and cell LEFs, as the top flow reads them, and the slice abstract."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    return lefs + [SLICE_LEF]


def slices(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE]
    if len(found) != 8:
        raise Failure("expected 8 %s instances, found %d" % (SLICE, len(found)))
    return found


def columns(block):
    """West and east columns, each from north to south."""
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    west = [inst for inst in slices(block) if inst.getBBox().xMax() <= middle]
    east = [inst for inst in slices(block) if inst.getBBox().xMin() >= middle]
    if len(west) != 4 or len(east) != 4:
        raise Failure("columns hold %d and %d slices, planned 4 and 4" % (len(west), len(east)))
    north_first = lambda inst: -inst.getBBox().yMin()
    return sorted(west, key=north_first), sorted(east, key=north_first)


def check_top_slices(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    m4 = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    track_y = set(m4.getGridY())
    west, east = columns(block)
    channels = []
    for side, column, orient in (("west", west, "R0"), ("east", east, "MY")):
        for inst in column:
            box = inst.getBBox()
            name = inst.getName()
            if inst.getOrient() != orient:
                raise Failure("%s in the %s column is %s, planned %s" % (name, side, inst.getOrient(), orient))
            if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
                raise Failure("%s lies outside the die" % name)
            if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
                raise Failure("%s is off the placement grid" % name)
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                raise Failure("%s is not fixed" % name)
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName().startswith("clu_"):
                    pin = iterm.getBBox()
                    if (pin.yMin() + pin.yMax()) // 2 not in track_y:
                        raise Failure("%s pin %s is off the top's M4 tracks" % (name, iterm.getMTerm().getName()))
        for north, south in zip(column, column[1:]):
            gap = microns(block, north.getBBox().yMin() - south.getBBox().yMax())
            if gap < 0:
                raise Failure("%s and %s overlap" % (north.getName(), south.getName()))
            if gap > MAX_CHANNEL:
                raise Failure("channel of %.2f um between %s and %s, over %.0f um" % (
                    gap, north.getName(), south.getName(), MAX_CHANNEL))
            channels.append(gap)
    print("slices: west column R0, east column MY, on the grid and tracks, channels %s um" % (
        ", ".join("%.2f" % gap for gap in sorted(set(channels)))))


def slice_behind(bterm):
    """The slice instance that a port reaches, through buffers and output gates."""
    forward = bterm.getIoType() == "INPUT"
    nets = [bterm.getNet()]
    for _ in range(6):
        following = []
        for net in nets:
            for iterm in net.getITerms() if net is not None else []:
                if iterm.isOutputSignal() == forward:
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName() == SLICE:
                    return inst
                if inst.getMaster().isSequential():
                    continue
                for other in inst.getITerms():
                    if other.getNet() is not None and other.getSigType() == "SIGNAL" and \
                            (other.isOutputSignal() if forward else other.isInputSignal()):
                        following.append(other.getNet())
        nets = following
    return None


def check_top_pins(block):
    die = block.getDieArea()
    west, east = columns(block)
    spine_x0 = max(inst.getBBox().xMax() for inst in west)
    spine_x1 = min(inst.getBBox().xMin() for inst in east)
    cluster = {}
    north = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.match(r"clu(\d)_", name)
        if match:
            box = pin_box(bterm)
            number = int(match.group(1))
            facing = slice_behind(bterm)
            if facing is None:
                raise Failure("%s reaches no slice" % name)
            edge = die.xMin() if facing in west else die.xMax()
            if (box.xMin() if facing in west else box.xMax()) != edge:
                raise Failure("%s is not on the outer edge beside %s" % (name, facing.getName()))
            centre = (box.yMin() + box.yMax()) // 2
            slice_pin = facing.findITerm("clu_" + name[len(match.group(0)):])
            if slice_pin is None or (slice_pin.getBBox().yMin() + slice_pin.getBBox().yMax()) // 2 != centre:
                raise Failure("%s does not face its slice pin on %s" % (name, facing.getName()))
            if (facing in west) != (number % 2 == 0):
                raise Failure("%s faces %s in the wrong column" % (name, facing.getName()))
            cluster[facing.getName()] = cluster.get(facing.getName(), 0) + 1
        elif NORTH_PINS.match(name):
            box = pin_box(bterm)
            if box.yMax() != die.yMax():
                raise Failure("%s is not on the north edge" % name)
            if box.xMin() < spine_x0 or box.xMax() > spine_x1:
                raise Failure("%s lies outside the spine's x range" % name)
            north += 1
    if len(cluster) != 8 or len(set(cluster.values())) != 1:
        raise Failure("cluster pins by slice: %s" % cluster)
    if north == 0:
        raise Failure("no socket, register or clock pins")
    print("pins: %d cluster pins for each slice facing it, %d socket, register and clock pins on the north "
          "edge between %.2f and %.2f um" % (list(cluster.values())[0], north, microns(block, spine_x0),
                                            microns(block, spine_x1)))


def check_top_chains(block):
    for inst in block.getInsts():
        if re.search(r"_sync\b", inst.getName()) and inst.getMaster().findMTerm("SI") is not None:
            raise Failure("synchroniser flop %s is a scan flop" % inst.getName())
    check_chains(block, SPINE_CHAINS)


def check_top_layers(block, tech, from_def):
    top = tech.findLayer(TOP_LAYER_AT_TOP).getRoutingLevel()
    stored = top if from_def else block.getMaxRoutingLayer()
    if stored < 1 or stored > top:
        raise Failure("the database sets routing up to level %d, planned %s" % (stored, TOP_LAYER_AT_TOP))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                raise Failure("signal wire of %s on %s" % (net.getName(), layer.getName()))
    print("layers: signal routing up to %s" % TOP_LAYER_AT_TOP)


def top_groups(path):
    db, block = load(path, top_lefs())
    tech = db.getTech()
    return [
        ("slices", lambda: check_top_slices(block)),
        ("pins", lambda: check_top_pins(block)),
        ("scan chains", lambda: check_top_chains(block)),
        ("layers", lambda: check_top_layers(block, tech, path.endswith(".def"))),
    ]


def main():
    arguments = sys.argv[1:]
    top = arguments[:2] == ["--level", "top"]
    if top:
        arguments = arguments[2:]
    elif arguments[:1] == ["--level"]:
        print("check_floorplan: unknown level %s" % " ".join(arguments[1:2]))
        return 2
    default = os.path.join(TOP_BUILD, "6_place.odb") if top else os.path.join(BUILD, "6_dpl.odb")
    path = arguments[0] if arguments else default
    if not os.path.exists(path):
        print("check_floorplan: %s not found" % path)
        return 2
    if top:
        return report(top_groups(path))
    db, block = load(path)
    tech = db.getTech()
    groups = [
        ("utilization", lambda: check_utilization(block)),
        ("macros", lambda: check_macros(block, tech)),
        ("keep-outs", lambda: check_keepouts(block)),
        ("pins", lambda: check_pins(block)),
        ("scan chains", lambda: check_chains(block)),
        ("layers", lambda: check_layers(block, tech, path.endswith(".def"))),
    ]
    return report(groups)


def report(groups):
    failed = 0
    for name, check in groups:
        try:
            check()
        except Failure as failure:
            print("check_floorplan: FAIL %s: %s" % (name, failure))
            failed += 1
    print("check_floorplan: %s" % ("%d of %d groups failed" % (failed, len(groups)) if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print("check_floorplan: could not run: %r" % error)
        status = 2
    sys.exit(status)
