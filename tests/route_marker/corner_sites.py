"""Rajah-FHA test input for the routed ECO: places on a finished layout where
one routed signal net's M4 wire can be lengthened so that its end comes to
within 28 nm along and 24 nm across of the corner of another routed signal
net's M4 shape on the next track, which breaks the M4 corner-spacing rule
(40 nm between convex corners) of the kit's technology LEF.

Run with: openroad -python -no_init -no_splash -exit corner_sites.py DB COUNT
Prints up to COUNT lines "A_NET XR XNEW Y B_NET XB YB" in database units,
nearest first to the place named by the environment (CORNER_NEAR_X/Y, in um).
A line is printed only where nothing else lies on the wire's track over the
lengthened part and 60 nm beyond it, and nothing on either next track beside
it but the other net's shape ahead of it. The router's checker decides what
the planted wire breaks; this script only finds the places.
"""
import os
import sys
from collections import defaultdict

import odb

GAP_ALONG = 28      # nm between the lengthened end and the other shape's edge
REACH_MIN = 20      # nm, shortest lengthening
REACH_MAX = 400     # nm, longest lengthening
CLEAR_AHEAD = 60    # nm kept clear on the track beyond the new end

db_file, count = sys.argv[1], int(sys.argv[2])
near_x = float(os.environ.get("CORNER_NEAR_X", "0")) * 1000
near_y = float(os.environ.get("CORNER_NEAR_Y", "0")) * 1000

db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
m4 = db.getTech().findLayer("M4")

# Every M4 box of a net by track centre: (x_min, x_max, net, height);
# special wires on M4 and macro outlines apart, as (y_min, y_max,
# x_min, x_max, name)
tracks = defaultdict(list)
inst_boxes = []
signal_nets = set()
for net in block.getNets():
    if net.getSigType() == "SIGNAL":
        signal_nets.add(net.getName())
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    x0, y0 = shape.point.getX(), shape.point.getY()
                    layer_boxes = []
                    for b in via.getBoxes():
                        if b.getTechLayer() == m4:
                            layer_boxes.append(odb.Rect(b.xMin() + x0, b.yMin() + y0, b.xMax() + x0, b.yMax() + y0))
                elif shape.layer == m4:
                    layer_boxes = [box]
                else:
                    layer_boxes = []
                for b in layer_boxes:
                    if isinstance(b, odb.dbShape):
                        b = odb.Rect(b.xMin(), b.yMin(), b.xMax(), b.yMax())
                    tracks[(b.yMin() + b.yMax()) // 2].append((b.xMin(), b.xMax(), net.getName(), b.yMax() - b.yMin()))
    for swire in net.getSWires():
        for b in swire.getWires():
            if b.getTechLayer() == m4:
                inst_boxes.append((b.yMin(), b.yMax(), b.xMin(), b.xMax(), net.getName()))
# A macro's whole outline counts as M4 shapes (pins and obstructions); the
# standard cells have no M4 shapes
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        outline = inst.getBBox()
        inst_boxes.append((outline.yMin(), outline.yMax(), outline.xMin(), outline.xMax(), "inst:" + inst.getName()))


def shapes_at(y, x_lo, x_hi, skip=()):
    """Boxes on track y, of owners not in skip, that overlap (x_lo, x_hi)"""
    found = [s for s in tracks.get(y, []) if s[2] not in skip and s[0] < x_hi and s[1] > x_lo]
    found.extend((b[2], b[3], b[4], 0) for b in inst_boxes
                 if b[0] < y + 12 and b[1] > y - 12 and b[2] < x_hi and b[3] > x_lo)
    return found


sites = []
for y, shapes in tracks.items():
    for x_min, x_max, owner, height in shapes:
        if owner not in signal_nets or height != 24:
            continue
        for side in (48, -48):
            for b_min, b_max, b_owner, b_height in tracks.get(y + side, []):
                if b_owner == owner or b_owner not in signal_nets or b_height != 24:
                    continue
                x_new = b_min - GAP_ALONG
                if REACH_MIN <= x_new - x_max <= REACH_MAX:
                    sites.append((owner, x_max, x_new, y, b_owner, b_min, y + side, side))

sites.sort(key=lambda s: (s[1] - near_x) ** 2 + (s[3] - near_y) ** 2)
printed = 0
for owner, x_max, x_new, y, b_owner, b_min, b_y, side in sites:
    if printed >= count:
        break
    # nothing on the wire's own track past its end, to 60 nm beyond the new end
    if shapes_at(y, x_max, x_new + CLEAR_AHEAD):
        continue
    # nothing on the other net's track beside the lengthened part and before
    # the other shape's edge, which is then a convex corner
    if shapes_at(b_y, x_max - CLEAR_AHEAD, b_min):
        continue
    # nothing on the far track beside the lengthened part
    if shapes_at(y - side, x_max - CLEAR_AHEAD, x_new + CLEAR_AHEAD, skip=(owner,)):
        continue
    print(owner, x_max, x_new, y, b_owner, b_min, b_y)
    printed += 1
