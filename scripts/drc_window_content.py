import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Content of the DRC windows that sign-off never draws.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("gds", metavar="GDS")
parser.add_argument("columns", type=int)
parser.add_argument("rows", type=int)
parser.add_argument("windows", metavar="'COLUMN,ROW ...'")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold every master of the DEF")
parser.add_argument("--clips", nargs="*", default=[], help="sign-off DRC output folders, for the cells in no clip")
arguments = parser.parse_args()

METALS = [(f"M{number}", layer) for number, layer in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), 1)]
OUTLINE = (100, 0)
PHYSICAL_CELLS = ("DECAP*", "FILLER*", "TAPCELL*")
PORT_BUFFER = re.compile(r"(input|output)\d+$")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"{path}: {getattr(error, 'strerror', None) or error}")


def read_gds(path):
    # KLayout reads a DEF or LEF given in place of the GDS too, so the stream header is required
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


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


# masters
masters = {}
for path in arguments.lef:
    known = len(masters)
    text = read_text(path)
    for name, body in re.findall(r"^\s*MACRO (\S+)(.*?)^\s*END \1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
        if size:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    if len(masters) == known:
        sys.exit(f"{path}: no macro with a size")

# die area and components
text = read_text(arguments.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
if not (units and die_area):
    sys.exit(f"{arguments.def_file}: no units or die area")
dbu = float(units.group(1))
corners = [db.DPoint(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_area.group(1))]
if len(corners) == 2:
    die = db.DPolygon(db.DBox(corners[0], corners[1]))
elif len(corners) >= 4:
    die = db.DPolygon(corners)
else:
    sys.exit(f"{arguments.def_file}: a die area of {len(corners)} points")

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
placements = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1) if section else "", re.M)
if not placements:
    sys.exit(f"{arguments.def_file}: no placed components")

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}
components = []
for name, master, x, y, orientation in placements:
    if master not in masters:
        sys.exit(f"{arguments.def_file}: no LEF given defines {master}, the master of {name}")
    cell_width, cell_height, kind = masters[master]
    rotation = db.DTrans(*ORIENTATIONS[orientation], 0, 0)
    shifted = db.DBox(0, 0, cell_width, cell_height).transformed(rotation)
    placement = db.DTrans(db.DVector(int(x) / dbu - shifted.left, int(y) / dbu - shifted.bottom)) * rotation
    placed = db.DBox(0, 0, cell_width, cell_height).transformed(placement)
    components.append((name.replace("\\", ""), master, kind, placement, placed))

# port names of the port buffers
port_of = {}
for net in re.finditer(r"^\s*- \S+((?:\s*\( [^()]* \))+)", text[text.find("\nNETS "):], re.M):
    pins = re.findall(r"\( (\S+) (\S+)[^()]*\)", net.group(1))
    ports = [pin.replace("\\", "") for owner, pin in pins if owner == "PIN"]
    for owner, pin in pins:
        if ports and PORT_BUFFER.match(owner):
            port_of[owner] = ports[0]

# grid over the die's bounding box, from its south-west corner
box = die.bbox()
width, height = box.width() / arguments.columns, box.height() / arguments.rows


def window_box(column, row):
    return db.DBox(box.left + column * width, box.bottom + row * height,
                   box.left + (column + 1) * width, box.bottom + (row + 1) * height)


undrawn = []
for item in arguments.windows.split():
    match = re.fullmatch(r"(\d+),(\d+)", item)
    if not match:
        sys.exit(f"{item}: a window is given as COLUMN,ROW")
    column, row = int(match.group(1)), int(match.group(2))
    if column >= arguments.columns or row >= arguments.rows:
        sys.exit(f"window {item} lies outside the {arguments.columns} x {arguments.rows} grid")
    undrawn.append((column, row))
if not undrawn:
    sys.exit("no undrawn windows given")

layout = read_gds(arguments.gds)
top = layout.top_cell()
die_region = db.Region(die.to_itype(layout.dbu))
grid = [(column, row) for column in range(arguments.columns) for row in range(arguments.rows)]
window_area = db.Region(window_box(0, 0).to_itype(layout.dbu)).area()
on_die = {window for window in grid if not (die_region & db.Region(window_box(*window).to_itype(layout.dbu))).is_empty()}
drawn = sorted(on_die - set(undrawn))

# Macros are found in the GDS at any depth, so that the top sees the SRAMs inside each channel copy. A
# macro that contains none is an SRAM, and its box comes from its LEF size, because the kit's SRAMs have
# no layout of their own.
blocks = {name for name, (_, _, kind) in masters.items() if kind == "BLOCK"}
block_names = {component[4].to_itype(layout.dbu): component[0] for component in components if component[2] == "BLOCK"}
holds_block = {}
for name in blocks:
    cell = layout.cell(name)
    holds_block[name] = cell is not None and any(child.cell.name in blocks for child in cell.each_inst())
srams, copies = [], []
search = top.begin_instances_rec()
search.targets = [cell.cell_index() for cell in layout.each_cell() if cell.name in blocks]
for found in search.each():
    master = found.inst_cell().name
    cell_width, cell_height, _ = masters[master]
    placed = db.DBox(0, 0, cell_width, cell_height).transformed(found.dtrans() * found.inst_dtrans())
    parent = found.path()[0].inst() if found.path() else None
    if parent is None:
        name = block_names.get(placed.to_itype(layout.dbu), master)
    else:
        parent_box = db.DBox(0, 0, *masters[parent.cell.name][:2]).transformed(parent.dcplx_trans)
        name = block_names.get(parent_box.to_itype(layout.dbu), parent.cell.name) + "/" + master
    (copies if holds_block[master] else srams).append((name, placed))
sram_region = db.Region()
for name, placed in srams:
    sram_region.insert(placed.to_itype(layout.dbu))
sram_region.merge()

# standard cells by their centres
cells = collections.defaultdict(list)
standard_cells = 0
for name, master, kind, placement, placed in components:
    if kind != "CORE":
        continue
    standard_cells += 1
    centre = placed.center()
    window = (int((centre.x - box.left) // width), int((centre.y - box.bottom) // height))
    cells[window].append((name, master, placement))


def is_logic(master):
    return not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_CELLS)


# A cell lies in a clip when the clip holds its outline, since clips keep every cell that they touch whole.
outline_layer = layout.find_layer(*OUTLINE)
in_clips = None
if arguments.clips:
    in_clips = set()
    clip_files = 0
    for folder in arguments.clips:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")) + glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"{folder}: no window clips")
        clip_files += len(paths)
        for path in paths:
            clip = read_gds(path)
            index = clip.find_layer(*OUTLINE)
            if index is None:
                continue
            for shape in clip.top_cell().begin_shapes_rec(index).each():
                in_clips.add(shape.shape().dbbox().transformed(shape.dtrans()).to_itype(layout.dbu))


def cell_outline(master, placement):
    cell = layout.cell(master)
    shape = cell.dbbox_per_layer(outline_layer) if cell is not None and outline_layer is not None else db.DBox()
    if shape.empty():
        shape = db.DBox(0, 0, *masters[master][:2])
    return shape.transformed(placement).to_itype(layout.dbu)


def shape_counts(window):
    touching, abutting = [], []
    for _, number in METALS:
        index = layout.find_layer(number, 0)
        if index is None:
            touching.append(0)
            abutting.append(0)
            continue
        touching.append(sum(1 for _ in top.begin_shapes_rec_touching(index, window_box(*window)).each()))
        abutting.append(touching[-1] - sum(1 for _ in top.begin_shapes_rec_overlapping(index, window_box(*window)).each()))
    return touching, abutting


def layer_counts(counts):
    return " ".join(f"{name} {count}" for (name, _), count in zip(METALS, counts))


def overlapping(items, window):
    area = db.Region(window_box(*window).to_itype(layout.dbu))
    return [name for name, placed in items if not (area & db.Region(placed.to_itype(layout.dbu))).is_empty()]


# one line for every undrawn window
totals = collections.Counter()
undrawn_shapes = [0] * len(METALS)
undrawn_abutting = [0] * len(METALS)
for window in sorted(undrawn):
    column, row = window
    if window not in on_die:
        print(f"window {column},{row}: beyond the die")
        totals["beyond"] += 1
        continue
    members = cells.get(window, [])
    logic = [master for name, master, placement in members if is_logic(master)]
    area = db.Region(window_box(*window).to_itype(layout.dbu))
    sram_share = share((area & sram_region).area(), window_area)
    counts, abutting = shape_counts(window)
    undrawn_shapes = [total + count for total, count in zip(undrawn_shapes, counts)]
    undrawn_abutting = [total + count for total, count in zip(undrawn_abutting, abutting)]
    totals["windows"] += 1
    totals["cells"] += len(members)
    totals["logic"] += len(logic)
    totals["over sram"] += sram_share > 0
    line = f"window {column},{row}: cells {len(members)} logic {len(logic)} sram {sram_share:.1f}%"
    if copies:
        copy_share = sum((area & db.Region(placed.to_itype(layout.dbu))).area() for name, placed in copies)
        line += f" block {share(copy_share, window_area):.1f}%"
    if in_clips is not None:
        missing = sum(1 for name, master, placement in members if cell_outline(master, placement) not in in_clips)
        totals["in no clip"] += missing
        line += f" in no clip {missing}"
    print(line)
    print("  shapes: " + layer_counts(counts))
    under = collections.Counter(overlapping(copies, window) + overlapping(srams, window))
    if under:
        print("  over: " + " ".join(name if count == 1 else f"{name} ({count})" for name, count in under.items()))
    if logic:
        print("  logic: " + " ".join(f"{master} {count}" for master, count in collections.Counter(logic).most_common(4)))
    buffers = sorted((name for name, master, placement in members if PORT_BUFFER.match(name)), key=lambda name: int(re.sub(r"\D", "", name)))
    if buffers:
        totals["port buffers"] += len(buffers)
        print("  port buffers: " + " ".join(f"{name} ({port_of.get(name, 'no port')})" for name in buffers))

# drawn windows
drawn_shapes = [0] * len(METALS)
drawn_abutting = [0] * len(METALS)
for window in drawn:
    counts, abutting = shape_counts(window)
    drawn_shapes = [total + count for total, count in zip(drawn_shapes, counts)]
    drawn_abutting = [total + count for total, count in zip(drawn_abutting, abutting)]

print(f"grid: {arguments.columns} x {arguments.rows} windows of {width:.3f} x {height:.3f} um, {len(on_die)} on the die")
print(f"undrawn windows: {totals['windows']} on the die, {totals['beyond']} beyond it, {totals['over sram']} over an SRAM")
print(f"standard cells in undrawn windows: {totals['cells']} of {standard_cells}, {totals['logic']} logic, "
      f"{totals['port buffers']} port buffers")
if in_clips is not None:
    print(f"standard cells of undrawn windows in no clip: {totals['in no clip']} of {totals['cells']} "
          f"({clip_files} clips from {len(arguments.clips)} folders)")
print(f"drawn windows on the die: {len(drawn)}, {sum(1 for window in drawn if not cells.get(window))} without a standard cell")

# A shape that only abuts a window's edge touches it without overlapping it, and is counted in both windows.
print("shapes touching undrawn windows: " + layer_counts(undrawn_shapes))
print("  of which only abut the edge: " + layer_counts(undrawn_abutting))
print("shapes touching drawn windows: " + layer_counts(drawn_shapes))
print("  of which only abut the edge: " + layer_counts(drawn_abutting))
