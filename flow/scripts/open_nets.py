# Signal nets whose wires do not join all of their pins, read from the database's geometry
#
# Run as: openroad -exit -no_init -python open_nets.py, with NFE_OPEN_ODB (database to read) and
# NFE_OPEN_LIST (file that receives one line per open net: name and pins left out).
#
# The detailed router's incremental routes left clock nets open: the ninth full pass's first
# repair round's reroute ended with 0 violations and wrote 437 clock nets whose wires no longer
# joined all their pins; in one of them, read segment by segment, the kept part of a wide met3
# segment had come back as a single point (runs/ninth_full_pass.rst). The router did not report
# them; the next reroute stopped on them with DRT-0206. The flow runs this before and after
# every reroute and routes the nets that it names again (eco_route.tcl).
#
# Each wire is decoded into rectangles: a path segment between two points is its width wide and
# extended by the point's extension (half the width where none is given), a via is its boxes on
# its layers, which join each other. Rectangles on one layer that touch or overlap are joined,
# and a pin joins every rectangle that touches one of its shapes on the same layer. A net is open
# when its pins do not all end in one group. Patch rectangles (RECT) join nothing and are left
# out. Nets without a wire are not judged here (check_routed.tcl and routed_nets.tcl list them).
# The final layout must have none (make routed-check); make routed-check-case shows the check
# naming the nets of a cell moved off its wires.
import os
import sys
import time

import odb

start = time.time()
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["NFE_OPEN_ODB"])
block = database.getChip().getBlock()
Decoder = odb.dbWireDecoder
OPCODES = {getattr(Decoder, name): name for name in dir(Decoder) if name.isupper()}


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def wire_rectangles(wire):
    """Rectangles of one wire, each (layer, x0, y0, x1, y1, via group or -1)."""
    decoder = Decoder()
    decoder.begin(wire)
    rectangles = []
    vias = 0
    layer = None
    width = 0
    last = None
    points = {}
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        name = OPCODES.get(opcode)
        if name in ("PATH", "SHORT", "VWIRE"):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif name == "JUNCTION":
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = points.get(decoder.getJunctionValue())
        elif name == "RULE":
            width = decoder.getRule().getWidth()
        elif name in ("POINT", "POINT_EXT"):
            point = decoder.getPoint_ext() if name == "POINT_EXT" else decoder.getPoint()
            x, y = point[0], point[1]
            half = width // 2
            extension = max(point[2] if name == "POINT_EXT" and len(point) > 2 else half, half)
            if last is None:
                rectangles.append((layer.getName(), x - half, y - half, x + half, y + half, -1))
            else:
                lx, ly = last
                rectangles.append((layer.getName(), min(x, lx) - extension, min(y, ly) - extension,
                                   max(x, lx) + extension, max(y, ly) + extension, -1))
            last = (x, y)
            points[decoder.getJunctionId()] = last
        elif name in ("VIA", "TECH_VIA"):
            via = decoder.getVia() if name == "VIA" else decoder.getTechVia()
            if last is None:
                raise RuntimeError("via without a point in the wire of %s" % wire.getNet().getName())
            x, y = last
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None:
                    rectangles.append((box_layer.getName(), x + box.xMin(), y + box.yMin(),
                                       x + box.xMax(), y + box.yMax(), vias))
            vias += 1
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            points[decoder.getJunctionId()] = last
        elif name in ("RECT", "ITERM", "BTERM"):
            pass
        else:
            raise RuntimeError("opcode %s not read, in the wire of %s" % (opcode, wire.getNet().getName()))
    return rectangles


def root(parent, index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


def join(parent, a, b):
    a, b = root(parent, a), root(parent, b)
    if a != b:
        parent[a] = b


def pins_left_out(net):
    pins = []
    for iterm in net.getITerms():
        pins.append([(layer.getName(), r.xMin(), r.yMin(), r.xMax(), r.yMax()) for layer, r in iterm.getGeometries()])
    for bterm in net.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append(shapes)
    rectangles = wire_rectangles(net.getWire())
    count = len(rectangles)
    parent = list(range(count + len(pins)))
    first_of_via = {}
    for index, rectangle in enumerate(rectangles):
        group = rectangle[5]
        if group >= 0:
            if group in first_of_via:
                join(parent, index, first_of_via[group])
            else:
                first_of_via[group] = index
    active = []
    for index in sorted(range(count), key=lambda i: rectangles[i][1]):
        rectangle = rectangles[index]
        active = [other for other in active if rectangles[other][3] >= rectangle[1]]
        for other in active:
            if touch(rectangle, rectangles[other]):
                join(parent, index, other)
        active.append(index)
    for pin, shapes in enumerate(pins):
        if not shapes:
            raise RuntimeError("pin without shapes on %s" % net.getName())
        for shape in shapes:
            for index in range(count):
                if touch(shape, rectangles[index]):
                    join(parent, count + pin, index)
    groups = {}
    for pin in range(len(pins)):
        groups.setdefault(root(parent, count + pin), 0)
        groups[root(parent, count + pin)] += 1
    if len(groups) == 1:
        return 0
    return len(pins) - max(groups.values())


# The check's bad case: with NFE_OPEN_CASE set, one cell whose pins hold two or more routed
# nets is moved by 20 um (in memory only), so that its pins leave their wires, and the check
# must name those nets.
if os.environ.get("NFE_OPEN_CASE"):
    for inst in block.getInsts():
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and not iterm.getNet().isSpecial()
                and iterm.getNet().getWire() is not None]
        if len(nets) >= 2 and not inst.getMaster().isBlock():
            x, y = inst.getLocation()
            inst.setLocation(x + 20000, y)
            print("CASE %s moved by 20 um, its nets: %s" % (inst.getName(), " ".join(n.getName() for n in nets)))
            break

checked = 0
open_nets = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    checked += 1
    left_out = pins_left_out(net)
    if left_out:
        open_nets.append((net.getName(), left_out))
with open(os.environ["NFE_OPEN_LIST"], "w") as listing:
    for name, left_out in open_nets:
        listing.write("%s %d\n" % (name, left_out))
print("Open nets: %d of %d routed signal nets, listed in %s (%.0f s)"
      % (len(open_nets), checked, os.environ["NFE_OPEN_LIST"], time.time() - start))
sys.stdout.flush()
