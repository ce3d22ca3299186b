# ==========================================================================
# def_reading.py: DEF and LEF reading for the layout pictures
# ==========================================================================

import re

import klayout.lay as lay


def read_def(def_file):
    with open(def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    return text, dbu, [int(value) / dbu for value in box]


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files.split():
        with open(lef) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    return sizes


def components(text):
    return re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)


# A view of the layout on a white ground, with each layer drawn in its
# color, filled or as a frame: (layer index, color, fill)
def layer_view(layout, layers):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.active_cellview_index = view.show_layout(layout, False)
    view.clear_layers()
    for layer_index, color, fill in layers:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    return view
