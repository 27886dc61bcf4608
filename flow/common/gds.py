import os
import sys

import klayout.db as db

kit = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
lef_files = [f"{kit}/lef/asap7_tech_1x_201209.lef"] + [
    f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
]
cell_files = [f"{kit}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, or a DEF read from another folder loses its vias
config.lef_files = lef_files
config.read_lef_with_def = False

# cells are taken from the kit's layouts, never from their LEF abstracts
cell_layouts = []
for path in cell_files:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:3])}")

# Port shapes are on the pin datatype alone. They are copied to the drawn
# datatype so that a wire of the level above meets drawn metal at the edge.
drawn, pin = 0, 251
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    target = layout.layer(info.layer, drawn)
    top.shapes(target).insert(shapes)
    copied += shapes.size()

# no time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {gds_file} with {layout.cells()} cells, {copied} port shapes copied to datatype {drawn}")
