#!/usr/bin/env bash
# ============================================================================
# check_views_faults.sh: view check run on views with known faults
# ============================================================================

set -u
cd "$(dirname "$0")/.."

views=$1
def_file=$2
slack=$3
slack_fast=$4
fault_dir=$5
pin_table=${6:-doc/pin_table.rst}
pin=irq
arc_pin=ld_valid
hold_pin=ld_valid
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

# The routed hold slack of one input at FF is 30 ps more than the model
# gives, so the two no longer agree.
awk -v pin="$hold_pin" '
    $1 == "input" && $2 == pin && $4 == "hold" { $5 = sprintf("%.2f", $5 + 30) }
    { print }
' "$slack_fast" > "$fault_dir/port_slack_fast_hold_shifted.rpt"

removed_pin=$(( $(grep -c "^  PIN " "$views/$design.lef") - $(grep -c "^  PIN " "$fault_dir/${design}_without_$pin.lef") ))
removed_arc=$(( $(grep -c "setup_rising" "$views/${design}_slow.lib") - $(grep -c "setup_rising" "$fault_dir/${design}_slow_without_setup.lib") ))
shifted=$(diff "$slack_fast" "$fault_dir/port_slack_fast_hold_shifted.rpt" | grep -c "^>")
if [ "$removed_pin" -ne 1 ] || [ "$removed_arc" -ne 1 ] || [ "$shifted" -ne 1 ]; then
    echo "FAIL    view_faults: copies lost $removed_pin pins and $removed_arc setup arcs and shifted $shifted" \
        "hold slacks, not one each"
    exit 1
fi

# --------------------------------------------------------------------------
# Check runs
# --------------------------------------------------------------------------

# Each copy must fail the check named beside it.
faults=(
    "lef_pin_boxes lef=$fault_dir/${design}_without_$pin.lef"
    "liberty_arcs_slow slow-lib=$fault_dir/${design}_slow_without_setup.lib"
    "slack_match slack-fast=$fault_dir/port_slack_fast_hold_shifted.rpt"
)
caught=0
for entry in "${faults[@]}"; do
    key=${entry%% *}
    fault=${entry#* }
    echo "check_views.py --${fault%%=*} ${fault#*=}"
    python3 scripts/check_views.py --design "$design" --views "$views" --def "$def_file" --slack "$slack" \
        --slack-fast "$slack_fast" --pin-table "$pin_table" --"$fault" \
        | tee "$fault_dir/${fault%%=*}.log" | grep -E "^FAIL|^check_views"
    status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ] && grep -q "^FAIL    $key:" "$fault_dir/${fault%%=*}.log"; then
        caught=$((caught + 1))
    else
        echo "FAIL    view_faults: $key did not fail on ${fault#*=}"
    fi
done

if [ "$caught" -eq "${#faults[@]}" ]; then
    echo "PASS    view_faults: the check failed on each of the ${#faults[@]} faulty copies"
else
    echo "FAIL    view_faults: the check failed on $caught of ${#faults[@]} faulty copies"
    exit 1
fi
