"""Manufacturability rule targets of a routed rhm_engine, run under openroad -python."""

import argparse
import math
import os
import sys

import odb

LOW_LAYERS = ("M1", "M2", "M3", "M4", "M5")
RESERVED_LAYER = "M7"
RESERVED_EVERY = 4
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
EXAMPLES = 10

# Wire on M1 to M5 that lies wholly within 0.5 um of one of the net's own pin
# shapes is taken as that pin's via stack to M6 and left out. The router
# staggers a stack by a track or two on each layer, far less than 0.5 um (ten
# M4 tracks), while a run on a low layer is longer than that.
PIN_REACH_UM = 0.5

# The rule covers the clock nets above the leaf buffers: the nets of the
# core_clk and reg_clk networks, traced from the ports through repeaters and
# clock-gate clock pins, that drive anything but register and SRAM clock pins.
# That is the port nets, the trunk, the taps and their delay stages, the tree
# builder's levels above its leaf buffers, the SRAM clock buffers' delay
# stages and every net into a clock gate. A dummy load of the tree builder (a
# repeater whose output drives nothing) does not lift a leaf net above the
# leaves. flow/clock_nets.tcl classes the nets in the same way for the flow.
TRUNK_ROOT = "clock_root"

failures = []


def judge(name, count, summary, examples):
    status = "FAIL" if count else "ok  "
    print(f"{status} {name}: {summary}, target 0")
    for example in examples[:EXAMPLES]:
        print(f"       {example}")
    if len(examples) > EXAMPLES:
        print(f"       ... {len(examples) - EXAMPLES} more")
    if count:
        failures.append(name)


def stop(message):
    print(f"FAIL {message}")
    print("rule targets failed")
    sys.exit(1)


def microns(value, dbu):
    return value / dbu


def physical_only(master):
    kind = str(master.getType())
    return kind.startswith(PHYSICAL_TYPES) or master.getName().startswith(PHYSICAL_NAMES)


def signal_inputs(master):
    return [mterm for mterm in master.getMTerms()
            if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")]


def signal_outputs(master):
    return [mterm for mterm in master.getMTerms()
            if mterm.getIoType() == "OUTPUT" and mterm.getSigType() not in ("POWER", "GROUND")]


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_repeater(master):
    return (not master.isBlock() and not master.isSequential() and not is_clock_gate(master)
            and len(signal_inputs(master)) == 1 and len(signal_outputs(master)) == 1)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def clock_nets_above_leaves(block, ports):
    """Names of the clock nets above the leaf buffers, and of those among them that feed a clock gate."""
    queue = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            stop(f"no clock port {name}")
        queue.append(bterm.getNet())
    seen = set()
    above = []
    into_gates = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        judged = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_repeater(master):
                following = output_net(inst)
                if following is None or loads(following) == 0:
                    continue
                queue.append(following)
                judged = True
            elif is_clock_gate(master):
                if iterm.getMTerm().getSigType() == "CLOCK":
                    following = output_net(inst)
                    if following is not None:
                        queue.append(following)
                judged = True
                into_gates.add(net.getName())
            elif master.isBlock() or (master.isSequential() and iterm.getMTerm().getSigType() == "CLOCK"):
                continue
            else:
                judged = True
        if judged:
            above.append(net.getName())
    return above, into_gates


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def within(box, pins, reach):
    x_min, y_min, x_max, y_max = box
    return any(x_min >= px_min - reach and y_min >= py_min - reach and x_max <= px_max + reach and y_max <= py_max + reach
               for px_min, py_min, px_max, py_max in pins)


def wire_shapes(net):
    """(layer, box, is_via) for every shape of the net's routed wire, vias split into their layers."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = step.point.x(), step.point.y()
                for part in via.getBoxes():
                    shapes.append((part.getTechLayer(), (x + part.xMin(), y + part.yMin(),
                                                         x + part.xMax(), y + part.yMax()), True))
            else:
                box = shape.getBox()
                shapes.append((shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None:
                        shapes.append((part.getTechLayer(), (x + part.xMin(), y + part.yMin(),
                                                             x + part.xMax(), y + part.yMax()), True))
            else:
                shapes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False))
    return shapes


def centreline(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    return max(width, height) - min(width, height)


def low_layer_wire(block, nets, dbu):
    reach = PIN_REACH_UM * dbu
    per_layer = dict.fromkeys(LOW_LAYERS, 0)
    stubs = 0
    per_net = []
    unrouted = []
    for name in nets:
        net = block.findNet(name)
        if net.getWire() is None and not list(net.getSWires()):
            unrouted.append(name)
            continue
        pins = pin_boxes(net)
        length = 0
        for layer, box, is_via in wire_shapes(net) + special_shapes(net):
            if is_via or layer is None or layer.getName() not in LOW_LAYERS:
                continue
            if within(box, pins, reach):
                stubs += centreline(box)
                continue
            per_layer[layer.getName()] += centreline(box)
            length += centreline(box)
        if length:
            per_net.append((length, name))
    return nets, per_layer, stubs, sorted(per_net, reverse=True), unrouted


def padding(block, dbu):
    rows = {}
    site_width = None
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), box.yMax())
        site_width = site_width or row.getSite().getWidth()
    if not rows:
        stop("no rows")
    row_starts = sorted(rows)
    occupants = {start: [] for start in row_starts}
    padded = []
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical_only(master):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        box = inst.getBBox()
        if rows.get(box.yMin()) == box.yMax():
            occupants[box.yMin()].append((box.xMin(), box.xMax(), inst.getName()))
        else:
            for start in row_starts:
                if start < box.yMax() and rows[start] > box.yMin():
                    occupants[start].append((box.xMin(), box.xMax(), inst.getName()))
        if not master.isBlock() and str(master.getType()) == "CORE" and (
                master.getName().startswith("SDF") or len(signal_inputs(master)) >= 4):
            padded.append(inst.getName())
    if unplaced:
        stop(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    wanted = set(padded)
    crowded = []
    for start, cells in occupants.items():
        cells.sort()
        for index, (x_min, x_max, name) in enumerate(cells):
            if name not in wanted:
                continue
            if index > 0 and x_min - cells[index - 1][1] < site_width:
                gap = x_min - cells[index - 1][1]
                crowded.append((name, f"{name} left {cells[index - 1][2]} at {microns(gap, dbu):.3f} um "
                               f"(x {microns(x_min, dbu):.3f}, y {microns(start, dbu):.3f})"))
            if index + 1 < len(cells) and cells[index + 1][0] - x_max < site_width:
                gap = cells[index + 1][0] - x_max
                crowded.append((name, f"{name} right {cells[index + 1][2]} at {microns(gap, dbu):.3f} um "
                               f"(x {microns(x_max, dbu):.3f}, y {microns(start, dbu):.3f})"))
    return padded, {name for name, _ in crowded}, [text for _, text in crowded], site_width


def notch_corner(block):
    points = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    for x, y in points:
        if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys)):
            return x, y
    return None


def reserved_tracks(block, tech):
    layer = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer) if layer else None
    tracks = list(grid.getGridX()) if grid else []
    if not tracks:
        stop(f"no {RESERVED_LAYER} track grid")
    die = block.getDieArea()
    notch = notch_corner(block)
    half_width = layer.getWidth() // 2
    stripes = []
    for x in tracks[::RESERVED_EVERY]:
        top = die.yMax()
        if notch and x + half_width > notch[0]:
            top = notch[1]
        stripes.append((x - half_width, die.yMin(), x + half_width, top))
    return layer, tracks, stripes


def m7_shapes(block, layer):
    """(owner, box) for every M7 shape of the block apart from the reservation's own obstructions."""
    shapes = []
    for net in block.getNets():
        for shape_layer, box, is_via in wire_shapes(net) + special_shapes(net):
            if shape_layer == layer:
                shapes.append((f"{net.getName()} {'via' if is_via else 'wire'}", box))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == layer:
                    shapes.append((f"pin {bterm.getName()}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            box = fill.getRect()
            shapes.append(("fill", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = [box for box in master.getObstructions() if box.getTechLayer() == layer]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [box for box in mpin.getGeometry() if box.getTechLayer() == layer]
            masters[master.getName()] = boxes
        if masters[master.getName()]:
            transform = inst.getTransform()
            for box in masters[master.getName()]:
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                transform.apply(rect)
                shapes.append((f"instance {inst.getName()}", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return shapes


def on_stripes(box, stripes, first, period):
    x_min, y_min, x_max, y_max = box
    lowest = max(0, math.floor((x_min - first) / period) - 1)
    highest = min(len(stripes) - 1, math.ceil((x_max - first) / period) + 1)
    for index in range(lowest, highest + 1):
        sx_min, sy_min, sx_max, sy_max = stripes[index]
        if x_max > sx_min and x_min < sx_max and y_max > sy_min and y_min < sy_max:
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port, core_clk and reg_clk unless given")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        stop(f"no such file {arguments.odb}")

    database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        stop("no block in the database")
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    for name in LOW_LAYERS + (RESERVED_LAYER,):
        if tech.findLayer(name) is None:
            stop(f"no layer {name}")

    # clock layers
    ports = arguments.clock or ["core_clk", "reg_clk"]
    if block.findInst(TRUNK_ROOT) is None:
        stop(f"no trunk root {TRUNK_ROOT}, so the clock has no designed trunk")
    nets, into_gates = clock_nets_above_leaves(block, ports)
    if len(nets) <= len(ports):
        stop("no clock net above the leaf buffers below the ports")
    nets, per_layer, stubs, per_net, unrouted = low_layer_wire(block, nets, dbu)
    if unrouted:
        stop(f"{len(unrouted)} of {len(nets)} clock nets above the leaf buffers have no routed wire, "
             f"such as {unrouted[0]}")
    total = sum(per_layer.values())
    layers = ", ".join(f"{name} {microns(length, dbu):.2f}" for name, length in per_layer.items())
    judge("clock wire above the leaf buffers on M1 to M5", len(per_net),
          f"{microns(total, dbu):.2f} um in {len(per_net)} of {len(nets)} nets ({layers} um; "
          f"{microns(stubs, dbu):.2f} um of pin stubs within {PIN_REACH_UM} um left out)",
          [f"{name} {microns(length, dbu):.2f} um" for length, name in per_net])
    gate_nets = [(length, name) for length, name in per_net if name in into_gates]
    print(f"info of these, nets into clock gates: {microns(sum(length for length, _ in gate_nets), dbu):.2f} um "
          f"in {len(gate_nets)} of {len(into_gates)} nets")

    # padding
    padded, unpadded, crowded, site_width = padding(block, dbu)
    if not padded:
        stop("no scan flop or cell with four or more inputs")
    judge("listed instances without padding", len(unpadded),
          f"{len(unpadded)} of {len(padded)} with less than one site ({microns(site_width, dbu):.3f} um) "
          f"to a neighbour", crowded)

    # reserved M7 tracks
    layer, tracks, stripes = reserved_tracks(block, tech)
    own = set(stripes)
    period = RESERVED_EVERY * (tracks[1] - tracks[0]) if len(tracks) > 1 else 1
    hits = []
    for owner, box in m7_shapes(block, layer):
        index = on_stripes(box, stripes, tracks[0], period)
        if index is not None:
            hits.append(f"{owner} at ({microns(box[0], dbu):.3f}, {microns(box[1], dbu):.3f}) to "
                        f"({microns(box[2], dbu):.3f}, {microns(box[3], dbu):.3f}) on reserved track "
                        f"x {microns(tracks[index * RESERVED_EVERY], dbu):.3f}")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != layer:
            continue
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if corners in own:
            continue
        index = on_stripes(corners, stripes, tracks[0], period)
        if index is not None:
            hits.append(f"obstruction at ({microns(corners[0], dbu):.3f}, {microns(corners[1], dbu):.3f}) to "
                        f"({microns(corners[2], dbu):.3f}, {microns(corners[3], dbu):.3f}) on reserved track "
                        f"x {microns(tracks[index * RESERVED_EVERY], dbu):.3f}")
    judge("block shapes on reserved M7 tracks", len(hits),
          f"{len(hits)} shapes on {len(stripes)} reserved tracks (one in {RESERVED_EVERY} of {len(tracks)}, "
          f"first at x {microns(tracks[0], dbu):.3f} um, {microns(layer.getWidth(), dbu):.3f} um wide)", hits)

    if failures:
        print("rule targets failed")
        sys.exit(1)
    print("rule targets passed")


main()
