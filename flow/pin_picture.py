# ==========================================================================
# pin_picture.py: picture of the outline, macros and pin groups
# ==========================================================================

import re
import sys

import klayout.db as db

sys.path.insert(0, "flow")
from def_reading import cell_sizes, components, layer_view, read_def

# Groups by port name, drawn in their own colors, with markers 2 um long
GROUPS = [
    ("load stream",   r"ld_",                          0x1f5fd0),
    ("result stream", r"res_",                         0x1a9a3a),
    ("clocks, resets", r"(core|fab)_(clk|rst_n)$",     0xd02020),
    ("AHB-Lite, irq", r"(ahb_|irq$)",                  0xe08000),
    ("scan",          r"scan_",                        0x8030b0),
]
MARKER = 2.0
WIDTH  = 0.12

# --------------------------------------------------------------------------
# DEF and LEF reading
# --------------------------------------------------------------------------

text, dbu, die = read_def(def_file)
sizes = cell_sizes(lef_files)

placed = components(text)
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (fakeram\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", placed):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((int(x) / dbu, int(y) / dbu, width, height))

pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
pins = []
for entry in pins_section.split("\n    - ")[1:]:
    name = entry.split()[0].replace("\\", "")
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if place is None or "USE POWER" in entry or "USE GROUND" in entry:
        continue
    pins.append((name, int(place.group(1)) / dbu, int(place.group(2)) / dbu))

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdec")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
group_layers = [layout.layer(10 + index, 0) for index in range(len(GROUPS))]

top.shapes(outline_layer).insert(db.DBox(*die))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

for name, x, y in pins:
    group = next((index for index, entry in enumerate(GROUPS) if re.match(entry[1], name)), None)
    if group is None:
        raise SystemExit(f"pin_picture: no group for {name}")
    if x <= die[0] + 0.5:
        box = db.DBox(die[0] - MARKER, y - WIDTH / 2, die[0], y + WIDTH / 2)
    elif x >= die[2] - 0.5:
        box = db.DBox(die[2], y - WIDTH / 2, die[2] + MARKER, y + WIDTH / 2)
    elif y <= die[1] + 0.5:
        box = db.DBox(x - WIDTH / 2, die[1] - MARKER, x + WIDTH / 2, die[1])
    else:
        box = db.DBox(x - WIDTH / 2, die[3], x + WIDTH / 2, die[3] + MARKER)
    top.shapes(group_layers[group]).insert(box)

view = layer_view(layout, [(outline_layer, 0x000000, False), (macro_layer, 0xb0b0b0, True)]
                   + [(layer_index, color, True) for (label, pattern, color), layer_index in zip(GROUPS, group_layers)])
view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
view.save_image(out_file, 1500, 1030)
print(f"pin_picture: {len(pins)} pins, {len(macros)} macros, written to {out_file}")
