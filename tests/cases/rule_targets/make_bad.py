"""Copies of a routed rhm_engine with one manufacturability rule broken in each, run under openroad -python."""

import argparse
import os
import sys

import odb

CLEARANCE_UM = 2.0
SEGMENT_UM = 5.0


def load(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"no block in {path}")
    return database, database.getChip().getBlock()


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            boxes += list(pin.getBoxes())
    return boxes


def clear_of(x_min, y_min, x_max, y_max, boxes, clearance):
    return all(x_max < box.xMin() - clearance or x_min > box.xMax() + clearance or
               y_max < box.yMin() - clearance or y_min > box.yMax() + clearance for box in boxes)


def add_m3_segment(database, block, net):
    """A vertical M3 segment on the net, well away from its pins; returns its x."""
    dbu = block.getDbUnitsPerMicron()
    layer = database.getTech().findLayer("M3")
    track = block.findTrackGrid(layer).getGridX()
    length = int(SEGMENT_UM * dbu)
    core = block.getCoreArea()
    boxes = pin_boxes(net)
    for x in track[len(track) // 3:]:
        y = core.yMin() + length
        if clear_of(x, y, x, y + length, boxes, CLEARANCE_UM * dbu):
            break
    else:
        sys.exit("no free place for the M3 segment")
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + length)
    encoder.end()
    return x / dbu


def is_repeater(master):
    if master.isBlock() or master.isSequential() or master.getName().startswith("ICG"):
        return False
    terms = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return (sum(1 for mterm in terms if mterm.getIoType() == "INPUT") == 1 and
            sum(1 for mterm in terms if mterm.getIoType() == "OUTPUT") == 1)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def drives_buffer(net):
    """Whether the net drives a repeater whose own output net has loads."""
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_repeater(iterm.getInst().getMaster()):
            following = output_net(iterm.getInst())
            if following is not None and any(term.isInputSignal() for term in following.getITerms()):
                return True
    return False


def trunk_on_m3(path, out):
    """A vertical M3 segment on the root clock net, well away from its pins."""
    database, block = load(path)
    net = block.findBTerm("core_clk").getNet()
    x = add_m3_segment(database, block, net)
    odb.write_db(database, out)
    print(f"{net.getName()} has an M3 segment of {SEGMENT_UM} um at x {x:.3f}")


def tree_on_m3(path, out):
    """A vertical M3 segment on a net of the tree builder between a register tap and a leaf buffer."""
    database, block = load(path)
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getName().startswith("clkbuf") or not is_repeater(inst.getMaster()):
            continue
        net = output_net(inst)
        # a level of a register tap's tree, below the tap and above its leaf buffers
        if net is not None and "_core_clk_tap_" in net.getName() and drives_buffer(net):
            break
    else:
        sys.exit("no tree builder's buffer below a register tap that drives another buffer")
    x = add_m3_segment(database, block, net)
    odb.write_db(database, out)
    print(f"{net.getName()}, driven by {inst.getName()}, has an M3 segment of {SEGMENT_UM} um at x {x:.3f}")


def gate_input_on_m3(path, out):
    """A vertical M3 segment on the net into a clock gate's clock pin."""
    database, block = load(path)
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        clock = inst.findITerm("CLK")
        if clock is not None and clock.getNet() is not None:
            net = clock.getNet()
            break
    else:
        sys.exit("no clock gate with a clock net")
    x = add_m3_segment(database, block, net)
    odb.write_db(database, out)
    print(f"{net.getName()}, into clock gate {inst.getName()}, has an M3 segment of {SEGMENT_UM} um at x {x:.3f}")


def physical_only(master):
    return str(master.getType()).startswith(("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")) or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def unpadded_flop(path, out):
    """A scan flop moved right until it abuts the next logic cell in its row."""
    database, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    rows = {}
    for inst in block.getInsts():
        if physical_only(inst.getMaster()) or inst.getMaster().isBlock():
            continue
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for inst, neighbour in zip(cells, cells[1:]):
            if not inst.getMaster().getName().startswith("SDF"):
                continue
            gap = neighbour.getBBox().xMin() - inst.getBBox().xMax()
            if gap > 0:
                x, y = inst.getLocation()
                inst.setLocation(x + gap, y)
                odb.write_db(database, out)
                print(f"{inst.getName()} moved {gap / dbu:.3f} um against {neighbour.getName()}")
                return
    sys.exit("no scan flop with room to move")


def reserved_shape(path, out):
    """A short VSS strap on M7 over the reserved track nearest the middle of the block."""
    database, block = load(path)
    dbu = block.getDbUnitsPerMicron()
    layer = database.getTech().findLayer("M7")
    tracks = list(block.findTrackGrid(layer).getGridX())[::4]
    core = block.getCoreArea()
    x = tracks[len(tracks) // 4]
    y = core.yMin() + (core.yMax() - core.yMin()) // 4
    half_width = layer.getWidth() // 2
    net = block.findNet("VSS")
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, layer, x - half_width, y, x + half_width, y + dbu, "STRIPE")
    odb.write_db(database, out)
    print(f"VSS has an M7 strap at x {x / dbu:.3f}, y {y / dbu:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    trunk_on_m3(arguments.odb, os.path.join(arguments.out, "trunk_on_m3.odb"))
    tree_on_m3(arguments.odb, os.path.join(arguments.out, "tree_on_m3.odb"))
    gate_input_on_m3(arguments.odb, os.path.join(arguments.out, "gate_input_on_m3.odb"))
    unpadded_flop(arguments.odb, os.path.join(arguments.out, "unpadded_flop.odb"))
    reserved_shape(arguments.odb, os.path.join(arguments.out, "reserved_shape.odb"))


main()
