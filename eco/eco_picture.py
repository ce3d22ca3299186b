# ==========================================================================
# eco_picture.py: where the saturation count ECO placed its cells
# ==========================================================================

import re

import klayout.db as db
import klayout.lay as lay

# Cells of the ECO by name: the copied gates and the new registers
NEW_CELLS = r"(eco_|u_regs\.sat_count|u_requant\.(quad_saturated|upper_ones)|u_unpool\.word_saturated)"

# --------------------------------------------------------------------------
# DEF and LEF reading
# --------------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

sizes = {}
for lef in lef_files.split():
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
macros = []
cells = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name = name.replace("\\", "")
    if master.startswith("fakeram"):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / dbu, int(y) / dbu, width, height))
    elif re.match(NEW_CELLS, name):
        width, height = sizes[master]
        cells.append((int(x) / dbu, int(y) / dbu, width, height))

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------

# A new cell is drawn 1 um larger on each side, so that it shows at the
# picture's scale.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdec")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)

top.shapes(outline_layer).insert(db.DBox(*die))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
for x, y, width, height in cells:
    top.shapes(cell_layer).insert(db.DBox(x - 1, y - 1, x + width + 1, y + height + 1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index


def add_layer(layer_index, color, fill):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
add_layer(outline_layer, 0x000000, False)
add_layer(macro_layer, 0xb0b0b0, True)
add_layer(cell_layer, 0xd02020, True)

view.max_hier()
view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
view.save_image(out_file, 1500, 1030)
print(f"eco_picture: {len(cells)} new cells, {len(macros)} macros, written to {out_file}")
