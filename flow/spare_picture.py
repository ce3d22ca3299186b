# ==========================================================================
# spare_picture.py: routed layout with the spare modules marked
# ==========================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, "flow")
from def_reading import cell_sizes, components, read_def

MARGIN = 0.8

# --------------------------------------------------------------------------
# DEF and LEF reading
# --------------------------------------------------------------------------

text, dbu, die = read_def(def_file)
sizes = cell_sizes(lef_files)

# Box of each spare module, from its cells
placed = components(text)
modules = {}
for name, master, x, y in re.findall(r"- (spare_\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", placed):
    module = re.match(r"spare_([a-z0-9]+)_", name).group(1)
    width, height = sizes[master]
    box = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    modules[module] = modules[module] + box if module in modules else box
if not modules:
    raise SystemExit("spare_picture: no spare module in " + def_file)

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdec")
spare_layer = layout.layer(1, 0)
for box in modules.values():
    top.shapes(spare_layer).insert(box.enlarged(MARGIN, MARGIN))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index

# The routed picture covers the die exactly, a pixel every resolution um,
# and is placed by its lower left corner.
image = lay.Image(image_file)
image.pixel_width = float(resolution)
image.pixel_height = float(resolution)
image.trans = db.DCplxTrans(1, 0, False, db.DVector(die[0], die[1]))
view.insert_image(image)

view.clear_layers()
properties = lay.LayerPropertiesNode()
properties.source = "1/0@1"
properties.fill_color = 0xffffff
properties.frame_color = 0x000000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(db.DBox(*die))
view.save_image(out_file, image.width(), image.height())
print(f"spare_picture: {len(modules)} spare modules marked, written to {out_file}")
