# ==========================================================================
# def_reading.py: DEF and LEF reading for the layout pictures
# ==========================================================================

import re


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
