# GDS of a layout from its DEF, with the kit's layer map and cell layouts.
# Run by KLayout: klayout -zz -r flow/gds.py -rd def=... -rd gds=... -rd
# lyt=... -rd lefs="..." -rd cells="..." -rd black_boxes="..."
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def stop(message):
    print(f"gds: ERROR: {message}")
    sys.exit(1)


tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
lefdef = options.lefdef_config
# Paths in the .lyt count from the DEF's folder, and a LEF that is not found
# loses the vias with only a warning, so every LEF is given in full.
lefdef.lef_files = lefs.split()
lefdef.macro_layout_files = cells.split()
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances, dbu {layout.dbu}")

# The macros have no layout of their own and stay empty cells, as black boxes.
boxes = set(black_boxes.split())
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in sorted(boxes & used):
    layout.cell(name).clear()
    print(f"gds: {name} is a black box")

empty = sorted(name for name in used - boxes if layout.cell(name).is_empty())
if empty:
    stop(f"no layout for {len(empty)} cells, first {empty[:5]}")

# The deck reads metal on the drawn datatype only, so the ports' pin shapes
# are copied there.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN_DATATYPE:
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to the drawn datatype")

# Vias must be there on every cut layer up to the top signal layer, in the
# via cells under the top.
cuts = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
for name, number in cuts.items():
    index = layout.find_layer(number, DRAWN_DATATYPE)
    if index is None or top.begin_shapes_rec(index).at_end():
        stop(f"no {name} shapes under the top cell")

# Without dates in the headers the same DEF gives the same file, byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds, save)
print(f"gds: wrote {gds}")
