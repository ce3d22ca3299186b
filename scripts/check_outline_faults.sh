#!/usr/bin/env bash
# ============================================================================
# check_outline_faults.sh: outline check run on shapes moved out
# ============================================================================

set -u
cd "$(dirname "$0")/.."

gds_file=$1
def_file=$2
fault_dir=$3
python=${PYTHON_EXE:-python3}

mkdir -p "$fault_dir"

# Outside counts from a verdict line: "<gds> <def>"
counts() {
    sed -n -E 's/^(PASS|FAIL) +outline: GDS ([0-9]+) shapes, DEF ([0-9]+) objects .*/\2 \3/p' "$1"
}

# --------------------------------------------------------------------------
# Faulty copies
# --------------------------------------------------------------------------

if ! "$python" scripts/check_outline.py --gds "$gds_file" --def "$def_file" \
        --make-fault "$fault_dir/north.gds" > "$fault_dir/north_copy.log" 2>&1; then
    echo "FAIL    outline_faults: no GDS copy, see $fault_dir/north_copy.log"
    exit 1
fi
cat "$fault_dir/north_copy.log"

# The first signal pin goes to x = -1000 database units, off the west edge.
awk '
    /^PINS /              { pins = 1 }
    /^END PINS/           { pins = 0 }
    pins && /^ *- /       { supply = / \+ SPECIAL/ }
    pins && !supply && !moved && (sub(/\+ PLACED \( -?[0-9]+ /, "+ PLACED ( -1000 ") ||
                                  sub(/\+ FIXED \( -?[0-9]+ /, "+ FIXED ( -1000 ")) { moved = 1 }
    { print }
' "$def_file" > "$fault_dir/west.def"

changed=$(diff "$def_file" "$fault_dir/west.def" | grep -c "^>")
if [ "$changed" -ne 1 ]; then
    echo "FAIL    outline_faults: the DEF copy differs in $changed lines, not one"
    exit 1
fi
diff "$def_file" "$fault_dir/west.def" | grep "^>"

# --------------------------------------------------------------------------
# Check runs
# --------------------------------------------------------------------------

# Each copy must fail and add exactly one shape to the count of the
# layout as it is, so that a layout which fails already proves nothing.
"$python" scripts/check_outline.py --gds "$gds_file" --def "$def_file" > "$fault_dir/layout.log" 2>&1
read -r base_gds base_def <<< "$(counts "$fault_dir/layout.log")"
if [ -z "${base_def:-}" ]; then
    echo "FAIL    outline_faults: no verdict on the layout, see $fault_dir/layout.log"
    exit 1
fi
echo "layout: GDS $base_gds shapes, DEF $base_def objects outside"

# One run on a faulty copy: name, GDS, DEF, expected counts
caught=0
fault_run() {
    local log=$fault_dir/$1.log
    "$python" scripts/check_outline.py --gds "$2" --def "$3" > "$log" 2>&1
    local status=$?
    local found
    found=$(counts "$log")
    echo "$1: $(grep -E "^(PASS|FAIL) +outline:" "$log")"
    grep -m 1 "^ *example" "$log"
    if [ "$status" -ne 0 ] && [ "$found" = "$4" ]; then
        caught=$((caught + 1))
    else
        echo "FAIL    outline_faults: on $1 the check gave exit $status and counts '$found', not '$4'"
    fi
}

fault_run north "$fault_dir/north.gds" "$def_file" "$((base_gds + 1)) $base_def"
fault_run west "$gds_file" "$fault_dir/west.def" "$base_gds $((base_def + 1))"

if [ "$caught" -eq 2 ]; then
    echo "PASS    outline_faults: the check failed once more on both faulty copies"
else
    echo "FAIL    outline_faults: the check caught $caught of 2 faulty copies"
    exit 1
fi
