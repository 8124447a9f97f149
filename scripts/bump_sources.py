# Bump-pad feed points for the IR-drop check

import math
import os
import sys

import odb

# The chip's bump array is assumed to be 16 um pads with each rail on a
# 50 um pitch in x and y. VDD pads are centred at (12.5 + 50 i, 12.5 + 50 j)
# and VSS pads at (37.5 + 50 i, 37.5 + 50 j) in chip coordinates, with the
# die origin of copy 0 at the chip origin and copy k at k die widths east.
PAD_SIZE = 16.0
PAD_PITCH = 50.0
PAD_OFFSET = {"POWER": 12.5, "GROUND": 37.5}
COPIES = 4
LAYER = "M9"


def fail(message):
    print(f"bump_sources: error: {message}")
    sys.exit(1)


def merge_straps(boxes):
    """Join collinear pieces of one strap into a single rectangle."""
    groups = {}
    for box in boxes:
        x1, y1, x2, y2 = box
        upright = (y2 - y1) >= (x2 - x1)
        key = (upright, x1, x2) if upright else (upright, y1, y2)
        groups.setdefault(key, []).append((y1, y2) if upright else (x1, x2))
    straps = []
    for (upright, low, high), spans in groups.items():
        spans.sort()
        start, end = spans[0]
        for span_start, span_end in spans[1:] + [(None, None)]:
            if span_start is not None and span_start <= end:
                end = max(end, span_end)
                continue
            straps.append((low, start, high, end) if upright else (start, low, end, high))
            if span_start is not None:
                start, end = span_start, span_end
    return straps


def points_on(strap, pad):
    """Feed points along a strap under a pad, or None where the pad covers only part of its width."""
    x1, y1 = max(strap[0], pad[0]), max(strap[1], pad[1])
    x2, y2 = min(strap[2], pad[2]), min(strap[3], pad[3])
    if x2 <= x1 or y2 <= y1:
        return []
    upright = (strap[3] - strap[1]) >= (strap[2] - strap[0])
    width = (strap[2] - strap[0]) if upright else (strap[3] - strap[1])

    # Skip a strap that the pad covers only in part. Sign-off feeds a square
    # of the full strap width at each point, which would reach past the pad.
    if ((x2 - x1) if upright else (y2 - y1)) < width:
        return None

    # Space squares of the strap width evenly from one end of the overlap to the other
    low, high = (y1, y2) if upright else (x1, x2)
    across = (x1 + x2) / 2 if upright else (y1 + y2) / 2
    count = max(1, math.ceil((high - low) / width - 1e-9))
    if count == 1:
        along = [(low + high) / 2]
    else:
        step = (high - low - width) / (count - 1)
        along = [low + width / 2 + index * step for index in range(count)]
    return [(across, value) if upright else (value, across) for value in along]


# Check the arguments
if len(sys.argv) not in (2, 3):
    fail("usage: openroad -python -exit scripts/bump_sources.py DATABASE [FOLDER]")
database = sys.argv[1]
folder = sys.argv[2] if len(sys.argv) == 3 else "signoff/bumps"
if not os.path.isfile(database):
    fail(f"no database at {database}")

# Read the database
print(f"bump_sources: reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{database} holds no block")
block = chip.getBlock()
units = block.getDbUnitsPerMicron()
grid = max(1, db.getTech().getManufacturingGrid())
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
die_width = die.dx() / units
print(f"bump_sources: die {die_width:g} x {die.dy() / units:g} um at ({die.xMin() / units:g}, {die.yMin() / units:g})")

# Collect the straps of each supply net
straps = {}
for net in block.getNets():
    use = net.getSigType()
    if use not in PAD_OFFSET:
        continue
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for wire in net.getSWires() for box in wire.getWires()
             if not box.isVia() and box.getTechLayer().getName() == LAYER]
    if not boxes:
        fail(f"{net.getName()} has no {LAYER} special wires")
    if net.getName() in straps:
        fail(f"two supply nets are named {net.getName()}")
    straps[net.getName()] = (use, merge_straps(boxes))
    print(f"bump_sources: {net.getName()} has {len(straps[net.getName()][1])} {LAYER} straps")
for use in PAD_OFFSET:
    if [name for name, (kind, _) in straps.items() if kind == use] == []:
        fail(f"no {use.lower()} net with {LAYER} straps")

# Place the pads of each copy and find the points under them
half = PAD_SIZE / 2 * units
rows = math.ceil((die.dy() / units + PAD_SIZE) / PAD_PITCH)
copies = []
for copy in range(COPIES):
    shift = (copy * die_width) % PAD_PITCH
    sources = {}
    for name, (use, net_straps) in straps.items():
        offset = PAD_OFFSET[use]
        first = math.floor((copy * die_width - offset - PAD_SIZE) / PAD_PITCH)
        last = math.ceil(((copy + 1) * die_width - offset + PAD_SIZE) / PAD_PITCH)
        pads, partial, points = 0, 0, set()
        for column in range(first, last + 1):
            centre_x = die.xMin() + (offset + PAD_PITCH * column - copy * die_width) * units
            for row in range(-1, rows + 1):
                centre_y = die.yMin() + (offset + PAD_PITCH * row) * units
                pad = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
                if pad[2] <= die_box[0] or pad[0] >= die_box[2] or pad[3] <= die_box[1] or pad[1] >= die_box[3]:
                    continue
                overlaps = [points_on(strap, pad) for strap in net_straps]
                found = [point for points_under in overlaps if points_under for point in points_under]
                partial += sum(1 for points_under in overlaps if points_under is None)
                pads += 1 if found else 0
                points.update((round(x / grid) * grid, round(y / grid) * grid) for x, y in found)
        if not points:
            fail(f"copy {copy}: no {name} pad lies over a whole {name} strap")
        sources[name] = sorted(points)
        print(f"bump_sources: copy {copy}, shift {shift:.3f} um: {name} {pads} pads over straps, "
              f"{len(points)} points, {partial} straps only partly under a pad")
    copies.append((shift, sources))

# Write one file per copy
os.makedirs(folder, exist_ok=True)
digits = max(0, round(math.log10(units)))
for copy, (shift, sources) in enumerate(copies):
    path = os.path.join(folder, f"copy{copy}.toml")
    with open(path, "w") as stream:
        stream.write(f"# Generated by scripts/bump_sources.py from {database}; do not edit\n")
        stream.write(f"# Copy {copy}: die width {die_width:g} um, bump array shifted by {shift:.{digits}f} um in x\n\n")
        stream.write("[power.sources]\n")
        for name, points in sorted(sources.items()):
            stream.write(f"{name} = [\n")
            for x, y in points:
                stream.write(f'    ["{LAYER}", {x / units:.{digits}f}, {y / units:.{digits}f}],\n')
            stream.write("]\n")
    print(f"bump_sources: wrote {path}")
