#!/usr/bin/env bash
# ============================================================================
# compare_gds_layers_faults.sh: GDS layer comparison run on edited copies
# ============================================================================

set -u
cd "$(dirname "$0")/.."

before=$1
fault_dir=$2
python=${PYTHON_EXE:-python3}

mkdir -p "$fault_dir"

# --------------------------------------------------------------------------
# Edited copies
# --------------------------------------------------------------------------

# The n-well box of a cell placed once at top level moves one site east.
# The box spans the cell, so the strip it leaves was covered by that cell
# alone and the flat well must change, while no metal does.
if ! "$python" - "$before" "$fault_dir" > "$fault_dir/copies.log" 2>&1 <<'EOF'
import collections
import sys

import klayout.db as db

path, folder = sys.argv[1:3]
SITE = 0.054
WELL = (1, 0)
M2 = (20, 0)


def read():
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def microns(layout, box):
    return str(box.to_dtype(layout.dbu))


# Well box moved
layout, top = read()
well = layout.find_layer(*WELL)
placed = collections.Counter(instance.cell_index for instance in top.each_inst())
once = sorted((layout.cell(index) for index, count in placed.items() if count == 1), key=lambda cell: cell.name)
cell = next(cell for cell in once if not cell.shapes(well).is_empty())
shape = next(iter(cell.shapes(well).each()))
old = shape.bbox()
shape.transform(db.Trans(db.Vector(round(SITE / layout.dbu), 0)))
print(f"base: moved the {WELL[0]}/{WELL[1]} box {microns(layout, old)} of {cell.name}, placed once, "
      f"to {microns(layout, shape.bbox())} um")
layout.write(f"{folder}/base.gds")

# M2 box added on a free spot
layout, top = read()
metal = layout.find_layer(*M2)
step = round(0.036 / layout.dbu)
width, height = round(0.144 / layout.dbu), round(0.018 / layout.dbu)
centre = top.bbox().center()
for k in range(2000):
    box = db.Box(centre.x, centre.y + k * step, centre.x + width, centre.y + k * step + height)
    if top.begin_shapes_rec_touching(metal, box).at_end():
        break
else:
    sys.exit("no free M2 spot above the centre of the die")
top.shapes(metal).insert(box)
print(f"m2: added the {M2[0]}/{M2[1]} box {microns(layout, box)} um at top level")
layout.write(f"{folder}/m2.gds")

# Top cell renamed
layout, top = read()
top.name = top.name + "_eco"
print(f"top: renamed the top cell to {top.name}")
layout.write(f"{folder}/top.gds")
EOF
then
    echo "FAIL    gds_layers_faults: no edited copies, see $fault_dir/copies.log"
    exit 1
fi
cat "$fault_dir/copies.log"

# --------------------------------------------------------------------------
# Check runs
# --------------------------------------------------------------------------

# One run: name, after GDS, expected exit, expected verdict, expected
# summary of changed layers or "-" where the check stops before it.
caught=0
fault_run() {
    local log=$fault_dir/$1.log
    "$python" scripts/compare_gds_layers.py --before "$before" --after "$2" --report "$fault_dir/$1.rpt" > "$log" 2>&1
    local status=$?
    local verdict changed
    verdict=$(grep -E "^(PASS|FAIL) +gds_layers:" "$log" | tail -n 1)
    changed=$(grep "^Changed " "$log")
    echo "$1: exit $status, ${verdict:-no verdict}"
    if [ "$status" -eq "$3" ] && [[ $verdict == $4 ]] && [ "${changed:--}" = "$5" ]; then
        caught=$((caught + 1))
    else
        echo "FAIL    gds_layers_faults: on $1 expected exit $3, '$4' and '$5', see $log"
    fi
}

fault_run self "$before" 0 "PASS    gds_layers: no base or held layer changed, 0 of *" \
    "Changed  base none; held none; may change none"
fault_run m2 "$fault_dir/m2.gds" 0 "PASS    gds_layers: no base or held layer changed, 1 of * (M2 20/0)" \
    "Changed  base none; held none; may change M2 20/0"
fault_run base "$fault_dir/base.gds" 1 "FAIL    gds_layers: base layers changed: 1/0" \
    "Changed  base 1/0; held none; may change none"
fault_run top "$fault_dir/top.gds" 1 "FAIL    gds_layers: top cell differs: *" -
rm -f "$fault_dir/missing.gds"
fault_run missing "$fault_dir/missing.gds" 1 "FAIL    gds_layers: after GDS missing: *" -

echo "m2 row:   $(grep -E "^M2 +20/0 " "$fault_dir/m2.log")"
echo "base row: $(grep -E "^- +1/0 " "$fault_dir/base.log")"

if [ "$caught" -eq 5 ]; then
    echo "PASS    gds_layers_faults: 5 runs as expected, the moved well box failed on 1/0 and the added M2 box passed"
else
    echo "FAIL    gds_layers_faults: $caught of 5 runs gave the expected verdict"
    exit 1
fi
