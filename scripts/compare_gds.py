#!/usr/bin/env python3
# ==========================================================================
# compare_gds.py: two streams compared without their properties
# ==========================================================================

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_gds.py NEW.gds OLD.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    differences = []
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in the first")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in the second")
    flags = db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.Verbose
    same = diff.compare(layouts[0], layouts[1], flags)
    for line in differences[:20]:
        print(line)
    print("same cells, shapes and placements" if same else "layouts differ")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
