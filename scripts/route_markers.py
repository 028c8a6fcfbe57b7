# Markers of the detailed router's report, measured on the routed database (openroad -python)

import math
import os
import re
import sys
from collections import Counter, namedtuple

import odb

WINDOW_UM = 0.2
SEARCH_UM = 5.0
GRID_UM = 2.0

Marker = namedtuple("Marker", "number line kind sources box layer text")
Shape = namedtuple("Shape", "layer x0 y0 x1 y1 net inst pin what")


class RunError(Exception):
    pass


def required_path(variable):
    path = os.environ.get(variable)
    if not path:
        raise RunError(f"{variable} is not set")
    return path


# Report
TYPE_LINE = re.compile(r"violation type: (.+?)\s*$")
SOURCES_LINE = re.compile(r"\s+srcs:((?:\s+\S+)+)\s*$")
BOX_LINE = re.compile(
    r"\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$")
SOURCE_TOKEN = re.compile(r"(net|inst|iterm|bterm|obs):(.+)$")


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RunError(f"cannot read the router report {path}: {error.strerror}")

    markers = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        first = index + 1
        block = lines[index:index + 3]
        kind = TYPE_LINE.match(block[0])
        if not kind:
            raise RunError(f"{path} line {first}: no violation type in '{block[0]}'")
        if len(block) < 3:
            raise RunError(f"{path} line {first}: marker cut short at the end of the report")
        sources_match = SOURCES_LINE.match(block[1])
        if not sources_match:
            raise RunError(f"{path} line {first + 1}: no sources in '{block[1]}'")
        box_match = BOX_LINE.match(block[2])
        if not box_match:
            raise RunError(f"{path} line {first + 2}: no bbox and layer in '{block[2]}'")
        sources = []
        for token in sources_match.group(1).split():
            source = SOURCE_TOKEN.match(token)
            if not source:
                raise RunError(f"{path} line {first + 1}: unknown source '{token}'")
            sources.append((source.group(1), source.group(2)))
        box = tuple(float(value) for value in box_match.group(1, 2, 3, 4))
        markers.append(Marker(len(markers) + 1, first, kind.group(1), sources, box,
                              box_match.group(5), block))
        index += 3
    return markers


# Names
def find_named(finder, name):
    """The report keeps the database's escapes; plain and escaped spellings are tried too."""
    plain = name.replace("\\", "")
    escaped = re.sub(r"([\[\]])", r"\\\1", plain)
    for spelling in (name, plain, escaped):
        found = finder(spelling)
        if found is not None:
            return found
    return None


def source_kind(kind, obj):
    if kind == "net":
        if obj.getSigType() in ("POWER", "GROUND"):
            return "rail"
        if obj.getSigType() == "CLOCK" or obj.getNonDefaultRule() is not None:
            return "clock"
        return "signal"
    if kind in ("inst", "iterm"):
        return "instance"
    return {"bterm": "port", "obs": "blockage"}[kind]


def resolve(block, kind, name):
    if kind == "net":
        return find_named(block.findNet, name)
    if kind == "inst":
        return find_named(block.findInst, name)
    if kind == "iterm":
        inst_name, _, pin = name.rpartition("/")
        inst = find_named(block.findInst, inst_name)
        return None if inst is None else inst.findITerm(pin)
    if kind == "bterm":
        return find_named(block.findBTerm, name)
    return block


# Geometry
def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(x0, y0, x1, y1, dbu):
    return f"({um(x0, dbu)} {um(y0, dbu)})-({um(x1, dbu)} {um(y1, dbu)})"


def via_boxes(via, cache):
    key = (via.getObjectType(), via.getName())
    if key not in cache:
        cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes() if box.getTechLayer() is not None]
    return cache[key]


def segment(layer, start, end, start_ext, end_ext, width_half, default_ext, wrong_way_half):
    (x0, y0), (x1, y1) = start, end
    if (x0, y0) == (x1, y1):
        return (x0 - width_half, y0 - width_half, x0 + width_half, y0 + width_half)
    start_ext = default_ext if start_ext is None else start_ext
    end_ext = default_ext if end_ext is None else end_ext
    vertical = x0 == x1
    half = width_half
    if wrong_way_half is not None and layer.getDirection() != ("VERTICAL" if vertical else "HORIZONTAL"):
        half = wrong_way_half
    if vertical:
        (low, low_ext), (high, high_ext) = sorted([(y0, start_ext), (y1, end_ext)])
        return (x0 - half, low - low_ext, x0 + half, high + high_ext)
    (low, low_ext), (high, high_ext) = sorted([(x0, start_ext), (x1, end_ext)])
    return (low - low_ext, y0 - half, high + high_ext, y0 + half)


def wire_shapes(wire, via_cache):
    """(layer, box, what) of a routed wire, after the opcode rules of odb's wire shape iterator."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width_half = 0
    has_rule_width = False
    count = 0
    previous = None
    previous_ext = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                      odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            width_half = layer.getWidth() // 2
            count = 0
            previous_ext = None
        elif opcode == odb.dbWireDecoder.RULE:
            width_half = decoder.getRule().getWidth() // 2
            has_rule_width = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
            else:
                (x, y), ext = decoder.getPoint(), None
            point = (x, y)
            count += 1
            if count == 1:
                previous, previous_ext = point, ext
                continue
            if point == previous:
                # A repeated point sets or cancels an end extension, else it stands for a square.
                if ext is not None:
                    previous_ext = ext
                elif previous_ext is not None:
                    previous_ext = None
                else:
                    box = segment(layer, point, point, None, None, width_half, width_half, None)
                    yield layer.getName(), box, f"{layer.getName()} wire"
                continue
            wrong_way_half = None if has_rule_width else layer.getWrongWayWidth() // 2
            box = segment(layer, previous, point, previous_ext, ext, width_half, width_half, wrong_way_half)
            yield layer.getName(), box, f"{layer.getName()} wire"
            previous, previous_ext = point, ext
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for name, x0, y0, x1, y1 in via_boxes(via, via_cache):
                box = (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)
                yield name, box, f"{via.getName()} {name} pad"
            layer = decoder.getLayer()
            if not has_rule_width:
                width_half = layer.getWidth() // 2
            previous_ext = None
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect takes output references that Python cannot pass, so
            # the four offsets are read from the wire's data after the opcode.
            index = decoder.getJunctionId()
            dx0, dy0, dx1, dy1 = (wire.getData(index + offset) for offset in range(4))
            box = (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)
            yield layer.getName(), box, f"{layer.getName()} patch"


def gap_between(a, b):
    """Edge gap in dbu (negative for an overlap), parallel run length, and 'overlap', 'run' or 'corner'."""
    common_x = min(a.x1, b.x1) - max(a.x0, b.x0)
    common_y = min(a.y1, b.y1) - max(a.y0, b.y0)
    if common_x >= 0 and common_y >= 0:
        return -min(common_x, common_y), max(common_x, common_y), "overlap"
    if common_x < 0 and common_y < 0:
        return math.hypot(common_x, common_y), 0, "corner"
    if common_x >= 0:
        return -common_y, common_x, "run"
    return -common_x, common_y, "run"


def kit_spacing(layer, a, b, run):
    if layer.getType() == "ROUTING":
        width = max(min(a.x1 - a.x0, a.y1 - a.y0), min(b.x1 - b.x0, b.y1 - b.y0))
        if layer.hasV55SpacingRules():
            return layer.findV55Spacing(width, run), "SPACINGTABLE PARALLELRUNLENGTH"
        if layer.hasTwoWidthsSpacingRules():
            widths = [min(shape.x1 - shape.x0, shape.y1 - shape.y0) for shape in (a, b)]
            return layer.findTwSpacing(widths[0], widths[1], run), "SPACINGTABLE TWOWIDTHS"
    return layer.getSpacing(), "SPACING"


# Shapes near the markers
class Windows:
    def __init__(self, markers, tech, dbu, margin_um):
        self.dbu = dbu
        self.cell = round(GRID_UM * dbu)
        margin = round(margin_um * dbu)
        self.boxes = []
        self.marker_boxes = []
        self.layers = []
        self.grid = {}
        self.shapes = [[] for _ in markers]
        for index, marker in enumerate(markers):
            layer = tech.findLayer(marker.layer)
            if layer is None:
                raise RunError(f"report line {marker.line + 2}: layer {marker.layer} is not in the technology")
            names = {layer.getName()}
            if layer.getType() == "CUT":
                for routing in (layer.getLowerLayer(), layer.getUpperLayer()):
                    if routing is None:
                        continue
                    for cut in (routing.getLowerLayer(), routing.getUpperLayer()):
                        if cut is not None and cut.getType() == "CUT":
                            names.add(cut.getName())
            x0, y0, x1, y1 = (round(value * dbu) for value in marker.box)
            self.marker_boxes.append(Shape(marker.layer, x0, y0, x1, y1, None, None, None, "marker"))
            box = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            self.boxes.append(box)
            self.layers.append(names)
            for key in self.cells(box):
                self.grid.setdefault(key, []).append(index)
        self.wanted = set().union(*self.layers) if self.layers else set()

    def cells(self, box):
        for gx in range(box[0] // self.cell, box[2] // self.cell + 1):
            for gy in range(box[1] // self.cell, box[3] // self.cell + 1):
                yield gx, gy

    def near(self, box):
        found = set()
        for key in self.cells(box):
            for index in self.grid.get(key, ()):
                window = self.boxes[index]
                if box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]:
                    found.add(index)
        return found

    def hits(self, layer, box):
        if layer not in self.wanted:
            return []
        return [index for index in self.near(box) if layer in self.layers[index]]

    def add(self, indices, layer, box, net, inst, pin, what):
        for index in indices:
            self.shapes[index].append(Shape(layer, *box, net, inst, pin, what))


def collect(block, windows):
    via_cache = {}
    dbu = windows.dbu

    # Routed wires
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box, what in wire_shapes(wire, via_cache):
            indices = windows.hits(layer, box)
            if indices:
                windows.add(indices, layer, box, net.getName(), None, None, f"{what} {box_text(*box, dbu)}")

    # Special wires
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if not windows.near(box):
                    continue
                if not sbox.isVia():
                    kind = str(sbox.getWireShapeType()).lower()
                    name = sbox.getTechLayer().getName()
                    windows.add(windows.hits(name, box), name, box, net.getName(), None, None,
                                f"{name} {kind} {box_text(*box, dbu)}")
                    continue
                via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for name, x0, y0, x1, y1 in via_boxes(via, via_cache):
                    pad = (x + x0, y + y0, x + x1, y + y1)
                    windows.add(windows.hits(name, pad), name, pad, net.getName(), None, None,
                                f"{via.getName()} {name} pad at ({um(x, dbu)} {um(y, dbu)})")

    # Cell pins and obstructions
    master_shapes = {}
    for inst in block.getInsts():
        outline = inst.getBBox()
        if not windows.near((outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())):
            continue
        master = inst.getMaster()
        if master.getName() not in master_shapes:
            found = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        found.extend(master_boxes(box, mterm.getName(), via_cache))
            for box in master.getObstructions():
                found.extend(master_boxes(box, None, via_cache))
            master_shapes[master.getName()] = found
        transform = inst.getTransform()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        for layer, x0, y0, x1, y1, pin in master_shapes[master.getName()]:
            if layer not in windows.wanted:
                continue
            corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            box = (xs[0], ys[0], xs[1], ys[1])
            indices = windows.hits(layer, box)
            if not indices:
                continue
            net = nets.get(pin) if pin is not None else None
            what = f"{layer} pin {pin}" if pin is not None else f"{layer} obstruction"
            windows.add(indices, layer, box, net.getName() if net is not None else None,
                        inst.getName(), pin, f"{what} of {inst.getName()} ({master.getName()})")

    # Ports and blockages
    for bterm in block.getBTerms():
        net = bterm.getNet()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is None:
                    continue
                layer = box.getTechLayer().getName()
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                windows.add(windows.hits(layer, rect), layer, rect, net.getName() if net is not None else None,
                            None, bterm.getName(), f"{layer} port {bterm.getName()}")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None:
            layer = box.getTechLayer().getName()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            windows.add(windows.hits(layer, rect), layer, rect, None, None, None, f"{layer} blockage")


def master_boxes(box, pin, via_cache):
    if box.isVia():
        x, y = box.getViaXY()
        return [(name, x + x0, y + y0, x + x1, y + y1, pin)
                for name, x0, y0, x1, y1 in via_boxes(box.getTechVia(), via_cache)]
    if box.getTechLayer() is None:
        return []
    return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), pin)]


# Measurement
def owned(shapes, kind, obj):
    if kind == "net":
        return [shape for shape in shapes if shape.net == obj.getName()]
    if kind == "inst":
        return [shape for shape in shapes if shape.inst == obj.getName()]
    if kind == "iterm":
        return [shape for shape in shapes
                if shape.inst == obj.getInst().getName() and shape.pin == obj.getMTerm().getName()]
    if kind == "bterm":
        return [shape for shape in shapes if shape.inst is None and shape.pin == obj.getName()]
    return [shape for shape in shapes if shape.what.endswith("blockage")]


def owner_name(shape):
    return shape.net if shape.net is not None else shape.inst if shape.inst is not None else "blockage"


def ndr_spacing(block, net_name, layer, cache):
    """Spacing of the net's non-default rule on the layer, with the rule's name, or None."""
    if net_name is None:
        return None
    if net_name not in cache:
        net = block.findNet(net_name)
        rule = net.getNonDefaultRule() if net is not None else None
        layer_rule = rule.getLayerRule(layer) if rule is not None else None
        cache[net_name] = (layer_rule.getSpacing(), rule.getName()) if layer_rule is not None else None
    return cache[net_name]


def reach(group, marker_box):
    return min(max(0, gap_between(shape, marker_box)[0]) for shape in group)


def measure(marker, block, shapes, marker_box):
    tech = block.getDataBase().getTech()
    resolved = []
    for kind, name in marker.sources:
        obj = resolve(block, kind, name)
        if obj is None:
            return {"class": "unmeasured", "note": f"{kind} {name} is not in the database"}
        resolved.append((kind, obj))

    groups = [owned(shapes, kind, obj) for kind, obj in resolved]
    for (kind, name), group, source in zip(marker.sources, groups, resolved):
        if not group:
            return {"class": "unmeasured", "source": source,
                    "note": f"no shape of {kind} {name} on {marker.layer} within {WINDOW_UM} um"}
    if len(groups) == 1:
        # A single source is measured against every other owner's shape nearby.
        mine = set(groups[0])
        groups.append([shape for shape in shapes if shape not in mine
                       and (shape.net is None or shape.net != groups[0][0].net)])
        if not groups[1]:
            return {"class": "clear", "gap": None, "counts": (len(groups[0]), 0),
                    "note": f"{len(groups[0])} shapes, no other shape on {marker.layer} within {WINDOW_UM} um"}

    worst = None
    kit_break = False
    ndr_break = False
    rules = {}
    for i in range(len(groups)):
        for j in range(i + 1, len(groups)):
            for a in groups[i]:
                for b in groups[j]:
                    if a.layer != b.layer or (a.net is not None and a.net == b.net):
                        continue
                    layer = tech.findLayer(a.layer)
                    gap, run, geometry = gap_between(a, b)
                    required, rule = kit_spacing(layer, a, b, run)
                    ndr = max((spacing for spacing in (ndr_spacing(block, a.net, layer, rules),
                                                       ndr_spacing(block, b.net, layer, rules))
                               if spacing is not None), default=None)
                    kit_break = kit_break or gap <= 0 or gap < required
                    ndr_break = ndr_break or (ndr is not None and gap < ndr[0])
                    key = (gap - required, gap)
                    if worst is None or key < worst["key"]:
                        worst = {"key": key, "gap": gap, "run": run, "geometry": geometry,
                                 "kit": required, "rule": rule, "ndr": ndr, "pair": (a, b)}
    if worst is None:
        return {"class": "unmeasured", "note": "the sources share no layer apart from same-net shapes"}

    worst["counts"] = tuple(len(group) for group in groups)
    worst["reach"] = tuple(reach(group, marker_box) for group in groups)
    worst["class"] = "kit" if kit_break else "ndr only" if ndr_break else "clear"
    return worst


def marker_line(marker, kinds, result, dbu):
    sources = " ".join(f"{kind}:{name}" for kind, name in marker.sources)
    head = f"marker {marker.number:3d}  {marker.kind:<13}  {marker.layer:<3}  {'+'.join(kinds):<16}  {sources}"
    if result.get("gap") is None:
        return f"{head}  class {result['class']}: {result['note']}"
    a, b = result["pair"]
    ndr = f"{um(result['ndr'][0], dbu)} ({result['ndr'][1]})" if result["ndr"] else "-"
    return (f"{head}  gap {result['gap'] / dbu:.4f} um {result['geometry']} run {um(result['run'], dbu)}"
            f"  kit {um(result['kit'], dbu)} ({result['rule']})  ndr {ndr}  class {result['class']}"
            f"  shapes {result['counts'][0]}/{result['counts'][1]}"
            f"  to marker {um(result['reach'][0], dbu)}/{um(result['reach'][1], dbu)} um:"
            f"  {a.what} of {owner_name(a)}  |  {b.what} of {owner_name(b)}")


def measure_all(block, markers):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    windows = Windows(markers, tech, dbu, WINDOW_UM)
    collect(block, windows)
    results = [measure(marker, block, shapes, marker_box)
               for marker, shapes, marker_box in zip(markers, windows.shapes, windows.marker_boxes)]

    # Missing sources, looked for again further out
    missing = [index for index, result in enumerate(results) if "source" in result]
    if missing:
        wide = Windows([markers[index] for index in missing], tech, dbu, SEARCH_UM)
        collect(block, wide)
        for index, shapes, marker_box in zip(missing, wide.shapes, wide.marker_boxes):
            kind, obj = results[index]["source"]
            found = owned(shapes, kind, obj)
            results[index]["note"] += (f", nearest {um(reach(found, marker_box), dbu)} um from the marker" if found
                                       else f", none within {SEARCH_UM} um")
    return results


# Bad input
def write_bad_input(database, block, markers, results, db_path, report_path):
    """A scratch database with one net's wire laid over the other source's shape, and its marker alone."""
    for marker, result in zip(markers, results):
        if result.get("gap") is None or result["class"] == "kit":
            continue
        for own, other in (result["pair"], result["pair"][::-1]):
            net = block.findNet(own.net) if own.net is not None else None
            if net is None or net.isSpecial() or net.getWire() is None:
                continue
            layer = block.getDataBase().getTech().findLayer(own.layer)
            if layer.getType() != "ROUTING":
                continue
            # The new wire sits on the part of the other shape nearest the marker,
            # as a rail's middle lies far outside the marker's window.
            dbu = block.getDbUnitsPerMicron()
            inset_x = min(layer.getWidth(), other.x1 - other.x0) // 2
            inset_y = min(layer.getWidth(), other.y1 - other.y0) // 2
            center_x = round((marker.box[0] + marker.box[2]) / 2 * dbu)
            center_y = round((marker.box[1] + marker.box[3]) / 2 * dbu)
            middle_x = min(max(center_x, other.x0 + inset_x), other.x1 - inset_x)
            middle_y = min(max(center_y, other.y0 + inset_y), other.y1 - inset_y)
            encoder = odb.dbWireEncoder()
            encoder.append(net.getWire())
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(middle_x, middle_y)
            if layer.getDirection() == "HORIZONTAL":
                encoder.addPoint(middle_x + layer.getPitch(), middle_y)
            else:
                encoder.addPoint(middle_x, middle_y + layer.getPitch())
            encoder.end()
            odb.write_db(database, db_path)
            with open(report_path, "w") as handle:
                handle.write("\n".join(marker.text) + "\n")
            print(f"info route_markers: bad input, marker {marker.number} ({marker.kind}, {marker.layer}):"
                  f" {net.getName()} given a {layer.getName()} wire over {other.what} of {owner_name(other)};"
                  f" database {db_path}, report {report_path}")
            return 0
    print("FAIL route_markers: no marker with a routed net to build a bad input from")
    return 1


def main():
    report_path = required_path("NLC_DRC_REPORT")
    db_path = required_path("NLC_DB")
    bad_db_path = os.environ.get("NLC_MARKERS_BAD_DB")
    bad_report_path = os.environ.get("NLC_MARKERS_BAD_REPORT")
    out_path = None if bad_db_path else required_path("NLC_MARKERS_OUT")

    markers = read_report(report_path)

    if not os.path.isfile(db_path):
        raise RunError(f"cannot read the database {db_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RunError(f"no block in the database {db_path}")
    block = database.getChip().getBlock()

    results = measure_all(block, markers)
    if bad_db_path:
        if not bad_report_path:
            raise RunError("NLC_MARKERS_BAD_REPORT is not set")
        return write_bad_input(database, block, markers, results, bad_db_path, bad_report_path)

    # Marker lines
    dbu = block.getDbUnitsPerMicron()
    lines = [f"route_markers: {len(markers)} markers of {report_path} on {db_path},"
             f" shapes within {WINDOW_UM} um of each marker"]
    table = Counter()
    for marker, result in zip(markers, results):
        kinds = sorted("unknown" if obj is None else source_kind(kind, obj)
                       for kind, obj in ((kind, resolve(block, kind, name)) for kind, name in marker.sources))
        lines.append(marker_line(marker, kinds, result, dbu))
        table[(marker.kind, marker.layer, "+".join(kinds), result["class"])] += 1

    # Rules used
    tech = database.getTech()
    lines.append("")
    for name in sorted({marker.layer for marker in markers}):
        layer = tech.findLayer(name)
        table_rule = ("spacing table by parallel run length" if layer.hasV55SpacingRules()
                      else "spacing table by two widths" if layer.hasTwoWidthsSpacingRules()
                      else "no spacing table, SPACING")
        rules = Counter()
        for rule in block.getNonDefaultRules():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                rules[layer_rule.getSpacing()] += 1
        ndr = ", ".join(f"{um(spacing, dbu)} um in {count} rules" for spacing, count in sorted(rules.items()))
        lines.append(f"rules {name}: kit {um(layer.getSpacing(), dbu)} um ({table_rule});"
                     f" non-default {ndr or 'none'}")
    lines.append("rules: the kit's end-of-line, corner and width-table properties are not measured")

    # Summary
    lines.append("")
    lines.append(f"summary  {'type':<13}  {'layer':<5}  {'sources':<16}  {'class':<10}  count")
    for (kind, layer, kinds, verdict), count in sorted(table.items()):
        lines.append(f"summary  {kind:<13}  {layer:<5}  {kinds:<16}  {verdict:<10}  {count:5d}")
    classes = Counter(result["class"] for result in results)
    detail = ", ".join(f"{classes[name]} {name}" for name in ("kit", "unmeasured", "ndr only", "clear"))
    failed = classes["kit"] + classes["unmeasured"]
    if failed:
        lines.append(f"FAIL route_markers: {classes['kit']} kit, {classes['unmeasured']} unmeasured"
                     f" of {len(markers)} markers ({detail})")
    else:
        lines.append(f"PASS route_markers: no marker breaks a kit rule, all {len(markers)} measured ({detail})")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except RunError as error:
        print(f"FAIL route_markers: {error}")
        status = 1
    # openroad -python without -exit turns any SystemExit, zero too, into status 1
    # and a traceback, so a failure leaves through os._exit and a pass falls through.
    if status:
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(status)
