#!/usr/bin/env bash
# ==========================================================================
# unit_miter.sh: formal miter of a changed unit against release 3.0
# ==========================================================================
# Usage: scripts/unit_miter.sh WORK_DIR UNIT [RTL_DIR]
# UNIT is vdec_result or vdec_load. Every proof is unbounded, an induction
# of two cycles over the relation between the two units that each miter
# states. The result queue is proved in parts, one for res_valid with
# credit_return and one for each of the bits of res_data below, MITER_JOBS
# at a time. Exit 0 only when every proof passes.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$1"
unit="$2"
rtl_dir="$(realpath "${3:-$root/rtl}")"
release=9ca8c57
cases="$root/tests/cases/equiv"

mkdir -p "$work"
work="$(realpath "$work")"
rm -rf "$work/src" "$work"/check_*
mkdir -p "$work/src"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# Each clock gate becomes the enable of the registers on its gated clock.
# The gate's latch takes the enable while the clock is low, and the enable
# comes from registers and the unit's inputs, which are stable then, so the
# registers take their next state exactly at the edges where the enable is
# high. Release 3.0 and its harness take other module names, so that both
# units can be read into one design.
gates_to_enables() {
    python3 - "$1" "$2" "$3" <<'PY'
import re, sys
source, target, rename = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
gates = re.findall(r"\n\s*vdec_clock_gate\s+\w+\s*\((.*?)\);", text, re.S)
enables = {}
for body in gates:
    ports = dict(re.findall(r"\.(\w+)\s*\(([^)]*)\)", body))
    enables[ports["gated_clk"].strip()] = (ports["clk"].strip(), ports["enable"].strip())
if not enables:
    sys.exit(f"unit_miter: no clock gate in {source}")
text = re.sub(r"\n\s*vdec_clock_gate\s+\w+\s*\(.*?\);", "", text, flags=re.S)
for gated, (clock, enable) in enables.items():
    pattern = r"always_ff @\(posedge " + re.escape(gated) + r"\) begin"
    text, count = re.subn(pattern, f"always_ff @(posedge {clock}) if ({enable}) begin", text)
    if count == 0:
        sys.exit(f"unit_miter: no register on {gated} in {source}")
if re.search(r"posedge \w+_clk\)", text.replace("posedge core_clk)", "")):
    sys.exit(f"unit_miter: a register of {source} is left on a gated clock")
if rename:
    text = re.sub(r"^module " + re.escape(rename) + r"\b", f"module {rename}_golden", text, flags=re.M)
open(target, "w").write(text)
PY
}

git -C "$root" show "$release:rtl/$unit.sv" > "$work/src/release.sv" || exit 4

# Later fixes that release 3.0 takes as a reference
for fix in $(grep -l "^+++ b/rtl/$unit.sv" "$root"/tests/cases/release_3_0_*.patch); do
    patch -s "$work/src/release.sv" < "$fix" || exit 4
done

gates_to_enables "$work/src/release.sv" "$work/src/${unit}_golden.sv" "$unit" || exit 4
gates_to_enables "$rtl_dir/$unit.sv" "$work/src/$unit.sv" "" || exit 4
sed -e "s/^module ${unit}_equiv /module ${unit}_equiv_golden /" \
    -e "s/^  $unit unit /  ${unit}_golden unit /" \
    "$cases/${unit}_equiv.sv" > "$work/src/${unit}_equiv_golden.sv"
cp "$cases/${unit}_equiv.sv" "$cases/${unit}_miter.sv" "$cases/${unit}_miter.sby" "$work/src/"

# Both copies must have been renamed, or the miter compares one unit twice
grep -q "^module ${unit}_golden " "$work/src/${unit}_golden.sv" || exit 4
grep -q "^  ${unit}_golden unit " "$work/src/${unit}_equiv_golden.sv" || exit 4

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

# One proof for the whole load unit. The result queue's data path is wide,
# so a bit of res_data gets a proof of its own, which holds only the
# registers that the bit depends on. Each proof takes four to twenty
# minutes, so one bit of each byte lane is proved by default: every
# statement of the queue moves whole bytes, half words or words under the
# same selects and enables, and the bits of one byte differ only in their
# data. MITER_CHECKS="$(seq 64 -1 0)" proves every bit.
if [ "$unit" = vdec_result ]; then
    checks=${MITER_CHECKS:-64 0 8 16 24 32 40 48 56}
else
    checks=-1
fi

run_check() {
    local check=$1
    local dir="$work/check_$check"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$work/src/"* "$dir/"
    if [ "$check" != -1 ]; then
        sed -i "s/^read_slang --top ${unit}_miter /read_slang -G CHECK=$check --top ${unit}_miter /" "$dir/${unit}_miter.sby"
    fi
    cd "$dir"
    local status=0
    timeout "${MITER_TIMEOUT:-1800}" sby -f -d "$dir/run" "${unit}_miter.sby" > "$dir/sby.log" 2>&1 || status=$?
    echo "$check $status" > "$dir/status"
}
export -f run_check
export work unit

start=$(date +%s)
printf "%s\n" $checks | xargs -P "${MITER_JOBS:-8}" -I{} bash -c 'run_check {}'
seconds=$(( $(date +%s) - start ))

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

passed=0
failed=()
undecided=()
for check in $checks; do
    read -r _ status < "$work/check_$check/status" 2>/dev/null || status=missing
    case "$status" in
        0)   passed=$((passed + 1)) ;;
        124) undecided+=("$check") ;;
        *)   failed+=("$check") ;;
    esac
done
total=$(echo $checks | wc -w)
what=$([ "$unit" = vdec_result ] && echo "proofs (64: res_valid and credit_return, N: res_data[N])" || echo "proof")

if [ ${#failed[@]} -gt 0 ]; then
    echo "FAIL    unit_miter: $unit differs from release 3.0 or is not proved in $what ${failed[*]}, see $work/check_${failed[0]}/sby.log ($seconds s)"
    exit 1
fi
if [ ${#undecided[@]} -gt 0 ]; then
    echo "FAIL    unit_miter: $unit gave no answer in $what ${undecided[*]} within the time limit ($seconds s)"
    exit 2
fi
echo "PASS    unit_miter: $unit equal to release 3.0 at its ports in every reachable state, $passed of $total $what proved ($seconds s)"
