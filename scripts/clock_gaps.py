# Clock wires in the gaps between the top's tiles (openroad -python)

import os
import sys

import odb

# Layers that the gaps close to signal routing, as the floorplan sets them
CLOSED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
GAP_LIMIT_UM = 10.0


def gap_boxes(block, limit):
    tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = []
    for a in tiles:
        for b in tiles:
            # b east of a, rows overlapping
            if 0 <= b.xMin() - a.xMax() <= limit and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                boxes.append((a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax())))
            # b north of a, columns overlapping
            if 0 <= b.yMin() - a.yMax() <= limit and min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
                boxes.append((max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin()))
    # crossings, where four tiles meet
    crossings = []
    for a in boxes:
        for b in boxes:
            if a[0] == b[0] and a[2] == b[2] and b[1] > a[3] and b[1] - a[3] <= limit:
                crossings.append((a[0], a[3], a[2], b[1]))
    return len(tiles), boxes + crossings


def clock_nets(block):
    """Nets from the clock port through buffers, inverters and clock gates."""
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        return []
    found = {}
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        found[net.getName()] = net
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            tree_cell = master.startswith(("BUF", "INV", "HB")) and pin == "A"
            gate = master.startswith("ICG") and pin == "CLK"
            if not (tree_cell or gate):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return list(found.values())


def overlaps(box, rect):
    return min(box[2], rect[2]) > max(box[0], rect[0]) and min(box[3], rect[3]) > max(box[1], rect[1])


def wire_shapes(wire):
    """(layer name, box) of every segment of a routed wire, and of each via on both its layers."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    shapes.append((layer.getName(), rect))
            else:
                shapes.append((piece.layer.getName(), rect))
    return shapes


def inject(block, boxes):
    """A bad input: one clock net given a stretch of M4 along the first gap."""
    tech = block.getDataBase().getTech()
    net = next(net for net in clock_nets(block) if net.getWire() is not None)
    box = boxes[0]
    layer = tech.findLayer("M4")
    middle_x = (box[0] + box[2]) // 2
    middle_y = (box[1] + box[3]) // 2
    wire = odb.dbWire.create(net) if net.getWire() is None else net.getWire()
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(middle_x, middle_y)
    if box[2] - box[0] > box[3] - box[1]:
        encoder.addPoint(middle_x + (box[2] - box[0]) // 4, middle_y)
    else:
        encoder.addPoint(middle_x, middle_y + (box[3] - box[1]) // 4)
    encoder.end()
    return net.getName()


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["NLC_DB"])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tile_count, boxes = gap_boxes(block, round(GAP_LIMIT_UM * dbu))
    if tile_count != 16 or not boxes:
        print(f"FAIL clock_gaps: {tile_count} tiles and {len(boxes)} gaps found, 16 tiles with gaps expected")
        return 1
    if os.environ.get("NLC_INJECT_GAP_WIRE") == "1":
        print(f"info clock_gaps: bad input, a wire added to {inject(block, boxes)} in a gap")

    nets = clock_nets(block)
    routed = [net for net in nets if net.getWire() is not None]
    if not routed:
        print(f"FAIL clock_gaps: none of {len(nets)} clock nets is routed")
        return 1
    found = []
    for net in routed:
        for layer, rect in wire_shapes(net.getWire()):
            if layer in CLOSED_LAYERS and any(overlaps(box, rect) for box in boxes):
                found.append(f"{net.getName()} on {layer} at ({rect[0] / dbu:.2f}, {rect[1] / dbu:.2f}) um")
                break
    detail = f"{len(routed)} routed clock nets, {len(boxes)} gaps and crossings between tiles on M1 to M6"
    if found:
        print(f"FAIL clock_gaps: {len(found)} clock nets with wire in a gap: {'; '.join(found[:4])} ({detail})")
        return 1
    print(f"PASS clock_gaps: no clock wire in a gap ({detail})")
    return 0


sys.exit(main())
