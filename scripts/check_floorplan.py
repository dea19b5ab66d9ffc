"""Floorplan, scan and layer targets of a placed rhm_engine, run under openroad -python."""

import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_128x64.lef",
    "lef/fakeram_256x128.lef",
]
TAG, DATA = "fakeram7_128x64", "fakeram_256x128"
CHANNEL = (12.0, 15.0)
BANK_GAP = (1.0, 1.1)
FLUSH = 0.1
CHAIN_COUNT, CHAIN_LENGTH = 32, 550

PORT_GROUPS = {
    "subchannel 0": r"act0_|drfm0_",
    "subchannel 1": r"act1_|drfm1_",
    "clock": r"core_clk$|core_rst_n$",
    "fill and writeback": r"fill_|wb_",
    "register": r"reg_",
    "scan": r"scan_",
}

failures = []
passes = []


def judge(name, problems):
    if problems:
        for problem in problems[:10]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > 10:
            print(f"FAIL {name}: ... {len(problems) - 10} more")
        failures.append(name)
    else:
        print(f"ok   {name}")
        passes.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(arguments):
    if arguments.odb:
        return odb.read_db(odb.dbDatabase.create(), arguments.odb)
    database = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(database, os.path.join(PLATFORM, lef))
    odb.read_def(database.getTech(), arguments.def_file)
    return database


def buffered_from(net, bterm):
    """True when net is the port's net or reached from it through buffers."""
    for _ in range(20):
        if net is None or bterm is None:
            return False
        if net.getName() == bterm.getNet().getName():
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def driven_through(net, cells):
    """The first driver of net that is not one of cells, as an ITerm, or the BTerm of an input port."""
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        pin = next((pin for prefix, pin in cells.items() if inst.getMaster().getName().startswith(prefix)), None)
        if pin is None:
            return drivers[0]
        net = inst.findITerm(pin).getNet()
    return None


def clock_port(inst):
    """The input port that clocks a flop, through buffers and clock gates."""
    source = driven_through(inst.findITerm("CLK").getNet(), {"BUF": "A", "HB": "A", "ICG": "CLK"})
    return source.getName() if isinstance(source, odb.dbBTerm) else None


def synchronized_from(inst, domain):
    """True when a flop's D is fed, through buffers and inverters, by a flop of another domain."""
    source = driven_through(inst.findITerm("D").getNet(), {"BUF": "A", "HB": "A", "INV": "A"})
    if not isinstance(source, odb.dbITerm):
        return False
    name = source.getInst().getName()
    return name in domain and domain[name] != domain[inst.getName()]


def chain_sinks(net):
    """Scan inputs and scan outputs that net reaches through buffers and inverters."""
    sinks = []
    pending = [net] if net is not None else []
    for _ in range(100000):
        if not pending:
            break
        net = pending.pop()
        sinks += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if master.startswith(("BUF", "HB", "INV")):
                output = term.getInst().findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            elif master.startswith("SDFH") and term.getMTerm().getName() == "SI":
                sinks.append(term)
    return sinks


def polygon(shape):
    return [(point.x(), point.y()) for point in shape.getPoints()]


def notch_corner(points):
    """The vertex off the bounding box; a staircase core outline has one on every row along the
    notch's vertical edge, and the lowest of them is the corner."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    inside = [(x, y) for x, y in points if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    return min(inside, key=lambda point: point[1]) if inside else None


def l_area(points):
    area = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--chain-length", type=int, default=CHAIN_LENGTH)
    parser.add_argument("--unlegalized", action="store_true",
                        help="cells are globally placed only, so their overlap with the notch is reported, not judged")
    parser.add_argument("--after-tree", action="store_true",
                        help="the clock tree and hold repair have added cells, so utilization is reported, not judged")
    arguments = parser.parse_args()
    if bool(arguments.odb) == bool(arguments.def_file):
        sys.exit("give one of --odb and --def")

    settings = read_settings(arguments.config)
    database = load(arguments)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()

    die_points = polygon(block.getDieAreaPolygon())
    core_points = polygon(block.getCoreAreaPolygon())
    die = block.getDieArea()
    core = block.getCoreArea()
    if die_points and die_points[0] == die_points[-1]:
        die_points = die_points[:-1]
    if core_points and core_points[0] == core_points[-1]:
        core_points = core_points[:-1]
    die_notch = notch_corner(die_points)
    core_notch = notch_corner(core_points)
    if die_notch and not core_notch:
        # a DEF keeps rows but no core outline: inset the die's notch as the rows are
        core_notch = (die_notch[0] - (die.xMax() - core.xMax()), die_notch[1] - (die.yMax() - core.yMax()))
        core_points = [(core.xMin(), core.yMin()), (core.xMax(), core.yMin()), (core.xMax(), core_notch[1]),
                       core_notch, (core_notch[0], core.yMax()), (core.xMin(), core.yMax())]
    judge("outline", [] if die_notch and core_notch and len(die_points) == 6 else
          ["die or core is not an L with one notch"])
    if not (die_notch and core_notch):
        report()
    notch_x, notch_y = die_notch
    notch = odb.Rect(notch_x, notch_y, die.xMax(), die.yMax())

    def in_notch(box):
        return box.xMax() > notch_x and box.yMax() > notch_y and box.xMin() < die.xMax() and box.yMin() < die.yMax()

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]

    # utilization over the L
    logic = [inst for inst in cells if inst.getMaster().getType() in ("CORE",)]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    core_l = l_area(core_points)
    utilization = 100.0 * (cell_area + macro_area) / core_l
    print(f"     utilization {utilization:.1f}% of the core L ({core_l / dbu**2:.0f} um2): "
          f"cells {cell_area / dbu**2:.0f} um2 ({len(logic)}), macros {macro_area / dbu**2:.0f} um2 ({len(macros)})")
    if arguments.after_tree:
        print(f"     utilization after the tree is reported only, the target of {arguments.utilization:.0f}% "
              f"is judged on the placed design")
    else:
        judge("utilization", [] if abs(utilization - arguments.utilization) <= arguments.tolerance else
              [f"{utilization:.1f}% against {arguments.utilization:.0f}% +- {arguments.tolerance:.0f}"])

    # keep-outs
    problems = []
    intruders = [inst.getName() for inst in instances if in_notch(inst.getBBox())]
    if arguments.unlegalized:
        print(f"     {len(intruders)} unlegalized cells overlap the notch, judged after detailed placement")
    else:
        problems += [f"instance {name} in the notch" for name in intruders]
    for row in block.getRows():
        if in_notch(row.getBBox()):
            problems.append(f"row {row.getName()} in the notch")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if in_notch(box):
                    problems.append(f"pin {bterm.getName()} in the notch")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if in_notch(box):
                    problems.append(f"{net.getName()} shape on {box.getTechLayer().getName()} in the notch")
    blocked = set()
    reserved = []
    m7 = tech.findLayer("M7")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= notch_x and box.yMin() <= notch_y and box.xMax() >= die.xMax() and box.yMax() >= die.yMax():
            blocked.add(box.getTechLayer().getName())
        elif box.getTechLayer() == m7 and box.getDX() == m7.getWidth():
            reserved.append(box)
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getName() not in blocked:
            problems.append(f"no obstruction over the notch on {layer.getName()}")
    placement_blocked = any(
        blockage.getBBox().xMin() <= notch_x and blockage.getBBox().yMin() <= notch_y
        for blockage in block.getBlockages())
    if not placement_blocked:
        problems.append("no placement blockage over the notch")
    judge("keep-out", problems)

    # reserved M7 tracks
    problems = []
    grid = block.findTrackGrid(m7)
    tracks = list(grid.getGridX()) if grid else []
    wanted = tracks[::4]
    centres = sorted((box.xMin() + box.xMax()) // 2 for box in reserved)
    if not tracks:
        problems.append("no M7 tracks")
    elif centres != wanted:
        problems.append(f"{len(centres)} reserved-track obstructions for {len(wanted)} reserved tracks")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes = []
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    shapes = [(x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                              for part in via.getBoxes() if part.getTechLayer() == m7]
                elif box.getTechLayer() == m7:
                    shapes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                for x_min, y_min, x_max, y_max in shapes:
                    for track in reserved:
                        if x_max > track.xMin() and x_min < track.xMax() and \
                                y_max > track.yMin() and y_min < track.yMax():
                            problems.append(f"{net.getName()} M7 shape at x {x_min / dbu:.3f} on a reserved track")
    judge("reserved M7 tracks", problems)

    # pin sides
    top_left_macros = [inst for inst in macros if inst.getBBox().xMax() <= notch_x]
    column_bottom = min((inst.getBBox().yMin() for inst in top_left_macros), default=die.yMax())
    corner_reach = 3 * dbu
    sides = {
        "subchannel 0": lambda b, layer: layer == "M4" and b.xMax() == notch_x and b.yMin() >= notch_y,
        "subchannel 1": lambda b, layer: layer == "M5" and b.yMax() == notch_y and b.xMin() >= notch_x,
        "clock": lambda b, layer: (b.xMax() == notch_x or b.yMax() == notch_y)
        and abs(b.xMax() - notch_x) <= corner_reach and abs(b.yMax() - notch_y) <= corner_reach,
        "fill and writeback": lambda b, layer: layer == "M5" and b.yMin() == die.yMin() and b.xMax() <= notch_x,
        "register": lambda b, layer: layer == "M4" and b.xMin() == die.xMin() and b.yMax() <= column_bottom,
        "scan": lambda b, layer: layer == "M4" and b.xMin() == die.xMin() and b.yMax() <= column_bottom,
    }
    problems = []
    counted = {group: 0 for group in PORT_GROUPS}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = next((group for group, pattern in PORT_GROUPS.items() if re.match(pattern, bterm.getName())), None)
        if group is None:
            problems.append(f"port {bterm.getName()} belongs to no group")
            continue
        counted[group] += 1
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"port {bterm.getName()} is not placed")
        for box in boxes:
            if not sides[group](box, box.getTechLayer().getName()):
                problems.append(f"port {bterm.getName()} ({group}) is off its edge at "
                                f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) on {box.getTechLayer().getName()}")
    for group, count in counted.items():
        if count == 0:
            problems.append(f"no ports of {group}")
    judge("pin sides", problems)

    # bus order
    # The bits of every bus follow their index along the edge, up a vertical
    # edge and rightwards along a horizontal one.
    buses = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if match is None or not boxes:
            continue
        box = boxes[0]
        vertical_edge = box.getTechLayer().getName() == "M4"
        position = (box.yMin() + box.yMax()) // 2 if vertical_edge else (box.xMin() + box.xMax()) // 2
        buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
    problems = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        for (index, position), (next_index, next_position) in zip(bits, bits[1:]):
            if next_position <= position:
                problems.append(f"{bus}[{next_index}] at {next_position / dbu:.3f} um is not beyond "
                                f"{bus}[{index}] at {position / dbu:.3f} um")
    if not buses:
        problems.append("no bus ports")
    judge("bus order", problems)

    # macros
    problems = []
    banks = {}
    for inst in macros:
        match = re.search(r"u_bank\\?\[(\d)\\?\]", inst.getName())
        kind = {TAG: "tag", DATA: "data"}.get(inst.getMaster().getName())
        if not match or not kind:
            problems.append(f"macro {inst.getName()} is no bank macro")
            continue
        banks.setdefault(int(match.group(1)), {})[kind] = inst
    if sorted(banks) != [0, 1, 2, 3] or any(len(bank) != 2 for bank in banks.values()):
        problems.append(f"banks found: { {k: sorted(v) for k, v in banks.items()} }")
    else:
        flush = FLUSH * dbu
        for number, bank in banks.items():
            tag, data = bank["tag"].getBBox(), bank["data"].getBBox()
            orient = "R0" if number < 2 else "MY"
            for inst in bank.values():
                if inst.getOrient() != orient:
                    problems.append(f"bank {number} {inst.getName()} is {inst.getOrient()}, not {orient}")
            gap = (tag.yMin() - data.yMax()) / dbu
            if tag.xMin() != data.xMin() or not BANK_GAP[0] <= gap <= BANK_GAP[1]:
                problems.append(f"bank {number} tag is not over its data macro 1 um up (gap {gap:.3f} um)")
            if number < 2:
                if not (data.xMin() >= notch_x and tag.yMax() <= notch_y):
                    problems.append(f"bank {number} is outside the bottom-right arm")
            else:
                if not (tag.xMax() <= notch_x and abs(core.yMax() - tag.yMax()) <= flush):
                    problems.append(f"bank {number} is not flush with the top of the top-left arm")
        if abs(core.xMax() - banks[0]["tag"].getBBox().xMax()) > flush:
            problems.append("bank 0 is not flush right")
        if abs(banks[2]["tag"].getBBox().xMin() - core.xMin()) > flush:
            problems.append("bank 2 is not flush left")
        channels = [
            (0, banks[0]["tag"].getBBox().xMin() - banks[1]["tag"].getBBox().xMax()),
            (2, banks[3]["tag"].getBBox().xMin() - banks[2]["tag"].getBBox().xMax()),
        ]
        for number, width in channels:
            if not CHANNEL[0] <= width / dbu <= CHANNEL[1]:
                problems.append(f"bank {number} channel is {width / dbu:.2f} um")
    judge("macros", problems)

    # scan
    problems = []
    flops = [inst for inst in cells if re.match(r"(S?DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    for inst in plain:
        problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) is no scan flop")
    scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    scan_enable = block.findBTerm("scan_en")
    for inst in scan_flops:
        if not buffered_from(inst.findITerm("SE").getNet(), scan_enable):
            problems.append(f"{inst.getName()} SE is not driven from scan_en")
    if not scan_flops:
        problems.append("no scan flops")
    judge("scan", problems)

    # scan chains
    problems = []
    domain = {inst.getName(): clock_port(inst) for inst in scan_flops}
    first_stages = {inst.getName() for inst in scan_flops if synchronized_from(inst, domain)}
    for name, port in domain.items():
        if port is None:
            problems.append(f"the clock of {name} reaches no port")
    chains = {}
    owner = {}
    for chain in range(CHAIN_COUNT):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"no scan_in[{chain}]")
            continue
        members = []
        net = scan_in.getNet()
        while True:
            sinks = chain_sinks(net)
            inputs = [sink for sink in sinks if not isinstance(sink, str)]
            ports = [sink for sink in sinks if isinstance(sink, str)]
            place = f"after {members[-1]}" if members else f"at scan_in[{chain}]"
            if len(inputs) + len(ports) > 1:
                names = [term.getInst().getName() for term in inputs] + ports
                problems.append(f"chain {chain} branches {place} to {', '.join(names[:4])}")
                break
            if ports:
                if ports[0] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {ports[0]}")
                break
            if not inputs:
                problems.append(f"chain {chain} is broken {place}")
                break
            name = inputs[0].getInst().getName()
            if name in owner:
                problems.append(f"{name} is in chain {owner[name]} and in chain {chain}")
                break
            owner[name] = chain
            members.append(name)
            net = inputs[0].getInst().findITerm("QN").getNet()
        chains[chain] = members
    unchained = [name for name in domain if name not in owner]
    if unchained:
        problems.append(f"scan flops in no chain: {len(unchained)}, such as {unchained[0]}")
    for chain, members in chains.items():
        if not members:
            continue
        wanted = "reg_clk" if chain == CHAIN_COUNT - 1 else "core_clk"
        clocks = sorted({str(domain[name]) for name in members})
        if clocks != [wanted]:
            problems.append(f"chain {chain} is clocked from {', '.join(clocks)}, not {wanted} alone")
        if len(members) > arguments.chain_length:
            problems.append(f"chain {chain} has {len(members)} flops, over {arguments.chain_length}")
        if members[-1] in first_stages:
            problems.append(f"chain {chain} ends on {members[-1]}, a synchronizer's first stage")
    core_lengths = [len(members) for chain, members in chains.items() if chain < CHAIN_COUNT - 1]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core_clk chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    if chains:
        lengths = [len(members) for members in chains.values()]
        print(f"     scan chains: {len(chains)}, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    judge("scan chains", problems)

    # routing layers
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    length = max(box.getDX(), box.getDY()) / dbu
                    if layer in ("M1", "M2") or layer in ("M8", "M9"):
                        supply_layers.add(layer)
                    elif length > 1.0:
                        problems.append(f"{net.getName()} strap on {layer}, {length:.1f} um")
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        if box.getTechLayer().getName() not in ("M8", "M9"):
                            problems.append(f"{net.getName()} pin on {box.getTechLayer().getName()}")
        else:
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    opcode = decoder.next()
                    if opcode == odb.dbWireDecoder.END_DECODE:
                        break
                    layer = decoder.getLayer()
                    if layer is not None and layer.getRoutingLevel() > 7:
                        problems.append(f"{net.getName()} routed on {layer.getName()}")
                        break
    for layer in ("M8", "M9"):
        if layer not in supply_layers:
            problems.append(f"no supply strap on {layer}")
    judge("routing layers", problems)
    report()


def report():
    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
