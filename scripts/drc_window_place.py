import glob
import hashlib
import os
import re
import struct
import sys

import klayout.db as db

if len(sys.argv) < 6:
    sys.exit("usage: drc_window_place.py GDS DEF COLUMNS ROWS SIGNOFF_OUT...")
gds, def_file = sys.argv[1:3]
try:
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
except ValueError:
    sys.exit(f"columns and rows must be whole numbers, not {sys.argv[3]} and {sys.argv[4]}")
folders = sys.argv[5:]
GROWTH = 0.6
DATE_RECORDS = (0x0102, 0x0502)
METALS = (20,) + tuple(10 * n for n in range(3, 10))
VIAS = (21, 25) + tuple(10 * n + 5 for n in range(3, 9))
OUTLINE = (100, 0)
TAP_CELLS = "TAPCELL*"


def clip_hash(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: a record is cut short")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: a record of {length} bytes at {position}")
        if record in DATE_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(data).hexdigest()


def read_gds(path):
    # KLayout would read a DEF or LEF given here as well, so the stream's header is required
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    if header != b"\x00\x06\x00\x02":
        sys.exit(f"{path}: not a GDS stream")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"{path}: {len(layout.top_cells())} top cells")
    return layout


# die area
try:
    text = open(def_file).read()
except OSError as error:
    sys.exit(f"{def_file}: {error.strerror}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
if not (units and die_area):
    sys.exit(f"{def_file}: no units or die area")
dbu = float(units.group(1))
corners = [db.DPoint(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_area.group(1))]
if len(corners) == 2:
    die = db.DPolygon(db.DBox(corners[0], corners[1]))
elif len(corners) >= 4:
    die = db.DPolygon(corners)
else:
    sys.exit(f"{def_file}: a die area of {len(corners)} points")

# clips of every run, one per distinct content
clips = {}
for folder in folders:
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"{folder}: no window clips in its drc folder")
    for path in paths:
        clips.setdefault(clip_hash(path), path)

# grid over the die's bounding box
layout = read_gds(gds)
top = layout.top_cell()
box = die.bbox()
width, height = box.width() / columns, box.height() / rows
windows = [(column, row) for column in range(columns) for row in range(rows)]
zones = {}
on_die = set()
die_region = db.Region(die.to_itype(layout.dbu))
for column, row in windows:
    window = db.DBox(box.left + column * width, box.bottom + row * height, box.left + (column + 1) * width,
                     box.bottom + (row + 1) * height)
    zones[(column, row)] = window.enlarged(GROWTH, GROWTH).to_itype(layout.dbu)
    if not (die_region & db.Region(window.to_itype(layout.dbu))).is_empty():
        on_die.add((column, row))

via_indexes = [layout.find_layer(number, 0) for number in VIAS]
via_counts = {}


def full_via_counts(window):
    if window not in via_counts:
        via_counts[window] = tuple(0 if index is None else db.Region(top.begin_shapes_rec_touching(index, zones[window])).count()
                                   for index in via_indexes)
    return via_counts[window]


# Sign-off's DRC adds to every clip the tap cell whose origin is nearest to the window's centre, for the
# latch-up rule. Over an SRAM or beyond the notch that tap lies outside the window, so a clip with no
# wiring is told apart by its tap.
taps = []
outline_index = layout.find_layer(*OUTLINE)
search = top.begin_instances_rec()
search.targets = TAP_CELLS
for found in search.each():
    place = found.trans() * found.inst_trans()
    outline = found.inst_cell().bbox_per_layer(outline_index) if outline_index is not None else db.Box()
    taps.append((place.disp, outline.transformed(place)))


def nearest_tap(window):
    centre = zones[window].center().to_v()
    return min(taps, key=lambda tap: (tap[0] - centre).length())[1]


# A clip holds every shape that touches its window's grown box, whole, so that box touches all of the clip's
# wiring and holds as many vias on each layer as the clip.
placed = {}
beyond = []
failed = []
for path in clips.values():
    clip = read_gds(path)
    if clip.dbu != layout.dbu:
        sys.exit(f"{path}: a database unit of {clip.dbu} um, the layout has {layout.dbu} um")
    clip_top = clip.top_cell()
    counts = dict.fromkeys(VIAS, 0)
    outlines = set()
    highest_left = highest_bottom = -float("inf")
    lowest_right = lowest_top = float("inf")
    for index in clip.layer_indexes():
        info = clip.get_info(index)
        if info.layer in counts:
            counts[info.layer] += clip_top.shapes(index).size()
        if (info.layer, info.datatype) == OUTLINE:
            outlines.update(shape.bbox() for shape in clip_top.shapes(index).each())
        if info.layer not in METALS + VIAS:
            continue
        for shape in clip_top.shapes(index).each():
            shape_box = shape.bbox()
            highest_left, highest_bottom = max(highest_left, shape_box.left), max(highest_bottom, shape_box.bottom)
            lowest_right, lowest_top = min(lowest_right, shape_box.right), min(lowest_top, shape_box.top)

    candidates = [window for window in windows
                  if zones[window].left <= lowest_right and zones[window].right >= highest_left
                  and zones[window].bottom <= lowest_top and zones[window].top >= highest_bottom]
    candidates = [window for window in candidates if full_via_counts(window) == tuple(counts.values())]
    if len(candidates) > 1:
        candidates = [window for window in candidates if nearest_tap(window) in outlines]

    if len(candidates) == 1:
        window = candidates[0]
        if window in placed:
            failed.append(f"{path}: placed on {window[0]},{window[1]}, as is {placed[window]} whose content differs")
        placed[window] = path
    elif len(candidates) > 1 and not on_die & set(candidates):
        # equal clips of windows beyond the die cannot be told apart, and change no list of windows on the die
        beyond.append(sorted(candidates))
    elif candidates:
        failed.append(f"{path}: fits {len(candidates)} windows, " + " ".join(f"{c},{r}" for c, r in sorted(candidates)))
    else:
        failed.append(f"{path}: fits no window of the {columns} x {rows} grid")

for line in failed:
    print(line, file=sys.stderr)
if failed:
    sys.exit(f"{len(failed)} of {len(clips)} distinct clips not placed on one window")

drawn = sorted(placed)
undrawn = sorted(on_die - set(drawn))
print(f"distinct clips: {len(clips)} from {len(folders)} runs")
print(f"drawn windows: {len(drawn) + len(beyond)}, of which {len(beyond)} beyond the die and placed only to a group")
print(f"undrawn windows on the die: {len(undrawn)}")
print("drawn: " + " ".join(f"{column},{row}" for column, row in drawn))
for group in beyond:
    print("drawn beyond the die, one of: " + " ".join(f"{column},{row}" for column, row in group))
print("undrawn: " + " ".join(f"{column},{row}" for column, row in undrawn))
