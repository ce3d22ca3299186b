#!/usr/bin/env bash
# ============================================================================
# check_views_faults.sh: view check run on views with known faults
# ============================================================================

set -u
cd "$(dirname "$0")/.."

views=$1
def_file=$2
slack=$3
fault_dir=$4
pin=irq
arc_pin=ld_valid
design=${BLOCK:-vdec}

mkdir -p "$fault_dir"

# --------------------------------------------------------------------------
# Faulty copies
# --------------------------------------------------------------------------

sed -e "/^  PIN $pin\$/,/^  END $pin\$/d" "$views/$design.lef" > "$fault_dir/${design}_without_$pin.lef"

# The setup arc of one input goes, and its hold arc stays.
awk -v pin="$arc_pin" '
    $0 ~ "^    pin\\(\"" pin "\"\\)" { inside = 1 }
    inside && /^      timing\(\) \{/    { held = $0 "\n"; holding = 1; next }
    holding {
        held = held $0 "\n"
        if ($0 ~ /^      \}$/) {
            if (held !~ /timing_type : setup_rising;/) printf "%s", held
            holding = 0
        }
        next
    }
    inside && /^    \}$/ { inside = 0 }
    { print }
' "$views/${design}_slow.lib" > "$fault_dir/${design}_slow_without_setup.lib"

removed_pin=$(( $(grep -c "^  PIN " "$views/$design.lef") - $(grep -c "^  PIN " "$fault_dir/${design}_without_$pin.lef") ))
removed_arc=$(( $(grep -c "setup_rising" "$views/${design}_slow.lib") - $(grep -c "setup_rising" "$fault_dir/${design}_slow_without_setup.lib") ))
if [ "$removed_pin" -ne 1 ] || [ "$removed_arc" -ne 1 ]; then
    echo "FAIL    view_faults: copies lost $removed_pin pins and $removed_arc setup arcs, not one each"
    exit 1
fi

# --------------------------------------------------------------------------
# Check runs
# --------------------------------------------------------------------------

caught=0
for fault in "lef=$fault_dir/${design}_without_$pin.lef" "slow-lib=$fault_dir/${design}_slow_without_setup.lib"; do
    echo "check_views.py --${fault%%=*} ${fault#*=}"
    python3 scripts/check_views.py --design "$design" --views "$views" --def "$def_file" --slack "$slack" --"$fault" \
        | tee "$fault_dir/${fault%%=*}.log" | grep -E "^FAIL|^check_views"
    status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
        caught=$((caught + 1))
    else
        echo "FAIL    view_faults: the check passed ${fault#*=}"
    fi
done

if [ "$caught" -eq 2 ]; then
    echo "PASS    view_faults: the check failed on both faulty copies"
else
    echo "FAIL    view_faults: the check failed on $caught of 2 faulty copies"
    exit 1
fi
