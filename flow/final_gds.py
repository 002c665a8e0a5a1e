#!/usr/bin/env python3
"""The final DEF streamed with the cells' layouts into one GDS."""
import fnmatch
import os
import sys

import klayout.db as db

env = os.environ
out = env["OUT"]
top = env["DESIGN_NAME"]

technology = db.Technology()
technology.load(f"{env['PLATFORM_DIR']}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
# the technology file names its LEF relative to the DEF's folder, which would
# drop the vias with only a warning; the flow's own list is given instead,
# with absolute paths, since the reader takes relative ones from there too
config.lef_files = [os.path.abspath(path) for path in env["LEF_FILES"].split()]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in env["GDS_FILES"].split()]

layout = db.Layout()
layout.read(f"{out}/final/final.def", options)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"no cell {top} in the DEF")

# every placed cell needs a layout of its own, but for the abstracts that
# GDS_ALLOW_EMPTY names
allowed = env.get("GDS_ALLOW_EMPTY", "").split()
empty = sorted({layout.cell(inst.cell_index).name for inst in cell.each_inst()
                if layout.cell(inst.cell_index).is_empty()
                and not any(fnmatch.fnmatch(layout.cell(inst.cell_index).name, name) for name in allowed)})
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

# pin shapes on the drawing datatype too, so that the parent's wires meet
# metal; each pair is PIN_LAYER/DATATYPE:DRAWING_LAYER/DATATYPE
copied = 0
for pair in env["GDS_PIN_LAYERS"].split():
    source, target = (db.LayerInfo(*map(int, half.split("/"))) for half in pair.split(":"))
    pin = layout.find_layer(source)
    if pin is None:
        continue
    drawing = layout.layer(target)
    for shape in cell.shapes(pin).each():
        cell.shapes(drawing).insert(shape)
        copied += 1
print(f"pin shapes copied to the drawing layers: {copied}")

layout.write(f"{out}/final/final.gds")
print(f"wrote {out}/final/final.gds: {len(list(cell.each_inst()))} instances, dbu {layout.dbu}")
