#!/usr/bin/env bash
# ==========================================================================
# unit_equiv.sh: prove a changed unit equal to release 3.0's
# ==========================================================================
# Usage: tools/unit_equiv.sh WORK_DIR UNIT [RTL_DIR]
# UNIT_EQUIV_THREADS (default 4) sets the threads of synthesis and the check.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$1"
unit="$2"
rtl_dir="$(realpath "${3:-$root/rtl}")"
release=9ca8c57
top="${unit}_equiv"
harness="$root/tests/cases/equiv/$top.sv"

if [ ! -f "$harness" ] || [ ! -f "$rtl_dir/$unit.sv" ]; then
    echo "unit_equiv: no harness or RTL for $unit"
    exit 4
fi

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work="$(realpath "$work")"
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in/golden" "$work/in/candidate"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

for name in "$unit" vdec_clock_gate; do
    git -C "$root" show "$release:rtl/$name.sv" > "$work/in/golden/$name.sv"
    cp "$rtl_dir/$name.sv" "$work/in/candidate/$name.sv"
done

# Later fixes that release 3.0 takes as a reference
for fix in $(grep -l "^+++ b/rtl/$unit.sv" "$root"/tests/cases/release_3_0_*.patch); do
    patch -s "$work/in/golden/$unit.sv" < "$fix"
done

lib_dir="${ASAP7_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}"
libs=()
for flavor in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz")
done
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done

# --------------------------------------------------------------------------
# Golden and candidate
# --------------------------------------------------------------------------

"${SYNTH:-gatesyn}" ref --top "$top" "${lib_words[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
    "$harness" "$work/in/golden/$unit.sv" "$work/in/golden/vdec_clock_gate.sv"
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true

# Registers stay as written, in their own polarity, and no clock gate is
# added beyond those of the RTL
"${SYNTH:-gatesyn}" --top "$top" "${lib_words[@]}" --threads "${UNIT_EQUIV_THREADS:-4}" --period 1000 \
    --registers keep --same-polarity --stages "$work/in/stages" -o "$work/in/net.v" \
    "$harness" "$work/in/candidate/$unit.sv" "$work/in/candidate/vdec_clock_gate.sv"

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

liberty=""
for lib in "${libs[@]}"; do liberty="$liberty${liberty:+, }'$lib'"; done
sed -e "s|LIBERTY_FILES|$liberty|" -e "s|TOP|$top|" -e "s|THREADS|${UNIT_EQUIV_THREADS:-4}|" "$root/tools/unit_equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
start=$(date +%s)
"${EQUIV:-eqcheck}" --config job.yaml || status=$?
seconds=$(( $(date +%s) - start ))

case "$status" in
    0) echo "unit_equiv: $unit equal to release 3.0 ($seconds s)" ;;
    1) echo "unit_equiv: $unit DIFFERS from release 3.0 ($seconds s), trace in $work/difference.vcd" ;;
    2) echo "unit_equiv: $unit NO ANSWER ($seconds s), see $work/eqcheck.log" ;;
    *) echo "unit_equiv: $unit not checked, eqcheck exit $status, see $work/eqcheck.log" ;;
esac
exit "$status"
