import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: clock_picture.py DEF MACRO_LEF IMAGE
def_path, macro_lef, image = sys.argv[1:4]
text = open(def_path).read()
unit = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

layout = db.Layout()
layout.dbu = 1.0 / unit
top = layout.create_cell('clock_tree')
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
wires = {name: layout.layer(10 + index, 0) for index, name in enumerate(['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7'])}

# die outline
points = [db.Point(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.search(r'DIEAREA([^;]*);', text).group(1))]
top.shapes(outline).insert(db.Polygon(points))

# hardened blocks, by the size in their abstract
sizes = {}
for name, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(macro_lef).read(), re.S):
    sizes[name] = (float(width) * unit, float(height) * unit)
components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
for master, x, y in re.findall(r'-\s+\S+\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components):
    if master in sizes:
        width, height = sizes[master]
        top.shapes(macros).insert(db.Box(int(x), int(y), int(int(x) + width), int(int(y) + height)))

# routed clock wires
nets = text[text.index('\nNETS'):text.index('END NETS')]
for net in nets.split(';'):
    if 'USE CLOCK' not in net or 'ROUTED' not in net:
        continue
    routed = net[net.index('ROUTED') + len('ROUTED'):]
    for segment in re.split(r'\bNEW\b', routed):
        tokens = segment.split()
        if not tokens or tokens[0] not in wires:
            continue
        layer = wires[tokens[0]]
        last = None
        for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment):
            point = (int(x) if x != '*' else last[0], int(y) if y != '*' else last[1])
            if last is not None and point != last:
                half = unit // 20
                box = db.Box(min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                             max(last[0], point[0]) + half, max(last[1], point[1]) + half)
                top.shapes(layer).insert(box)
            last = point

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(layout)
view.cellview(cellview).cell_name = 'clock_tree'
colours = {1: 0x000000, 2: 0x9090ff, 14: 0xc08000, 15: 0xe04040, 16: 0x20a020, 17: 0x0060ff}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    colour = colours.get(info.layer, 0x808080)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if info.layer in (1, 2) else 0
    properties.width = 2 if info.layer == 1 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
# the picture takes the die's proportions, 1600 pixels along its longer side
die_width = max(point.x for point in points) - min(point.x for point in points)
die_height = max(point.y for point in points) - min(point.y for point in points)
scale = 1600.0 / max(die_width, die_height)
view.save_image(image, max(200, round(die_width * scale)), max(200, round(die_height * scale)))
