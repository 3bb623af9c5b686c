# klayout -zz -rd def=FILE -rd gds=FILE -rd deck=FILE -rd out=DIR -rd expected=N [-rd probe=PIN] -r notch_drc.py
import os
import re
import subprocess
import sys
import pya

def fail(message):
    print("notch DRC: FAIL, %s" % message)
    sys.exit(1)

out_dir = os.path.abspath(globals()["out"])
os.makedirs(out_dir, exist_ok=True)

# die outline and pin shapes from the routed DEF
text = open(globals()["def"]).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
pins_section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not (units and die and pins_section):
    fail("no units, die area or pins in the DEF")
dbu = float(units.group(1))
points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]

# the notch is the outline's one inner corner, with an edge on each side of it
if len(points) < 6:
    fail("the die is a rectangle, so it has no notch")
turns = []
for index, (x, y) in enumerate(points):
    before = points[index - 1]
    after = points[(index + 1) % len(points)]
    turns.append((x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x))
outer = 1 if sum(1 for turn in turns if turn > 0) > len(turns) / 2 else -1
inner = [index for index, turn in enumerate(turns) if turn * outer < 0]
if len(inner) != 1:
    fail("%d inner corners in the die outline" % len(inner))
index = inner[0]
corner = pya.Point(*points[index])
notch_edges = [pya.Edge(pya.Point(*points[index - 1]), corner), pya.Edge(corner, pya.Point(*points[(index + 1) % len(points)]))]

pins = []
for block in re.split(r"^\s*- ", pins_section.group(2), flags=re.M)[1:]:
    name = block.split()[0]
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block)
    if not (shape and place):
        fail("pin %s has no shape or place" % name)
    if place.group(3) != "N":
        fail("pin %s is placed %s, which this script does not turn" % (name, place.group(3)))
    x, y = int(place.group(1)), int(place.group(2))
    box = pya.Box(x + int(shape.group(2)), y + int(shape.group(3)), x + int(shape.group(4)), y + int(shape.group(5)))
    if any(box.touches(edge.bbox()) for edge in notch_edges):
        pins.append((name, shape.group(1), box))
if len(pins) != int(globals()["expected"]):
    fail("%d pins on the notch edges, %s expected" % (len(pins), globals()["expected"]))

# a clip of the GDS around the pins, with room for the wires that reach them
layout = pya.Layout()
layout.read(globals()["gds"])
area = pya.Box()
for name, layer, box in pins:
    area += box
margin = 2.0
clip_box = pya.DBox(area.left / dbu - margin, area.bottom / dbu - margin, area.right / dbu + margin, area.top / dbu + margin)
clip = layout.cell(layout.clip(layout.top_cell().cell_index(), clip_box))
clip.name = "notch_clip"

# the probe puts an M4 rectangle 12 nm from the named pin, which the deck must report
probe = globals().get("probe")
if probe:
    found = [box for name, layer, box in pins if name == probe]
    if not found:
        fail("no pin %s on the notch edges" % probe)
    box = pya.DBox(found[0].left / dbu, found[0].bottom / dbu, found[0].right / dbu, found[0].top / dbu)
    clip.shapes(layout.layer(40, 0)).insert(pya.DBox(box.left - 0.2, box.top + 0.012, box.right, box.top + 0.036))

clip_gds = os.path.join(out_dir, "notch_clip.gds")
options = pya.SaveLayoutOptions()
options.select_all_layers()
options.select_cell(clip.cell_index())
layout.write(clip_gds, options)

# the kit's deck on the clip
report = os.path.join(out_dir, "notch_clip.lyrdb")
if os.path.exists(report):
    os.remove(report)
with open(os.path.join(out_dir, "deck.log"), "w") as log:
    run = subprocess.run(["klayout", "-b", "-r", globals()["deck"], "-rd", "in_gds=" + clip_gds,
                          "-rd", "report_file=" + report], stdout=log, stderr=subprocess.STDOUT)
if run.returncode != 0 or not os.path.exists(report):
    fail("the deck stopped (exit %d), see %s" % (run.returncode, os.path.join(out_dir, "deck.log")))

# Markers of the metal and via rules within 0.1 um of a pin count. The clip cuts cells at its border, so
# the front-end rules break there and are left to the whole-die deck.
database = pya.ReportDatabase("")
database.load(report)
categories = {category.rdb_id(): category.name() for category in database.each_category()}
near = []
for item in database.each_item():
    rule = categories[item.category_id()].strip("'")
    if not re.match(r"^[MV]\d", rule):
        continue
    for value in item.each_value():
        if value.is_box():
            marker = value.box()
        elif value.is_edge():
            marker = pya.DBox(value.edge().p1, value.edge().p2)
        elif value.is_edge_pair():
            marker = value.edge_pair().bbox()
        elif value.is_polygon():
            marker = value.polygon().bbox()
        else:
            fail("a marker of %s has no shape" % rule)
        for name, layer, box in pins:
            zone = pya.DBox(box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu).enlarged(0.1, 0.1)
            if zone.overlaps(marker) or zone.touches(marker):
                near.append((name, rule, marker))

with open(os.path.join(out_dir, "notch_drc.txt"), "w") as result:
    result.write("pins on the notch edges: %d, clip %s um\n" % (len(pins), clip_box))
    for name, rule, marker in near:
        result.write("%-18s %-22s %s\n" % (name, rule, marker))
for name, rule, marker in near:
    print("notch DRC: %s %s at %s" % (name, rule, marker))
if near:
    fail("%d markers at %d of %d pins" % (len(near), len({name for name, rule, marker in near}), len(pins)))
print("notch DRC: PASS, no metal or via marker at the %d pins on the notch edges" % len(pins))
