# ==========================================================================
# west_picture.py: stream port registers along the west edge
# ==========================================================================

import re
import sys

import klayout.db as db

sys.path.insert(0, "flow")
from def_reading import cell_sizes, components, layer_view, read_def

# Register groups by instance name, in their own colors. Other cells are
# drawn in grey, macros in a darker grey.
GROUPS = [
    ("result port registers",  r"(u_vdec\.)?u_result\.(res_data|valid_register)",   0x1a9a3a),
    ("prefetch stage",         r"(u_vdec\.)?u_result\.prefetch",                     0x80d040),
    ("result queue read side", r"(u_vdec\.)?u_result\.(read_|count|head)",           0xd0a020),
    ("result queue entries",   r"(u_vdec\.)?u_result\.entry",                        0xe0d0a0),
    ("load beat register",     r"(u_vdec\.)?u_load\.beat\[",                         0x1f5fd0),
    ("load ready and valid",   r"(u_vdec\.)?u_load\.(ready_|beat_valid)",            0x8030b0),
    ("clock gates",            r"(u_vdec\.)?u_(result|load)\.\w+_gate\.gate",        0xd02020),
]
STRIP = 45.0

text, dbu, die = read_def(def_file)
sizes = cell_sizes(lef_files)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("west")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
group_layers = [layout.layer(10 + index, 0) for index in range(len(GROUPS))]

top.shapes(outline_layer).insert(db.DBox(*die))
counts = [0] * len(GROUPS)
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                             components(text)):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / dbu, int(y) / dbu
    if left > die[0] + STRIP:
        continue
    box = db.DBox(left, bottom, left + width, bottom + height)
    name = name.replace("\\", "")
    group = next((index for index, entry in enumerate(GROUPS) if re.match(entry[1], name)), None)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
    elif group is None:
        top.shapes(cell_layer).insert(box)
    else:
        top.shapes(group_layers[group]).insert(box)
        counts[group] += 1

view = layer_view(layout, [(outline_layer, 0x000000, False), (macro_layer, 0x909090, True), (cell_layer, 0xdddddd, True)]
                   + [(layer_index, color, True) for (label, pattern, color), layer_index in zip(GROUPS, group_layers)])
height = die[3] - die[1]
view.zoom_box(db.DBox(die[0] - 1, die[1] - 1, die[0] + STRIP + 1, die[3] + 1))
view.save_image(out_file, int(900 * (STRIP + 2) / (height + 2)), 900)
for (label, pattern, color), count in zip(GROUPS, counts):
    print(f"west_picture: {label:<24} {count:5d} cells")
print(f"west_picture: west {STRIP:g} um of {def_file}, written to {out_file}")
