# HELD NETS FOR THE ECO ROUTE
# openroad -python flow/eco_hold.py BASE.odb NETS.txt OUT.odb
# Writes a copy of BASE in which the nets listed in NETS have no wires and every other routed
# regular net is a special net: its wire shapes become special-wire boxes of the same layers and
# extents, the router's patches (RECT in DEF, which odb's path iterator leaves out) included, its
# global-route guides go, and its wire is removed. The router then routes only the
# listed nets, against the others' wires as fixed shapes. The copy serves the route alone:
# flow/eco_splice.py copies the listed nets' new wires back into BASE.
import sys

import odb

DECODER = odb.dbWireDecoder
OP_MASK = 0x1F
OP_RECT = 14  # odb's opcode of a patch; its three offsets follow as operands
OP_OPERAND = 11


def patches(wire):
    """The wire's patches as (layer, x0, y0, x1, y1). Each is stored as four offsets from the
    path's last point on the path's layer; the decoder gives the point and the layer, and the
    offsets are read from the wire's own data, the n-th patch opcode for the n-th patch."""
    raw = [i for i in range(wire.length()) if wire.getOpcode(i) & OP_MASK == OP_RECT]
    found = []
    decoder = DECODER()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op == DECODER.POINT:
            point = decoder.getPoint()[:2]
        elif op == DECODER.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == DECODER.RECT:
            if len(found) >= len(raw) or point is None:
                sys.exit(f"eco_hold: a patch of {wire.getNet().getName()} could not be placed")
            i = raw[len(found)]
            if any(wire.getOpcode(i + k) & OP_MASK != OP_OPERAND for k in (1, 2, 3)):
                sys.exit(f"eco_hold: unparsed patch of {wire.getNet().getName()}")
            dx0, dy0, dx1, dy1 = (wire.getData(i + k) for k in range(4))
            found.append((decoder.getLayer(), point[0] + dx0, point[1] + dy0,
                          point[0] + dx1, point[1] + dy1))
    if len(found) != len(raw):
        sys.exit(f"eco_hold: {len(raw)} patches of {wire.getNet().getName()}, {len(found)} decoded")
    return found

base_path, nets_path, out_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, base_path)
block = db.getChip().getBlock()
with open(nets_path) as file:
    names = [line.strip() for line in file if line.strip()]
listed = set(names)
missing = [name for name in names if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_hold: {len(missing)} listed nets are not in the database: {missing[:5]}")

held = 0
boxes = 0
vias = 0
rects = 0
cleared = 0
unrouted = []
for net in block.getNets():
    name = net.getName()
    if net.isSpecial():
        continue
    wire = net.getWire()
    if name in listed:
        if wire is not None:
            odb.dbWire.destroy(wire)
            cleared += 1
        continue
    if wire is None:
        # A net that has pins and no wire (pins that touch) is held too, with no shapes, so that
        # the router leaves it as it is.
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted.append(name)
            net.clearGuides()
            net.setSpecial()
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    via = box.getVia()
                odb.dbSBox.create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                vias += 1
            else:
                odb.dbSBox.create(swire, shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                boxes += 1
    for layer, x0, y0, x1, y1 in patches(wire):
        odb.dbSBox.create(swire, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "NONE")
        rects += 1
    odb.dbWire.destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1

print(f"eco_hold: {len(listed)} nets to route ({cleared} had wires), {held} nets held as special "
      f"wires ({boxes} segments, {vias} vias, {rects} patches), {len(unrouted)} nets with pins and no wire held "
      f"without shapes{': ' + ', '.join(unrouted[:5]) if unrouted else ''}")
odb.write_db(db, out_path)
