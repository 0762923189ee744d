# HELD NETS FOR THE ECO ROUTE
# openroad -python flow/eco_hold.py BASE.odb NETS.txt OUT.odb
# Writes a copy of BASE in which the nets listed in NETS have no wires and every other routed
# regular net is a special net: its wire shapes become special-wire boxes of the same layers and
# extents, the router's patches (RECT in DEF, which odb's path iterator leaves out) included, its
# global-route guides go, and its wire is removed. The router then routes only the
# listed nets, against the others' wires as fixed shapes. The copy serves the route alone:
# flow/eco_splice.py copies the listed nets' new wires back into BASE.
#
# NEIGHBOURS (ECO_NEAR, in um; 0, the default, holds every other net): a routed net with a wire
# shape within ECO_NEAR of a listed net's route guides stays a regular net with its wires and
# guides, so that the router checks the new wires against it as it checks regular nets and may
# reroute it to mend a marker. Those nets are written to NEAR.txt (fourth argument), and
# flow/eco_route_rounds.sh copies their wires back and checks them with the listed nets'. Trial 020
# showed why: against held wires the router did not keep corner-to-corner spacing.
import os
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
near_path = sys.argv[4] if len(sys.argv) > 4 else None
near_um = float(os.environ.get("ECO_NEAR", "0"))
db = odb.dbDatabase.create()
odb.read_db(db, base_path)
block = db.getChip().getBlock()
with open(nets_path) as file:
    names = [line.strip() for line in file if line.strip()]
listed = set(names)
missing = [name for name in names if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_hold: {len(missing)} listed nets are not in the database: {missing[:5]}")

# Grid cells of 1 um that lie within ECO_NEAR of a listed net's guides (or, for a net without
# guides, of its pins' cells).
dbu = block.getDbUnitsPerMicron()
near_cells = set()
if near_um > 0:
    grow = int(round(near_um * dbu))
    for name in names:
        net = block.findNet(name)
        regions = [guide.getBox() for guide in net.getGuides()]
        if not regions:
            regions = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        for box in regions:
            for gx in range((box.xMin() - grow) // dbu, (box.xMax() + grow) // dbu + 1):
                for gy in range((box.yMin() - grow) // dbu, (box.yMax() + grow) // dbu + 1):
                    near_cells.add((gx, gy))


def is_near(shapes):
    for box in shapes:
        for gx in range(box[0] // dbu, box[2] // dbu + 1):
            for gy in range(box[1] // dbu, box[3] // dbu + 1):
                if (gx, gy) in near_cells:
                    return True
    return False


near = []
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
    shapes = []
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
                shapes.append(("via", via, shape.point.getX(), shape.point.getY(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            else:
                shapes.append(("wire", shape.layer, box.xMin(), box.yMin(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    rect_list = patches(wire)
    if near_cells and is_near([item[4] for item in shapes] +
                              [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                               for _, x0, y0, x1, y1 in rect_list]):
        near.append(name)
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for kind, what, x, y, box in shapes:
        if kind == "via":
            odb.dbSBox.create(swire, what, x, y, "NONE")
            vias += 1
        else:
            odb.dbSBox.create(swire, what, box[0], box[1], box[2], box[3], "NONE")
            boxes += 1
    for layer, x0, y0, x1, y1 in rect_list:
        odb.dbSBox.create(swire, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "NONE")
        rects += 1
    odb.dbWire.destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1

print(f"eco_hold: {len(listed)} nets to route ({cleared} had wires), {held} nets held as special "
      f"wires ({boxes} segments, {vias} vias, {rects} patches), {len(unrouted)} nets with pins and no wire held "
      f"without shapes{': ' + ', '.join(unrouted[:5]) if unrouted else ''}")
if near_um > 0:
    print(f"eco_hold: {len(near)} nets within {near_um} um of the listed nets' guides kept as regular "
          f"nets with their wires")
if near_path is not None:
    with open(near_path, "w") as file:
        file.writelines(name + "\n" for name in near)
odb.write_db(db, out_path)
