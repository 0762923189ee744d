# SPLICE OF THE ECO'S WIRES
# openroad -python flow/eco_splice.py BASE.odb NETS.txt ROUTED.odb OUT.odb CELLS.txt BOXES.txt [NEAR.txt]
# Copies the new wires of the nets listed in NETS from ROUTED (the held-net route of
# flow/eco_detail_route.tcl) into BASE and writes OUT. Every other net keeps BASE's wires as they
# were. BOXES gets the regions that the check of the round covers. A wire refers to layers, vias, pins and cells by their numbers in the database, which the
# copy of flow/eco_hold.py keeps, so it is copied as it is; the stage stops if a listed net has no
# new wires.
import sys

import odb

base_path, nets_path, routed_path, out_path, cells_path, boxes_path = sys.argv[1:7]
near_path = sys.argv[7] if len(sys.argv) > 7 else None
base = odb.dbDatabase.create()
odb.read_db(base, base_path)
routed = odb.dbDatabase.create()
odb.read_db(routed, routed_path)
base_block = base.getChip().getBlock()
routed_block = routed.getChip().getBlock()

# The router may define vias of its own. Those that BASE lacks are defined there with the same
# shapes, in the router's order, so that they get the numbers that the copied wires refer to.
base_vias = [via.getName() for via in base_block.getVias()]
routed_vias = list(routed_block.getVias())
if [via.getName() for via in routed_vias[:len(base_vias)]] != base_vias:
    sys.exit("eco_splice: the router's database does not hold the vias of the base in their order")
base_tech = base.getTech()
for via in routed_vias[len(base_vias):]:
    copy = odb.dbVia.create(base_block, via.getName())
    for box in via.getBoxes():
        layer = base_tech.findLayer(box.getTechLayer().getName())
        odb.dbBox.create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if copy.getId() != via.getId():
        sys.exit(f"eco_splice: via {via.getName()} gets number {copy.getId()} against {via.getId()}")
if routed_vias[len(base_vias):]:
    print(f"eco_splice: {len(routed_vias) - len(base_vias)} vias of the router defined in the database")
if base_tech.getViaCount() != routed.getTech().getViaCount():
    sys.exit("eco_splice: the router's technology vias differ from the database's")

with open(nets_path) as file:
    names = [line.strip() for line in file if line.strip()]
length = 0
unrouted = []
for name in names:
    source = routed_block.findNet(name)
    target = base_block.findNet(name)
    if source is None or target is None or source.getWire() is None:
        unrouted.append(name)
        continue
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    wire = odb.dbWire.create(target)
    wire.append(source.getWire())
    length += wire.getLength()
if unrouted:
    sys.exit(f"eco_splice: {len(unrouted)} listed nets have no new wires: {unrouted[:5]}")


def encoding(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


# NEIGHBOURS (flow/eco_hold.py, ECO_NEAR): the router may have rerouted a neighbour that it saw as a
# regular net. Each whose wire differs from BASE's is copied too and appended to NETS, so that the
# round's check covers and judges it as one of the round's nets.
if near_path is not None:
    with open(near_path) as file:
        near = [line.strip() for line in file if line.strip()]
    changed = []
    for name in near:
        source = routed_block.findNet(name)
        target = base_block.findNet(name)
        if source is None or target is None or source.getWire() is None or target.getWire() is None:
            sys.exit(f"eco_splice: neighbour {name} lost its wires in the route")
        if encoding(source.getWire()) == encoding(target.getWire()):
            continue
        odb.dbWire.destroy(target.getWire())
        wire = odb.dbWire.create(target)
        wire.append(source.getWire())
        changed.append(name)
    with open(nets_path, "a") as file:
        file.writelines(name + "\n" for name in changed)
    names += changed
    print(f"eco_splice: {len(changed)} of {len(near)} neighbours rerouted and copied")
dbu = base_block.getDbUnitsPerMicron()
# REGIONS TO CHECK
# The router's checker over the whole die needed more than the machine's 47 GB (run 019), so
# flow/eco_route_check.tcl checks the new wires and the ECO's cells: the bounding box of each copied
# net's shapes and of each new, resized or moved cell, grown by 1 um for the spacing rules, with
# overlapping boxes merged. BOXES gets one box a line, in database units.
margin = dbu
boxes = []
for name in names:
    paths = odb.dbWirePathItr()
    paths.begin(base_block.findNet(name).getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    x0 = y0 = None
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if x0 is None:
                x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            else:
                x0, y0 = min(x0, box.xMin()), min(y0, box.yMin())
                x1, y1 = max(x1, box.xMax()), max(y1, box.yMax())
    if x0 is not None:
        boxes.append([x0 - margin, y0 - margin, x1 + margin, y1 + margin])
with open(cells_path) as file:
    for line in file:
        inst = base_block.findInst(line.strip()) if line.strip() else None
        if inst is not None:
            box = inst.getBBox()
            boxes.append([box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin])
merged = True
while merged:
    merged = False
    boxes.sort()
    out = []
    for box in boxes:
        for other in out:
            if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                other[0], other[1] = min(other[0], box[0]), min(other[1], box[1])
                other[2], other[3] = max(other[2], box[2]), max(other[3], box[3])
                merged = True
                break
        else:
            out.append(list(box))
    boxes = out
with open(boxes_path, "w") as file:
    for box in boxes:
        file.write(" ".join(str(value) for value in box) + "\n")
area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / dbu / dbu
print(f"eco_splice: {len(names)} nets copied, {length / dbu:.1f} um of wire; "
      f"{len(boxes)} regions of {area:.0f} um2 to check")
odb.write_db(base, out_path)
