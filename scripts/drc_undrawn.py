import collections
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# The kit's deck on clips of chosen windows of a die's grid, for windows that sign-off's DRC never draws.
# A clip is the window grown on every side, so that cells cut at its edge give markers only outside the
# window. Markers are counted by rule where their centre lies inside the window.
if len(sys.argv) != 9:
    sys.exit("usage: drc_undrawn.py GDS DEF COLUMNS ROWS 'COLUMN,ROW ...' DECK OUT_DIR JOBS")
gds, def_file, columns, rows, window_list, deck, out_dir, jobs = sys.argv[1:]

# the deck takes a relative report path from the clip's folder
out_dir = os.path.abspath(out_dir)
columns, rows, jobs = int(columns), int(rows), int(jobs)
GROWTH = 0.6

text = open(def_file).read()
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

# the grid spans the die's bounding box, so an L-shaped die has windows beyond its notch
left, bottom, right, top = die.bbox().left, die.bbox().bottom, die.bbox().right, die.bbox().top
width = (right - left) / columns
height = (top - bottom) / rows


def window_box(column, row):
    return db.DBox(left + column * width, bottom + row * height, left + (column + 1) * width,
                   bottom + (row + 1) * height)


die_region = db.Region(die.to_itype(1 / dbu))
windows = []
outside = []
for item in window_list.split():
    column, row = (int(value) for value in item.split(","))
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"window {item} lies outside the {columns} x {rows} grid")
    if (die_region & db.Region(window_box(column, row).to_itype(1 / dbu))).is_empty():
        outside.append((column, row))
    else:
        windows.append((column, row))
if not windows:
    sys.exit("no windows named on the die")

os.makedirs(out_dir, exist_ok=True)
layout = db.Layout()
layout.read(gds)
top_cell = layout.top_cell()

# clips first, in this process, since the layout is not shared with the deck runs
clips = {}
for column, row in windows:
    name = f"window_{column}_{row}"
    clip = layout.cell(layout.clip(top_cell.cell_index(), window_box(column, row).enlarged(GROWTH, GROWTH)))
    clip.name = name

    # The clip is flattened because the deck reports a marker in a child cell in that cell's own
    # coordinates, and only once for all its placements.
    clip.flatten(True)
    options = db.SaveLayoutOptions()
    options.select_all_layers()
    options.select_cell(clip.cell_index())
    path = os.path.join(out_dir, name + ".gds")
    layout.write(path, options)
    clips[(column, row)] = path


def run_deck(window):
    path = clips[window]
    report = path[:-4] + ".lyrdb"
    if os.path.exists(report):
        os.remove(report)
    with open(path[:-4] + ".log", "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", "in_gds=" + path, "-rd", "report_file=" + report],
                             stdout=log, stderr=subprocess.STDOUT)
    return window, run.returncode, report


counts = collections.OrderedDict()
failed = []
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    for window, status, report in pool.map(run_deck, windows):
        if status != 0 or not os.path.exists(report):
            failed.append(f"window {window[0]},{window[1]}: the deck exited {status} and wrote no report")
            continue
        database = rdb.ReportDatabase("")
        database.load(report)
        # the deck outputs M1.S.2 under a blank name, with the rule only in its description
        names = {category.rdb_id(): category.name().strip("' ") or category.description.split(" :")[0]
                 for category in database.each_category()}
        inside = window_box(*window)
        found = collections.Counter()
        for item in database.each_item():
            for value in item.each_value():
                if value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif value.is_box():
                    box = value.box()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_edge():
                    box = db.DBox(value.edge().p1, value.edge().p2)
                else:
                    failed.append(f"window {window[0]},{window[1]}: a marker of {names[item.category_id()]} has no shape")
                    continue
                if inside.contains(box.center()):
                    found[names[item.category_id()]] += 1
        counts[window] = found

with open(os.path.join(out_dir, "markers.txt"), "w") as result:
    rules = sorted({rule for found in counts.values() for rule in found})
    result.write("markers inside each window, by rule\n")
    for window, found in counts.items():
        listed = ", ".join(f"{rule} {found[rule]}" for rule in rules if found[rule]) or "none"
        result.write(f"window {window[0]},{window[1]}: {listed}\n")
    total = collections.Counter()
    for found in counts.values():
        total.update(found)
    result.write("all: " + (", ".join(f"{rule} {total[rule]}" for rule in rules) or "none") + "\n")
    for column, row in outside:
        result.write(f"window {column},{row}: outside the die, not run\n")
    for line in failed:
        result.write(line + "\n")
print(open(os.path.join(out_dir, "markers.txt")).read(), end="")
if failed:
    sys.exit(1)
