#!/usr/bin/env bash
# ============================================================================
# check_floorplan_faults.sh: floorplan check on a moved pin and lost flops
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

# The check on a faulty copy, without a pending list, so that the fault
# shows as a failure: DEF, log, key. Sets status and verdict.
run_check() {
    echo "check_floorplan.tcl on $1"
    CHECK_DEF=$1 CHECK_NETLIST=$netlist THREADS=$threads PENDING_FILE=/dev/null \
        ${PNR:-openroad} -exit -no_init -threads "$threads" scripts/check_floorplan.tcl > "$2" 2>&1
    status=$?
    verdict=$(grep -E "^(PASS|FAIL|PENDING) +$3: " "$2" | tail -n 1)
    echo "${verdict:-no $3 verdict, see $2}"
}

run_check "$moved" "$fault_dir/check_floorplan.log" floorplan_pins

if [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $verdict == *"$pin on "* ]]; then
    echo "PASS    floorplan_faults: the pin check failed on $pin moved by $tracks tracks"
else
    echo "FAIL    floorplan_faults: the pin check did not fail on $pin moved by $tracks tracks (exit $status)"
    exit 1
fi

# --------------------------------------------------------------------------
# Functional flip-flop off its chain
# --------------------------------------------------------------------------

# The chain bypasses the flip-flop at chain 0, position 10: the next SI
# moves to the net ahead of it, whose own SI pin is left open. The spare
# flip-flops are unchained in the layout too, so the scan check must tell
# the two apart.
chains=$(dirname "$def_file")/scan_chains.txt
lost=$(awk '$1 == 0 && $2 == 10 { print $4 }' "$chains")
next=$(awk '$1 == 0 && $2 == 11 { print $4 }' "$chains")
unchained=$fault_dir/unchained_flop.def
if [ -z "$lost" ] || [ -z "$next" ]; then
    echo "FAIL    floorplan_faults: no chain 0 positions 10 and 11 in $chains"
    exit 1
fi

python3 - "$def_file" "$unchained" "$lost" "$next" <<'PYTHON'
import re
import sys

# Chain lists name the flip-flops plain or escaped as in the DEF.
def_file, out_file, lost, following = sys.argv[1:]
escape = lambda name: name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")
lost_si = "( %s SI )" % escape(lost)
next_si = " ( %s SI )" % escape(following)

lines = open(def_file).read().split("\n")
ahead = [i for i, line in enumerate(lines) if lost_si in line]
behind = [i for i, line in enumerate(lines) if next_si in line]
if len(ahead) != 1 or len(behind) != 1:
    sys.exit("faults: found the SI pins on %d and %d lines" % (len(ahead), len(behind)))
lines[behind[0]] = lines[behind[0]].replace(next_si, "")
lines[ahead[0]] = lines[ahead[0]].replace(lost_si, next_si.strip())
open(out_file, "w").write("\n".join(lines))
PYTHON
[ $? -eq 0 ] || { echo "FAIL    floorplan_faults: no copy with $lost off its chain"; exit 1; }
diff "$def_file" "$unchained" | grep -E '^[<>]' | cut -c 1-160

run_check "$unchained" "$fault_dir/check_floorplan_unchained.log" floorplan_scan

if [ "$status" -ne 0 ] && [[ $verdict == FAIL* ]] && [[ $verdict == *" 1 unchained ("* ]]; then
    echo "PASS    floorplan_faults: the scan check failed on $lost off chain 0"
else
    echo "FAIL    floorplan_faults: the scan check did not fail on $lost off chain 0 (exit $status)"
    exit 1
fi
