# The top's plain channels on a routed database (DESIGN_DB), run by openroad -python
import os
import sys

import numpy
import odb

channel_limit = 50.0
pitch = 1.0
not_logic = {"CORE_SPACER": "fill and decap cells", "CORE_ANTENNACELL": "antenna diodes", "CORE_WELLTAP": "tap cells"}


def fail(message):
    print(f"Error: {message}")
    sys.exit(2)


# Largest square of free grid squares, as (side, row, column) of its lower left square.
# A side k fits when k rows, running up from some row, each hold k free squares from one
# column on. One trial is a few passes over the grid, so we search k by halving.
def widest_square(free):
    rows, columns = free.shape
    across = numpy.zeros((rows, columns + 1), numpy.int32)
    numpy.cumsum(free, axis=1, out=across[:, 1:])

    def corner(side):
        runs = (across[:, side:] - across[:, :-side]) == side
        stacks = numpy.zeros((rows + 1, runs.shape[1]), numpy.int32)
        numpy.cumsum(runs, axis=0, out=stacks[1:])
        fits = (stacks[side:] - stacks[:-side]) == side
        first = int(numpy.argmax(fits))
        if not fits.flat[first]:
            return None
        return divmod(first, fits.shape[1])

    best = (0, 0, 0)
    low, high = 1, min(rows, columns)
    while low <= high:
        side = (low + high) // 2
        found = corner(side)
        if found:
            best = (side, *found)
            low = side + 1
        else:
            high = side - 1
    return best


design_db = os.environ.get("DESIGN_DB", "")
if not os.path.isfile(design_db):
    fail(f"no database at DESIGN_DB '{design_db}'")
db = odb.dbDatabase.create()
odb.read_db(db, design_db)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{design_db} holds no block")
print(f"{block.getName()} from {design_db}")
dbu = block.getDbUnitsPerMicron()
step = round(pitch * dbu)

# Grid of whole squares inside the die, from its lower left corner
die = block.getDieArea()
columns = (die.xMax() - die.xMin()) // step
rows = (die.yMax() - die.yMin()) // step
if columns <= 0 or rows <= 0:
    fail(f"the die of {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um gives an empty grid")
marked = numpy.zeros((rows, columns), bool)


def grid_span(low, high, origin):
    return max(0, (low - origin) // step), max(0, -((origin - high) // step))


def mark(box):
    left, right = grid_span(box.xMin(), box.xMax(), die.xMin())
    bottom, top = grid_span(box.yMin(), box.yMax(), die.yMin())
    marked[bottom:top, left:right] = True


# Lanes, macros and logic cells
lanes = []
counts = {"macros": 0, "logic cells": 0}
skipped = {}
merge_boxes = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind in not_logic:
        skipped[not_logic[kind]] = skipped.get(not_logic[kind], 0) + 1
        continue
    if inst.getPlacementStatus() == "NONE":
        fail(f"{inst.getName()} ({master.getName()}) is not placed")
    box = inst.getBBox()
    mark(box)
    if master.getName() == "str_lane":
        lanes.append(inst)
    elif master.isBlock():
        counts["macros"] += 1
    else:
        counts["logic cells"] += 1
        if inst.getName().startswith("u_report_merge."):
            merge_boxes.append(box)
if len(lanes) != 4:
    fail(f"{len(lanes)} str_lane instances, expected u_lane0 to u_lane3")
if counts["logic cells"] == 0:
    fail("no logic cells in the database")
macros = counts["macros"]
print(f"grid of {pitch:g} um squares, {columns} x {rows}, marked by 4 lanes, {counts['logic cells']} logic cells"
      f" and {macros} {'macro' if macros == 1 else 'macros'} besides the lanes")
print("not logic: " + (", ".join(f"{count} {name}" for name, count in sorted(skipped.items())) or "none"))

# Named regions from the lane outlines, in um
die_left, die_bottom = die.xMin() / dbu, die.yMin() / dbu
die_right, die_top = die.xMax() / dbu, die.yMax() / dbu
middle = (die.xMin() + die.xMax()) / 2
lane_columns = {"west": [], "east": []}
for inst in lanes:
    box = inst.getBBox()
    lane_columns["west" if (box.xMin() + box.xMax()) / 2 < middle else "east"].append(inst)
for side, column in lane_columns.items():
    if len(column) != 2:
        fail(f"the {side} column holds {len(column)} lanes")
    column.sort(key=lambda inst: inst.getBBox().yMin())


def extent(column):
    boxes = [inst.getBBox() for inst in column]
    return min(box.xMin() for box in boxes) / dbu, max(box.xMax() for box in boxes) / dbu


west_left, west_right = extent(lane_columns["west"])
east_left, east_right = extent(lane_columns["east"])
strip_bottom = max(inst.getBBox().yMax() for inst in lanes) / dbu

# The merge's own cells in the spine set the band that splits it
spine_boxes = [box for box in merge_boxes if west_right * dbu < (box.xMin() + box.xMax()) / 2 < east_left * dbu
               and box.yMax() <= strip_bottom * dbu]
if not spine_boxes:
    fail("no cell of u_report_merge in the spine")
merge_bottom = min(box.yMin() for box in spine_boxes) / dbu
merge_top = max(box.yMax() for box in spine_boxes) / dbu

regions = [("west edge", die_left, die_bottom, west_left, strip_bottom),
           ("east edge", east_right, die_bottom, die_right, strip_bottom)]
for side, (left, right) in (("west", (west_left, west_right)), ("east", (east_left, east_right))):
    lower, upper = lane_columns[side]
    regions.append((f"south edge under {lower.getName()}", left, die_bottom, right, lower.getBBox().yMin() / dbu))
    regions.append((f"{lower.getName()} to {upper.getName()}", left, lower.getBBox().yMax() / dbu,
                    right, upper.getBBox().yMin() / dbu))
regions += [("spine below the merge", west_right, die_bottom, east_left, merge_bottom),
            ("spine at the merge", west_right, merge_bottom, east_left, merge_top),
            ("spine above the merge", west_right, merge_top, east_left, strip_bottom),
            ("north strip", die_left, strip_bottom, die_right, die_top)]

# Widest square in each region, then over the whole die. SQUARES, if set, names a file that
# takes each region's square over the limit as outlines for picture.py.
free = ~marked
squares = []
print(f"{'region':28s} {'x from':>8s} {'to':>8s} {'y from':>8s} {'to':>8s} {'widest':>8s}  lower left")
for name, left, bottom, right, top in regions:
    if right < left or top < bottom:
        fail(f"{name} has a negative size")
    first_column = max(0, int((left - die_left) // pitch))
    first_row = max(0, int((bottom - die_bottom) // pitch))
    last_column = min(columns, -int((die_left - right) // pitch))
    last_row = min(rows, -int((die_bottom - top) // pitch))
    side, row, column = widest_square(free[first_row:last_row, first_column:last_column])
    verdict = "over" if side * pitch > channel_limit else "within"
    if side * pitch > channel_limit:
        square_x = die_left + (first_column + column) * pitch
        square_y = die_bottom + (first_row + row) * pitch
        squares.append(f"square {square_x:.2f} {square_y:.2f} {square_x + side * pitch:.2f} {square_y + side * pitch:.2f}")
    print(f"{name:28s} {left:8.2f} {right:8.2f} {bottom:8.2f} {top:8.2f} {side * pitch:5.0f} um"
          f"  ({die_left + (first_column + column) * pitch:.0f}, {die_bottom + (first_row + row) * pitch:.0f}),"
          f" {verdict} {channel_limit:.0f} um")

side, row, column = widest_square(free)
widest = side * pitch
x = die_left + column * pitch
y = die_bottom + row * pitch
centre_x, centre_y = x + widest / 2, y + widest / 2
centre_region = next((name for name, left, bottom, right, top in regions
                      if left <= centre_x <= right and bottom <= centre_y <= top), "outside the named regions")
print(f"widest plain square {widest:.0f} um, lower left at ({x:.0f}, {y:.0f}) um ({centre_region})")
if os.environ.get("SQUARES"):
    with open(os.environ["SQUARES"], "w") as output:
        output.writelines(line + "\n" for line in squares)
print(f"FIGURE channel_width_max_um {widest:.2f}")
if widest > channel_limit:
    print("channel_widths: MISS")
    sys.exit(1)
print("channel_widths: met")
