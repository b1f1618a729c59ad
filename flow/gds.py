import os
import sys

import klayout.db as db

env = os.environ

# layer map and reader settings of the kit; the LEF paths of its technology file count from the DEF's folder,
# so they are replaced by absolute ones, or the GDS would lose its vias with only a warning
technology = db.Technology()
technology.load(env["LAYER_MAP"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [env["TECH_LEF"]] + env["LEFS"].split()]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(env["DEF"], options)
top = layout.top_cell()
print(f"gds: {top.name} from {env['DEF']}")

# the kit's cell layouts replace the views that the LEF gave
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in env["CELL_GDS"].split():
    cells = db.Layout()
    cells.read(path)
    drawn.update(cell.name for cell in cells.each_cell())
    layout.read(path, merge)

# masters with no layout of their own stay as their LEF views: the SRAMs, which are black boxes
masters = set()
for path in env["LEFS"].split():
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
used = {layout.cell(index).name for index in top.each_child_cell()} & masters
missing = sorted(used - drawn)
for name in missing:
    print(f"gds: no layout for {name}, kept as its LEF view")
unexpected = [name for name in missing if not name.startswith("fakeram")]
if unexpected:
    sys.exit(f"gds: cells without layout: {' '.join(unexpected)}")

# pin shapes are drawn on the pin datatype alone; the metal under them is copied to the drawing datatype,
# so that wires of the level above meet metal at each pin
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()
print(f"gds: {copied} pin shapes copied to their drawing layers")

# no timestamps, so that the same layout streams to the same bytes: a run of the top's levels check asks for
# each partition's whole run on the GDS it reads, and a layout streamed again with a new timestamp had none
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(env["GDS"], save_options)
print(f"gds: wrote {env['GDS']}, {len(used)} cells used")
