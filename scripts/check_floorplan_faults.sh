#!/usr/bin/env bash
# ============================================================================
# check_floorplan_faults.sh: floorplan check run on a moved pin
# ============================================================================

set -u
cd "$(dirname "$0")/.."

def_file=$1
netlist=$2
fault_dir=$3
pin='ld_data[5]'
tracks=3
pitch=0.048
threads=${THREADS:-4}

mkdir -p "$fault_dir"
moved=$fault_dir/moved_pin.def

# --------------------------------------------------------------------------
# Faulty copy
# --------------------------------------------------------------------------

# The pin moves along its own edge: in y for an M4 pin on the west edge,
# in x for an M5 pin on the north or south edge.
awk -v pin="$pin" -v tracks=$tracks -v pitch=$pitch '
    /^UNITS DISTANCE MICRONS/ { step = int(tracks * pitch * $4 + 0.5) }
    /^PINS /                  { inside = 1 }
    /^END PINS/               { inside = 0 }
    inside && $1 == "-"       { current = $2 }
    inside && current == pin && $2 == "LAYER" { layer = $3 }
    inside && current == pin && ($2 == "FIXED" || $2 == "PLACED") && $3 == "(" {
        x = $4
        y = $5
        if (layer == "M4") y += step; else x += step
        match($0, /^ */)
        indent = substr($0, 1, RLENGTH)
        $4 = x
        $5 = y
        $0 = indent $0
    }
    { print }
' "$def_file" > "$moved"

changed=$(diff "$def_file" "$moved" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "FAIL    floorplan_faults: the copy differs from $def_file in $changed lines, not one"
    exit 1
fi
diff "$def_file" "$moved" | grep -E '^[<>]'

# --------------------------------------------------------------------------
# Check run
# --------------------------------------------------------------------------

# Without a pending list, so that the moved pin shows as a failure
echo "check_floorplan.tcl on $moved"
CHECK_DEF=$moved CHECK_NETLIST=$netlist THREADS=$threads PENDING_FILE=/dev/null \
    ${PNR:-openroad} -exit -no_init -threads "$threads" scripts/check_floorplan.tcl \
    > "$fault_dir/check_floorplan.log" 2>&1
status=$?
verdict=$(grep -E '^(PASS|FAIL|PENDING) +floorplan_pins: ' "$fault_dir/check_floorplan.log" | tail -n 1)
echo "${verdict:-no floorplan_pins verdict, see $fault_dir/check_floorplan.log}"

if [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $verdict == *"$pin on "* ]]; then
    echo "PASS    floorplan_faults: the pin check failed on $pin moved by $tracks tracks"
else
    echo "FAIL    floorplan_faults: the pin check did not fail on $pin moved by $tracks tracks (exit $status)"
    exit 1
fi
