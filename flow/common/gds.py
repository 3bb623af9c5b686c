# GDS of a routed level: the DEF's wiring with the cells' own layouts merged in.
# klayout -zz -rd def=FILE -rd out=FILE -rd top=NAME -r gds.py, with TECH_LEF, CELL_LEFS, MACRO_LEFS,
# CELL_GDS (cell layouts) and LAYOUT_TECH (the platform's KLayout technology file) in the environment.
import os
import sys
import pya

def words(name):
    return os.environ.get(name, "").split()

tech = pya.Technology()
tech.load(os.environ["LAYOUT_TECH"])
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in words("TECH_LEF") + words("CELL_LEFS") + words("MACRO_LEFS")]
config.read_lef_with_def = False

# cells whose LEF names a foreign layout take it from these files; the others keep only their outline
libraries = []
for path in words("CELL_GDS"):
    library = pya.Layout()
    library.read(os.path.abspath(path))
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file := globals()["def"], options)

top = layout.cell(globals()["top"])
if top is None:
    sys.exit("gds: no top cell %s in %s" % (globals()["top"], def_file))

# every cell that is instantiated must have a layout, except the SRAMs that the kit ships as views only
allowed_empty = words("GDS_ALLOW_EMPTY")
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in allowed_empty):
        empty.append(cell.name)
if empty:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(empty)[:20]))

for cell in list(layout.each_cell()):
    if cell.is_ghost_cell():
        cell.clear_insts()

layout.write(globals()["out"])
print("gds: wrote %s, %d cells" % (globals()["out"], layout.cells()))
